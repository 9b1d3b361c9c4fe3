.PHONY: handoff handoff-frozen handoff-selftest

# hand-off to chip integration
# Nothing is built here, because a missing view would otherwise rerun hours of layout. The script
# fails on any view that is missing or empty instead.
HANDOFF := build/handoff
HANDOFF_FLAT_FROZEN ?= $(FLAT_OUT)
HANDOFF_FLAT_ECO ?= $(FIGURES)/flat_eco
HANDOFF_FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast
HANDOFF_FLAT_REPORTS := setup.rpt hold.rpt crossing_setup.rpt crossing_hold.rpt crossing.tsv clock.tsv skew.rpt \
  boundary.tsv annotation.rpt

# FILE=SOURCE pairs: stage, level's build folder, design, its constraint files
handoff_level = $(1)/$(3)/$(3).gds=$(2)/final.gds $(1)/$(3)/$(3).v=$(2)/final.v $(1)/$(3)/$(3).spef=$(2)/final.spef \
  $(1)/$(3)/$(3).lef=$(2)/$(3).lef $(foreach corner,SS TT FF,$(1)/$(3)/$(3)_$(corner).lib=$(2)/$(3)_$(corner).lib) \
  $(foreach file,$(4),$(1)/$(3)/constraints/$(notdir $(file))=$(file))

# stage, flat timing folder
handoff_flat = $(1)/flat_timing/flat_timing.log=$(2).log \
  $(foreach session,$(HANDOFF_FLAT_SESSIONS),$(1)/flat_timing/$(session).log=$(2)/$(session).log \
    $(foreach report,$(HANDOFF_FLAT_REPORTS),$(1)/flat_timing/$(session)/$(report)=$(2)/$(session)/$(report)))

handoff_stage = $(call handoff_level,$(1),$(2),atb_part,$(PART_SDC_FILES)) \
  $(call handoff_level,$(1),$(3),vortex_atb,$(TOP_SDC_FILES)) \
  $(1)/vortex_atb/vortex_atb_func.sdc=$(3)/vortex_atb_func.sdc \
  $(call handoff_flat,$(1),$(4))

HANDOFF_DOCS = budgets.rst=doc/budgets.rst integration.rst=doc/integration.rst
HANDOFF_FROZEN = $(call handoff_stage,frozen,$(PART),$(TOP),$(HANDOFF_FLAT_FROZEN))
HANDOFF_ECO = $(call handoff_stage,eco,$(CHANGE_PART),$(CHANGE_TOP),$(HANDOFF_FLAT_ECO))

handoff:
	@scripts/handoff $(HANDOFF) $(HANDOFF_DOCS) $(HANDOFF_FROZEN) $(HANDOFF_ECO)

handoff-frozen:
	@scripts/handoff $(HANDOFF) $(HANDOFF_DOCS) $(HANDOFF_FROZEN)

# the script on a missing input, an empty one and a folder that it did not write, each of which must
# fail, and on a small good set, whose manifest must then check
HANDOFF_TEST := build/handoff_test/selftest
HANDOFF_CASES := tests/cases/handoff
handoff_fails = { ! scripts/handoff $(HANDOFF_TEST)/$(1) $(2) > $(HANDOFF_TEST)/$(1).log 2>&1 \
  && grep -q -- '$(3)' $(HANDOFF_TEST)/$(1).log && echo "$(1): fails as expected"; } \
  || { echo "FAIL: $(1) did not fail with '$(3)'"; exit 1; }

handoff-selftest:
	rm -rf $(HANDOFF_TEST)
	mkdir -p $(HANDOFF_TEST)/foreign
	echo kept > $(HANDOFF_TEST)/foreign/kept.txt
	$(call handoff_fails,missing,view.lef=$(HANDOFF_CASES)/view.lef view.lib=$(HANDOFF_CASES)/absent.lib,missing $(HANDOFF_CASES)/absent.lib)
	$(call handoff_fails,empty,view.lef=$(HANDOFF_CASES)/view.lef view.lib=$(HANDOFF_CASES)/empty.lib,empty $(HANDOFF_CASES)/empty.lib)
	$(call handoff_fails,outside,../view.lef=$(HANDOFF_CASES)/view.lef,is not a file name inside)
	$(call handoff_fails,foreign,view.lef=$(HANDOFF_CASES)/view.lef,holds files but no manifest.csv)
	test -s $(HANDOFF_TEST)/foreign/kept.txt
	scripts/handoff $(HANDOFF_TEST)/good level/view.lef=$(HANDOFF_CASES)/view.lef budgets.rst=doc/budgets.rst \
	  > $(HANDOFF_TEST)/good.log 2>&1 || { cat $(HANDOFF_TEST)/good.log; exit 1; }
	cd $(HANDOFF_TEST)/good && tail -n +2 manifest.csv | awk -F, '{ print $$3 "  " $$1 }' | sha256sum --check --strict
	@echo "good: passes as expected"
