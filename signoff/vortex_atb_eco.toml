include = "signoff/vortex_atb.limits.toml"
design = "eco/vortex_atb_eco.json"

# The forwarding change, on the copies of the frozen RTL and testbench that make change-copy
# patches under build/change. Only the function checks are configured so far.

# memories inside the partition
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

# The cluster after the change, from make top-change: the signed-off cluster's layout with the changed
# partition's views and GDS (-D partition=FOLDER for a kept copy).
[vars]
partition = "build/change/atb_part"

[files]
synth = "build/flow/vortex_atb/synth.v"
odb = "build/change/vortex_atb/final.odb"
gds = "build/change/vortex_atb/final.gds"

[[macro]]
name = "atb_part"
lef = "$partition/atb_part.lef"
gds = "$partition/final.gds"
lib = { slow = "$partition/atb_part_SS.lib", typical = "$partition/atb_part_TT.lib", fast = "$partition/atb_part_FF.lib" }

# The cluster's own cells, ports, pins and outline stay as signed off.
[frozen]
start = "build/flow/vortex_atb/final.odb"
keep = ["netlist", "ports", "pins", "pin_order", "outline", "placement"]
reason = "the change stays inside the partition"
