# the forwarding change after its layout: its timing round, the changed cells' count, the partition's
# views, the cluster with the changed partition, and flat timing of that cluster
.PHONY: part-change part-change-eco part-change-eco-rounds part-change-eco-round2 part-change-eco-round3 part-change-eco-round4 part-change-count part-change-views top-change top-change-write flat-timing-eco

part-change: part-change-count

# timing rounds on the routed change, as the partition's ECO rounds measure, whose last result becomes the
# changed partition's final.*. The first: change-t8's setup read -61.4 ps at the accumulator's sum registers, which
# drive the added forwarding loads directly. The round repairs on placement estimates, since global-route
# estimates stopped its repair_design on a net of the change (RSZ-0074), with the partition's 30 ps of
# setup margin. Its own list of pins without an access point (flow/atb_part/change_access_pins.txt) takes the
# place of the partition's, and a leaf over the slew limit with more than 22 registers, the frozen tree's
# largest, is split rather than moved (flow/lib/eco.tcl, ECO_CLOCK_SPLIT_SINKS): the change's cones had put
# 53 registers on one leaf, and the moved leaf missed hold by 31.9 ps in run change-r8-eco
CHANGE_ECO_ARGS ?= SETUP_SLACK_MARGIN=30 ECO_HOLD_CELL_TARGET_PS=10 ECO_CLOCK_SPLIT_SINKS=22 \
  ECO_ACCESS_PINS_FILE=$(CURDIR)/flow/atb_part/change_access_pins.txt
# A second round from the first's routed result (change-r8c-eco2: setup -14.73 ps, hold +5.80 ps, 0 markers),
# as the partition's own second round: placement estimates, the nets with a marker of the first round's route,
# and hold repaired to 10 ps, since the first round's repair to 8 ps routed to +5.80. The first round's
# repair read +22.67 ps where its route read -14.73 ps, on nets whose extraction an SLVT swap had taken off and
# whose routed wire was up to twice the estimate, so the estimate of the nets that this round changes takes
# 1.5 times the signal wire (flow/lib/eco.tcl, ECO_SIGNAL_WIRE_SCALE) and setup is repaired to 20 ps. The
# first round is not judged alone: the stage's check judges the second round's result against the slack before
# the first (-61.42 ps setup, +7.27 ps hold). Run change-r8c-eco2-r2: 0 markers, setup +3.21 ps, hold +7.83 ps
CHANGE_ECO_ROUND2_ARGS ?= SETUP_SLACK_MARGIN=20 HOLD_SLACK_MARGIN=10 ECO_HOLD_CELL_TARGET_PS=10 ECO_SIGNAL_WIRE_SCALE=1.5 \
  ECO_ACCESS_PINS_FILE=$(CURDIR)/flow/atb_part/change_access_pins.txt
# A third round for the one pin that sign-off's slew check found over its limit after the second, the scan
# enable of u_acc_rmw.g_bank[3].u_data_icg (0.324 ns at SS, 0.32 allowed): repair_design leaves the net of a
# port under case analysis, so scan_en is freed for its slew repair as in the cluster's shift round. The round
# reads the level's constraints without the flow's fanout limit, which sign-off does not judge: with it, the
# freed scan_en tree's 137 nets over 32 loads took 281 buffers and 139 resized cells (the first start of run
# change-r8c-eco2-r3, stopped before its route), which would have taken the change over its 4%. Setup is not
# repaired again
CHANGE_ECO_ROUND3_ARGS ?= SETUP_SLACK_MARGIN=0 HOLD_SLACK_MARGIN=10 ECO_HOLD_CELL_TARGET_PS=10 ECO_SIGNAL_WIRE_SCALE=1.5 \
  ECO_ACCESS_PINS_FILE=$(CURDIR)/flow/atb_part/change_access_pins.txt
# A fourth round for the cluster: the changed cluster's sign-off found three of its operand broadcast's INVx1
# cells over the slew limit at SS (0.355 ns at the one into opi_data[185]), whose partition pins the change had
# loaded with 3.7 to 8.2 fF more. Those inputs get a buffer at the pin (flow/atb_part/change_pin_buffers.txt).
# Run change-r8c-eco2-r4: 0 markers, setup +3.18 ps, hold +7.74 ps against the layout's -61.42 and +7.27 ps
CHANGE_ECO_ROUND4_ARGS ?= SETUP_SLACK_MARGIN=0 HOLD_SLACK_MARGIN=10 ECO_HOLD_CELL_TARGET_PS=10 ECO_SIGNAL_WIRE_SCALE=1.5 \
  ECO_ACCESS_PINS_FILE=$(CURDIR)/flow/atb_part/change_access_pins.txt ECO_PIN_BUFFERS_FILE=$(CURDIR)/flow/atb_part/change_pin_buffers.txt
part-change-eco: part-change-route
	$(STAGE) $(CHANGE)/stamps/eco.hash $(CHANGE_PART)/eco4/6_final.gds \
	  $(CHANGE)/stamps/layout.hash flow/lib/eco.tcl flow/lib/eco_check.tcl mk/eco.mk mk/change_eco.mk \
	  flow/atb_part/change_access_pins.txt flow/atb_part/change_pin_buffers.txt $(PART_SDC_FILES) $(FLOW_LIMITS) -- \
	  $(MAKE) --no-print-directory part-change-eco-rounds

