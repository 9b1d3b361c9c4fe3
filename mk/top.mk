.PHONY: top-netlist top-synth top-floorplan top-grid-check top-place top-views-present top-cts top-grt top-route top-final \
  top-views top-views-write top-clock-report top-timing top-picture

# vortex_atb
$(TOP)/flow.sdc: $(TOP_SDC) $(FLOW_LIMITS)
	mkdir -p $(dir $@)
	printf 'source %s\nsource %s\n' $(CURDIR)/$(TOP_SDC) $(CURDIR)/$(FLOW_LIMITS) > $@

# the netlist needs nothing of the partition but its ports, so the partition's own modules
# are not among its inputs; the database needs its abstract
TOP_NETLIST_SOURCES := $(filter-out rtl/part/%,$(TOP_VERILOG)) rtl/part/atb_part.v
top-netlist: $(TOP)/flow.sdc
	$(STAGE) $(TOP)/stamps/netlist.hash $(TOP)/1_2_yosys.v \
	  $(TOP_NETLIST_SOURCES) $(TOP_SDC) $(TOP_CONFIG)@design \
	  $(TOP_CONFIG)@sources $(TOP_CONFIG)@memories $(TOP_CONFIG)@synthesis flow/vortex_atb/canonicalize.tcl -- \
	  $(ORFS_TOP) DONT_USE_CELLS="$(SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys
	cp $(TOP)/1_2_yosys.v $(TOP)/synth.v

# the partition's views come from its own flow and are read here by content, so a
# rerun picks up the views of a later partition stage; PARTITION_DIR points the top at
# views written elsewhere, and reaches the flow's configuration as well
PARTITION_DIR ?= $(CURDIR)/$(PART)
TOP_PART_VIEWS := $(PARTITION_DIR)/atb_part.lef $(PARTITION_DIR)/atb_part_SS.lib $(PARTITION_DIR)/atb_part_FF.lib
top-views-present:
	@for view in $(TOP_PART_VIEWS); do \
	  test -s $$view || { echo "missing partition view $$view"; exit 1; }; \
	done

top-synth: top-netlist top-views-present
	$(STAGE) $(TOP)/stamps/synth.hash $(TOP)/1_synth.odb \
	  $(TOP)/stamps/netlist.hash $(TOP_CONFIG)@partition $(TOP_PART_VIEWS) -- \
	  $(ORFS_TOP) DONT_USE_CELLS="$(SYNTH_DONT_USE)" do-1_synth

TOP_FLOORPLAN_SCRIPTS := flow/lib/plan.tcl flow/vortex_atb/setup.tcl flow/vortex_atb/floorplan.tcl \
  flow/vortex_atb/pins.tcl flow/vortex_atb/pdn.tcl flow/lib/scan_swap.tcl
top-floorplan: top-synth
	$(STAGE) $(TOP)/stamps/floorplan.hash $(TOP)/2_floorplan.odb \
	  $(TOP)/stamps/synth.hash $(TOP_CONFIG)@floorplan $(TOP_CONFIG)@scan $(TOP_FLOORPLAN_SCRIPTS) -- \
	  $(ORFS_TOP) DONT_USE_CELLS="$(DONT_USE)" do-floorplan

# the supply grid alone, against the cut spacing rules of the flow's KLayout deck, before anything
# is placed or routed on it
top-grid-check: top-floorplan
	mkdir -p $(TOP)/grid
	DB=$(TOP)/2_floorplan.odb DEF=$(TOP)/grid/grid.def openroad -no_init -no_splash -exit scripts/grid_def.tcl > $(TOP)/grid/def.log 2>&1
	$${PYTHON_EXE:-python3} scripts/grid_drc.py $(TOP)/grid/grid.def $(TOP)/grid/grid.gds \
	  $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc 2>&1 \
	  | grep -v '^Warning' | tee $(TOP)/grid/check.log
	grep -q '^grid cut spacing: 0 markers' $(TOP)/grid/check.log

TOP_PLACE_SCRIPTS := flow/vortex_atb/scan.tcl flow/lib/supplies.tcl
top-place: top-grid-check
	$(STAGE) $(TOP)/stamps/place.hash $(TOP)/3_place.odb \
	  $(TOP)/stamps/floorplan.hash $(TOP_CONFIG)@scan $(TOP_CONFIG)@placement $(TOP_PLACE_SCRIPTS) -- \
	  $(ORFS_TOP) DONT_USE_CELLS="$(DONT_USE)" do-place


