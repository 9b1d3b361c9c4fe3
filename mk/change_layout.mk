# forwarding change on the routed partition: the patched RTL is synthesised as the partition was, the
# changed registers' fan-in cones are copied into the routed database (CHANGE_FROM), and only the new
# cells are placed and their nets routed, in a folder of its own (CHANGE_PART). The layout runs again
# when the patched netlist, the start database, the scripts, the constraints or this file change.
CHANGE_FROM ?= $(PART)/final.odb
CHANGE_PART ?= $(CHANGE)/atb_part
CHANGE_SYNTH ?= $(CHANGE)/synth
CHANGE_CORES ?= 8
CHANGE_ROUTE_END_ITERATION ?= 64
# the specification's bound on the cells that the change may touch, in percent of the placed ones
CHANGE_LIMIT_PCT ?= 4
# the new cones' repair on placement estimates: setup with the margin that the partition's first ECO round
# keeps (its adders repaired to 20 ps read -7.1 ps once routed), hold to 15 ps at the fast corner
CHANGE_SETUP_MARGIN_PS ?= 30
CHANGE_HOLD_MARGIN_PS ?= 15
# free sites on each side of every cell that the change places (flow/lib/change_eco.tcl)
CHANGE_PAD_SITES ?= 2
CHANGE_VERILOG = $(patsubst rtl/%,$(CURDIR)/$(CHANGE)/rtl/%,$(PART_VERILOG))

.PHONY: part-change-synth part-change-cones part-change-place part-change-route part-change-route-run

ORFS_CHANGE_SYNTH = $(ORFS_PART) DONT_USE_CELLS="$(SYNTH_DONT_USE)" NUM_CORES=$(CHANGE_CORES) \
  WORK_HOME=$(CURDIR)/$(CHANGE_SYNTH) RESULTS_DIR=$(CURDIR)/$(CHANGE_SYNTH) \
  LOG_DIR=$(CURDIR)/$(CHANGE_SYNTH)/logs REPORTS_DIR=$(CURDIR)/$(CHANGE_SYNTH)/reports \
  OBJECTS_DIR=$(CURDIR)/$(CHANGE_SYNTH)/objects VERILOG_FILES="$(CHANGE_VERILOG)" \
  SDC_FILE=$(CURDIR)/$(CHANGE_SYNTH)/flow.sdc FLOW_SDC=$(CURDIR)/$(CHANGE_SYNTH)/flow.sdc

# synthesis of the patched copy, with the partition's own settings
part-change-synth: change-rtl
	mkdir -p $(CHANGE_SYNTH)
	echo "source $(CURDIR)/$(PART_SDC)" > $(CHANGE_SYNTH)/flow.sdc
	$(STAGE) $(CHANGE_SYNTH)/stamps/synth.hash $(CHANGE_SYNTH)/1_synth.odb \
	  $(CHANGE_VERILOG) $(PART_SDC_FILES) $(PART_CONFIG)@design \
	  $(PART_CONFIG)@sources $(PART_CONFIG)@memories $(PART_CONFIG)@synthesis -- \
	  $(ORFS_CHANGE_SYNTH) do-yosys-canonicalize do-yosys do-1_synth
	cp $(CHANGE_SYNTH)/1_2_yosys.v $(CHANGE_SYNTH)/synth.v

# the cones: edits for the routed database, and the report of registers and cells
CHANGE_SPEF ?= $(CHANGE_FROM:.odb=.spef)
CHANGE_CONES = CHANGE_LIBERTY="$(PART_LIBS)" CHANGE_INSERTED_PORTS="scan_out*" \
  CHANGE_NETLIST_DB=$(CHANGE_SYNTH)/1_synth.odb openroad -python -no_splash -exit flow/lib/change_cones.py
