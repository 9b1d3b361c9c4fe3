.PHONY: fourstate fourstate-selftest reset-order reset-order-selftest timing-view-selftest cases verify-bench verify-coverage \
  verify-mutants

VERIFY := build/verify
VERIFY_JOBS ?= 3

# four-state reset check of the cluster RTL in Icarus
fourstate:
	scripts/fourstate $(VERIFY)/fourstate

fourstate-selftest:
	scripts/fourstate --selftest $(VERIFY)/fourstate_selftest

# reset synchronizer outputs into synchronous logic of the cluster RTL, the partition and SRAMs as black boxes
RESET_ORDER_LIBRARY := $(addprefix --library ,$(wildcard tb/models/*.v))

reset-order:
	mkdir -p $(VERIFY)
	scripts/reset_order --top vortex_atb --blackbox atb_part $(RESET_ORDER_LIBRARY) --out $(VERIFY)/reset_order \
	  $(TOP_VERILOG) > $(VERIFY)/reset_order.log; status=$$?; cat $(VERIFY)/reset_order.log; exit $$status

# the bad case must fail naming each of its three endpoints, the good case must pass, and a missing
# tool, synchronizer or module must fail
RESET_CASES := tests/cases/reset_order
RESET_SELFTEST := $(VERIFY)/reset_order_selftest
RESET_BAD = scripts/reset_order --top reset_order_bad --library tb/models/ICGx1_ASAP7_75t_L.v \
  --out $(RESET_SELFTEST)/$(1) rtl/lib/atb_rst_sync.v rtl/lib/atb_icg.v $(RESET_CASES)/bad.v
RESET_GOOD = scripts/reset_order --top reset_order_good --out $(RESET_SELFTEST)/$(1) rtl/lib/atb_rst_sync.v \
  $(RESET_CASES)/good.v
reset_expect = grep -qF -- '$(2)' $(RESET_SELFTEST)/$(1).log || { cat $(RESET_SELFTEST)/$(1).log; \
  echo "FAIL: $(1) does not say '$(2)'"; exit 1; }
reset_expect_fail = { ! $(2) > $(RESET_SELFTEST)/$(1).log 2>&1 || { cat $(RESET_SELFTEST)/$(1).log; \
  echo "FAIL: $(1) passed"; exit 1; }; } && $(call reset_expect,$(1),$(3)) && echo "$(1): fails as expected"

reset-order-selftest:
	rm -rf $(RESET_SELFTEST)
	mkdir -p $(RESET_SELFTEST)
	$(call RESET_GOOD,good) > $(RESET_SELFTEST)/good.log 2>&1 || { cat $(RESET_SELFTEST)/good.log; \
	  echo "FAIL: good did not pass"; exit 1; }
	$(call reset_expect,good,retiming register reset_q)
	$(call reset_expect,good,gated output ready)
	$(call reset_expect,good,reset_order: PASS)
	@echo "good: passes as expected"
	$(call reset_expect_fail,bad,$(call RESET_BAD,bad),unordered u_rst_sync -> valid pin SRST)
	$(call reset_expect,bad,unordered u_rst_sync -> payload[7:0] pin EN)
	$(call reset_expect,bad,unordered u_rst_sync -> u_icg.u_cell pin ENA)
	$(call reset_expect,bad,reset_order: FAIL 3 endpoints)
	$(call reset_expect_fail,no_yosys,YOSYS=yosys-missing $(call RESET_GOOD,no_yosys),yosys-missing is not installed)
	$(call reset_expect_fail,no_sync,$(call RESET_GOOD,no_sync) --sync atb_sync2,no instance of atb_sync2)
	$(call reset_expect_fail,no_module,$(subst rtl/lib/atb_icg.v,,$(call RESET_BAD,no_module)),yosys exit status)
	@echo "reset-order selftest: PASS"

# testbench vectors from the reference model
cases:
	python3 model/gen_cases.py --jobs $(VERIFY_JOBS)

# sign-off function checks, one output folder each
verify-bench:
	signoff run signoff/vortex_atb.toml --only design,bench -j $(VERIFY_JOBS) --out $(VERIFY)/bench

verify-coverage:
	signoff run signoff/vortex_atb.toml --only coverage -j $(VERIFY_JOBS) --out $(VERIFY)/cov
	signoff run signoff/atb_part.toml --only coverage -j $(VERIFY_JOBS) --out $(VERIFY)/cov_part

verify-mutants:
	signoff run signoff/vortex_atb.toml --only mutants -j $(VERIFY_JOBS) --out $(VERIFY)/mut_top
	signoff run signoff/atb_part.toml --only mutants -j $(VERIFY_JOBS) --out $(VERIFY)/mut_part

# the timing views' derate correction (flow/lib/view_derate.tcl) on the small block in tests/cases/timing_view:
# with the correction, the level above must read each input's check slack through the view as flat timing of
# the block does, with the inputs searched together and, with one path listed an endpoint, each alone; without
# the correction, the same comparison must fail. A missing tool fails every run.
TIMING_VIEW_CASE := tests/cases/timing_view
TIMING_VIEW_TEST := $(VERIFY)/timing_view
TIMING_VIEW_LIBS = $(filter-out %_FAKE.lib,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_FF_nldm_*.lib*))
TIMING_VIEW_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef
timing_view_run = STEP=block CASE=$(TIMING_VIEW_CASE) WORK=$(TIMING_VIEW_TEST)/$(1) CORRECT=$(2) VIEW_DERATE_PATHS=$(3) \
  LEF_FILES="$(TIMING_VIEW_LEFS)" LIB_FILES="$(TIMING_VIEW_LIBS)" \
  openroad -no_init -no_splash -exit scripts/timing_view_check.tcl > $(TIMING_VIEW_TEST)/$(1)/block.log 2>&1 \
  && grep -q '^timing_view_check: block timed' $(TIMING_VIEW_TEST)/$(1)/block.log \
  && STEP=top CASE=$(TIMING_VIEW_CASE) WORK=$(TIMING_VIEW_TEST)/$(1) LIB_FILES="$(TIMING_VIEW_LIBS)" \
  sta -no_init -no_splash -exit scripts/timing_view_check.tcl > $(TIMING_VIEW_TEST)/$(1)/top.log 2>&1 \
  && grep -q '^timing_view_check: PASS' $(TIMING_VIEW_TEST)/$(1)/top.log

timing-view-selftest:
	rm -rf $(TIMING_VIEW_TEST)
	mkdir -p $(TIMING_VIEW_TEST)/corrected $(TIMING_VIEW_TEST)/alone $(TIMING_VIEW_TEST)/written
	test -n "$(TIMING_VIEW_LIBS)" || { echo "FAIL: no FF Liberty under $(FLOW_HOME)"; exit 1; }
	command -v openroad > /dev/null && command -v sta > /dev/null || { echo "FAIL: openroad or sta missing"; exit 1; }
	$(call timing_view_run,corrected,1,50) || { cat $(TIMING_VIEW_TEST)/corrected/*.log | grep -v STA-1212; \
	  echo "FAIL: the corrected view does not agree with flat timing"; exit 1; }
	grep '^timing_view_check' $(TIMING_VIEW_TEST)/corrected/top.log
	$(call timing_view_run,alone,1,1) || { cat $(TIMING_VIEW_TEST)/alone/*.log | grep -v STA-1212; \
	  echo "FAIL: the view corrected with each input searched alone does not agree with flat timing"; exit 1; }
	grep -q 'searched from their input alone' $(TIMING_VIEW_TEST)/alone/block.log
	! grep -q ' 0 of them searched from their input alone' $(TIMING_VIEW_TEST)/alone/block.log
	! { $(call timing_view_run,written,0,50); } || { echo "FAIL: the uncorrected view agrees with flat timing"; exit 1; }
	grep -q 'differ by more than 0.5 ps' $(TIMING_VIEW_TEST)/written/top.log || { \
	  cat $(TIMING_VIEW_TEST)/written/*.log | grep -v STA-1212; echo "FAIL: the uncorrected view's run did not end in the comparison"; exit 1; }
	echo "timing-view-selftest: the corrected view agrees with flat timing, the uncorrected one fails as expected"
