# design
export PLATFORM         = asap7
export DESIGN_NAME      = vortex_atb
export DESIGN_NICKNAME  = vortex_atb
export FLOW_DIR         := $(abspath $(dir $(DESIGN_CONFIG))..)
export PROJECT_DIR      := $(abspath $(FLOW_DIR)/..)

# sources: the partition is read for its ports and kept as a black box
export VERILOG_FILES    ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*/*.v))
export SDC_FILE         ?= $(PROJECT_DIR)/constraints/vortex_atb/func.sdc
export SYNTH_BLACKBOXES = atb_part

# memories
MEMORIES                = fakeram_256x128 fakeram_256x64 fakeram7_128x64
export ADDITIONAL_LEFS  = $(foreach m,$(MEMORIES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS  = $(foreach m,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# partition: its abstract, and a timing view for each corner that the flow repairs
PARTITION_DIR           ?= $(PROJECT_DIR)/build/flow/atb_part
export ADDITIONAL_LEFS  += $(PARTITION_DIR)/atb_part.lef
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(PARTITION_DIR)/atb_part_SS.lib
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(PARTITION_DIR)/atb_part_FF.lib

# synthesis
# slang reads the RTL's immediate assertions, which the built-in reader rejects, and drops them
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/vortex_atb/canonicalize.tcl
export CORNER           = WC
export ASAP7_USE_VT     = LVT SLVT
export ADDER_MAP_FILE   =
# -nofsm: the state registers keep the RTL's encoding and names, which sign-off's equiv and rtl
# checks match register by register; recoded to one-hot, the bridge's three state bits became five
# registers and the sequencer's phase twelve, which the rtl check listed as unmatched
export SYNTH_ARGS       = -noabc -nofsm
export ABC_CLOCK_PERIOD_IN_PS = 1111

# floorplan: four copies of the partition about the spine
export DIE_AREA         = 0 0 311.36 404.64
export CORE_AREA        = 0 1.08 311.36 403.56
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/vortex_atb/floorplan.tcl
export FOOTPRINT_TCL    = $(FLOW_DIR)/vortex_atb/pins.tcl
export PDN_TCL          = $(FLOW_DIR)/vortex_atb/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# scan: flops swapped after the floorplan, chains stitched through the partitions after global placement
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/lib/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/vortex_atb/scan.tcl
export SCAN_CHAINS      = 8

# placement
export PLACE_DENSITY    = 0.60
# repair_design aims at 80% of the 320 ps slew limit: judged on placement and global-route
# parasitics, it left 79 pins of the partition (route3) and 4 of the cluster (top-route4) over the
# limit once sign-off extracted the routed wires
export SLEW_MARGIN      = 20
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/lib/supplies.tcl

# clock tree: timing repair waits for the tree and the port budgets that count from it
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL      = $(FLOW_DIR)/vortex_atb/cts_pre.tcl
export POST_CTS_TCL     = $(FLOW_DIR)/vortex_atb/cts_post.tcl
export TOP_FLOW_SDC     = $(PROJECT_DIR)/constraints/vortex_atb/func.sdc
export CTS_BUF_LIST     = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 5
export TNS_END_PERCENT  = 100
export SKIP_REPORT_METRICS = 1

# routing: signals on M2 to M7, which is all that is free over the partitions above M6
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/vortex_atb/grt_pre.tcl

# detailed routing: the first route reached 22 markers at iteration 4 (M3 wires against VSS via
# stacks in the spine), and its stubborn-tile passes then took 50 minutes and 26 GB each; what is
# left after iteration 5 goes to the ECO stage's router
export DETAILED_ROUTE_END_ITERATION = 5

# finish: the partition's layout is merged into the top's
export ADDITIONAL_GDS   = $(PARTITION_DIR)/final.gds
export GDS_ALLOW_EMPTY  = fakeram.*
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/vortex_atb/final_pre.tcl
