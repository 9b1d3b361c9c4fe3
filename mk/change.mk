# forwarding change: the patched RTL and testbench in a copy of their own, so that rtl/ and tb/ keep
# the frozen design; each target copies afresh and stops when a hunk does not apply exactly
CHANGE := build/change
CHANGE_JOBS ?= 3
CHANGE_PATCH = patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(CHANGE)

.PHONY: change-rtl change-bench change-copy change-cases change-check-bench change-check-coverage change-check-mutants

change-rtl:
	rm -rf $(CHANGE)/rtl
	mkdir -p $(CHANGE)
	cp -r rtl $(CHANGE)/rtl
	$(CHANGE_PATCH) < eco/forwarding.patch

change-bench:
	rm -rf $(CHANGE)/tb
	mkdir -p $(CHANGE)
	cp -r tb $(CHANGE)/tb
	$(CHANGE_PATCH) < eco/forwarding_tb.patch

# directed vectors and the forwarding mode's stall counts of every case
change-cases:
	python3 eco/forwarding_cases.py --jobs $(CHANGE_JOBS)

change-copy: change-rtl change-bench

# sign-off function checks on the patched copy, one output folder each
change-check-bench: change-copy
	signoff run signoff/vortex_atb_eco.toml --only design,bench -j $(CHANGE_JOBS) --out $(CHANGE)/signoff_bench
	signoff run signoff/atb_part_eco.toml --only design,bench -j $(CHANGE_JOBS) --out $(CHANGE)/signoff_bench_part

change-check-coverage: change-copy
	signoff run signoff/vortex_atb_eco.toml --only coverage -j $(CHANGE_JOBS) --out $(CHANGE)/signoff_cov
	signoff run signoff/atb_part_eco.toml --only coverage -j $(CHANGE_JOBS) --out $(CHANGE)/signoff_cov_part

change-check-mutants: change-copy
	signoff run signoff/vortex_atb_eco.toml --only mutants -j $(CHANGE_JOBS) --out $(CHANGE)/signoff_mutants
	signoff run signoff/atb_part_eco.toml --only mutants -j $(CHANGE_JOBS) --out $(CHANGE)/signoff_mutants_part

# the cluster's netlist of the patched copy, which CI's --early reads; like top-netlist, it takes no more of
# the partition than its ports
CHANGE_TOP_NETLIST := $(CHANGE)/top_netlist
.PHONY: change-top-netlist
change-top-netlist: change-rtl
	$(MAKE) --no-print-directory top-netlist TOP=$(CHANGE_TOP_NETLIST) \
	  TOP_VERILOG="$(patsubst rtl/%,$(CHANGE)/rtl/%,$(TOP_VERILOG))" \
	  TOP_NETLIST_SOURCES="$(patsubst rtl/%,$(CHANGE)/rtl/%,$(TOP_NETLIST_SOURCES))"
