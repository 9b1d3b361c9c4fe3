.PHONY: signoff release

# from a clean checkout to GDS at both levels, then the command at each level and the project's own
# scripts; every step runs, and the target fails unless each level gives SIGNOFF PASS and each script passes
SIGNOFF_OUT := build/signoff
# early-ir reads the toggle rates that workload-activity writes, so that comes first
SIGNOFF_SCRIPTS := fourstate reset-order scan-flush-part scan-flush-top flat-timing port-budgets slvt-share \
  stall-figure workload-activity early-ir top-clock-report flat-timing-eco
# both levels before and after the forwarding change
SIGNOFF_ALL_LEVELS = $(SIGNOFF_LEVELS) atb_part_eco vortex_atb_eco

# the changed cells' count comes first, since it writes the list that the changed partition's frozen
# check reads
signoff: part-views top-views top-change
	@mkdir -p $(SIGNOFF_OUT); failed=; \
	$(MAKE) --no-print-directory part-change-count || failed="$$failed part-change-count"; \
	for level in $(SIGNOFF_ALL_LEVELS); do \
	  signoff run signoff/$$level.toml --out $(SIGNOFF_OUT)/$$level | tee $(SIGNOFF_OUT)/$$level.log; \
	  grep -q '^SIGNOFF PASS' $(SIGNOFF_OUT)/$$level.log || failed="$$failed $$level"; \
	done; \
	for script in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) --no-print-directory $$script || failed="$$failed $$script"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and script passed"

# release 1.0: the command's release bars at each level, on the databases that make signoff leaves
RELEASE_OUT := build/release
release: part-views top-views top-change
	@mkdir -p $(RELEASE_OUT); failed=; \
	for level in $(SIGNOFF_ALL_LEVELS); do \
	  signoff run signoff/$$level.toml --release --out $(RELEASE_OUT)/$$level | tee $(RELEASE_OUT)/$$level.log; \
	  grep -q '^SIGNOFF PASS' $(RELEASE_OUT)/$$level.log || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "release: failed:$$failed"; exit 1; fi; \
	echo "release: every level passed its release bars"
