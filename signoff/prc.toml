include = "signoff/prc.limits.toml"
design = "design.json"

[files]
synth = "build/prc/synth.v"
def = "build/prc/final.def"
gds = "build/prc/final.gds"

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
from = ["u_control.config_ack_q", "u_control.fetch_req_q", "u_control.status_req_q"]
reason = "compute-side acknowledge and request levels of the same handshakes, each into a two-flop synchronizer on ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_control.held_n_prb_q", "u_control.held_out_shift_q", "u_control.held_source_q"]
reason = "the held configuration changes only while the handshake is idle, and the shadow registers load it under a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.status_hold_q"]
reason = "the held status counts change only between transfers, and the ring-side copy loads them under a clock gate enabled by the synchronized request"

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

[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/scan_link.py"
command = "tests/scan_shift.sh build/prc"
says = "15 of 16 chains shift intact"
needs = ["build/prc/final.v", "build/prc/scan_chains.txt"]

[[fault]]
name = "tlast_reset_dropped"
patch = "tests/faults/tlast_reset.patch"
command = "tests/four_state.sh build/prc"
says = "first unknown: ant_tlast"
needs = ["build/prc/synth.v"]

# The three netlist runs with activity take about 11 minutes on each copy, so this fault
# runs only at a release.
[[fault]]
name = "lane_gates_open"
build = "python3 tests/faults/gate_open.py"
command = "tests/power_ratio.sh build/prc"
says = "FAIL idle/sustained"
needs = ["build/prc/final.v", "build/prc/final.odb", "build/prc/final.spef"]
release = true

[[fault]]
name = "slvt_share_over"
build = "tests/faults/layout_edit.sh tests/faults/slvt_masters.tcl"
command = "tests/layout_figures.sh build/prc"
says = "FAIL SLVT share"
needs = ["build/prc/final.odb", "build/prc/final.spef"]

[[fault]]
name = "pin_on_wrong_edge"
build = "tests/faults/layout_edit.sh tests/faults/pin_edge.tcl"
command = "make check -o build/prc/2_place.odb"
says = "pin sides: 1 misplaced"
needs = ["build/prc/2_place.odb"]

# the pin sides of the settings swapped, and the floorplan and placement built again from them on
# the synthesized netlist (under a minute on 4 threads); the check takes its sides from the targets
[[fault]]
name = "pin_sides_swapped"
patch = "tests/faults/pin_sides_swapped.patch"
build = "make place -o build/prc/synth.done"
command = "make check -o build/prc/2_place.odb"
says = "FAIL  pin sides: 475 misplaced"
needs = ["build/prc/synth.v", "build/prc/2_place.odb"]

# a short in the report of the last detailed route, the ECO stage's, whose wires are the ones that ship
[[fault]]
name = "router_short"
build = "python3 tests/faults/router_marker.py build/prc/5_eco_drc.rpt"
command = "tests/check_route.sh build/prc"
says = "router violations not listed"
needs = ["build/prc/5_eco_drc.rpt", "build/prc/final.odb"]

# the worst hold slack of the shift-mode report made negative
[[fault]]
name = "shift_hold_negative"
build = "python3 tests/faults/shift_slack.py build/prc"
command = "tests/check_route.sh build/prc"
says = "negative shift hold slack not listed"
needs = ["build/prc/final_shift.rpt", "build/prc/final.odb"]

# the fast view rewritten in a session that also holds the slow corner, which gives it the slow
# corner's minimum period
[[fault]]
name = "views_both_corners"
build = "tests/faults/views_both_corners.sh"
command = "make abstract-check"
says = "FAIL fast view"
needs = ["build/prc/final.odb", "build/prc/final.spef", "build/prc/final.v", "build/prc/final.def",
         "build/prc/constraints_func.sdc", "build/prc/handoff/prc.lef", "build/prc/handoff/prc_slow.lib",
         "build/prc/handoff/prc_fast.lib", "build/prc/handoff/prc_func.sdc"]

[[fault]]
name = "unrouted_net"
build = "tests/faults/layout_edit.sh tests/faults/unrouted_net.tcl"
command = "tests/check_route.sh build/prc"
says = "unrouted nets not listed"
needs = ["build/prc/final.odb"]

[[fault]]
name = "reset_bound_wide"
patch = "tests/faults/reset_bound_wide.patch"
command = "make check-resets"
says = "FAIL  rst_n endpoints"
needs = ["build/prc/2_place.odb"]

[[fault]]
name = "carrier_lane_slow"
patch = "tests/faults/lane_time_slow.patch"
command = "tests/run_carrier.sh"
says = "cycles per RE, over the 7.29 allowed"

# the surviving mutant of the mutants group, which only this check can see
[[fault]]
name = "lane_gate_open"
patch = "tests/faults/lane_gate_open.patch"
command = "tests/lane_gates.sh build/prc"
says = "the lane clock gate of lane 6 passed an edge"
needs = ["build/prc/final.v"]
