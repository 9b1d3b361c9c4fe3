include = "signoff/vortex_atb.limits.toml"
design = "design.json"

[files]
synth = "build/flow/vortex_atb/synth.v"
odb = "build/flow/vortex_atb/final.odb"
gds = "build/flow/vortex_atb/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vortex_atb/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vortex_atb/shift.sdc"]

# hardened partition, four copies
[[macro]]
name = "atb_part"
lef = "build/flow/atb_part/atb_part.lef"
gds = "build/flow/atb_part/final.gds"
lib = { slow = "build/flow/atb_part/atb_part_SS.lib", typical = "build/flow/atb_part/atb_part_TT.lib", fast = "build/flow/atb_part/atb_part_FF.lib" }

# memories inside the partition
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib"
model = ["tb/models/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones and the top's segment is stitched to the partitions' chains after placement"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches between chain segments on different clock branches and ahead of the hclk flops"

# asynchronous resets
[[crossing]]
scheme = "other"
from = ["core_rst_n", "hresetn"]
modes = ["shift"]
reason = "scan_mode holds both synchronizer outputs deasserted, so the raw resets reach only the synchronizer flops, which are on no chain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
modes = ["func"]
reason = "outside pins, each with its own two-flop synchronizer that asserts at once and releases on its clock"

# hclk and clk_core handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge*req", "u_regfile*ack", "u_regfile*core_up"]
modes = ["func"]
reason = "four-phase request and acknowledge, and the core reset state, each through two flops of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_bridge*req_index*", "u_bridge*req_write", "u_bridge*req_wdata*", "u_regfile*rdata*"]
modes = ["func"]
reason = "payload held while the request is high and read data held while the acknowledge is high, each loaded on the synchronized handshake"

[power]
workload = "test=workload"
# bumps at a 50 um pitch, each on the centre line of the nearest M9 strap of its net
sources.VDD = [
  ["M9", 30.2, 25.0],
  ["M9", 73.4, 25.0],
  ["M9", 127.4, 25.0],
  ["M9", 170.6, 25.0],
  ["M9", 224.6, 25.0],
  ["M9", 278.6, 25.0],
  ["M9", 30.2, 75.0],
  ["M9", 73.4, 75.0],
  ["M9", 127.4, 75.0],
  ["M9", 170.6, 75.0],
  ["M9", 224.6, 75.0],
  ["M9", 278.6, 75.0],
  ["M9", 30.2, 125.0],
  ["M9", 73.4, 125.0],
  ["M9", 127.4, 125.0],
  ["M9", 170.6, 125.0],
  ["M9", 224.6, 125.0],
  ["M9", 278.6, 125.0],
  ["M9", 30.2, 175.0],
  ["M9", 73.4, 175.0],
  ["M9", 127.4, 175.0],
  ["M9", 170.6, 175.0],
  ["M9", 224.6, 175.0],
  ["M9", 278.6, 175.0],
  ["M9", 30.2, 225.0],
  ["M9", 73.4, 225.0],
  ["M9", 127.4, 225.0],
  ["M9", 170.6, 225.0],
  ["M9", 224.6, 225.0],
  ["M9", 278.6, 225.0],
  ["M9", 30.2, 275.0],
  ["M9", 73.4, 275.0],
  ["M9", 127.4, 275.0],
  ["M9", 170.6, 275.0],
  ["M9", 224.6, 275.0],
  ["M9", 278.6, 275.0],
  ["M9", 30.2, 325.0],
  ["M9", 73.4, 325.0],
  ["M9", 127.4, 325.0],
  ["M9", 170.6, 325.0],
  ["M9", 224.6, 325.0],
  ["M9", 278.6, 325.0],
  ["M9", 30.2, 375.0],
  ["M9", 73.4, 375.0],
  ["M9", 127.4, 375.0],
  ["M9", 170.6, 375.0],
  ["M9", 224.6, 375.0],
  ["M9", 278.6, 375.0],
]
sources.VSS = [
  ["M9", 48.6, 50.0],
  ["M9", 102.6, 50.0],
  ["M9", 145.8, 50.0],
  ["M9", 199.8, 50.0],
  ["M9", 253.8, 50.0],
  ["M9", 297.0, 50.0],
  ["M9", 48.6, 100.0],
  ["M9", 102.6, 100.0],
  ["M9", 145.8, 100.0],
  ["M9", 199.8, 100.0],
  ["M9", 253.8, 100.0],
  ["M9", 297.0, 100.0],
  ["M9", 48.6, 150.0],
  ["M9", 102.6, 150.0],
  ["M9", 145.8, 150.0],
  ["M9", 199.8, 150.0],
  ["M9", 253.8, 150.0],
  ["M9", 297.0, 150.0],
  ["M9", 48.6, 200.0],
  ["M9", 102.6, 200.0],
  ["M9", 145.8, 200.0],
  ["M9", 199.8, 200.0],
  ["M9", 253.8, 200.0],
  ["M9", 297.0, 200.0],
  ["M9", 48.6, 250.0],
  ["M9", 102.6, 250.0],
  ["M9", 145.8, 250.0],
  ["M9", 199.8, 250.0],
  ["M9", 253.8, 250.0],
  ["M9", 297.0, 250.0],
  ["M9", 48.6, 300.0],
  ["M9", 102.6, 300.0],
  ["M9", 145.8, 300.0],
  ["M9", 199.8, 300.0],
  ["M9", 253.8, 300.0],
  ["M9", 297.0, 300.0],
  ["M9", 48.6, 350.0],
  ["M9", 102.6, 350.0],
  ["M9", 145.8, 350.0],
  ["M9", 199.8, 350.0],
  ["M9", 253.8, 350.0],
  ["M9", 297.0, 350.0],
  ["M9", 48.6, 400.0],
  ["M9", 102.6, 400.0],
  ["M9", 145.8, 400.0],
  ["M9", 199.8, 400.0],
  ["M9", 253.8, 400.0],
  ["M9", 297.0, 400.0],
]
