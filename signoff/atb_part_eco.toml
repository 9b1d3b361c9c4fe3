include = ["signoff/atb_part.limits.toml", "signoff/atb_part_eco_except.toml"]
design = "eco/atb_part_eco.json"

# The forwarding change, on the copies of the frozen RTL and testbench that make change-copy
# patches under build/change. Only the function checks are configured so far.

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

# The start is the signed-off partition, which the change begins from. Removed cells, resized ones
# that moved, and the fill around new ones stand under except, in atb_part_eco_except.toml, which
# make part-change-count writes.
[frozen]
start = "build/flow/atb_part/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the change removes the cells of the replaced cones and the registers that the patched RTL drops, and refills the gaps around the new cells"

# the specification's bound on the cells that the change touches
[[goal]]
figure = "changed_cells_pct"
value = "(cells_added + cells_removed + cells_resized) * 100.0 / placed_cells"
max = 4
