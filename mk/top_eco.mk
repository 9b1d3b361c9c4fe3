# the cluster's ECO round on its routed database, with the stage of mk/eco.mk; its arguments stand here so
# that the partition's rounds, which hash mk/eco.mk, do not depend on them
.PHONY: top-eco top-eco-rounds top-eco-round1 top-eco-round2 top-eco-rounds-route10

# the cluster's last ECO round, whose result the cluster signs off
TOP_ECO_FINAL = $(TOP)/eco2

# the top's ECO reads the partition views of PARTITION_DIR, which may be newer than those that the top was
# laid out with. Its round is in shift, where the tester clock reaches both trees, measured as sign-off
# measures, with the delay cells from the table and scan_en and scan_mode free for the slew repair. Top-route9
# took four rounds (func twice on the flow's SDC, then shift and func measured); the first two read the flow's
# written SDC, which keeps the tree step's reference pins, and the shift round read -400.6 ps before the
# constraints were read over the routed tree
TOP_SHIFT_SDC := constraints/vortex_atb/shift.sdc
top-eco: top-final
	$(STAGE) $(TOP)/stamps/eco.hash $(TOP_ECO_FINAL)/6_final.gds \
	  $(TOP)/stamps/final.hash flow/lib/eco.tcl flow/lib/eco_check.tcl mk/eco.mk mk/top_eco.mk flow/vortex_atb/eco_access_pins.txt $(TOP_PART_VIEWS) $(PARTITION_DIR)/final.gds \
	  $(TOP_SDC_FILES) $(FLOW_LIMITS) -- \
	  $(MAKE) --no-print-directory top-eco-rounds

# Two rounds for top-route13. The first, from the main route, for its shift misses: top-route13 (runs/vortex_atb_route.rst), whose flat timing before the
# round (runs/flat_timing.rst, Top-route13 before its round) missed hold in shift only, at the hclk handshake's
# synchronizers (-28.6 ps at SS, u_regfile.core_up into u_bridge.u_core_up_sync.meta; -10.8 ps at FF), put
# the southern copies' clock pins 0.5 ps before the partition's window at FF and 4.1 ps before it at SS, and
# took u_part_ne's scan_out[1] 4.5 ps over its budget in func at SS:
# - delay cells from the table at port-fed endpoints, to 10 ps of hold against the partition's views. The views
#   now carry the derates in their check arcs, and flat timing reads the return bus's inputs better than they
#   do (20.3 and 21.1 ps of hold at FF into the northern copies); at the cluster's own port-fed registers the
#   cluster's timing read -9.1 ps at FF where flat timing reads +2.7 ps (op_tdata[75] into
#   u_spine.port_data[75]). The 25 ps that top-route12's round took was set against the uncorrected views,
#   which read those inputs 15 to 29 ps better than flat timing
# - a buffer at each partition pin that a delay cell drives (top-route10's first round left 28 slew and
#   6 capacitance misses there)
# - one more BUFx2 in the southern copies' trunk row, for their clock window
# - the lockup latches of u_part_ne's chains 0 to 6, which stand beside u_part_se behind four buffers each
#   from u_part_ne's scan_out, move into the middle of their buffer chains and take the nearest leaf of their
#   tree (top-route10's scan_out ports were 7 to 38.2 ps over the partition's budget with the latches there)
# It also routes the main route's markers (the main route stops at iteration 5). It runs at eight threads
ECO_TOP_CORES ?= 8
TOP_ECO_ROUND_ARGS ?= ECO_HOLD_CELL_TARGET_PS=10 ECO_MACRO_PIN_BUFFER=BUFx2_ASAP7_75t_L ECO_MACRO_PIN_BUFFER_SLOW_PS=40 \
  ECO_CLOCK_DELAY_PINS=partition_clock_row_0/A ECO_CLOCK_DELAY_CELL=BUFx2_ASAP7_75t_L \
  ECO_LOCKUP_SPLIT="$(foreach chain,0 1 2 3 4 5 6,scan_lockup_u_part_se_$(chain))"
top-eco-round1:
	$(MAKE) --no-print-directory eco-run ECO_LEVEL=$(TOP) ECO_FLOW=top ECO_SDC=$(TOP_SHIFT_SDC) ECO_HOLD_TABLE=1 \
	  NUM_CORES=$(ECO_TOP_CORES) ECO_FREE_PORTS="scan_en scan_mode" ECO_ROUND_ARGS='$(TOP_ECO_ROUND_ARGS)'
# The second, from the first, in func (the cluster's own constraints, in place of the first round's written
# shift SDC), for the cluster's own port-fed registers: in shift the ports count from
# the tester clock's mean arrival over both trees, and the first round found no port-fed endpoint under its
# 10 ps; in func the cluster's timing with the corrected views read 103 port-fed endpoints under 10 ps at FF on
# top-route13, all but a few op_tdata into u_spine.port_data (-9.1 ps at op_tdata[75], 26 under 0), and 12 other
# endpoints under 10 ps. The delay cells from the table take the port-fed ones to 10 ps, and hold repair the
# others to 10 ps, not the flow's 15, which would have touched 233 endpoints, most of them the return bus's
# inputs, where flat timing reads about 12 ps more hold than the views (runs/flat_timing.rst)
# It also routes again the nets of the first round's 1,771 markers: that round's detailed route stopped three
# times on DRT-1231 (a pin without an access point), each restart kept the half-made wires, and it stayed at 1,771
# markers from its seventh iteration to its cap. The three pins stand in flow/vortex_atb/eco_access_pins.txt, whose
# cells and neighbours lose their wires before this round's first route
TOP_ECO_ROUND2_ARGS ?= ECO_HOLD_CELL_TARGET_PS=10 HOLD_SLACK_MARGIN=10 ECO_MACRO_PIN_BUFFER=BUFx2_ASAP7_75t_L \
  ECO_MACRO_PIN_BUFFER_SLOW_PS=40 ECO_ACCESS_PINS_FILE=$(CURDIR)/flow/vortex_atb/eco_access_pins.txt
