.PHONY: fourstate fourstate-selftest reset-order reset-order-selftest cases verify-bench verify-coverage \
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
