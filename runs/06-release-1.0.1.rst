Run 6: release 1.0.1
====================

Release 1.0.1 settles what the interface left open where two requests meet,
adds the bench parts that check each outcome, and closes the verification
weaknesses that release 1.0 listed. Every outcome chosen is the one that the
frozen RTL gives, so the RTL, the constraints and the flow are those of
release 1.0, and run 6 signs off the same layout again with the new
testbench, cases and own checks.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - change
     - what it settles
     - check, and how it was seen to fail
   * - message checks in order (Interface, section CSI stream)
     - A message that fails several checks counts once, in the counter of
       the first check it fails. The form of a header (type, user, length,
       ``csi_tlast`` on the header) comes before the source bit and the
       allocation order, and payload checks apply only to a message that
       passed its header. The model counted a one-beat report header for a
       sounded user in ``SOURCE_DROPS``. It now follows the intake.
     - ``alloc_order``: twenty messages in four groups, each failing two
       checks, with the three counters read after each group. Regenerated
       with the old model order, the run fails at the first group
       (``register 011 reads 00000008, expected 00000005``).
   * - requests that meet (review rows C10 to C16)
     - A review of the interface from its ports found five places with no
       stated outcome: the copy request after a compute reset during a ring
       reset, a status read right after a ring reset, a search queued just
       before an allocation's last beat, when applied values act (mid-slot,
       at a stop, and between a slot's start and its first beat), and an
       allocation released at the swap that starts its own slot.
     - ``ring_reset``, ``config``, ``alloc_order`` and ``layer_sync`` parts,
       and one model test for C12. Each was run once expecting the other
       outcome and failed (Design review, section Requests that meet).
   * - a search that spans a source switch (S5, C4)
     - The search's source check comes 1,452 cycles after the edge that
       takes the sounding's last beat, stated in the interface (section
       Records) and used by the model.
     - ``beams``: user 4's search starts while its bit is 1, an apply
       switches it from slot 24, the search is dropped (``SOURCE_DROPS``
       from 3 to 4) and slot 25 uses the report sent after the switch.
       Expecting the search's record published, the run fails at the first
       RE of slot 25. A copy of the RTL that takes the source bit at the
       search's start fails it as well.
   * - lane clock gates (C17)
     - The windows in which each lane gate may pass edges (Block
       specification, section Lane clock gates).
     - ``tests/lane_gates.sh`` with a monitor bound into the clock-gate
       cells, on all twelve runs at RTL and two runs of each netlist.
       Fault ``lane_gate_open`` (``sum_valid`` of lane 6 held at 1, the
       survivor of the mutants group) fails every RTL run.
   * - the 273-PRB slot at eight lanes
     - ``tests/run_carrier.sh`` in ``make signoff`` and ``make ci``. It
       found that zero REs issue three cycles apart, not two as the
       interface and the specification said. The documents and the model
       now say three, and the slot at 4 lanes is 648,648 cycles by the
       formula (705,000 allowed).
     - Fault ``carrier_lane_slow`` (one cycle more per lane time) gives
       8.14 cycles per RE against the 7.29 allowed.
   * - insertion delay figures
     - The integration notes start at the clock pin with an ideal edge, as
       the timing views do. The layout figures keep the constraints'
       ``BUFx4`` driving cell on the clock ports and are now named
       ``clock_insertion_bufx4_*``.
     - Both sets timed on run 5's final database, with one corner loaded
       and with both: the driving cell alone accounts for the 21 to 26 ps
       at SS.

The review of C10 to C16 was made from the interface document, the
specification and the requirements alone, and stopped at five findings.
Three weaker meetings that it named are settled in the interface as well.
One outcome is a behaviour that a user must allow for rather than a choice:
the ring domain's copies of the status counters have no reset, so a status
read after power-up, before the compute domain sends its first counts,
returns an undefined value (C11). The register table's reset value holds
from that first copy.

Whole sign-off
--------------

The layout was built in an empty build folder by ``make handoff`` at commit
726e61f, the commit of release 1.0's record. Its final DEF has the same
SHA-256 as run 5's. The checkout then moved to commit 411b2b2, whose changes
touch no input of the layout, and one ``make signoff`` call reran no stage
and ran the whole sign-off and the own checks. The sign-off compared its
figures with ``runs/signoff.csv`` without ``--record``::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 88 s
    PASS  placement    4 of 4 items passed, 122 s
    PASS  structure    6 of 6 items passed, 123 s
    PASS  bench        16 of 16 items passed, 144 s
            note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow
    PASS  design       14 of 14 items passed, 154 s
    PASS  grid         7 of 7 items passed, 214 s
    PASS  coverage     6 of 6 items passed, 330 s
    PASS  crossings    8 of 8 items passed, 368 s
    PASS  equiv        6 of 6 items passed, 500 s
    PASS  macros       11 of 11 items passed, 863 s
    PASS  electrical   13 of 13 items passed, 1016 s
    PASS  parasitics   3 of 3 items passed, 1024 s
    PASS  corners      11 of 11 items passed, 1038 s
    PASS  slack        39 of 39 items passed, 1038 s
    PASS  lvs          7 of 7 items passed, 1116 s
    PASS  gatesim      24 of 24 items passed, 1933 s
    PASS  mutants      2 of 2 items passed, 2068 s
            note: survivor 29 (all): rtl/prc_channel_store.sv:152: u_channel_store.snd_opened inverted
            note: survivor 98 (control): rtl/prc_lane.sv:240: u_precoder.g_lane[6].u_lane.sum_valid stuck at 1
    PASS  drc          3 of 3 items passed, 2085 s
    PASS  power        4 of 4 items passed, 2302 s
    PASS  rtl          7 of 7 items passed, 2350 s
    PASS  routing      6 of 6 items passed, 2398 s
    PASS  exceptions   3 of 3 items passed, 2581 s
    PASS  constrained  19 of 19 items passed, 2583 s
    PASS  clocks       16 of 16 items passed, 2583 s
    PASS  sdc          21 of 21 items passed, 2584 s
    PASS  ir           2 of 2 items passed, 2599 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       10 of 10 items passed, 464 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS prc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The figures are those of run 5: setup +23.3 ps at SS, hold +4.6 ps at FF,
