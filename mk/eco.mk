# ECO on a routed level: the last timing repairs, and the nets that the main route left with
# markers, in a folder of its own (LEVEL/eco); the flow's final report and GDS then run there,
# and the level's final.odb, final.gds, final.spef and final.v become the ECO's.
# A round reads the 6_final files of ECO_FROM and the router markers of ECO_MARKERS, and works in
# LEVEL/ECO_DIR; a later round starts from the folder of the one before. ECO_SDC gives the round
# other constraints than the level's own, such as the shift mode's for hold.
ECO_ROUTE_END_ITERATION ?= 64
ECO_DIR ?= eco
ECO_FROM ?= $(ECO_LEVEL)
ECO_MARKERS ?= $(ECO_LEVEL)/reports/5_route_drc.rpt
ECO_SDC ?=
# ECO_MEASURED=1: the round reads the level's constraints again over the routed tree, as sign-off does
# (flow/lib/eco.tcl), with ECO_SDC in place of the level's own where given. The partition's round and the
# cluster's two func rounds read the flow's written SDC, as they did when route8-eco4 and top-route9-eco2
# were made; the cluster's later rounds measure.
# ECO_ROUND_ARGS reaches the round's flow last.
ECO_MEASURED ?= 1
ECO_ROUND_ARGS ?=
# ports whose case analysis the round's slew repair lifts (flow/lib/eco.tcl)
ECO_FREE_PORTS ?=
ECO_LEVEL_SDC = $(if $(ECO_SDC),$(ECO_SDC),$(if $(filter top,$(ECO_FLOW)),$(TOP_SDC),$(PART_SDC)))
ECO_CONSTRAINTS = $(if $(filter 1,$(ECO_MEASURED)),$(CURDIR)/$(ECO_LEVEL_SDC) $(CURDIR)/$(FLOW_LIMITS))
# the partition's round also mends clock slew at register leaves (60 ps at TT read about 65 at SS in run
# route8), moves port registers more than 45 ps from the port registers' mean (55.6 ps allowed) to a nearer
# leaf, and gives the port-fed endpoints that hold repair leaves a delay cell each
ECO_PART_ARGS = ECO_CLOCK_SLEW_PS=65 ECO_PORT_SKEW_PS=45 ECO_ACCESS_PINS_FILE=$(CURDIR)/flow/atb_part/eco_access_pins.txt
ECO_HOLD_ARGS = ECO_HOLD_CELLS="HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L" \
  ECO_HOLD_CELL_TARGET_PS=4
.PHONY: part-eco part-eco-rounds eco-run eco-check eco-finish

# the partition's round runs at eight threads, at which its repair and placement repeat exactly and the
# access pins of flow/atb_part/eco_access_pins.txt were found
ECO_PART_CORES ?= 8
PART_ECO_FINAL = $(PART)/eco2
part-eco: part-final
	$(STAGE) $(PART)/stamps/eco.hash $(PART_ECO_FINAL)/6_final.gds \
	  $(PART)/stamps/final.hash flow/lib/eco.tcl flow/lib/eco_check.tcl mk/eco.mk flow/atb_part/eco_access_pins.txt \
	  $(PART_SDC_FILES) $(FLOW_LIMITS) -- \
	  $(MAKE) --no-print-directory part-eco-rounds

# two rounds, measured as sign-off measures, with the port-fed endpoints' delay cells chosen from the table
# below (runs/eco.rst, Route8r: delay cells from a table):
# - eco, from the main route: global-route estimates and setup repaired to 30 ps (route8r: setup -43.2 ps to
#   +0.009 ps and hold -25.9 to -4.4 ps at sign-off, and two delay cells' inputs at 342 and 335 ps of slew)
# - eco2, from eco: placement estimates, since global-route estimates stopped its repair_design on a net
#   that the first round had made (RSZ-0074, its guides reach one of its two pins), and no setup margin, so
#   that only the slew pins, the endpoints under the hold target and the one setup endpoint under 0 change
# The round as route8-eco4 was made (the flow's written SDC, placement estimates): make part-eco-rounds
# ECO_PART_MEASURED=0 ECO_PART_HOLD_TABLE=0 ECO_PART_ROUND_ARGS= ECO_PART_ROUND2_ARGS=. The measured round
# with setup to 20 ps and delay cells chosen on estimates repaired hold on route8r (-25.62 to +5.05 ps) but
# lost setup in its route (-43.16 to -55.57 ps), and its check stopped it
ECO_PART_MEASURED ?= 1
ECO_PART_HOLD_TABLE ?= 1
ECO_PART_ROUND_ARGS ?= SETUP_SLACK_MARGIN=30 ECO_HOLD_CELL_TARGET_PS=10 ECO_PARASITICS=global_routing
ECO_PART_ROUND2_ARGS ?= SETUP_SLACK_MARGIN=0 ECO_HOLD_CELL_TARGET_PS=10
# Delay cells at port-fed endpoints come from a table of each cell's delay at a register's D pin (0.7 fF),
# the least of rise and fall at the fast corner and the greatest at the slow one, read by report_dcalc on
# two of each in the routed round route8r-eco-m; setup keeps 30 ps, since the adders' paths that that round
# repaired to its 20 ps read -7.1 ps once routed
ECO_HOLD_CELL_DELAYS = HB1xp67_ASAP7_75t_L 11.7 23.1 HB2xp67_ASAP7_75t_L 18.1 40.7 \
  HB3xp67_ASAP7_75t_L 35.6 83.6 HB4xp67_ASAP7_75t_L 55.4 123.8