part-change-eco-rounds:
	$(MAKE) --no-print-directory eco-run ECO_LEVEL=$(CHANGE_PART) ECO_FLOW=part ECO_FROM=$(CHANGE_PART) \
	  ECO_MARKERS=$(CHANGE_PART)/reports/change_route_drc.rpt NUM_CORES=$(CHANGE_CORES) ECO_MEASURED=1 \
	  ECO_HOLD_TABLE=1 ECO_CHECK=0 ECO_ROUND_ARGS="$(CHANGE_ECO_ARGS)"
	$(MAKE) --no-print-directory part-change-eco-round2
	$(MAKE) --no-print-directory part-change-eco-round3
	$(MAKE) --no-print-directory part-change-eco-round4
	for kind in odb def gds spef v; do cp $(CHANGE_PART)/eco4/6_final.$$kind $(CHANGE_PART)/final.$$kind; done

part-change-eco-round2:
	$(MAKE) --no-print-directory eco-run ECO_LEVEL=$(CHANGE_PART) ECO_FLOW=part ECO_DIR=eco2 ECO_FROM=$(CHANGE_PART)/eco \
	  ECO_MARKERS=$(CHANGE_PART)/eco/reports/eco_route_drc.rpt NUM_CORES=$(CHANGE_CORES) ECO_MEASURED=1 \
	  ECO_HOLD_TABLE=1 ECO_CHECK_FROM=$(CHANGE_PART)/eco/logs/eco.log ECO_ROUND_ARGS="$(CHANGE_ECO_ROUND2_ARGS)"

part-change-eco-round3:
	$(MAKE) --no-print-directory eco-run ECO_LEVEL=$(CHANGE_PART) ECO_FLOW=part ECO_DIR=eco3 ECO_FROM=$(CHANGE_PART)/eco2 \
	  ECO_MARKERS=$(CHANGE_PART)/eco2/reports/eco_route_drc.rpt NUM_CORES=$(CHANGE_CORES) ECO_MEASURED=1 ECO_FREE_PORTS=scan_en \
	  ECO_CONSTRAINTS=$(CURDIR)/$(PART_SDC) \
	  ECO_HOLD_TABLE=1 ECO_CHECK_FROM=$(CHANGE_PART)/eco/logs/eco.log ECO_ROUND_ARGS="$(CHANGE_ECO_ROUND3_ARGS)"

part-change-eco-round4:
	$(MAKE) --no-print-directory eco-run ECO_LEVEL=$(CHANGE_PART) ECO_FLOW=part ECO_DIR=eco4 ECO_FROM=$(CHANGE_PART)/eco3 \
	  ECO_MARKERS=$(CHANGE_PART)/eco3/reports/eco_route_drc.rpt NUM_CORES=$(CHANGE_CORES) ECO_MEASURED=1 \
	  ECO_CONSTRAINTS=$(CURDIR)/$(PART_SDC) \
	  ECO_HOLD_TABLE=1 ECO_CHECK_FROM=$(CHANGE_PART)/eco/logs/eco.log ECO_ROUND_ARGS="$(CHANGE_ECO_ROUND4_ARGS)"

# the changed cells' share, and the list of those that sign-off's frozen check passes by, which its
# configuration includes from signoff/
part-change-count: part-change-eco
	scripts/changed_cells $(CHANGE_FROM) $(CHANGE_PART)/final.odb $(CHANGE_LIMIT_PCT) \
	  $(CHANGE_PART)/frozen_except.toml $(CHANGE_PART)/change_cones.json > $(CHANGE_PART)/changed_cells.txt; \
	  status=$$?; cat $(CHANGE_PART)/changed_cells.txt; \
	  test -s $(CHANGE_PART)/frozen_except.toml && cp $(CHANGE_PART)/frozen_except.toml signoff/atb_part_eco_except.toml; \
	  exit $$status

# the changed partition's views for the cluster, as part-views writes the frozen one's
part-change-views: part-change-eco
	$(STAGE) $(CHANGE)/stamps/views.hash $(CHANGE_PART)/atb_part.lef \
	  $(CHANGE_PART)/final.odb $(CHANGE_PART)/final.spef flow/lib/abstract.tcl flow/lib/timing_model.tcl flow/lib/view_derate.tcl $(PART_SDC_FILES) -- \
	  $(MAKE) --no-print-directory part-views-write PART=$(CHANGE_PART)

# the cluster keeps its signed-off layout (its last ECO round's result); only its GDS takes the changed
# partition's
CHANGE_TOP ?= $(CHANGE)/vortex_atb
top-change: part-change-views
	$(STAGE) $(CHANGE)/stamps/top.hash $(CHANGE_TOP)/vortex_atb.lef \
	  $(CHANGE_PART)/final.gds $(CHANGE_PART)/atb_part.lef $(foreach view,SS TT FF,$(CHANGE_PART)/atb_part_$(view).lib) \
	  $(foreach kind,odb def v sdc spef,$(TOP_ECO_FINAL)/6_final.$(kind)) flow/lib/abstract.tcl flow/vortex_atb/timing_model.tcl flow/lib/view_derate.tcl \
	  $(TOP_SDC_FILES) -- \
	  $(MAKE) --no-print-directory top-change-write

top-change-write:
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
