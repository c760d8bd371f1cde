include = "signoff/prc_1500.limits.toml"
name = "prc-1500"
design = "build/prc_1500/design.json"

[files]
synth = "build/prc_1500/synth.v"
def = "build/prc_1500/final.def"
gds = "build/prc_1500/final.gds"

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

# the 1.41 GHz part's final layout, as its DEF, since the sign-off's reader does not take the
# layout tool's newer database schema. The grade is placed and its clock tree built anew.
[frozen]
start = "build/prc_wide/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# faults of the grade's own checks, where they read the grade's build and settings
[[fault]]
name = "grade_pin_moved"
build = "python3 tests/faults/lef_pin.py build/prc_1500/handoff/prc.lef"
command = "make grade-lef"
says = "differ"
needs = ["build/prc_1500/handoff/prc.lef", "build/prc_wide/handoff/prc.lef"]

[[fault]]
name = "grade_reset_bound_1_41"
patch = "tests/faults/reset_bound_1_41.patch"
command = "make grade-resets"
says = "FAIL  rst_n bound"
needs = ["build/prc_1500/final.odb"]

[[fault]]
name = "grade_slvt_share_over"
build = "tests/faults/layout_edit.sh tests/faults/slvt_masters.tcl build/prc_1500"
command = "make grade-figures"
says = "FAIL SLVT share"
needs = ["build/prc_1500/final.odb", "build/prc_1500/final.spef"]

[[fault]]
name = "grade_spare_tie_cut"
build = "tests/faults/layout_edit.sh tests/faults/spare_tie_cut.tcl build/prc_1500"
command = "make grade-spares"
says = "FAIL  inputs tied"
needs = ["build/prc_1500/final.odb", "build/prc_1500/spares.txt"]

# check_floorplan on the grade's final database, as make grade-checks runs it
[[fault]]
name = "grade_plain_flop"
build = "tests/faults/layout_edit.sh tests/faults/spare_renamed.tcl build/prc_1500"
command = "make check-final BUILD=build/prc_1500 DESIGN_SETTINGS=settings/prc_1500.tcl -o build/prc_1500/final.def"
says = "FAIL  plain flops: 1 flops or latches without scan"
needs = ["build/prc_1500/final.odb"]

[[fault]]
name = "grade_scan_chain_cut"
build = "python3 tests/faults/scan_link.py build/prc_1500"
command = "tests/scan_shift.sh build/prc_1500"
says = "15 of 16 chains shift intact"
needs = ["build/prc_1500/final.v", "build/prc_1500/scan_chains.txt"]

# the three netlist runs with activity take about 11 minutes on each copy, so this fault runs
# only at a release
[[fault]]
name = "grade_lane_gates_open"
build = "python3 tests/faults/gate_open.py build/prc_1500/final.v"
command = "make grade-power"
says = "FAIL idle/sustained"
needs = ["build/prc_1500/final.v", "build/prc_1500/final.odb", "build/prc_1500/final.spef"]
release = true