# From the tree step on, the cluster's hold repair also takes the HB delay cells, as the partition's layout does.
# On the partition's corrected views (flow/lib/view_derate.tcl) the return bus's inputs need about 27 ps more
# hold at FF; with buffers alone, trial run top-trial-views put 3,870 hold buffers after the tree (top-route12:
# 1,494), and its global route overflowed by 8,553 on the emb_w_in_data and emb_e_in_data nets
TOP_HOLD_DONT_USE := $(PART_DONT_USE)

top-cts: top-place
	$(STAGE) $(TOP)/stamps/cts.hash $(TOP)/4_cts.odb \
	  $(TOP)/stamps/place.hash $(TOP_CONFIG)@clock $(TOP_SDC_FILES) \
	  flow/vortex_atb/cts_pre.tcl flow/vortex_atb/cts_post.tcl flow/vortex_atb/scan_restitch.tcl -- \
	  $(ORFS_TOP) DONT_USE_CELLS="$(TOP_HOLD_DONT_USE)" do-cts

# global route alone first: detailed routing starts from a clean global route
top-grt: top-cts
	$(STAGE) $(TOP)/stamps/grt.hash $(TOP)/5_1_grt.odb \
	  $(TOP)/stamps/cts.hash $(TOP_CONFIG)@routing flow/vortex_atb/grt_pre.tcl -- \
	  $(ORFS_TOP) DONT_USE_CELLS="$(TOP_HOLD_DONT_USE)" do-5_1_grt

top-route: top-grt
	$(STAGE) $(TOP)/stamps/route.hash $(TOP)/5_route.odb \
	  $(TOP)/stamps/grt.hash $(TOP_CONFIG)@routing $(TOP_CONFIG)@detailed -- \
	  $(ORFS_TOP) DONT_USE_CELLS="$(TOP_HOLD_DONT_USE)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# the partition's layout is merged into the top's GDS
top-final: top-route
	test -s $(PARTITION_DIR)/final.gds || { echo "missing partition layout $(PARTITION_DIR)/final.gds"; exit 1; }
	$(STAGE) $(TOP)/stamps/final.hash $(TOP)/final.gds \
	  $(TOP)/stamps/route.hash $(TOP_CONFIG)@finish flow/vortex_atb/final_pre.tcl $(PARTITION_DIR)/final.gds -- \
	  $(MAKE) --no-print-directory top-final-write

top-final-write:
	$(ORFS_TOP) DONT_USE_CELLS="$(TOP_HOLD_DONT_USE)" do-finish do-gds
	cp $(TOP)/6_final.odb $(TOP)/final.odb
	cp $(TOP)/6_final.gds $(TOP)/final.gds
	cp $(TOP)/6_final.spef $(TOP)/final.spef
	cp $(TOP)/6_final.v $(TOP)/final.v

# hand-off views: abstract, one Liberty a corner each in its own session (the three side by side), netlist,
# parasitics, constraints
TOP_CORNERS := slow:WC:SS fast:BC:FF typical:TC:TT
top-views: top-eco
	$(STAGE) $(TOP)/stamps/views.hash $(TOP)/vortex_atb.lef \
	  $(TOP)/final.odb $(TOP)/final.spef flow/lib/abstract.tcl flow/vortex_atb/timing_model.tcl flow/lib/view_derate.tcl $(TOP_SDC_FILES) \
	  $(PARTITION_DIR)/atb_part_SS.lib $(PARTITION_DIR)/atb_part_TT.lib $(PARTITION_DIR)/atb_part_FF.lib -- \
	  $(MAKE) --no-print-directory top-views-write

