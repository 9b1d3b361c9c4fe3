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

# partition: the abstract of the placed block
PARTITION_LEF           ?= $(PROJECT_DIR)/build/flow/atb_part/atb_part.lef
export ADDITIONAL_LEFS  += $(PARTITION_LEF)

# synthesis
# slang reads the RTL's immediate assertions, which the built-in reader rejects, and drops them
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/vortex_atb/canonicalize.tcl
export CORNER           = WC
export ASAP7_USE_VT     = LVT SLVT
export ADDER_MAP_FILE   =
export SYNTH_ARGS       = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# floorplan: four copies of the partition about the spine
export DIE_AREA         = 0 0 311.36 404.64
export CORE_AREA        = 0 1.08 311.36 403.56
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/vortex_atb/floorplan.tcl
export FOOTPRINT_TCL    = $(FLOW_DIR)/vortex_atb/pins.tcl
export PDN_TCL          = $(FLOW_DIR)/vortex_atb/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
