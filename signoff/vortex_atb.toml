include = "signoff/vortex_atb.limits.toml"
design = "design.json"

# the partition's views: its own build by default, or a kept copy (-D partition=FOLDER)
[vars]
partition = "build/flow/atb_part"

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
lef = "$partition/atb_part.lef"
gds = "$partition/final.gds"
lib = { slow = "$partition/atb_part_SS.lib", typical = "$partition/atb_part_TT.lib", fast = "$partition/atb_part_FF.lib" }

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
hold = { scan_en = 0, "atb_part/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones and the top's segment is stitched to the partitions' chains after placement; the RTL ties the partitions' scan inputs low and the layout drives them from the chains, which the partitions read only while scan_en is high, so the comparison holds them low as the RTL does"

[[allow]]
what = "unread_input"
names = ["ahb_addr[12]", "ahb_addr[13]", "ahb_addr[14]", "ahb_addr[15]", "ahb_addr[16]", "ahb_addr[17]", "ahb_addr[18]", "ahb_addr[19]", "ahb_addr[20]", "ahb_addr[21]", "ahb_addr[22]", "ahb_addr[23]", "ahb_addr[24]", "ahb_addr[25]", "ahb_addr[26]", "ahb_addr[27]", "ahb_addr[28]", "ahb_addr[29]", "ahb_addr[30]", "ahb_addr[31]",
  "ahb_trans[0]", "ahb_burst", "ahb_prot"]
reason = "the register block decodes address bits 11:0 only, tells a transfer by HTRANS[1] alone, and ignores HBURST and HPROT, as the interface's port table says"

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
# begin: scripts/bump_sources
# bumps at a 50 um pitch, each a 16 um pad fed on the M9 straps of its
# net under it, three points a strap; written from the floorplan's grid, not by hand
sources.VDD = [
  ["M9", 32.400, 19.074],
  ["M9", 32.400, 25.000],
  ["M9", 32.400, 30.926],
  ["M9", 27.000, 19.074],
  ["M9", 27.000, 25.000],
  ["M9", 27.000, 30.926],
  ["M9", 21.600, 19.074],
  ["M9", 21.600, 25.000],
  ["M9", 21.600, 30.926],
  ["M9", 81.000, 19.074],
  ["M9", 81.000, 25.000],
  ["M9", 81.000, 30.926],
  ["M9", 75.600, 19.074],
  ["M9", 75.600, 25.000],
  ["M9", 75.600, 30.926],
  ["M9", 70.200, 19.074],
  ["M9", 70.200, 25.000],
  ["M9", 70.200, 30.926],
  ["M9", 129.600, 19.074],
  ["M9", 129.600, 25.000],
  ["M9", 129.600, 30.926],
  ["M9", 124.200, 19.074],
  ["M9", 124.200, 25.000],
  ["M9", 124.200, 30.926],
  ["M9", 118.800, 19.074],
  ["M9", 118.800, 25.000],
  ["M9", 118.800, 30.926],
  ["M9", 178.200, 19.074],
  ["M9", 178.200, 25.000],
  ["M9", 178.200, 30.926],
  ["M9", 172.800, 19.074],
  ["M9", 172.800, 25.000],
  ["M9", 172.800, 30.926],
  ["M9", 167.400, 19.074],
  ["M9", 167.400, 25.000],
  ["M9", 167.400, 30.926],
  ["M9", 232.200, 19.074],
  ["M9", 232.200, 25.000],
  ["M9", 232.200, 30.926],
  ["M9", 226.800, 19.074],
  ["M9", 226.800, 25.000],
  ["M9", 226.800, 30.926],
  ["M9", 221.400, 19.074],
  ["M9", 221.400, 25.000],
  ["M9", 221.400, 30.926],
  ["M9", 280.800, 19.074],
  ["M9", 280.800, 25.000],
  ["M9", 280.800, 30.926],
  ["M9", 275.400, 19.074],
  ["M9", 275.400, 25.000],
  ["M9", 275.400, 30.926],
  ["M9", 270.000, 19.074],
  ["M9", 270.000, 25.000],
  ["M9", 270.000, 30.926],
  ["M9", 32.400, 69.074],
  ["M9", 32.400, 75.000],
  ["M9", 32.400, 80.926],
  ["M9", 27.000, 69.074],
  ["M9", 27.000, 75.000],
  ["M9", 27.000, 80.926],
  ["M9", 21.600, 69.074],
  ["M9", 21.600, 75.000],
  ["M9", 21.600, 80.926],
  ["M9", 81.000, 69.074],
  ["M9", 81.000, 75.000],
  ["M9", 81.000, 80.926],
  ["M9", 75.600, 69.074],
  ["M9", 75.600, 75.000],
  ["M9", 75.600, 80.926],
  ["M9", 70.200, 69.074],
  ["M9", 70.200, 75.000],
  ["M9", 70.200, 80.926],
  ["M9", 129.600, 69.074],
  ["M9", 129.600, 75.000],
  ["M9", 129.600, 80.926],
  ["M9", 124.200, 69.074],
  ["M9", 124.200, 75.000],
  ["M9", 124.200, 80.926],
  ["M9", 118.800, 69.074],
  ["M9", 118.800, 75.000],
  ["M9", 118.800, 80.926],
  ["M9", 178.200, 69.074],
  ["M9", 178.200, 75.000],
  ["M9", 178.200, 80.926],
  ["M9", 172.800, 69.074],
  ["M9", 172.800, 75.000],
  ["M9", 172.800, 80.926],
  ["M9", 167.400, 69.074],
  ["M9", 167.400, 75.000],
  ["M9", 167.400, 80.926],
  ["M9", 232.200, 69.074],
  ["M9", 232.200, 75.000],
  ["M9", 232.200, 80.926],
  ["M9", 226.800, 69.074],
  ["M9", 226.800, 75.000],
  ["M9", 226.800, 80.926],
  ["M9", 221.400, 69.074],
  ["M9", 221.400, 75.000],
  ["M9", 221.400, 80.926],
  ["M9", 280.800, 69.074],
  ["M9", 280.800, 75.000],
  ["M9", 280.800, 80.926],
  ["M9", 275.400, 69.074],
  ["M9", 275.400, 75.000],
  ["M9", 275.400, 80.926],
  ["M9", 270.000, 69.074],
  ["M9", 270.000, 75.000],
  ["M9", 270.000, 80.926],
  ["M9", 32.400, 119.074],
  ["M9", 32.400, 125.000],
  ["M9", 32.400, 130.926],
  ["M9", 27.000, 119.074],
  ["M9", 27.000, 125.000],
  ["M9", 27.000, 130.926],
  ["M9", 21.600, 119.074],
  ["M9", 21.600, 125.000],
  ["M9", 21.600, 130.926],
  ["M9", 81.000, 119.074],
  ["M9", 81.000, 125.000],
  ["M9", 81.000, 130.926],
  ["M9", 75.600, 119.074],
  ["M9", 75.600, 125.000],
  ["M9", 75.600, 130.926],
  ["M9", 70.200, 119.074],
  ["M9", 70.200, 125.000],
  ["M9", 70.200, 130.926],
  ["M9", 129.600, 119.074],
  ["M9", 129.600, 125.000],
  ["M9", 129.600, 130.926],
  ["M9", 124.200, 119.074],
  ["M9", 124.200, 125.000],
  ["M9", 124.200, 130.926],
  ["M9", 118.800, 119.074],
  ["M9", 118.800, 125.000],
  ["M9", 118.800, 130.926],
  ["M9", 178.200, 119.074],
  ["M9", 178.200, 125.000],
  ["M9", 178.200, 130.926],
  ["M9", 172.800, 119.074],
  ["M9", 172.800, 125.000],
  ["M9", 172.800, 130.926],
  ["M9", 167.400, 119.074],
  ["M9", 167.400, 125.000],
  ["M9", 167.400, 130.926],
  ["M9", 232.200, 119.074],
  ["M9", 232.200, 125.000],
  ["M9", 232.200, 130.926],
  ["M9", 226.800, 119.074],
  ["M9", 226.800, 125.000],
  ["M9", 226.800, 130.926],
  ["M9", 221.400, 119.074],
  ["M9", 221.400, 125.000],
  ["M9", 221.400, 130.926],
  ["M9", 280.800, 119.074],
  ["M9", 280.800, 125.000],
  ["M9", 280.800, 130.926],
  ["M9", 275.400, 119.074],
  ["M9", 275.400, 125.000],
  ["M9", 275.400, 130.926],
  ["M9", 270.000, 119.074],
  ["M9", 270.000, 125.000],
  ["M9", 270.000, 130.926],
  ["M9", 32.400, 169.074],
  ["M9", 32.400, 175.000],
  ["M9", 32.400, 180.926],
  ["M9", 27.000, 169.074],
  ["M9", 27.000, 175.000],
  ["M9", 27.000, 180.926],
  ["M9", 21.600, 169.074],
  ["M9", 21.600, 175.000],
  ["M9", 21.600, 180.926],
  ["M9", 81.000, 169.074],
  ["M9", 81.000, 175.000],
  ["M9", 81.000, 180.926],
  ["M9", 75.600, 169.074],
  ["M9", 75.600, 175.000],
  ["M9", 75.600, 180.926],
  ["M9", 70.200, 169.074],
  ["M9", 70.200, 175.000],
  ["M9", 70.200, 180.926],
  ["M9", 129.600, 169.074],
  ["M9", 129.600, 175.000],
  ["M9", 129.600, 180.926],
  ["M9", 124.200, 169.074],
  ["M9", 124.200, 175.000],
  ["M9", 124.200, 180.926],
  ["M9", 118.800, 169.074],
  ["M9", 118.800, 175.000],
  ["M9", 118.800, 180.926],
  ["M9", 178.200, 169.074],
  ["M9", 178.200, 175.000],
  ["M9", 178.200, 180.926],
  ["M9", 172.800, 169.074],
  ["M9", 172.800, 175.000],
  ["M9", 172.800, 180.926],
  ["M9", 167.400, 169.074],
  ["M9", 167.400, 175.000],
  ["M9", 167.400, 180.926],
  ["M9", 232.200, 169.074],
  ["M9", 232.200, 175.000],
  ["M9", 232.200, 180.926],
  ["M9", 226.800, 169.074],
  ["M9", 226.800, 175.000],
  ["M9", 226.800, 180.926],
  ["M9", 221.400, 169.074],
  ["M9", 221.400, 175.000],
  ["M9", 221.400, 180.926],
  ["M9", 280.800, 169.074],
  ["M9", 280.800, 175.000],
  ["M9", 280.800, 180.926],
  ["M9", 275.400, 169.074],
  ["M9", 275.400, 175.000],
  ["M9", 275.400, 180.926],
  ["M9", 270.000, 169.074],
  ["M9", 270.000, 175.000],
  ["M9", 270.000, 180.926],
  ["M9", 32.400, 219.074],
  ["M9", 32.400, 225.000],
  ["M9", 32.400, 230.926],
  ["M9", 27.000, 219.074],
  ["M9", 27.000, 225.000],
  ["M9", 27.000, 230.926],
  ["M9", 21.600, 219.074],
  ["M9", 21.600, 225.000],
  ["M9", 21.600, 230.926],
  ["M9", 81.000, 219.074],
  ["M9", 81.000, 225.000],
  ["M9", 81.000, 230.926],
  ["M9", 75.600, 219.074],
  ["M9", 75.600, 225.000],
  ["M9", 75.600, 230.926],
  ["M9", 70.200, 219.074],
  ["M9", 70.200, 225.000],
  ["M9", 70.200, 230.926],
  ["M9", 129.600, 219.074],
  ["M9", 129.600, 225.000],
  ["M9", 129.600, 230.926],
  ["M9", 124.200, 219.074],
  ["M9", 124.200, 225.000],
  ["M9", 124.200, 230.926],
  ["M9", 118.800, 219.074],
  ["M9", 118.800, 225.000],
  ["M9", 118.800, 230.926],
  ["M9", 178.200, 219.074],
  ["M9", 178.200, 225.000],
  ["M9", 178.200, 230.926],
  ["M9", 172.800, 219.074],
  ["M9", 172.800, 225.000],
  ["M9", 172.800, 230.926],
  ["M9", 167.400, 219.074],
  ["M9", 167.400, 225.000],
  ["M9", 167.400, 230.926],
  ["M9", 232.200, 219.074],
  ["M9", 232.200, 225.000],
  ["M9", 232.200, 230.926],
  ["M9", 226.800, 219.074],
  ["M9", 226.800, 225.000],
  ["M9", 226.800, 230.926],
  ["M9", 221.400, 219.074],
  ["M9", 221.400, 225.000],
  ["M9", 221.400, 230.926],
  ["M9", 280.800, 219.074],
  ["M9", 280.800, 225.000],
  ["M9", 280.800, 230.926],
  ["M9", 275.400, 219.074],
  ["M9", 275.400, 225.000],
  ["M9", 275.400, 230.926],
  ["M9", 270.000, 219.074],
  ["M9", 270.000, 225.000],
  ["M9", 270.000, 230.926],
  ["M9", 32.400, 269.074],
  ["M9", 32.400, 275.000],
  ["M9", 32.400, 280.926],
  ["M9", 27.000, 269.074],
  ["M9", 27.000, 275.000],
  ["M9", 27.000, 280.926],
  ["M9", 21.600, 269.074],
  ["M9", 21.600, 275.000],
  ["M9", 21.600, 280.926],
  ["M9", 81.000, 269.074],
  ["M9", 81.000, 275.000],
  ["M9", 81.000, 280.926],
  ["M9", 75.600, 269.074],
  ["M9", 75.600, 275.000],
  ["M9", 75.600, 280.926],
  ["M9", 70.200, 269.074],
  ["M9", 70.200, 275.000],
  ["M9", 70.200, 280.926],
  ["M9", 129.600, 269.074],
  ["M9", 129.600, 275.000],
  ["M9", 129.600, 280.926],
  ["M9", 124.200, 269.074],
  ["M9", 124.200, 275.000],
  ["M9", 124.200, 280.926],
  ["M9", 118.800, 269.074],
  ["M9", 118.800, 275.000],
  ["M9", 118.800, 280.926],
  ["M9", 178.200, 269.074],
  ["M9", 178.200, 275.000],
  ["M9", 178.200, 280.926],
  ["M9", 172.800, 269.074],
  ["M9", 172.800, 275.000],
  ["M9", 172.800, 280.926],
  ["M9", 167.400, 269.074],
  ["M9", 167.400, 275.000],
  ["M9", 167.400, 280.926],
  ["M9", 232.200, 269.074],
  ["M9", 232.200, 275.000],
  ["M9", 232.200, 280.926],
  ["M9", 226.800, 269.074],
  ["M9", 226.800, 275.000],
  ["M9", 226.800, 280.926],
  ["M9", 221.400, 269.074],
  ["M9", 221.400, 275.000],
  ["M9", 221.400, 280.926],
  ["M9", 280.800, 269.074],
  ["M9", 280.800, 275.000],
  ["M9", 280.800, 280.926],
  ["M9", 275.400, 269.074],
  ["M9", 275.400, 275.000],
  ["M9", 275.400, 280.926],
  ["M9", 270.000, 269.074],
  ["M9", 270.000, 275.000],
  ["M9", 270.000, 280.926],
  ["M9", 32.400, 319.074],
  ["M9", 32.400, 325.000],
  ["M9", 32.400, 330.926],
  ["M9", 27.000, 319.074],
  ["M9", 27.000, 325.000],
  ["M9", 27.000, 330.926],
  ["M9", 21.600, 319.074],
  ["M9", 21.600, 325.000],
  ["M9", 21.600, 330.926],
  ["M9", 81.000, 319.074],
  ["M9", 81.000, 325.000],
  ["M9", 81.000, 330.926],
  ["M9", 75.600, 319.074],
  ["M9", 75.600, 325.000],
  ["M9", 75.600, 330.926],
  ["M9", 70.200, 319.074],
  ["M9", 70.200, 325.000],
  ["M9", 70.200, 330.926],
  ["M9", 129.600, 319.074],
  ["M9", 129.600, 325.000],
  ["M9", 129.600, 330.926],
  ["M9", 124.200, 319.074],
  ["M9", 124.200, 325.000],
  ["M9", 124.200, 330.926],
  ["M9", 118.800, 319.074],
  ["M9", 118.800, 325.000],
  ["M9", 118.800, 330.926],
  ["M9", 178.200, 319.074],
  ["M9", 178.200, 325.000],
  ["M9", 178.200, 330.926],
  ["M9", 172.800, 319.074],
  ["M9", 172.800, 325.000],
  ["M9", 172.800, 330.926],
  ["M9", 167.400, 319.074],
  ["M9", 167.400, 325.000],
  ["M9", 167.400, 330.926],
  ["M9", 232.200, 319.074],
  ["M9", 232.200, 325.000],
  ["M9", 232.200, 330.926],
  ["M9", 226.800, 319.074],
  ["M9", 226.800, 325.000],
  ["M9", 226.800, 330.926],
  ["M9", 221.400, 319.074],
  ["M9", 221.400, 325.000],
  ["M9", 221.400, 330.926],
  ["M9", 280.800, 319.074],
  ["M9", 280.800, 325.000],
  ["M9", 280.800, 330.926],
  ["M9", 275.400, 319.074],
  ["M9", 275.400, 325.000],
  ["M9", 275.400, 330.926],
  ["M9", 270.000, 319.074],
  ["M9", 270.000, 325.000],
  ["M9", 270.000, 330.926],
  ["M9", 32.400, 369.074],
  ["M9", 32.400, 375.000],
  ["M9", 32.400, 380.926],
  ["M9", 27.000, 369.074],
  ["M9", 27.000, 375.000],
  ["M9", 27.000, 380.926],
  ["M9", 21.600, 369.074],
  ["M9", 21.600, 375.000],
  ["M9", 21.600, 380.926],
  ["M9", 81.000, 369.074],
  ["M9", 81.000, 375.000],
  ["M9", 81.000, 380.926],
  ["M9", 75.600, 369.074],
  ["M9", 75.600, 375.000],
  ["M9", 75.600, 380.926],
  ["M9", 70.200, 369.074],
  ["M9", 70.200, 375.000],
  ["M9", 70.200, 380.926],
  ["M9", 129.600, 369.074],
  ["M9", 129.600, 375.000],
  ["M9", 129.600, 380.926],
  ["M9", 124.200, 369.074],
  ["M9", 124.200, 375.000],
  ["M9", 124.200, 380.926],
  ["M9", 118.800, 369.074],
  ["M9", 118.800, 375.000],
  ["M9", 118.800, 380.926],
  ["M9", 178.200, 369.074],
  ["M9", 178.200, 375.000],
  ["M9", 178.200, 380.926],
  ["M9", 172.800, 369.074],
  ["M9", 172.800, 375.000],
  ["M9", 172.800, 380.926],
  ["M9", 167.400, 369.074],
  ["M9", 167.400, 375.000],
  ["M9", 167.400, 380.926],
  ["M9", 232.200, 369.074],
  ["M9", 232.200, 375.000],
  ["M9", 232.200, 380.926],
  ["M9", 226.800, 369.074],
  ["M9", 226.800, 375.000],
  ["M9", 226.800, 380.926],
  ["M9", 221.400, 369.074],
  ["M9", 221.400, 375.000],
  ["M9", 221.400, 380.926],
  ["M9", 280.800, 369.074],
  ["M9", 280.800, 375.000],
  ["M9", 280.800, 380.926],
  ["M9", 275.400, 369.074],
  ["M9", 275.400, 375.000],
  ["M9", 275.400, 380.926],
  ["M9", 270.000, 369.074],
  ["M9", 270.000, 375.000],
  ["M9", 270.000, 380.926],
]
sources.VSS = [
  ["M9", 56.700, 44.074],
  ["M9", 56.700, 50.000],
  ["M9", 56.700, 55.926],
  ["M9", 51.300, 44.074],
  ["M9", 51.300, 50.000],
  ["M9", 51.300, 55.926],
  ["M9", 45.900, 44.074],
  ["M9", 45.900, 50.000],
  ["M9", 45.900, 55.926],
  ["M9", 105.300, 44.074],
  ["M9", 105.300, 50.000],
  ["M9", 105.300, 55.926],
  ["M9", 99.900, 44.074],
  ["M9", 99.900, 50.000],
  ["M9", 99.900, 55.926],
  ["M9", 94.500, 44.074],
  ["M9", 94.500, 50.000],
  ["M9", 94.500, 55.926],
  ["M9", 153.900, 44.074],
  ["M9", 153.900, 50.000],
  ["M9", 153.900, 55.926],
  ["M9", 148.500, 44.074],
  ["M9", 148.500, 50.000],
  ["M9", 148.500, 55.926],
  ["M9", 143.100, 44.074],
  ["M9", 143.100, 50.000],
  ["M9", 143.100, 55.926],
  ["M9", 207.900, 44.074],
  ["M9", 207.900, 50.000],
  ["M9", 207.900, 55.926],
  ["M9", 202.500, 44.074],
  ["M9", 202.500, 50.000],
  ["M9", 202.500, 55.926],
  ["M9", 197.100, 44.074],
  ["M9", 197.100, 50.000],
  ["M9", 197.100, 55.926],
  ["M9", 256.500, 44.074],
  ["M9", 256.500, 50.000],
  ["M9", 256.500, 55.926],
  ["M9", 251.100, 44.074],
  ["M9", 251.100, 50.000],
  ["M9", 251.100, 55.926],
  ["M9", 245.700, 44.074],
  ["M9", 245.700, 50.000],
  ["M9", 245.700, 55.926],
  ["M9", 305.100, 44.074],
  ["M9", 305.100, 50.000],
  ["M9", 305.100, 55.926],
  ["M9", 299.700, 44.074],
  ["M9", 299.700, 50.000],
  ["M9", 299.700, 55.926],
  ["M9", 294.300, 44.074],
  ["M9", 294.300, 50.000],
  ["M9", 294.300, 55.926],
  ["M9", 56.700, 94.074],
  ["M9", 56.700, 100.000],
  ["M9", 56.700, 105.926],
  ["M9", 51.300, 94.074],
  ["M9", 51.300, 100.000],
  ["M9", 51.300, 105.926],
  ["M9", 45.900, 94.074],
  ["M9", 45.900, 100.000],
  ["M9", 45.900, 105.926],
  ["M9", 105.300, 94.074],
  ["M9", 105.300, 100.000],
  ["M9", 105.300, 105.926],
  ["M9", 99.900, 94.074],
  ["M9", 99.900, 100.000],
  ["M9", 99.900, 105.926],
  ["M9", 94.500, 94.074],
  ["M9", 94.500, 100.000],
  ["M9", 94.500, 105.926],
  ["M9", 153.900, 94.074],
  ["M9", 153.900, 100.000],
  ["M9", 153.900, 105.926],
  ["M9", 148.500, 94.074],
  ["M9", 148.500, 100.000],
  ["M9", 148.500, 105.926],
  ["M9", 143.100, 94.074],
  ["M9", 143.100, 100.000],
  ["M9", 143.100, 105.926],
  ["M9", 207.900, 94.074],
  ["M9", 207.900, 100.000],
  ["M9", 207.900, 105.926],
  ["M9", 202.500, 94.074],
  ["M9", 202.500, 100.000],
  ["M9", 202.500, 105.926],
  ["M9", 197.100, 94.074],
  ["M9", 197.100, 100.000],
  ["M9", 197.100, 105.926],
  ["M9", 256.500, 94.074],
  ["M9", 256.500, 100.000],
  ["M9", 256.500, 105.926],
  ["M9", 251.100, 94.074],
  ["M9", 251.100, 100.000],
  ["M9", 251.100, 105.926],
  ["M9", 245.700, 94.074],
  ["M9", 245.700, 100.000],
  ["M9", 245.700, 105.926],
  ["M9", 305.100, 94.074],
  ["M9", 305.100, 100.000],
  ["M9", 305.100, 105.926],
  ["M9", 299.700, 94.074],
  ["M9", 299.700, 100.000],
  ["M9", 299.700, 105.926],
  ["M9", 294.300, 94.074],
  ["M9", 294.300, 100.000],
  ["M9", 294.300, 105.926],
  ["M9", 56.700, 144.074],
  ["M9", 56.700, 150.000],
  ["M9", 56.700, 155.926],
  ["M9", 51.300, 144.074],
  ["M9", 51.300, 150.000],
  ["M9", 51.300, 155.926],
  ["M9", 45.900, 144.074],
  ["M9", 45.900, 150.000],
  ["M9", 45.900, 155.926],
  ["M9", 105.300, 144.074],
  ["M9", 105.300, 150.000],
  ["M9", 105.300, 155.926],
  ["M9", 99.900, 144.074],
  ["M9", 99.900, 150.000],
  ["M9", 99.900, 155.926],
  ["M9", 94.500, 144.074],
  ["M9", 94.500, 150.000],
  ["M9", 94.500, 155.926],
  ["M9", 153.900, 144.074],
  ["M9", 153.900, 150.000],
  ["M9", 153.900, 155.926],
  ["M9", 148.500, 144.074],
  ["M9", 148.500, 150.000],
  ["M9", 148.500, 155.926],
  ["M9", 143.100, 144.074],
  ["M9", 143.100, 150.000],
  ["M9", 143.100, 155.926],
  ["M9", 207.900, 144.074],
  ["M9", 207.900, 150.000],
  ["M9", 207.900, 155.926],
  ["M9", 202.500, 144.074],
  ["M9", 202.500, 150.000],
  ["M9", 202.500, 155.926],
  ["M9", 197.100, 144.074],
  ["M9", 197.100, 150.000],
  ["M9", 197.100, 155.926],
  ["M9", 256.500, 144.074],
  ["M9", 256.500, 150.000],
  ["M9", 256.500, 155.926],
  ["M9", 251.100, 144.074],
  ["M9", 251.100, 150.000],
  ["M9", 251.100, 155.926],
  ["M9", 245.700, 144.074],
  ["M9", 245.700, 150.000],
  ["M9", 245.700, 155.926],
  ["M9", 305.100, 144.074],
  ["M9", 305.100, 150.000],
  ["M9", 305.100, 155.926],
  ["M9", 299.700, 144.074],
  ["M9", 299.700, 150.000],
  ["M9", 299.700, 155.926],
  ["M9", 294.300, 144.074],
  ["M9", 294.300, 150.000],
  ["M9", 294.300, 155.926],
  ["M9", 56.700, 194.074],
  ["M9", 56.700, 200.000],
  ["M9", 56.700, 205.926],
  ["M9", 51.300, 194.074],
  ["M9", 51.300, 200.000],
  ["M9", 51.300, 205.926],
  ["M9", 45.900, 194.074],
  ["M9", 45.900, 200.000],
  ["M9", 45.900, 205.926],
  ["M9", 105.300, 194.074],
  ["M9", 105.300, 200.000],
  ["M9", 105.300, 205.926],
  ["M9", 99.900, 194.074],
  ["M9", 99.900, 200.000],
  ["M9", 99.900, 205.926],
  ["M9", 94.500, 194.074],
  ["M9", 94.500, 200.000],
  ["M9", 94.500, 205.926],
  ["M9", 153.900, 194.074],
  ["M9", 153.900, 200.000],
  ["M9", 153.900, 205.926],
  ["M9", 148.500, 194.074],
  ["M9", 148.500, 200.000],
  ["M9", 148.500, 205.926],
  ["M9", 143.100, 194.074],
  ["M9", 143.100, 200.000],
  ["M9", 143.100, 205.926],
  ["M9", 207.900, 194.074],
  ["M9", 207.900, 200.000],
  ["M9", 207.900, 205.926],
  ["M9", 202.500, 194.074],
  ["M9", 202.500, 200.000],
  ["M9", 202.500, 205.926],
  ["M9", 197.100, 194.074],
  ["M9", 197.100, 200.000],
  ["M9", 197.100, 205.926],
  ["M9", 256.500, 194.074],
  ["M9", 256.500, 200.000],
  ["M9", 256.500, 205.926],
  ["M9", 251.100, 194.074],
  ["M9", 251.100, 200.000],
  ["M9", 251.100, 205.926],
  ["M9", 245.700, 194.074],
  ["M9", 245.700, 200.000],
  ["M9", 245.700, 205.926],
  ["M9", 305.100, 194.074],
  ["M9", 305.100, 200.000],
  ["M9", 305.100, 205.926],
  ["M9", 299.700, 194.074],
  ["M9", 299.700, 200.000],
  ["M9", 299.700, 205.926],
  ["M9", 294.300, 194.074],
  ["M9", 294.300, 200.000],
  ["M9", 294.300, 205.926],
  ["M9", 56.700, 244.074],
  ["M9", 56.700, 250.000],
  ["M9", 56.700, 255.926],
  ["M9", 51.300, 244.074],
  ["M9", 51.300, 250.000],
  ["M9", 51.300, 255.926],
  ["M9", 45.900, 244.074],
  ["M9", 45.900, 250.000],
  ["M9", 45.900, 255.926],
  ["M9", 105.300, 244.074],
  ["M9", 105.300, 250.000],
  ["M9", 105.300, 255.926],
  ["M9", 99.900, 244.074],
  ["M9", 99.900, 250.000],
  ["M9", 99.900, 255.926],
  ["M9", 94.500, 244.074],
  ["M9", 94.500, 250.000],
  ["M9", 94.500, 255.926],
  ["M9", 153.900, 244.074],
  ["M9", 153.900, 250.000],
  ["M9", 153.900, 255.926],
  ["M9", 148.500, 244.074],
  ["M9", 148.500, 250.000],
  ["M9", 148.500, 255.926],
  ["M9", 143.100, 244.074],
  ["M9", 143.100, 250.000],
  ["M9", 143.100, 255.926],
  ["M9", 207.900, 244.074],
  ["M9", 207.900, 250.000],
  ["M9", 207.900, 255.926],
  ["M9", 202.500, 244.074],
  ["M9", 202.500, 250.000],
  ["M9", 202.500, 255.926],
  ["M9", 197.100, 244.074],
  ["M9", 197.100, 250.000],
  ["M9", 197.100, 255.926],
  ["M9", 256.500, 244.074],
  ["M9", 256.500, 250.000],
  ["M9", 256.500, 255.926],
  ["M9", 251.100, 244.074],
  ["M9", 251.100, 250.000],
  ["M9", 251.100, 255.926],
  ["M9", 245.700, 244.074],
  ["M9", 245.700, 250.000],
  ["M9", 245.700, 255.926],
  ["M9", 305.100, 244.074],
  ["M9", 305.100, 250.000],
  ["M9", 305.100, 255.926],
  ["M9", 299.700, 244.074],
  ["M9", 299.700, 250.000],
  ["M9", 299.700, 255.926],
  ["M9", 294.300, 244.074],
  ["M9", 294.300, 250.000],
  ["M9", 294.300, 255.926],
  ["M9", 56.700, 294.074],
  ["M9", 56.700, 300.000],
  ["M9", 56.700, 305.926],
  ["M9", 51.300, 294.074],
  ["M9", 51.300, 300.000],
  ["M9", 51.300, 305.926],
  ["M9", 45.900, 294.074],
  ["M9", 45.900, 300.000],
  ["M9", 45.900, 305.926],
  ["M9", 105.300, 294.074],
  ["M9", 105.300, 300.000],
  ["M9", 105.300, 305.926],
  ["M9", 99.900, 294.074],
  ["M9", 99.900, 300.000],
  ["M9", 99.900, 305.926],
  ["M9", 94.500, 294.074],
  ["M9", 94.500, 300.000],
  ["M9", 94.500, 305.926],
  ["M9", 153.900, 294.074],
  ["M9", 153.900, 300.000],
  ["M9", 153.900, 305.926],
  ["M9", 148.500, 294.074],
  ["M9", 148.500, 300.000],
  ["M9", 148.500, 305.926],
  ["M9", 143.100, 294.074],
  ["M9", 143.100, 300.000],
  ["M9", 143.100, 305.926],
  ["M9", 207.900, 294.074],
  ["M9", 207.900, 300.000],
  ["M9", 207.900, 305.926],
  ["M9", 202.500, 294.074],
  ["M9", 202.500, 300.000],
  ["M9", 202.500, 305.926],
  ["M9", 197.100, 294.074],
  ["M9", 197.100, 300.000],
  ["M9", 197.100, 305.926],
  ["M9", 256.500, 294.074],
  ["M9", 256.500, 300.000],
  ["M9", 256.500, 305.926],
  ["M9", 251.100, 294.074],
  ["M9", 251.100, 300.000],
  ["M9", 251.100, 305.926],
  ["M9", 245.700, 294.074],
  ["M9", 245.700, 300.000],
  ["M9", 245.700, 305.926],
  ["M9", 305.100, 294.074],
  ["M9", 305.100, 300.000],
  ["M9", 305.100, 305.926],
  ["M9", 299.700, 294.074],
  ["M9", 299.700, 300.000],
  ["M9", 299.700, 305.926],
  ["M9", 294.300, 294.074],
  ["M9", 294.300, 300.000],
  ["M9", 294.300, 305.926],
  ["M9", 56.700, 344.074],
  ["M9", 56.700, 350.000],
  ["M9", 56.700, 355.926],
  ["M9", 51.300, 344.074],
  ["M9", 51.300, 350.000],
  ["M9", 51.300, 355.926],
  ["M9", 45.900, 344.074],
  ["M9", 45.900, 350.000],
  ["M9", 45.900, 355.926],
  ["M9", 105.300, 344.074],
  ["M9", 105.300, 350.000],
  ["M9", 105.300, 355.926],
  ["M9", 99.900, 344.074],
  ["M9", 99.900, 350.000],
  ["M9", 99.900, 355.926],
  ["M9", 94.500, 344.074],
  ["M9", 94.500, 350.000],
  ["M9", 94.500, 355.926],
  ["M9", 153.900, 344.074],
  ["M9", 153.900, 350.000],
  ["M9", 153.900, 355.926],
  ["M9", 148.500, 344.074],
  ["M9", 148.500, 350.000],
  ["M9", 148.500, 355.926],
  ["M9", 143.100, 344.074],
  ["M9", 143.100, 350.000],
  ["M9", 143.100, 355.926],
  ["M9", 207.900, 344.074],
  ["M9", 207.900, 350.000],
  ["M9", 207.900, 355.926],
  ["M9", 202.500, 344.074],
  ["M9", 202.500, 350.000],
  ["M9", 202.500, 355.926],
  ["M9", 197.100, 344.074],
  ["M9", 197.100, 350.000],
  ["M9", 197.100, 355.926],
  ["M9", 256.500, 344.074],
  ["M9", 256.500, 350.000],
  ["M9", 256.500, 355.926],
  ["M9", 251.100, 344.074],
  ["M9", 251.100, 350.000],
  ["M9", 251.100, 355.926],
  ["M9", 245.700, 344.074],
  ["M9", 245.700, 350.000],
  ["M9", 245.700, 355.926],
  ["M9", 305.100, 344.074],
  ["M9", 305.100, 350.000],
  ["M9", 305.100, 355.926],
  ["M9", 299.700, 344.074],
  ["M9", 299.700, 350.000],
  ["M9", 299.700, 355.926],
  ["M9", 294.300, 344.074],
  ["M9", 294.300, 350.000],
  ["M9", 294.300, 355.926],
  ["M9", 56.700, 394.074],
  ["M9", 56.700, 400.000],
  ["M9", 56.700, 403.389],
  ["M9", 51.300, 394.074],
  ["M9", 51.300, 400.000],
  ["M9", 51.300, 403.389],
  ["M9", 45.900, 394.074],
  ["M9", 45.900, 400.000],
  ["M9", 45.900, 403.389],
  ["M9", 105.300, 394.074],
  ["M9", 105.300, 400.000],
  ["M9", 105.300, 403.389],
  ["M9", 99.900, 394.074],
  ["M9", 99.900, 400.000],
  ["M9", 99.900, 403.389],
  ["M9", 94.500, 394.074],
  ["M9", 94.500, 400.000],
  ["M9", 94.500, 403.389],
  ["M9", 153.900, 394.074],
  ["M9", 153.900, 400.000],
  ["M9", 153.900, 403.389],
  ["M9", 148.500, 394.074],
  ["M9", 148.500, 400.000],
  ["M9", 148.500, 403.389],
  ["M9", 143.100, 394.074],
  ["M9", 143.100, 400.000],
  ["M9", 143.100, 403.389],
  ["M9", 207.900, 394.074],
  ["M9", 207.900, 400.000],
  ["M9", 207.900, 403.389],
  ["M9", 202.500, 394.074],
  ["M9", 202.500, 400.000],
  ["M9", 202.500, 403.389],
  ["M9", 197.100, 394.074],
  ["M9", 197.100, 400.000],
  ["M9", 197.100, 403.389],
  ["M9", 256.500, 394.074],
  ["M9", 256.500, 400.000],
  ["M9", 256.500, 403.389],
  ["M9", 251.100, 394.074],
  ["M9", 251.100, 400.000],
  ["M9", 251.100, 403.389],
  ["M9", 245.700, 394.074],
  ["M9", 245.700, 400.000],
  ["M9", 245.700, 403.389],
  ["M9", 305.100, 394.074],
  ["M9", 305.100, 400.000],
  ["M9", 305.100, 403.389],
  ["M9", 299.700, 394.074],
  ["M9", 299.700, 400.000],
  ["M9", 299.700, 403.389],
  ["M9", 294.300, 394.074],
  ["M9", 294.300, 400.000],
  ["M9", 294.300, 403.389],
]
# end: scripts/bump_sources
