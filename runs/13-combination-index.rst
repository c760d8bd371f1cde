Run 13: the combination index (releases 1.3, 2.3 and 3.1)
=========================================================

The report decoder ranked a UE's beam set ``j0 < j1 < j2 < j3`` as
``C(j0,1) + C(j1,2) + C(j2,3) + C(j3,4)``. That is ``i1,2`` of the Type II
codebook (3GPP TS 38.214, section 5.2.2.2.3) for the mirrored set
``{7 - j}``, so 64 of the 70 indices named other beams than the UE
reported. The model and the Report section of Interface and behaviour
stated the same formula, and every case was generated from it, so no test
could see the fault. Run 13 mends the decoder, the model and the cases by
the patch set ``decoder/`` and lays out every part anew with it, together
with three check fixes.

The fault and its test
----------------------

The table is now built from ``C(7-j0,4) + C(7-j1,3) + C(7-j2,2) +
C(7-j3,1)`` and still lists the beams in ascending order. The model's test
derives the beams of all 70 indices by the codebook's own inverse. The
sign-off bench allows twelve runs, which the design already has, so the
check went into the ``csi`` run: after both resets, a report of index 0
for user 5 at one PRB, whose expected ports ``gen_cases.py`` compares with
the DFT beams of the codebook's reading before it writes the case. An
empty slot follows, since ``SOURCE`` reaches the header checks only at a
slot start and ``csi``'s own soundings would otherwise be dropped. On
release 1.2's RTL (``make wide-before``)::

    position: slot 8, symbol 0, RE 0 (PRB 0), beat 0 of the RE
    port 4: expected I -8192 Q 0, got I 8192 Q 0
    BENCH FAIL ant beat 1 differs from expect.hex line 2

With the patch all twelve runs pass, and the patches apply to the sources
of release 1.2, of the grade (release 2.2's) and of the tall part.
Every case but ``idle`` was regenerated, since each carries reports.

Layouts
-------

13A. The 1.41 GHz part with release 1.1's settings on release 1.1's core
and pins closed in the flow (+23.1 ps, hold +2.23 ps), but sign-off's
clocks check failed::

    fail port_skew/func/SS/clk: 0.041096 ns (at most 0.03545),
      u_coef_store.write_data_q[57]$_DFF_P_/CLK at 0.3173, mean 0.2762;
      2 of 643 port registers over

These are the registers that came 45 to 48 ps late in the grade before its
leaf climbs (run 10, attempt 10E), under nodes onto which SRAM clock
buffers climb. ``settings/prc_wide.tcl`` now also turns on the grade's
port register step and leaf climbs (``port_clock_late_ps`` 15): six climbs,
port registers within 12.6 ps at the flow's estimate.

13B, 13C and 13D. The 1.41 GHz part with those settings (release 1.3), the
grade (release 2.3) and the tall part (release 3.1) each closed at their
first run. The tall part was first laid out with the pin placer and moved
591 of its 621 pins against release 3.0, since the placer orders pins by
the netlist; it now copies them from release 3.0's floorplan, which make
rebuilds from release 3.0's sources (its DEF equals the one that a clean
build of d0a97ec writes, ``68fc2a0f...``), and sign-off's frozen check
holds pins, pin order and outline to it. Each level then passed one
``signoff run --record``:

.. list-table::
   :header-rows: 1

   * - figure
     - 13A
     - 1.3 (13B)
     - 2.3 (13C)
     - 3.1 (13D)
   * - setup, SS (ps)
     - +27.5
     - +25.3
     - +26.2
     - +16.3
   * - hold, FF (ps)
     - +0.9
     - +2.3
     - +1.0
     - +1.9
   * - port registers from the mean, SS (ps)
     - 41.1 (fail)
     - 12.7
     - 12.5
     - 12.9
   * - static drop
     - not run
     - 0.237%
     - 0.197%
     - 0.167%
   * - cell area (um2)
     - 12,973
     - 13,114
     - 13,469
     - 13,159
   * - sign-off
     - layout groups, ``FAIL`` clocks
     - ``PASS prc-wide: 30 passed``
     - ``PASS prc-1500: 30 passed``
     - ``PASS prc-tall: 30 passed``