ECO_HOLD_TABLE ?= 0
part-eco-rounds:
	$(MAKE) --no-print-directory eco-run ECO_LEVEL=$(PART) ECO_FLOW=part NUM_CORES=$(ECO_PART_CORES) \
	  ECO_MEASURED=$(ECO_PART_MEASURED) ECO_HOLD_TABLE=$(ECO_PART_HOLD_TABLE) ECO_ROUND_ARGS="$(ECO_PART_ROUND_ARGS)"
	$(MAKE) --no-print-directory eco-run ECO_LEVEL=$(PART) ECO_FLOW=part NUM_CORES=$(ECO_PART_CORES) \
	  ECO_DIR=eco2 ECO_FROM=$(PART)/eco ECO_MARKERS=$(PART)/eco/reports/eco_route_drc.rpt \
	  ECO_MEASURED=$(ECO_PART_MEASURED) ECO_HOLD_TABLE=$(ECO_PART_HOLD_TABLE) ECO_ROUND_ARGS="$(ECO_PART_ROUND2_ARGS)"

ECO_ORFS = $(if $(filter top,$(ECO_FLOW)),$(ORFS_TOP) DONT_USE_CELLS="$(DONT_USE)",$(ORFS_PART_CORNERS)) \
  RESULTS_DIR=$(CURDIR)/$(ECO_LEVEL)/$(ECO_DIR) LOG_DIR=$(CURDIR)/$(ECO_LEVEL)/$(ECO_DIR)/logs \
  REPORTS_DIR=$(CURDIR)/$(ECO_LEVEL)/$(ECO_DIR)/reports ECO_CONSTRAINTS="$(strip $(ECO_CONSTRAINTS))"

eco-run:
	rm -rf $(ECO_LEVEL)/$(ECO_DIR)
	mkdir -p $(ECO_LEVEL)/$(ECO_DIR)/logs $(ECO_LEVEL)/$(ECO_DIR)/reports
	cp $(ECO_FROM)/6_final.odb $(ECO_LEVEL)/$(ECO_DIR)/eco_in.odb
	$(if $(ECO_SDC),echo "source $(CURDIR)/$(ECO_SDC)",cat $(ECO_FROM)/6_final.sdc) > $(ECO_LEVEL)/$(ECO_DIR)/eco_in.sdc
	cp $(ECO_LEVEL)/$(ECO_DIR)/eco_in.sdc $(ECO_LEVEL)/$(ECO_DIR)/5_route.sdc
	cp $(ECO_FROM)/6_final.spef $(ECO_LEVEL)/$(ECO_DIR)/eco_in.spef
	$(ECO_ORFS) ECO_SETUP_ARGS="$(if $(filter top,$(ECO_FLOW)),,-skip_buffer_removal)" ECO_DRC_REPORT=$(CURDIR)/$(ECO_MARKERS) \
	  ECO_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION) ECO_PORT_BUFFER=BUFx2_ASAP7_75t_L $(if $(filter top,$(ECO_FLOW)),,$(ECO_PART_ARGS)) $(ECO_HOLD_ARGS) \
	  $(if $(filter 1,$(ECO_HOLD_TABLE)),ECO_HOLD_CELL_DELAYS="$(ECO_HOLD_CELL_DELAYS)") ECO_FREE_PORTS="$(ECO_FREE_PORTS)" $(ECO_ROUND_ARGS) RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl \
	  RUN_LOG_NAME_STEM=eco run
	grep -q '^eco: done' $(ECO_LEVEL)/$(ECO_DIR)/logs/eco.log
	$(MAKE) --no-print-directory eco-finish ECO_LEVEL=$(ECO_LEVEL) ECO_FLOW=$(ECO_FLOW) ECO_DIR=$(ECO_DIR)

# the routed result against the slack that the round started from
eco-check:
	$(ECO_ORFS) ECO_CHECK_FROM=$(if $(ECO_CHECK_FROM),$(CURDIR)/$(ECO_CHECK_FROM)) RUN_SCRIPT=$(CURDIR)/flow/lib/eco_check.tcl RUN_LOG_NAME_STEM=eco_check run
	grep -q '^eco_check: done' $(ECO_LEVEL)/$(ECO_DIR)/logs/eco_check.log

# the steps after the round's route, on its 6_1_fill.odb. ECO_CHECK=0 leaves a first round of a stage
# unjudged, whose second round then judges both against the first's start (ECO_CHECK_FROM, an eco.log)
ECO_CHECK ?= 1
ECO_CHECK_FROM ?=
eco-finish:
	$(ECO_ORFS) do-6_final.sdc do-6_report do-gds
	$(if $(filter 1,$(ECO_CHECK)),$(MAKE) --no-print-directory eco-check ECO_LEVEL=$(ECO_LEVEL) ECO_FLOW=$(ECO_FLOW) ECO_DIR=$(ECO_DIR),echo "eco-finish: $(ECO_LEVEL)/$(ECO_DIR) is judged with the stage's next round")
	for kind in odb gds spef v; do cp $(ECO_LEVEL)/$(ECO_DIR)/6_final.$$kind $(ECO_LEVEL)/final.$$kind; done
