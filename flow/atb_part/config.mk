# design
export PLATFORM         = asap7
export DESIGN_NAME      = atb_part
export DESIGN_NICKNAME  = atb_part
export FLOW_DIR         := $(abspath $(dir $(DESIGN_CONFIG))..)
export PROJECT_DIR      := $(abspath $(FLOW_DIR)/..)

# sources
export VERILOG_FILES    ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/lib/*.v $(PROJECT_DIR)/rtl/arith/*.v $(PROJECT_DIR)/rtl/part/*.v))
export SDC_FILE         ?= $(PROJECT_DIR)/constraints/atb_part/func.sdc

# memories
MEMORIES                = fakeram_256x128 fakeram_256x64 fakeram7_128x64
export ADDITIONAL_LEFS  = $(foreach m,$(MEMORIES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS  = $(foreach m,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# synthesis
# slang reads the RTL's immediate assertions, which the built-in reader rejects, and drops them
export SYNTH_HDL_FRONTEND = slang
export CORNER           = WC
export ASAP7_USE_VT     = LVT SLVT
export ADDER_MAP_FILE   =
# -nofsm: the state registers keep the RTL's encoding and names, which sign-off's equiv and rtl
# checks match register by register; recoded to one-hot, the bridge's three state bits became five
# registers and the sequencer's phase twelve, which the rtl check listed as unmatched
export SYNTH_ARGS       = -noabc -nofsm
export ABC_CLOCK_PERIOD_IN_PS = 1111

# floorplan
export DIE_AREA         = 0 0 130.68 193.32
export CORE_AREA        = 0.54 1.08 130.14 192.24
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/atb_part/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/lib/keepouts.tcl
export FOOTPRINT_TCL    = $(FLOW_DIR)/atb_part/pins.tcl
export TAPCELL_TCL      = $(FLOW_DIR)/lib/tapcell.tcl
export PDN_TCL          = $(FLOW_DIR)/atb_part/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# scan: flops swapped after the floorplan, chains stitched after global placement
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/lib/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/lib/scan_stitch.tcl
export SCAN_CHAINS      = 8

# placement
export PLACE_DENSITY    = 0.62
# repair_design aims at 80% of the 320 ps slew limit: judged on placement and global-route
# parasitics, it left 79 pins of the partition (route3) and 4 of the cluster (top-route4) over the
# limit once sign-off extracted the routed wires
export SLEW_MARGIN      = 20
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/lib/place_repair.tcl
# padding at the spine pin block, applied wherever the flow's hooks legalise
export PIN_BLOCK_TCL    = $(FLOW_DIR)/atb_part/pin_block.tcl

# clock
# timing repair waits for the tree and the port budgets that count from it
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL      = $(FLOW_DIR)/lib/cts_pre.tcl
export POST_CTS_TCL     = $(FLOW_DIR)/lib/cts_post.tcl
export CTS_BUF_LIST     = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 8
export SETUP_SLACK_MARGIN = 5
export TNS_END_PERCENT  = 100
export SKIP_REPORT_METRICS = 1
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# routing
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/atb_part/grt_pre.tcl
# what overflow is left at the pin block goes on to repair and to the detailed router, which has
# the tracks that the global grid counts as used by pin shapes
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# finish
export GDS_ALLOW_EMPTY  = fakeram.*
