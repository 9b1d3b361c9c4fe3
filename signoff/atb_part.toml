include = "signoff/atb_part.limits.toml"
design = "designs/atb_part.json"

[files]
synth = "build/flow/atb_part/synth.v"
odb = "build/flow/atb_part/final.odb"
gds = "build/flow/atb_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/atb_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atb_part/shift.sdc"]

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
reason = "scan flops replace the plain ones and are stitched into eight chains after placement"

# registers that synthesis merged with an equal one, or moved into a table's read; sign-off's rtl check
# found no partner for them in run route6 (points.txt of its rtl folder)
[[retimed]]
registers = ["u_seq.history_word", "u_seq.history_bank", "u_seq.history_valid", "u_operand.g_bank*.addr",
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
