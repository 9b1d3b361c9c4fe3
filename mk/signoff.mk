.PHONY: signoff

# from a clean checkout to GDS at both levels, then the command at each level and the project's own
# scripts; every step runs, and the target fails unless each level gives SIGNOFF PASS and each script passes
SIGNOFF_OUT := build/signoff
SIGNOFF_SCRIPTS := fourstate scan-flush-part scan-flush-top flat-timing port-budgets slvt-share \
  stall-figure early-ir top-clock-report

signoff: part-views top-views
	@mkdir -p $(SIGNOFF_OUT); failed=; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml --out $(SIGNOFF_OUT)/$$level | tee $(SIGNOFF_OUT)/$$level.log; \
	  grep -q '^SIGNOFF PASS' $(SIGNOFF_OUT)/$$level.log || failed="$$failed $$level"; \
	done; \
	for script in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) --no-print-directory $$script || failed="$$failed $$script"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and script passed"
