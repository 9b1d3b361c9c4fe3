FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
export TMPDIR ?= /tmp

BUILD := build/flow
PART := $(BUILD)/atb_part
TOP := $(BUILD)/vortex_atb
STAGE := flow/stage.sh

# sources
PART_VERILOG ?= $(sort $(wildcard rtl/lib/*.v rtl/arith/*.v rtl/part/*.v))
PART_SDC := constraints/atb_part/func.sdc
PART_SDC_FILES := $(wildcard constraints/atb_part/*.sdc constraints/atb_part/*.tcl)
# the flow also repairs to limits of its own: in the cluster from synthesis on, in the partition from
# the tree step on, where they came in after its placement (route8)
FLOW_LIMITS := flow/lib/flow_limits.sdc
PART_CONFIG := flow/atb_part/config.mk
FLOORPLAN_SCRIPTS := flow/lib/plan.tcl flow/lib/keepouts.tcl flow/lib/tapcell.tcl \
  flow/lib/scan_swap.tcl flow/atb_part/setup.tcl flow/atb_part/floorplan.tcl \
  flow/atb_part/pins.tcl flow/atb_part/pdn.tcl
PLACE_SCRIPTS := flow/lib/scan_stitch.tcl flow/lib/place_repair.tcl flow/atb_part/pin_block.tcl

# scan flops and clock gates go in by script; DFFHQx4 has no scan twin, and
# synthesis maps to LVT alone so that SLVT comes only from timing repair
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL
# the partition's layout also takes the HB delay cells, which the *xp* pattern bars: route3's 4,767
# hold cells packed the spine pin block, and in trial run route4 the delay cells did the same work
# with 1,730 cells and 6% less routing demand
PART_DONT_USE := *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
  AOI31xp67_ASAP7* INVxp67_ASAP7* NAND2xp67_ASAP7* NOR2xp67_ASAP7* OAI31xp67_ASAP7* \
  SDF* ICG* DFFHQx4_ASAP7*

TOP_VERILOG ?= $(sort $(wildcard rtl/*/*.v))
TOP_SDC := constraints/vortex_atb/func.sdc
TOP_SDC_FILES := $(wildcard constraints/vortex_atb/*.sdc constraints/vortex_atb/*.tcl)
TOP_CONFIG := flow/vortex_atb/config.mk

ORFS_PART = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(PART_CONFIG) FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(CURDIR)/$(PART) RESULTS_DIR=$(CURDIR)/$(PART) \
  LOG_DIR=$(CURDIR)/$(PART)/logs REPORTS_DIR=$(CURDIR)/$(PART)/reports \
  OBJECTS_DIR=$(CURDIR)/$(PART)/objects NUM_CORES=$(NUM_CORES) \
  VERILOG_FILES="$(addprefix $(CURDIR)/,$(PART_VERILOG))" \
  SDC_FILE=$(CURDIR)/$(PART)/flow.sdc FLOW_SDC=$(CURDIR)/$(PART)/flow.sdc

ORFS_TOP = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(CURDIR)/$(TOP) RESULTS_DIR=$(CURDIR)/$(TOP) \
  LOG_DIR=$(CURDIR)/$(TOP)/logs REPORTS_DIR=$(CURDIR)/$(TOP)/reports \
  OBJECTS_DIR=$(CURDIR)/$(TOP)/objects NUM_CORES=$(NUM_CORES) \
  VERILOG_FILES="$(addprefix $(CURDIR)/,$(TOP_VERILOG))" \
  SDC_FILE=$(CURDIR)/$(TOP)/flow.sdc

.DEFAULT_GOAL := all
include $(sort $(wildcard mk/*.mk))

.PHONY: all part-views part-views-write pictures part-synth part-floorplan part-place part-flow-checks check-floorplan \
  utilization part-timing ci ci-signoff ci-early ci-change-signoff ci-change-early clean-part

all: part-views top-views

# atb_part
$(PART)/flow.sdc: $(PART_SDC)
	mkdir -p $(dir $@)
	echo "source $(CURDIR)/$(PART_SDC)" > $@

part-synth: $(PART)/flow.sdc
	$(STAGE) $(PART)/stamps/synth.hash $(PART)/1_synth.odb \
	  $(PART_VERILOG) $(PART_SDC_FILES) $(PART_CONFIG)@design \
	  $(PART_CONFIG)@sources $(PART_CONFIG)@memories $(PART_CONFIG)@synthesis -- \
	  $(ORFS_PART) DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	    do-yosys-canonicalize do-yosys do-1_synth
	cp $(PART)/1_2_yosys.v $(PART)/synth.v
	scripts/utilization --synth $(PART) | tee $(PART)/synth_cells.txt

part-floorplan: part-synth
	$(STAGE) $(PART)/stamps/floorplan.hash $(PART)/2_floorplan.odb \
	  $(PART)/stamps/synth.hash $(PART_CONFIG)@floorplan $(PART_CONFIG)@scan \
	  $(FLOORPLAN_SCRIPTS) -- \
	  $(ORFS_PART) DONT_USE_CELLS="$(PART_DONT_USE)" do-floorplan

part-place: part-floorplan
	$(STAGE) $(PART)/stamps/place.hash $(PART)/3_place.odb \
	  $(PART)/stamps/floorplan.hash $(PART_CONFIG)@scan $(PART_CONFIG)@placement \
	  $(PLACE_SCRIPTS) -- \
	  $(ORFS_PART) DONT_USE_CELLS="$(PART_DONT_USE)" do-place

# from the clock tree on, repair sees the slow and the fast corner
ORFS_PART_CORNERS = $(ORFS_PART) CORNERS="slow fast" DONT_USE_CELLS="$(PART_DONT_USE)"
ROUTE_SCRIPTS := flow/lib/cts_pre.tcl flow/lib/cts_post.tcl flow/lib/clock_trunks.tcl flow/lib/hold_chains.tcl $(FLOW_LIMITS) flow/lib/scan_restitch.tcl flow/atb_part/pin_block.tcl

part-cts: part-place
	$(STAGE) $(PART)/stamps/cts.hash $(PART)/4_cts.odb \
	  $(PART)/stamps/place.hash $(PART_CONFIG)@clock $(ROUTE_SCRIPTS) $(PART_SDC_FILES) -- \
	  $(ORFS_PART_CORNERS) do-cts

# the flow's own steps on the partition, without the stage stamps, for a run in a folder of its own
# (BUILD=FOLDER ORFS_TARGETS="do-cts ..."), once the earlier stages' results are there
part-orfs:
	$(ORFS_PART_CORNERS) $(ORFS_TARGETS)

part-grt: part-cts
	$(STAGE) $(PART)/stamps/grt.hash $(PART)/5_1_grt.odb \
	  $(PART)/stamps/cts.hash $(PART_CONFIG)@routing flow/atb_part/grt_pre.tcl flow/atb_part/pin_block.tcl -- \
	  $(ORFS_PART_CORNERS) do-5_1_grt

part-route: part-grt
	$(STAGE) $(PART)/stamps/route.hash $(PART)/5_route.odb \
	  $(PART)/stamps/grt.hash -- \
	  $(ORFS_PART_CORNERS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# final.* hold the main route after this target; part-views puts the ECO round's result there
part-final: part-route
	$(STAGE) $(PART)/stamps/final.hash $(PART)/final.gds \
	  $(PART)/stamps/route.hash $(PART_CONFIG)@finish -- \
	  $(ORFS_PART_CORNERS) do-finish do-gds
	for kind in odb gds spef v; do cp $(PART)/6_final.$$kind $(PART)/final.$$kind; done

# partition views for the top: abstract and one timing view a corner
PART_CORNERS := slow:WC typical:TC fast:BC
# part-final leaves the main route in final.*, and the ECO stage puts its round's result there only when it
# runs, so the round's result is copied again here: without it, the views and a sign-off run of route8r-eco-t
# read the main route
part-views: part-eco
	for kind in odb gds spef v; do cp $(PART_ECO_FINAL)/6_final.$$kind $(PART)/final.$$kind; done
	$(STAGE) $(PART)/stamps/views.hash $(PART)/atb_part.lef \
	  $(PART)/final.odb $(PART)/final.spef flow/lib/abstract.tcl flow/lib/timing_model.tcl flow/lib/view_derate.tcl $(PART_SDC_FILES) -- \
	  $(MAKE) --no-print-directory part-views-write

# each view is written beside its final name and moved there, since the top reads them meanwhile; the three
# corners' sessions run side by side, each on its own
part-views-write:
	mkdir -p $(PART)/logs
	DB=$(PART)/final.odb LEF=$(PART)/views.lef \
	  openroad -no_init -no_splash -exit flow/lib/abstract.tcl > $(PART)/logs/abstract.log 2>&1
	set -e; pids=; for pair in $(PART_CORNERS); do \
	  role=$${pair%:*}; corner=$${pair#*:}; \
	  libs=$$($(ORFS_PART) CORNER=$$corner -s print-LIB_FILES | sed -n 's/^LIB_FILES: //p'); \
	  view=$$(echo $$corner | sed 's/WC/SS/;s/TC/TT/;s/BC/FF/'); \
	  DB=$(PART)/final.odb SPEF=$(PART)/final.spef SDC=$(PART_SDC) LIB_FILES="$$libs" CORNER=$$role \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LIB=$(PART)/views_$$view.lib LIBRARY=atb_part_$$view \
	    openroad -no_init -no_splash -exit flow/lib/timing_model.tcl > $(PART)/logs/timing_model_$$role.log 2>&1 & \
	  pids="$$pids $$!:$$role"; \
	done; \
	failed=; for entry in $$pids; do \
	  wait $${entry%%:*} || { tail -20 $(PART)/logs/timing_model_$${entry#*:}.log; failed="$$failed $${entry#*:}"; }; \
	done; \
	test -z "$$failed" || { echo "timing views failed:$$failed"; exit 1; }
	mv $(PART)/views.lef $(PART)/atb_part.lef
	for view in SS TT FF; do mv $(PART)/views_$$view.lib $(PART)/atb_part_$$view.lib; done

# layout pictures
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(ASAP7_LEF)/fakeram_256x64.lef $(ASAP7_LEF)/fakeram_256x128.lef $(ASAP7_LEF)/fakeram7_128x64.lef
pictures: part-place top-floorplan
	DB=$(PART)/3_place.odb DEF=$(PART)/3_place.def openroad -no_init -no_splash -exit scripts/write_def.tcl > /dev/null
	DB=$(TOP)/2_floorplan.odb DEF=$(TOP)/2_floorplan.def openroad -no_init -no_splash -exit scripts/write_def.tcl > /dev/null
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(PART)/3_place.def runs/atb_part_placed.png $(PICTURE_LEFS) --width 640
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(TOP)/2_floorplan.def runs/vortex_atb_floorplan.png \
	  $(PICTURE_LEFS) $(PART)/atb_part.lef --width 640

# the placed partition: constraints in every mode, macros and supplies
PART_LIBS = $$($(ORFS_PART) -s print-LIB_FILES | sed -n 's/^LIB_FILES: //p')
part-flow-checks: part-place
	set -e; for mode in func shift; do \
	  DB=$(PART)/3_place.odb SDC=constraints/atb_part/$$mode.sdc LIB_FILES="$(PART_LIBS)" \
	    openroad -no_init -no_splash -exit flow/lib/flow_checks.tcl \
	    > $(PART)/logs/flow_checks_$$mode.log 2>&1 || { tail -20 $(PART)/logs/flow_checks_$$mode.log; exit 1; }; \
	  tail -1 $(PART)/logs/flow_checks_$$mode.log; \
	done

# setup and hold at the slow corner on placement parasitics
part-timing: part-place
	DB=$(PART)/3_place.odb SDC=$(PART_SDC) LIB_FILES="$(PART_LIBS)" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -no_splash -exit flow/lib/report_timing.tcl \
	  > $(PART)/reports/place_timing.rpt 2>&1
	grep -E '^(tns|wns|worst slack|setup|hold)' $(PART)/reports/place_timing.rpt

check-floorplan: part-place
	DB=$(PART)/3_place.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  | tee $(PART)/logs/check_floorplan.log
	grep -q '^check_floorplan: pass' $(PART)/logs/check_floorplan.log

utilization: part-place
	scripts/utilization $(PART) | tee $(PART)/utilization.txt

clean-part:
	rm -rf $(PART)

# continuous integration
SIGNOFF_LEVELS := atb_part vortex_atb
ci-signoff:
	set -e; for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants,coverage --out build/ci/$$level; \
	done

ci-early: part-place top-netlist
	signoff run signoff/atb_part.toml --early $(PART)/3_place.odb --out build/ci/atb_part.early
	signoff run signoff/vortex_atb.toml --early $(TOP)/synth.v --out build/ci/vortex_atb.early

# the forwarding change's levels on the patched copy; CI lays out no changed partition, so --early
# reads the patched RTL's netlists
CHANGE_LEVELS := atb_part_eco vortex_atb_eco
ci-change-signoff: change-copy
	set -e; for level in $(CHANGE_LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants,coverage --out build/ci/$$level; \
	done

# the patched synthesis runs at CI's thread count, not at the eight of the change's layout
ci-change-early: CHANGE_CORES = $(NUM_CORES)
ci-change-early: part-change-synth change-top-netlist
	signoff run signoff/atb_part_eco.toml --early $(CHANGE_SYNTH)/synth.v --out build/ci/atb_part_eco.early
	signoff run signoff/vortex_atb_eco.toml --early $(CHANGE_TOP_NETLIST)/synth.v --out build/ci/vortex_atb_eco.early

ci: ci-signoff ci-change-signoff fourstate reset-order reset-order-selftest timing-view-selftest bench-selftest part-flow-checks check-floorplan utilization \
  part-timing ci-early ci-change-early
