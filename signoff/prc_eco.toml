include = "signoff/prc.limits.toml"
name = "prc-eco"
design = "build/prc_eco/src/design.json"

[files]
synth = "build/prc_eco/synth.v"
def = "build/prc_eco/final.def"
gds = "build/prc_eco/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/prc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prc_shift.sdc"]

# In shift the reset synchronizers are bypassed and the tester drives both resets as data.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode passes the raw reset inputs to the logic, and the tester drives them in step with the shift clocks"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.config_req_q", "u_control.fetch_seen_q", "u_control.status_ack_q"]
reason = "ring-side request and acknowledge levels of the configuration, fetch and status handshakes, each into a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.config_ack_q", "u_control.fetch_req_q", "u_control.status_req_q", "u_control.status_valid_q"]
reason = "compute-side acknowledge and request levels of the same handshakes, and the status capture flag, each into a two-flop synchronizer on ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_control.held_n_prb_q", "u_control.held_out_shift_q", "u_control.held_source_q"]
reason = "the held configuration changes only while the handshake is idle, and the shadow registers load it under a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.status_hold_q"]
reason = "the held status counts change only between transfers, and the ring-side copy loads them under a clock gate enabled by the synchronized request and capture flag"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in during layout; the RTL ties scan_out low and leaves scan_in unread"

[power]
workload = "case=sustained"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[coverage.exclude]]
module = "prc_norm_table"
text = ["8'd127: value"]
reason = "X is 256 plus at most seven more terms of 2 to 256, so it is even and never 1020 or 1022, the only sums that select parity 0 with mantissa 255"

[[coverage.exclude]]
module = "prc_combiner"
text = ["? 16'sh7fff : (("]
reason = "no record gives a rounded weight above 23170 in magnitude, since the four amplitudes of a polarization add up to at most twice the root of their squares and the normalization divides by the root of eight times that sum, so SAT16 never limits a weight"

[[coverage.exclude]]
module = "prc_weight_loader"
text = ["if (settle != '0) begin"]
reason = "at eight lanes SETTLE is 1, so settle is loaded with zero and never counts down"

# release 1.1's final layout, as its DEF: the sign-off's reader does not take the layout tool's
# newer database schema. The exceptions are the cells of the change: the new registers, which
# join the clock trees, and the gates of the old cones that the sweep removes (eco_cells.txt
# of the change's build folder lists them). New gates add no start cell and need no entry.
[frozen]
start = "build/prc/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_control.status_copy_load_q*", "u_control.status_valid_q*", "u_control.u_status_valid_sync.*",
  "u_control._1061_", "u_control._1062_", "u_control._1063_", "u_control._1065_",
  "u_control._1066_", "u_control._1067_", "u_control._1069_", "u_control._1070_",
  "u_control._1071_", "u_control._1073_", "u_control._1074_", "u_control._1075_",
  "u_control._1078_", "u_control._1079_", "u_control._1080_", "u_control._1083_",
  "u_control._1084_", "u_control._1085_", "u_control._1088_", "u_control._1089_",
  "u_control._1090_", "u_control._1092_", "u_control._1093_", "u_control._1094_",
  "u_control._1097_", "u_control._1098_", "u_control._1099_", "u_control._1102_",
  "u_control._1103_", "u_control._1104_", "u_control._1107_", "u_control._1108_",
  "u_control._1109_", "u_control._1112_", "u_control._1113_", "u_control._1114_",
  "u_control._1117_", "u_control._1118_", "u_control._1119_", "u_control._1122_",
  "u_control._1123_", "u_control._1124_", "u_control._1127_", "u_control._1128_",
  "u_control._1129_", "u_control._1132_", "u_control._1133_", "u_control._1134_",
  "u_control._1139_", "u_control._1140_", "u_control._1141_", "u_control._1143_",
  "u_control._1144_", "u_control._1145_", "u_control._1147_", "u_control._1148_",
  "u_control._1149_", "u_control._1151_", "u_control._1152_", "u_control._1153_",
  "u_control._1155_", "u_control._1156_", "u_control._1157_", "u_control._1159_",
  "u_control._1160_", "u_control._1161_", "u_control._1173_", "u_control._1174_",
  "u_control._1175_", "u_control._1429_", "u_control._1430_", "u_control._1431_",
  "u_control._1446_", "u_control._1447_", "u_control._1470_", "u_control._1471_",
  "u_control._1473_", "u_control._1474_", "u_control._1475_", "u_control.u_status_copy_gate._02_"
]
reason = "the status-read change: registers added on ring_clk and clk, and the inverters that drove the status copy and its clock gate, which the new cones replace"

# the change's own bounds, derived in runs/08-status-eco.rst before its sign-off: the cones hold
# 89 cells (81 NOR2, an OAI21, an OA21, two inverters and four registers) and replace 81
# inverters at most, the ring reset reaches the new loads through two buffers of the change,
# the repair may add up to 6 more, and 184 nets change their pins, with the router's rip-up of
# their neighbours on top
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 97

[[goal]]
figure = "cells_removed"
max = 81

[[goal]]
figure = "nets_rerouted"
max = 300

# release 1.1 (run 7) within the record's bands: 2% of the period for a slack, 2% otherwise
[[goal]]
figure = "setup_slack_ns"
min = 0.0070

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0

[[goal]]
figure = "ir_drop_pct"
max = 0.171

[[goal]]
figure = "port_skew_ns"
max = 0.0298

[[goal]]
figure = "power_mw"
max = 110.09