ORFS_CHANGE = $(ORFS_PART_CORNERS) NUM_CORES=$(CHANGE_CORES) WORK_HOME=$(CURDIR)/$(CHANGE_PART) \
  RESULTS_DIR=$(CURDIR)/$(CHANGE_PART) LOG_DIR=$(CURDIR)/$(CHANGE_PART)/logs \
  REPORTS_DIR=$(CURDIR)/$(CHANGE_PART)/reports OBJECTS_DIR=$(CURDIR)/$(CHANGE_PART)/objects \
  CHANGE_EDITS=$(CURDIR)/$(CHANGE_PART)/change_edits.tcl CHANGE_ROUTE_END_ITERATION=$(CHANGE_ROUTE_END_ITERATION) \
  CHANGE_CONSTRAINTS="$(CURDIR)/$(PART_SDC) $(CURDIR)/$(FLOW_LIMITS)" \
  CHANGE_SETUP_MARGIN_PS=$(CHANGE_SETUP_MARGIN_PS) CHANGE_HOLD_MARGIN_PS=$(CHANGE_HOLD_MARGIN_PS) \
  CHANGE_PAD_SITES=$(CHANGE_PAD_SITES)

part-change-cones: part-change-synth
	rm -rf $(CHANGE_PART)
	mkdir -p $(CHANGE_PART)/logs $(CHANGE_PART)/reports
	cp $(CHANGE_FROM) $(CHANGE_PART)/change_in.odb
	cp $(CHANGE_SPEF) $(CHANGE_PART)/change_in.spef
	echo "source $(CURDIR)/$(PART_SDC)" > $(CHANGE_PART)/change_in.sdc
	cp $(CHANGE_PART)/change_in.sdc $(CHANGE_PART)/5_route.sdc
	CHANGE_DB=$(CHANGE_PART)/change_in.odb CHANGE_EDITS=$(CHANGE_PART)/change_edits.tcl \
	  CHANGE_REPORT=$(CHANGE_PART)/change_cones.json $(CHANGE_CONES) 2>&1 | tee $(CHANGE_PART)/logs/change_cones.log
	grep -q '^change_cones: .* cells added' $(CHANGE_PART)/logs/change_cones.log

# new cells placed among the locked ones and routed globally; the edited database must then equal
# the new netlist at every register, macro pin and output
part-change-place: part-change-cones
	$(ORFS_CHANGE) RUN_SCRIPT=$(CURDIR)/flow/lib/change_eco.tcl RUN_LOG_NAME_STEM=change_eco run
	grep -q '^change: done' $(CHANGE_PART)/logs/change_eco.log
	CHANGE_CHECK=1 CHANGE_DB=$(CHANGE_PART)/change_grt.odb CHANGE_EDITS=/dev/null \
	  CHANGE_REPORT=$(CHANGE_PART)/change_check.json $(CHANGE_CONES) 2>&1 | tee $(CHANGE_PART)/logs/change_check.log
	grep -q '^change_cones: check passed' $(CHANGE_PART)/logs/change_check.log

# detailed route, fill, and the flow's final report and GDS; CHANGE_REUSE_PLACE=1 routes the placement
# that the folder holds, without placing again (the stage's hash does not read the variable)
part-change-route-run: $(if $(filter 1,$(CHANGE_REUSE_PLACE)),,part-change-place)
	$(ORFS_CHANGE) RUN_SCRIPT=$(CURDIR)/flow/lib/change_route.tcl RUN_LOG_NAME_STEM=change_route run
	grep -q '^change: done' $(CHANGE_PART)/logs/change_route.log
	$(ORFS_CHANGE) do-6_final.sdc do-6_report do-gds
	for kind in odb def gds spef v; do cp $(CHANGE_PART)/6_final.$$kind $(CHANGE_PART)/final.$$kind; done

# the stage: cones, placement, route and final views, redone only when an input's content changes
CHANGE_LAYOUT_INPUTS = $(CHANGE_SYNTH)/synth.v $(CHANGE_FROM) $(CHANGE_SPEF) flow/lib/change_cones.py \
  flow/lib/change_eco.tcl flow/lib/change_route.tcl mk/change_layout.mk $(PART_SDC_FILES) $(FLOW_LIMITS) \
  $(PART_CONFIG) flow/atb_part/pin_block.tcl
part-change-route: part-change-synth
	$(STAGE) $(CHANGE)/stamps/layout.hash $(CHANGE_PART)/final.gds $(CHANGE_LAYOUT_INPUTS) -- \
	  $(MAKE) --no-print-directory part-change-route-run
