# ECO on a routed level: the last timing repairs, and the nets that the main route left with
# markers, in a folder of its own (LEVEL/eco); the flow's final report and GDS then run there,
# and the level's final.odb, final.gds, final.spef and final.v become the ECO's
# the main routes' passes after iteration 4 removed few markers (the partition's 3,527 to 3,300 in
# route3, the cluster's 22 to 22 in 50-minute passes), so the ECO's router stops after iteration 4 too
ECO_ROUTE_END_ITERATION ?= 5
.PHONY: part-eco top-eco eco-run

part-eco: part-final
	$(STAGE) $(PART)/stamps/eco.hash $(PART)/eco/6_final.gds \
	  $(PART)/stamps/final.hash flow/lib/eco.tcl mk/eco.mk -- \
	  $(MAKE) --no-print-directory eco-run ECO_LEVEL=$(PART) ECO_FLOW=part

# the top's ECO reads the partition views of PARTITION_DIR, which may be newer than those
# that the top was laid out with
top-eco: top-final
	$(STAGE) $(TOP)/stamps/eco.hash $(TOP)/eco/6_final.gds \
	  $(TOP)/stamps/final.hash flow/lib/eco.tcl mk/eco.mk $(TOP_PART_VIEWS) $(PARTITION_DIR)/final.gds -- \
	  $(MAKE) --no-print-directory eco-run ECO_LEVEL=$(TOP) ECO_FLOW=top

ECO_ORFS = $(if $(filter top,$(ECO_FLOW)),$(ORFS_TOP) DONT_USE_CELLS="$(DONT_USE)",$(ORFS_PART_CORNERS)) \
  RESULTS_DIR=$(CURDIR)/$(ECO_LEVEL)/eco LOG_DIR=$(CURDIR)/$(ECO_LEVEL)/eco/logs \
  REPORTS_DIR=$(CURDIR)/$(ECO_LEVEL)/eco/reports

eco-run:
	rm -rf $(ECO_LEVEL)/eco
	mkdir -p $(ECO_LEVEL)/eco/logs $(ECO_LEVEL)/eco/reports
	cp $(ECO_LEVEL)/6_final.odb $(ECO_LEVEL)/eco/eco_in.odb
	cp $(ECO_LEVEL)/6_final.sdc $(ECO_LEVEL)/eco/eco_in.sdc
	cp $(ECO_LEVEL)/6_final.sdc $(ECO_LEVEL)/eco/5_route.sdc
	cp $(ECO_LEVEL)/6_final.spef $(ECO_LEVEL)/eco/eco_in.spef
	$(ECO_ORFS) ECO_SETUP_ARGS="$(if $(filter top,$(ECO_FLOW)),,-skip_buffer_removal)" ECO_DRC_REPORT=$(CURDIR)/$(ECO_LEVEL)/reports/5_route_drc.rpt \
	  ECO_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION) RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl \
	  RUN_LOG_NAME_STEM=eco run
	grep -q '^eco: done' $(ECO_LEVEL)/eco/logs/eco.log
	$(ECO_ORFS) do-6_final.sdc do-6_report do-gds
	for kind in odb gds spef v; do cp $(ECO_LEVEL)/eco/6_final.$$kind $(ECO_LEVEL)/final.$$kind; done
