.PHONY: flat-timing flat-timing-early port-budgets slvt-share stall-figure workload-activity early-ir early-ir-part \
  early-ir-top corridor utilization-final figures-selftest

FIGURES := build/figures
ORFS_LIBS = $$($(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(PART_CONFIG) \
  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(CURDIR)/$(FIGURES)/orfs CORNER=$(1) print-LIB_FILES | sed -n 's/^LIB_FILES: //p')

# flat timing of the routed cluster with both levels' netlists and parasitics
FLAT_TOP_NETLIST ?= $(TOP)/final.v
FLAT_PART_NETLIST ?= $(PART)/final.v
FLAT_TOP_SPEF ?= $(TOP)/final.spef
FLAT_PART_SPEF ?= $(PART)/final.spef
FLAT_OUT ?= $(FIGURES)/flat
FLAT_JOBS ?= 2

flat-timing:
	mkdir -p $(dir $(FLAT_OUT))
	TOP_NETLIST=$(FLAT_TOP_NETLIST) PART_NETLIST=$(FLAT_PART_NETLIST) \
	  TOP_SPEF=$(FLAT_TOP_SPEF) PART_SPEF=$(FLAT_PART_SPEF) JOBS=$(FLAT_JOBS) \
	  SLOW_LIBS="$(call ORFS_LIBS,WC)" FAST_LIBS="$(call ORFS_LIBS,BC)" \
	  scripts/flat_timing $(FLAT_OUT) > $(FLAT_OUT).log; status=$$?; cat $(FLAT_OUT).log; exit $$status

# the same before routing, on netlists and estimated parasitics written from each level's database:
# FLAT_STAGE=place with ideal clocks, since neither level has its tree yet, cts with both trees, or grt
# with both trees and the parasitics of each level's global route
FLAT_STAGE ?= place
FLAT_EARLY := $(FIGURES)/$(FLAT_STAGE)
FLAT_EARLY_DB = $(if $(filter cts,$(FLAT_STAGE)),4_cts.odb,$(if $(filter grt,$(FLAT_STAGE)),5_1_grt.odb,3_place.odb))
FLAT_ESTIMATE = $(if $(filter grt,$(FLAT_STAGE)),global_routing,placement)

flat-timing-early:
	mkdir -p $(FLAT_EARLY)
	set -e; for level in part:$(PART)/$(FLAT_EARLY_DB) top:$(TOP)/$(FLAT_EARLY_DB); do \
	  name=$${level%%:*}; db=$${level#*:}; \
	  DB=$$db LIB_FILES="$(call ORFS_LIBS,WC)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    VERILOG=$(FLAT_EARLY)/$$name.v SPEF=$(FLAT_EARLY)/$$name.spef ESTIMATE=$(FLAT_ESTIMATE) \
	    openroad -no_init -no_splash -threads 1 -exit scripts/flat_timing_estimate.tcl > $(FLAT_EARLY)/$$name.log 2>&1 \
	    || { tail -20 $(FLAT_EARLY)/$$name.log; exit 1; }; \
	done
	IDEAL_CLOCKS=$(if $(filter place,$(FLAT_STAGE)),1,0) $(MAKE) --no-print-directory flat-timing FLAT_OUT=$(FLAT_EARLY) \
	  FLAT_TOP_NETLIST=$(FLAT_EARLY)/top.v FLAT_PART_NETLIST=$(FLAT_EARLY)/part.v \
	  FLAT_TOP_SPEF=$(FLAT_EARLY)/top.spef FLAT_PART_SPEF=$(FLAT_EARLY)/part.spef

# partition budgets against the cluster's paths, from the last flat timing run
port-budgets:
	scripts/port_budgets $(FLAT_OUT) > $(FLAT_OUT).budgets.log; status=$$?; \
	  cat $(FLAT_OUT).budgets.log; exit $$status

# slvt share of each level's final netlist
SLVT_PART_NETLIST ?= $(PART)/final.v
SLVT_TOP_NETLIST ?= $(TOP)/final.v

slvt-share:
	mkdir -p $(FIGURES)
	set -e; for level in atb_part:$(SLVT_PART_NETLIST) vortex_atb:$(SLVT_TOP_NETLIST); do \
	  NETLIST=$${level#*:} DESIGN=$${level%%:*} LIB_FILES="$(call ORFS_LIBS,WC)" \
	    sta -no_init -no_splash -exit scripts/slvt_share.tcl > $(FIGURES)/slvt_$${level%%:*}.log 2>&1 \
	    || { grep -v Warning $(FIGURES)/slvt_$${level%%:*}.log | tail -5; exit 1; }; \
	  grep -E '^(cells|cell_area_um2|slvt_share)' $(FIGURES)/slvt_$${level%%:*}.log; \
	done

# accumulator stalls of the bench's ragged run against the model
stall-figure:
	signoff run signoff/vortex_atb.toml --only design,bench -j 2 --out $(FIGURES)/bench
	scripts/stall_figure $(FIGURES)/bench/bench/run.test=ragged.log

# toggle rates of the bench's workload run, for power
ACTIVITY := $(FIGURES)/activity

workload-activity:
	scripts/workload_activity $(ACTIVITY)

# static IR drop: the partition, then the cluster that carries four of them; IR_PART_DB and
# IR_TOP_DB name the placed databases for the early run
IR_PART_DB ?= $(PART)/final.odb
IR_TOP_DB ?= $(TOP)/final.odb
IR_VOLTS := 0.70

# a trial grid (plan values, as 'm5_pitch 2.70 m5_offset 1.35') goes to a folder of its own, IR_TRIAL
IR_OUT := $(FIGURES)/ir$(if $(IR_TRIAL),_$(IR_TRIAL))
IR_PART_GRID ?=
IR_TOP_GRID ?=
IR_BUMP ?= 1.6

early-ir: early-ir-part early-ir-top

early-ir-part:
	LIB_FILES="$(call ORFS_LIBS,TC)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VOLTS=$(IR_VOLTS) \
	  scripts/ir_early atb_part $(IR_PART_DB) $(IR_OUT)/atb_part --activity $(ACTIVITY)/atb_part.tsv \
	  --grid-plan "$(IR_PART_GRID)"

early-ir-top:
	LIB_FILES="$(call ORFS_LIBS,TC)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VOLTS=$(IR_VOLTS) \
	  scripts/ir_early vortex_atb $(IR_TOP_DB) $(IR_OUT)/vortex_atb --activity $(ACTIVITY)/vortex_atb.tsv \
	  --partition-power $(IR_OUT)/atb_part --grid-plan "$(IR_TOP_GRID)" --bump-size $(IR_BUMP)

# return-bus corridor on the partition's global route
CORRIDOR_DB ?= $(PART)/5_1_grt.odb
CORRIDOR_LOG ?= $(PART)/logs/5_1_grt.log
CORRIDOR_REPORT ?= $(PART)/reports/congestion.rpt

corridor:
	mkdir -p $(FIGURES)/corridor
	DB=$(CORRIDOR_DB) LOG=$(CORRIDOR_LOG) REPORT=$(CORRIDOR_REPORT) OUT=$(FIGURES)/corridor \
	  openroad -no_init -no_splash -threads 1 -exit scripts/corridor.tcl > $(FIGURES)/corridor.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|router|congestion|return-bus|corridor|busiest)' $(FIGURES)/corridor.log; exit $$status

# utilization of the final partition and its channels
utilization-final:
	mkdir -p $(FIGURES)
	DB=$(PART)/final.odb DESIGN=atb_part openroad -no_init -no_splash -threads 1 -exit scripts/utilization.tcl \
	  > $(FIGURES)/utilization_final.log 2>&1; status=$$?; grep -E 'utilization|cells' $(FIGURES)/utilization_final.log; \
	  exit $$status

# bad inputs of the figure scripts, each of which must fail with its own message, and the small flat case
# that must pass; the early window is the partition's clock window moved to end before the case's clock pins
FIGURE_CASES := tests/cases/figures
SELFTEST := $(FIGURES)/selftest
SELFTEST_FLAT = TOP_NETLIST=$(FIGURE_CASES)/flat/top.v PART_NETLIST=$(FIGURE_CASES)/flat/part.v \
  TOP_SPEF=$(FIGURE_CASES)/flat/top.spef SDC_DIR=$(FIGURE_CASES)/flat JOBS=2 \
  SLOW_LIBS="$(call ORFS_LIBS,WC)" FAST_LIBS="$(call ORFS_LIBS,BC)"
expect_fail = { ! $(1) > $(SELFTEST)/$(2).log 2>&1 && grep -q -- '$(3)' $(SELFTEST)/$(2).log \
  && echo "$(2): fails as expected"; } || { echo "FAIL: $(2) did not fail with '$(3)'"; exit 1; }

figures-selftest:
	mkdir -p $(SELFTEST)
	$(SELFTEST_FLAT) PART_SPEF=$(FIGURE_CASES)/flat/part.spef scripts/flat_timing $(SELFTEST)/flat_good \
	  > $(SELFTEST)/flat_good.log 2>&1 || { tail -20 $(SELFTEST)/flat_good.log; exit 1; }
	@echo "flat_good: passes as expected"
	$(call expect_fail,$(SELFTEST_FLAT) PART_SPEF=$(FIGURE_CASES)/flat/part_clock_stub_missing.spef \
	  scripts/flat_timing $(SELFTEST)/flat_stub,flat_stub,partially annotated drivers with loads)
	$(call expect_fail,$(SELFTEST_FLAT) PART_SPEF=$(FIGURE_CASES)/flat/part.spef SDC_DIR=$(FIGURE_CASES)/flat/no_return_bus \
	  scripts/flat_timing $(SELFTEST)/flat_return_bus,flat_return_bus,no path from u_part_nw into u_part_sw)
	$(call expect_fail,$(SELFTEST_FLAT) PART_SPEF=$(FIGURE_CASES)/flat/part.spef JOBS=x \
	  scripts/flat_timing $(SELFTEST)/flat_good,flat_jobs,is not a positive number)
	sed 's/^set tree_latency .*/set tree_latency [dict create slow {0 50} typical {0 50} fast {0 50}]/' \
	  constraints/atb_part/cluster_tree.tcl > $(SELFTEST)/early_window.tcl
	$(call expect_fail,$(SELFTEST_FLAT) PART_SPEF=$(FIGURE_CASES)/flat/part.spef TREE_FILE=$(SELFTEST)/early_window.tcl \
	  scripts/flat_timing $(SELFTEST)/flat_window,flat_window,outside the window of 0 to 50 ps at slow)
	$(call expect_fail,scripts/port_budgets $(FIGURE_CASES)/budget/one_row,budget_one_row,missing boundary table)
	$(call expect_fail,NETLIST=$(FIGURE_CASES)/slvt/unmatched.v DESIGN=slvt_case LIB_FILES="$(call ORFS_LIBS,WC)" \
	  sta -no_init -no_splash -exit scripts/slvt_share.tcl,slvt_unmatched,without a Liberty cell)
	$(call expect_fail,DB=$(TOP)/5_1_grt.odb LOG=$(FIGURE_CASES)/corridor/5_1_grt.log REPORT=/dev/null OUT=$(SELFTEST)/corridor \
	  openroad -no_init -no_splash -threads 1 -exit scripts/corridor.tcl,corridor_no_bus,return bus not found)
	$(call expect_fail,DB=$(TOP)/5_1_grt.odb LOG=$(FIGURE_CASES)/corridor/no_total.log REPORT=/dev/null OUT=$(SELFTEST)/corridor \
	  openroad -no_init -no_splash -threads 1 -exit scripts/corridor.tcl,corridor_no_total,do not add up to its Total row)