port skew 19.6 ps, 108.5 mW at TT, IR drop 0.18%, 72,004 synthesized and
88,036 placed cells. Coverage is 100% of lines and 99.7% of branches, and
the mutants group caught 29 of 30 and 19 of 20. The bench note came with
CI running beside the sign-off. On commit 411b2b2, with the release run
beside it, ``tests/run_bench.sh`` took 26.5 s for the twelve runs.

The own checks on the same layout::

    scan_shift: PASS in 12 s
    four_state: PASS in 59 s
    lane_gates: PASS in 162 s         (120 lane clock gates in 8 lanes, of 261 clock-gate cells)
    layout_figures: PASS in 14 s      (SLVT 6.64%, latency 19 cycles)
    slot273 cycles_per_re 14.14       (4 lanes, tests/run_lanes.sh)
    slot273 cycles_per_re 7.29        (8 lanes, tests/run_carrier.sh, 334,155 cycles)
    abstract_check: PASS in 16 s
    power ratios: idle 8.2%, partial 29.0% (limits 15% and 45%)

Release run
-----------

The first ``signoff run signoff/prc.toml --release`` on the same checkout
passed every group but faults, which could not run::

    ERROR faults       0 of 11 items passed, 101 s
            error lane_gate_open: the project could not be copied: [Errno 28] No space left on device: ...
    SIGNOFF FAIL prc (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels

Each fault runs in a copy of the project, build folder included, and the
build folder then held the reports of the whole sign-off and of the first
release run beside the layout, 7.8 GB. The disk was cleared of earlier
work, the reports were moved out of the build folder, and the release run
was repeated whole with its reports outside the project.

The repeat (``signoff run signoff/prc.toml --release --out`` a folder
outside the project) took 47 minutes and passed, with all eleven faults
planted and the record check compared without ``--record``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 79 s
    PASS  placement    4 of 4 items passed, 101 s
    PASS  structure    6 of 6 items passed, 103 s
    PASS  bench        16 of 16 items passed, 112 s
    PASS  design       14 of 14 items passed, 121 s
    PASS  grid         7 of 7 items passed, 162 s
    PASS  coverage     6 of 6 items passed, 282 s
    PASS  crossings    8 of 8 items passed, 287 s
    PASS  equiv        6 of 6 items passed, 384 s
    PASS  macros       11 of 11 items passed, 464 s
    PASS  parasitics   3 of 3 items passed, 605 s
    PASS  electrical   13 of 13 items passed, 607 s
    PASS  slack        39 of 39 items passed, 626 s
    PASS  corners      11 of 11 items passed, 630 s
    PASS  lvs          7 of 7 items passed, 776 s
    PASS  gatesim      24 of 24 items passed, 1479 s
    PASS  mutants      2 of 2 items passed, 1661 s
            note: survivor 29 (all): rtl/prc_channel_store.sv:152: u_channel_store.snd_opened inverted
            note: survivor 98 (control): rtl/prc_lane.sv:240: u_precoder.g_lane[6].u_lane.sum_valid stuck at 1
    PASS  drc          3 of 3 items passed, 1706 s
    PASS  power        4 of 4 items passed, 1708 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 4081.71 to 36696.4 ns of the run's 40159.9
            note: the power of fakeram_256x64, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  routing      6 of 6 items passed, 1770 s
    PASS  rtl          7 of 7 items passed, 1822 s
            note: not a full proof: 1798 of 54383 compare points rest on 20000 random cycles (u_beam_search.product_high[10], u_beam_search.product_high[11], u_beam_search.product_high[12] and 1795 more)
    PASS  exceptions   3 of 3 items passed, 1856 s
    PASS  constrained  19 of 19 items passed, 1857 s
    PASS  clocks       16 of 16 items passed, 1858 s
    PASS  sdc          21 of 21 items passed, 1858 s
    PASS  ir           2 of 2 items passed, 2019 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       11 of 11 items passed, 999 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS prc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The mutants group caught 29 of 30 and 19 of 20. Its survivors are the
channel store's slot grant, which the ports cannot reach, and ``sum_valid``
of lane 6, which only the own check ``tests/lane_gates.sh`` can see, since
the sign-off's bench may not look inside the block. The release faults
include ``lane_gates_open`` (every lane's gates held open, judged by the
power ratios) and the two new ones.

CI
--

``.ci/run`` with an empty HOME passed on commit 411b2b2 in 25 minutes 40
seconds, beside the whole sign-off of this run. It ran the source-only
sign-off groups (lock, design, bench, coverage, mutants), the flow to GDS,
the early check, the floorplan, scan and reset path checks, the routing
check, the four-state simulation, the lane clock-gate check, the eight-lane
carrier and the equivalence of the routed netlist.

Not run
-------

The lane clock-gate monitor does not run in the sign-off's gate-level
check, which writes every cell out as logic and keeps no instance names,
and it checks the gates after a reset, at the end of a run and around each
run of lane clock edges, not in every gap between REs. The 273-PRB slot
with twelve data symbols runs at RTL only. The search's source check at
1,452 cycles was read by a copy of the testbench that watched the publish
inside the block; the committed bench shows only that the check comes
after a switch about 90 cycles into the search. C12 has a model test and
no bench case.
