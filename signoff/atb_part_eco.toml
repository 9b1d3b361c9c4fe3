include = ["signoff/atb_part.limits.toml", "signoff/atb_part_eco_except.toml"]
design = "eco/atb_part_eco.json"

# The forwarding change, on the copies of the frozen RTL and testbench that make change-copy
# patches under build/change, and the layout that make part-change leaves in build/change/atb_part. Modes,
# scan, merged registers, port budgets and the power workload are the frozen partition's.

[[macro]]
name = "fakeram_256x64"
model = ["build/change/tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["build/change/tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib"
model = ["build/change/tb/models/fakeram7_128x64.v"]

# the change removes the sequencer's hazard window, so the partition never stalls and synthesis ties the
# stall status low (specification, Forwarding change); the port stays for the cluster's stall counters
[[allow]]
what = "constant_output"
names = ["sts_stall"]
reason = "the forwarding design never stalls, so sts_stall is held low by design, as the specification's Forwarding change section says"

# the ragged workload must show no accumulator stall
[[goal]]
figure = "bench_acc_stalls"
max = 0

# The partition on its own, for what the cluster bench cannot see: the top counts the dQ words of
# a tile itself and ignores rso_last on them, so only this bench checks that flag.
[[extra_bench]]
top = "atb_part_tb"
files = ["build/change/tb/atb_part_tb.sv"]
plusargs = ["+test=tiles +part=0", "+test=tiles +part=1 +seed=2 +ready=100", "+test=tiles +part=0 +seed=3 +ready=30"]

# Mutants are drawn from the two modules that the change edits, atb_acc_rmw and atb_part_seq, and
# from the top, which cannot be kept. The frozen design's own sign-off draws those of the other
# modules with the same bench. The arithmetic units that the check inlines have no instance to keep.

[[mutants.keep]]
module = "atb_icg"
reason = "unchanged from the frozen design"

[[mutants.keep]]
module = "atb_sram_256x128"
reason = "unchanged from the frozen design"

[[mutants.keep]]
module = "atb_fp32_add"
reason = "unchanged from the frozen design"

[[mutants.keep]]
module = "atb_dot_array"
reason = "unchanged from the frozen design"

[[mutants.keep]]
module = "atb_silu"
reason = "unchanged from the frozen design"

[[mutants.keep]]
module = "atb_ds_mul"
reason = "unchanged from the frozen design"

[[mutants.keep]]
module = "atb_ft_station"
reason = "unchanged from the frozen design"

[[mutants.keep]]
module = "atb_operand_banks"
reason = "unchanged from the frozen design"

[[mutants.keep]]
module = "atb_psds_store"
reason = "unchanged from the frozen design"

[[mutants.keep]]
module = "atb_result_out"
reason = "unchanged from the frozen design"

# The layout after the change, from make part-change: the new cones copied into the routed partition,
# and files.synth the netlist of the patched RTL, which equiv compares register by register.
[files]
synth = "build/change/synth/synth.v"
odb = "build/change/atb_part/final.odb"
gds = "build/change/atb_part/final.gds"

# The start is the signed-off partition, which the change begins from. Removed cells and resized ones
# that moved stand under except, in atb_part_eco_except.toml, which make part-change-count writes.
[frozen]
start = "build/flow/atb_part/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the change removes the cells of the replaced cones and the registers that the patched RTL drops, and refills the gaps around the new cells"

# the specification's bound on the cells that the change touches
[[goal]]
figure = "changed_cells_pct"
value = "(cells_added + cells_removed + cells_resized) * 100.0 / placed_cells"
max = 4

[[mode]]
name = "func"
sdc = ["constraints/atb_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atb_part/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones and are stitched into eight chains after placement"

# registers that synthesis merged with an equal one, or moved into a table's read; sign-off's rtl check
# found no partner for them in run route6 (points.txt of its rtl folder). The sequencer's history registers
# of the frozen list are gone with its hazard window
[[retimed]]
registers = ["u_operand.g_bank*.addr",
  "u_operand.g_bank*.ce", "u_acc_rmw.pre_valid", "u_acc_rmw.level2_valid", "u_acc_rmw.level3_valid",
  "u_acc_rmw.key_info", "u_dot_array.tag_q", "u_dot_array.add_3*.valid_align_q", "u_silu.small_pass",
  "u_silu.live", "u_silu.dsl_slope_q", "u_store.row_addr", "top_next_tag"]
reason = "Yosys merges registers that always hold equal values (pre_valid[0] to [4] have no register of their own in the netlist) and moves the SiLU table's output registers into its read, so these RTL registers have no partner of their name in the netlist; what they feed rests on the check's random runs"

# port budgets, derived in doc/budgets.rst

# return bus, station at mid-height
[[timing.port]]
name = ["ft_in_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.560]

[[timing.port]]
name = ["ft_out_*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.560]

# spine edge, registered at the pin
[[timing.port]]
name = ["opi_*", "rso_*", "ctl_*", "sts_*", "core_rst_n"]
modes = ["func", "shift"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# scan ports: the chains pass lockup latches at the partition edge
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name = ["scan_en", "scan_mode"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]

# drivers and loads
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 15.0

[power]
workload = "test=workload"
