.PHONY: scan-flush-part scan-flush-top scan-flush-selftest

# scan shift through every chain, on the final netlist of each level or else its latest database
SCAN := build/scan
SCAN_LEFS = $(PICTURE_LEFS)
scan_netlist = $(firstword $(wildcard $(1)/final.v $(1)/5_route.odb $(1)/4_cts.odb $(1)/3_place.odb) $(1)/final.v)
SCAN_PART_NETLIST ?= $(call scan_netlist,$(PART))
SCAN_TOP_NETLIST ?= $(call scan_netlist,$(TOP))

scan-flush-part:
	LEF_FILES="$(SCAN_LEFS)" scripts/scan_flush atb_part $(SCAN)/atb_part $(SCAN_PART_NETLIST)

scan-flush-top:
	LEF_FILES="$(SCAN_LEFS)" scripts/scan_flush vortex_atb $(SCAN)/vortex_atb $(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST)

scan-flush-selftest:
	LEF_FILES="$(SCAN_LEFS)" scripts/scan_flush_selftest $(SCAN_PART_NETLIST) $(SCAN)/selftest