top-eco-round2:
	$(MAKE) --no-print-directory eco-run ECO_LEVEL=$(TOP) ECO_FLOW=top ECO_SDC=$(TOP_SDC) ECO_HOLD_TABLE=1 \
	  ECO_DIR=eco2 ECO_FROM=$(TOP)/eco ECO_MARKERS=$(TOP)/eco/reports/eco_route_drc.rpt NUM_CORES=$(ECO_TOP_CORES) \
	  ECO_FREE_PORTS="scan_en scan_mode" ECO_ROUND_ARGS='$(TOP_ECO_ROUND2_ARGS)'
top-eco-rounds:
	$(MAKE) --no-print-directory top-eco-round1
	$(MAKE) --no-print-directory top-eco-round2

# The three rounds that made top-route10-eco3, the cluster's layout on its RTL before commit 3dadb86; make
# top-eco ran them up to commit b09a7d2. The new layout does not need them, and neither the build nor CI runs
# this target. The first round ran at the flow's six threads, the later ones at eight.
# The second round, from the first, mended what the first left for sign-off and flat timing (top-route10-eco):
# a buffer at each partition pin that a delay cell drives (28 slew and 6 capacitance misses), delay cells to
# 25 ps of hold at port-fed endpoints (flat timing read 15 ps less than the cluster's sign-off at
# u_part_nw/ft_in_data[205]: -6.9 against +8.0 ps at FF), one more BUFx2 in the southern copies' trunk row
# (their clock pins 6 ps before the partition's window at SS), and the lockup latch of u_part_ne's chain 1
# moved into the middle of its chain of buffers (scan_out[1] 38.2 ps over its budget)
TOP_ECO_ROUTE10_ROUND2_ARGS ?= ECO_HOLD_CELL_TARGET_PS=25 ECO_MACRO_PIN_BUFFER=BUFx2_ASAP7_75t_L ECO_MACRO_PIN_BUFFER_SLOW_PS=40 \
  ECO_CLOCK_DELAY_PINS=partition_clock_row_0/A ECO_CLOCK_DELAY_CELL=BUFx2_ASAP7_75t_L ECO_LOCKUP_SPLIT=scan_lockup_u_part_se_1
# The third round, from the second: the lockup latches of u_part_ne's other chains crossing to u_part_se
# (0 and 2 to 6) moved as the second round moved chain 1's, since their ports were 7 to 21.5 ps over the
# budget once scan_out[1] kept its own, and each moved latch took the nearest leaf of its tree (the second
# round left chain 1's latch on its old leaf 134 um away: 118.8 ps of clock slew at TT)
TOP_ECO_ROUTE10_ROUND3_ARGS ?= ECO_HOLD_CELL_TARGET_PS=25 ECO_MACRO_PIN_BUFFER=BUFx2_ASAP7_75t_L ECO_MACRO_PIN_BUFFER_SLOW_PS=40 \
  ECO_CLOCK_RECONNECT=scan_lockup_u_part_se_1 ECO_LOCKUP_SPLIT="$(foreach chain,0 2 3 4 5 6,scan_lockup_u_part_se_$(chain))"
top-eco-rounds-route10:
	$(MAKE) --no-print-directory eco-run ECO_LEVEL=$(TOP) ECO_FLOW=top ECO_SDC=$(TOP_SHIFT_SDC) ECO_HOLD_TABLE=1 \
	  ECO_FREE_PORTS="scan_en scan_mode" ECO_ROUND_ARGS="ECO_HOLD_CELL_TARGET_PS=10"
	$(MAKE) --no-print-directory eco-run ECO_LEVEL=$(TOP) ECO_FLOW=top ECO_SDC=$(TOP_SHIFT_SDC) ECO_HOLD_TABLE=1 \
	  ECO_DIR=eco2 ECO_FROM=$(TOP)/eco ECO_MARKERS=$(TOP)/eco/reports/eco_route_drc.rpt NUM_CORES=$(ECO_TOP_CORES) \
	  ECO_FREE_PORTS="scan_en scan_mode" ECO_ROUND_ARGS="$(TOP_ECO_ROUTE10_ROUND2_ARGS)"
	$(MAKE) --no-print-directory eco-run ECO_LEVEL=$(TOP) ECO_FLOW=top ECO_SDC=$(TOP_SHIFT_SDC) ECO_HOLD_TABLE=1 \
	  ECO_DIR=eco3 ECO_FROM=$(TOP)/eco2 ECO_MARKERS=$(TOP)/eco2/reports/eco_route_drc.rpt NUM_CORES=$(ECO_TOP_CORES) \
	  ECO_FREE_PORTS="scan_en scan_mode" ECO_ROUND_ARGS='$(TOP_ECO_ROUTE10_ROUND3_ARGS)'
