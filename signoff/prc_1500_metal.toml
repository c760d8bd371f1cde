include = "signoff/prc_1500.limits.toml"
name = "prc-1500-metal"
design = "build/prc_1500_metal/design.json"

[files]
synth = "build/prc_1500_metal/synth.v"
def = "build/prc_1500_metal/final.def"
gds = "build/prc_1500_metal/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/prc_1500_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prc_1500_shift.sdc"]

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

# release 1.2's final layout, as its DEF, since the sign-off's reader does not take the layout
# tool's newer database schema. The grade is placed and its clock tree built anew.
# release 2.2 changes release 2.1 in metal alone: the cells, their places and the fill, every
# layer below M1, the clock tree and the pins stay. Every new pin access is a VIA12, whose M1
# enclosure this check counts as M1 wiring, so M1 is not listed; make metal-layers shows the M1
# mask equal by an XOR of the two GDS files
[frozen]
start = "build/prc_1500/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]

# goals set before the change's sign-off, against release 2.1 (run 10): no cell added, removed,
# resized or moved, at most the plan's 12 nets rerouted, setup at SS no worse than release 2.1's
# +23.6 ps less 2 ps, hold at FF no worse than its +1.5 ps less 0.5 ps, the port registers' worst
# offset from the mean arrival no worse than release 2.1's 58.3 ps (a shift-mode figure against
# that mode's 500 ps; in functional mode the clocks check holds them within 33.3 ps), the static
# drop within 5% of its 0.219%, and power within 1.5% of the 116.5 mW that sign-off read on
# release 2.1's first layout (attempt 10C)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 12

[[goal]]
figure = "setup_slack_ns"
min = 0.0216

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0010

[[goal]]
figure = "port_skew_ns"
max = 0.0590

[[goal]]
figure = "ir_drop_pct"
max = 0.230

[[goal]]
figure = "power_mw"
max = 118.2

# the layer comparison, an own check, against a GDS whose M1 changed
[[fault]]
name = "metal_m1_changed"
build = "klayout -zz -r tests/faults/gds_m1_shape.py -rd gds=build/prc_1500_metal/final.gds"
command = "make metal-layers"
says = "FAIL  layer 19/0"
needs = ["build/prc_1500/final.gds", "build/prc_1500_metal/final.gds"]

# the abstract against release 2.1's and release 1.2's, with a pin moved
[[fault]]
name = "metal_pin_moved"
build = "python3 tests/faults/lef_pin.py build/prc_1500_metal/handoff/prc.lef"
command = "make metal-lef"
says = "differ: pin ant_tvalid"
needs = ["build/prc_1500_metal/handoff/prc.lef", "build/prc_1500/handoff/prc.lef", "build/prc_eco/handoff/prc.lef"]