top-views-write:
	DB=$(TOP)/final.odb LEF=$(TOP)/vortex_atb.lef \
	  openroad -no_init -no_splash -exit flow/lib/abstract.tcl > $(TOP)/logs/abstract.log 2>&1
	set -e; pids=; for entry in $(TOP_CORNERS); do \
	  role=$${entry%%:*}; rest=$${entry#*:}; corner=$${rest%%:*}; tag=$${rest#*:}; \
	  libs="$$($(ORFS_TOP) CORNER=$$corner -s print-LIB_FILES | sed -n 's/^LIB_FILES: //p') $(PARTITION_DIR)/atb_part_$$tag.lib"; \
	  sdc_out=; test $$role = slow && sdc_out=$(CURDIR)/$(TOP)/vortex_atb_func.sdc; \
	  DB=$(TOP)/final.odb SPEF=$(TOP)/final.spef SDC=$(TOP_SDC) LIB_FILES="$$libs" CORNER=$$role \
	    LIB=$(TOP)/vortex_atb_$$tag.lib SDC_OUT=$$sdc_out \
	    openroad -no_init -no_splash -exit flow/vortex_atb/timing_model.tcl > $(TOP)/logs/timing_model_$$role.log 2>&1 & \
	  pids="$$pids $$!:$$role"; \
	done; \
	failed=; for entry in $$pids; do \
	  wait $${entry%%:*} || { tail -20 $(TOP)/logs/timing_model_$${entry#*:}.log; failed="$$failed $${entry#*:}"; }; \
	done; \
	test -z "$$failed" || { echo "timing views failed:$$failed"; exit 1; }
	test -s $(TOP)/final.v && test -s $(TOP)/final.spef
	ls -l $(TOP)/vortex_atb.lef $(TOP)/vortex_atb_*.lib $(TOP)/vortex_atb_func.sdc $(TOP)/final.v $(TOP)/final.spef

# skew and insertion across the levels and at the port registers, one corner a session
TOP_CLOCK_CORNERS := slow:WC:SS fast:BC:FF
top-clock-report:
	set -e; for entry in $(TOP_CLOCK_CORNERS); do \
	  role=$${entry%%:*}; rest=$${entry#*:}; corner=$${rest%%:*}; tag=$${rest#*:}; \
	  db=$(TOP)/final.odb; spef=$(TOP)/final.spef; \
	  test -s $$db || { db=$(TOP)/4_cts.odb; spef=; }; \
	  libs="$$($(ORFS_TOP) CORNER=$$corner -s print-LIB_FILES | sed -n 's/^LIB_FILES: //p') $(PARTITION_DIR)/atb_part_$$tag.lib"; \
	  DB=$$db SPEF=$$spef SDC=$(TOP_SDC) LIB_FILES="$$libs" CORNER=$$role PARTITION_LIB=$(PARTITION_DIR)/atb_part_$$tag.lib \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    openroad -no_init -no_splash -exit scripts/clock_report.tcl > $(TOP)/reports/clock_$$role.rpt 2>&1 \
	    || { tail -20 $(TOP)/reports/clock_$$role.rpt; exit 1; }; \
	  grep -A40 '^clock_report: corner' $(TOP)/reports/clock_$$role.rpt; \
	  grep -q '^clock_report: done' $(TOP)/reports/clock_$$role.rpt; \
	done

# setup and hold at one corner a session: STAGE=place before the tree, cts after it, final with parasitics
TOP_TIMING_STAGE ?= place
top-timing:
	set -e; for entry in slow:WC:SS fast:BC:FF; do \
	  role=$${entry%%:*}; rest=$${entry#*:}; corner=$${rest%%:*}; tag=$${rest#*:}; \
	  routed=; case $(TOP_TIMING_STAGE) in place) db=3_place.odb; built=0; spef= ;; cts) db=4_cts.odb; built=1; spef= ;; \
	    grt) db=5_1_grt.odb; built=1; spef=; routed=global ;; final) db=final.odb; built=1; spef=$(TOP)/final.spef ;; \
	    *) echo "unknown TOP_TIMING_STAGE $(TOP_TIMING_STAGE)"; exit 1 ;; esac; \
	  libs="$$($(ORFS_TOP) CORNER=$$corner -s print-LIB_FILES | sed -n 's/^LIB_FILES: //p') $(PARTITION_DIR)/atb_part_$$tag.lib"; \
	  DB=$(TOP)/$$db BUILT=$$built ROUTED=$$routed SPEF=$$spef SDC=$(TOP_SDC) LIB_FILES="$$libs" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    openroad -no_init -no_splash -exit flow/vortex_atb/report_timing.tcl \
	    > $(TOP)/reports/timing_$(TOP_TIMING_STAGE)_$$role.rpt 2>&1; \
	  echo "$$role:"; grep -E '^(tns|wns|worst slack|setup violations|hold violations)' $(TOP)/reports/timing_$(TOP_TIMING_STAGE)_$$role.rpt; \
	done

top-picture:
	DB=$(TOP)/$(or $(PICTURE_DB),3_place.odb) DEF=$(TOP)/picture.def openroad -no_init -no_splash -exit scripts/write_def.tcl > /dev/null
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(TOP)/picture.def $(TOP)/picture.png \
	  $(PICTURE_LEFS) $(PARTITION_DIR)/atb_part.lef --width 640
