include = "signoff/prc_tall.limits.toml"
name = "prc-tall"
design = "build/prc_tall/src/design.json"

[files]
synth = "build/prc_tall/synth.v"
def = "build/prc_tall/final.def"
gds = "build/prc_tall/final.gds"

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

# release 3.0's floorplan, which make builds again from release 3.0's sources, as its DEF, since
# the sign-off's reader does not take the layout tool's newer database schema. Release 3.1 keeps
# its ports, pins and outline, so that it drops into release 3.0's place; its ports are the wide
# parts' as well, and the modem's netlist binds any part
[frozen]
start = "build/prc_tall_pins/1_floorplan.def"
keep = ["ports", "pins", "pin_order", "outline"]

# faults of the project's own checks, where they read the tall part's build and settings
# the wide part's aspect and outline in the tall part's settings, which the floorplan check holds
# to the tall part's targets
[[fault]]
name = "tall_wide_aspect"
patch = "tests/faults/tall_wide_aspect.patch"
command = "make tall-check"
says = "FAIL  core aspect"
needs = ["build/prc_tall/2_place.odb"]

[[fault]]
name = "tall_pin_on_wrong_edge"
build = "tests/faults/layout_edit.sh tests/faults/pin_edge.tcl build/prc_tall"
command = "make tall-check"
says = "pin sides: 1 misplaced"
needs = ["build/prc_tall/2_place.odb"]

[[fault]]
name = "tall_scan_chain_cut"
build = "python3 tests/faults/scan_link.py build/prc_tall"
command = "tests/scan_shift.sh build/prc_tall"
says = "15 of 16 chains shift intact"
needs = ["build/prc_tall/final.v", "build/prc_tall/scan_chains.txt"]

[[fault]]
name = "tall_slvt_share_over"
build = "tests/faults/layout_edit.sh tests/faults/slvt_masters.tcl build/prc_tall"
command = "make tall-figures"
says = "FAIL SLVT share"
needs = ["build/prc_tall/final.odb", "build/prc_tall/final.spef"]

[[fault]]
name = "tall_router_short"
build = "python3 tests/faults/router_marker.py build/prc_tall/5_eco_drc.rpt"
command = "tests/check_route.sh build/prc_tall build/prc_tall/5_eco_drc.rpt"
says = "router violations not listed"
needs = ["build/prc_tall/5_eco_drc.rpt", "build/prc_tall/final.odb"]

[[fault]]
name = "tall_unrouted_net"
build = "tests/faults/layout_edit.sh tests/faults/unrouted_net.tcl build/prc_tall"
command = "tests/check_route.sh build/prc_tall build/prc_tall/5_eco_drc.rpt"
says = "unrouted nets not listed"
needs = ["build/prc_tall/final.odb", "build/prc_tall/5_eco_drc.rpt"]

[[fault]]
name = "tall_reset_bound_wide"
patch = "tests/faults/reset_bound_wide.patch"
command = "make tall-resets"
says = "FAIL  rst_n endpoints"
needs = ["build/prc_tall/final.odb"]

[[fault]]
name = "tall_views_both_corners"
build = "tests/faults/views_both_corners.sh build/prc_tall"
command = "tests/abstract/check.sh build/prc_tall"
says = "FAIL fast view"
needs = ["build/prc_tall/final.odb", "build/prc_tall/final.spef", "build/prc_tall/final.v",
         "build/prc_tall/final.def", "build/prc_tall/constraints_func.sdc", "build/prc_tall/handoff/prc.lef",
         "build/prc_tall/handoff/prc_slow.lib", "build/prc_tall/handoff/prc_fast.lib",
         "build/prc_tall/handoff/prc_func.sdc"]

# the three netlist runs with activity take about 11 minutes, so this fault runs only at a release
[[fault]]
name = "tall_lane_gates_open"
build = "python3 tests/faults/gate_open.py build/prc_tall/final.v"
command = "make tall-power"
says = "FAIL idle/sustained"
needs = ["build/prc_tall/final.v", "build/prc_tall/final.odb", "build/prc_tall/final.spef"]
release = true
