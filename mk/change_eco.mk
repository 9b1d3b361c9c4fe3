# forwarding change on the routed partition: the patched RTL is synthesised as the partition was, the
# changed registers' fan-in cones are copied into the routed database (CHANGE_FROM), and only the new
# cells are placed and their nets routed, in a folder of its own (CHANGE_PART)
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
CHANGE_VERILOG = $(patsubst rtl/%,$(CURDIR)/$(CHANGE)/rtl/%,$(PART_VERILOG))

.PHONY: part-change part-change-synth part-change-cones part-change-place part-change-route part-change-count \
  part-change-views top-change flat-timing-eco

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
  CHANGE_SETUP_MARGIN_PS=$(CHANGE_SETUP_MARGIN_PS) CHANGE_HOLD_MARGIN_PS=$(CHANGE_HOLD_MARGIN_PS)

part-change: part-change-count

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

# detailed route, fill, and the flow's final report and GDS
part-change-route: part-change-place
	$(ORFS_CHANGE) RUN_SCRIPT=$(CURDIR)/flow/lib/change_route.tcl RUN_LOG_NAME_STEM=change_route run
	grep -q '^change: done' $(CHANGE_PART)/logs/change_route.log
	$(ORFS_CHANGE) do-6_final.sdc do-6_report do-gds
	for kind in odb def gds spef v; do cp $(CHANGE_PART)/6_final.$$kind $(CHANGE_PART)/final.$$kind; done

# the changed cells' share, and the list of those that sign-off's frozen check passes by, which its
# configuration includes from signoff/
part-change-count: part-change-route
	scripts/changed_cells $(CHANGE_FROM) $(CHANGE_PART)/final.odb $(CHANGE_LIMIT_PCT) \
	  $(CHANGE_PART)/frozen_except.toml $(CHANGE_PART)/change_cones.json > $(CHANGE_PART)/changed_cells.txt; \
	  status=$$?; cat $(CHANGE_PART)/changed_cells.txt; exit $$status
	cp $(CHANGE_PART)/frozen_except.toml signoff/atb_part_eco_except.toml

# the changed partition's views for the cluster, as part-views writes the frozen one's
part-change-views: part-change-route
	$(MAKE) --no-print-directory part-views-write PART=$(CHANGE_PART)

# the cluster keeps its signed-off layout (its last ECO round's result); only its GDS takes the changed
# partition's
CHANGE_TOP ?= $(CHANGE)/vortex_atb
top-change: part-change-views
	rm -rf $(CHANGE_TOP)
	mkdir -p $(CHANGE_TOP)/logs $(CHANGE_TOP)/reports
	for kind in odb def v sdc spef; do cp $(TOP_ECO_FINAL)/6_final.$$kind $(CHANGE_TOP)/6_final.$$kind; done
	$(ORFS_TOP) DONT_USE_CELLS="$(DONT_USE)" PARTITION_DIR=$(CURDIR)/$(CHANGE_PART) WORK_HOME=$(CURDIR)/$(CHANGE_TOP) \
	  RESULTS_DIR=$(CURDIR)/$(CHANGE_TOP) LOG_DIR=$(CURDIR)/$(CHANGE_TOP)/logs REPORTS_DIR=$(CURDIR)/$(CHANGE_TOP)/reports \
	  OBJECTS_DIR=$(CURDIR)/$(CHANGE_TOP)/objects do-gds
	for kind in odb gds spef v; do cp $(CHANGE_TOP)/6_final.$$kind $(CHANGE_TOP)/final.$$kind; done
	$(MAKE) --no-print-directory top-views-write TOP=$(CHANGE_TOP) PARTITION_DIR=$(CURDIR)/$(CHANGE_PART)

# flat timing of the changed cluster, the four copies all the changed partition, and the partition's
# port budgets against its paths
FLAT_ECO_OUT ?= $(FIGURES)/flat_eco
flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing FLAT_OUT=$(FLAT_ECO_OUT) \
	  FLAT_TOP_NETLIST=$(CHANGE_TOP)/final.v FLAT_PART_NETLIST=$(CHANGE_PART)/final.v \
	  FLAT_TOP_SPEF=$(CHANGE_TOP)/final.spef FLAT_PART_SPEF=$(CHANGE_PART)/final.spef
	$(MAKE) --no-print-directory port-budgets FLAT_OUT=$(FLAT_ECO_OUT)