The worst setup ends of releases 1.3 and 3.1 are ``ant_tready`` into the
output stage's ``ant_tuser`` registers, and release 2.3's a lane
multiplier. The tall part's +16.3 ps against release 3.0's +27.4 ps is
that input path, whose registers now stand where release 3.0's pins put
them. Every own check passed after each sign-off (``wide-checks``,
``grade-checks``, ``tall-checks``: floorplan 41 of 41, resets, 16 chains
shift intact, four-state on RTL and routed netlist, lane gates, figures,
abstract check, abstract equal to release 1.1's or release 1.3's), and
the hand-off power reports gave idle and partial ratios of 8.6% and 29.3%,
10.7% and 30.9%, and 10.1% and 30.5%.

Checks mended
-------------

``tests/check_route.sh`` read ``4_route_drc.rpt``, the first route, and
only functional slack. It now reads ``5_eco_drc.rpt``, the ECO stage's
route, and the shift report, and fails when either is missing or its slack
unparsed; the faults ``router_short`` (a short in ``5_eco_drc.rpt``) and
``shift_hold_negative`` (shift hold set to -4.20 ps) are caught. The
floorplan check and the abstract check took pin sides, outline and aspect
from the settings that built the layout. ``tests/floorplan/targets.tcl``
now holds them for each outline, and the fault ``pin_sides_swapped``
(left and right swapped in ``settings/prc.tcl``, floorplan and placement
rebuilt) fails with ``FAIL  pin sides: 475 misplaced``. The stamps of every
stage and of synthesis now list the files that the constraints and
settings source, so the grade's stage stamps hold ``constraints/prc_func.sdc``
and ``settings/prc.tcl`` beside the grade's own files, and release 1.1
rebuilt to its three sums with the longer lists.

Each check of commit d0a97ec was run once more on the bad inputs, in a
scratch copy. With left and right swapped in ``settings/prc.tcl`` and the
floorplan and placement built again, the old floorplan check gave ``pass
pin sides: 0 misplaced`` and ``check_floorplan: 37 passed, 0 failed``; the
new one fails with 475 ports on the wrong side, in the layout and in the
settings. With a short in ``5_eco_drc.rpt`` and the shift hold set to
-4.20 ps, the old routing check printed ``router violations: 0`` and
exited 0; the new one names both and exits 1. For the grade's stage stamps
``make -n`` lists ``constraints/prc_1500_func.sdc`` and
``settings/prc_1500.tcl`` alone at d0a97ec, and now also
``constraints/prc_func.sdc``, ``constraints/prc_shift.sdc``,
``settings/prc.tcl`` and the sign-off command's SDC helper, which the
constraints source.

CI
--

The first ``.ci/run`` of the change (commit 00fed5e) failed in the grade's
new early check. On the placed DEF the spare flops have no clock yet,
since their clock pins stay open until the register tree is built::

    fail clock/func: 188 register clock pins have no clock: spare_g000_dff/CLK, ...
    SIGNOFF FAIL prc-1500 (not signed off): 4 passed; failed: constrained

The check now reads the clock tree stage's DEF, where it passes. Every
other item of that run passed, and its build gave all twelve release sums.
``.ci/run`` with an empty HOME on the otherwise idle machine then passed
at commit 7ee1ee6 in 9 min 45 s, with four routed-netlist proofs
``EQUIVALENT`` and the twelve sums OK.

Whole sign-off
--------------

One ``make -j 2 signoff`` of a clean checkout of commit 7ee1ee6 (
103 minutes, exit 0), the three parts at ``--release``, rebuilt every
release with its sums and ended ``SIGNOFF PASS`` for ``prc`` (30 passed),
``prc-wide``, ``prc-1500`` and ``prc-tall`` (31 passed each), every own
check passing after each.

Faults: 12 of 12 (``prc``), 1 of 1, 7 of 7 and 9 of 9; record 20, 20, 20
and 21 of each.

Not run
-------

The faults were run by each level's sign-off except those marked for a
release (``lane_gates_open`` and its grade and tall copies), which run only
with ``--release``. No design review was held for the change, which keeps
the architecture.
