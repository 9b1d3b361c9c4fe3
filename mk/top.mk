.PHONY: top-netlist top-synth top-floorplan

# vortex_atb
$(TOP)/flow.sdc: $(TOP_SDC)
	mkdir -p $(dir $@)
	echo "source $(CURDIR)/$(TOP_SDC)" > $@

# the netlist needs nothing of the partition but its ports; the database needs its abstract
top-netlist: $(TOP)/flow.sdc
	$(STAGE) $(TOP)/stamps/netlist.hash $(TOP)/1_2_yosys.v \
	  $(TOP_VERILOG) $(TOP_SDC_FILES) $(TOP_CONFIG)@design \
	  $(TOP_CONFIG)@sources $(TOP_CONFIG)@memories $(TOP_CONFIG)@synthesis flow/vortex_atb/canonicalize.tcl -- \
	  $(ORFS_TOP) DONT_USE_CELLS="$(SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys
	cp $(TOP)/1_2_yosys.v $(TOP)/synth.v

top-synth: top-netlist part-views
	$(STAGE) $(TOP)/stamps/synth.hash $(TOP)/1_synth.odb \
	  $(TOP)/stamps/netlist.hash $(TOP_CONFIG)@partition $(PART)/atb_part.lef -- \
	  $(ORFS_TOP) DONT_USE_CELLS="$(SYNTH_DONT_USE)" do-1_synth

TOP_FLOORPLAN_SCRIPTS := flow/lib/plan.tcl flow/vortex_atb/setup.tcl flow/vortex_atb/floorplan.tcl \
  flow/vortex_atb/pins.tcl flow/vortex_atb/pdn.tcl
top-floorplan: top-synth
	$(STAGE) $(TOP)/stamps/floorplan.hash $(TOP)/2_floorplan.odb \
	  $(TOP)/stamps/synth.hash $(TOP_CONFIG)@floorplan $(TOP_FLOORPLAN_SCRIPTS) -- \
	  $(ORFS_TOP) DONT_USE_CELLS="$(DONT_USE)" do-floorplan

