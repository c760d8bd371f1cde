Run 5: closure at the fixed outline, release 1.0
================================================

Run 5 answers the closure review (C1 to C8 in the design review) and
rebuilds the block from a clean checkout of commit 7af0447 with one
``make signoff`` call. Its layout is the one released as 1.0.

Repeat of run 4
---------------

A clean checkout of commit d7ddebe, which holds run 4's RTL, constraints and
flow with the outline goal added to the limits, was built with one ``make
signoff`` call in an empty build folder. The final DEF had the same SHA-256
as run 4's, and the whole sign-off ended ``SIGNOFF PASS prc: 29 passed``,
with the record check comparing 20 figures against ``runs/signoff.csv``
without ``--record`` and passing, and the die area goal in. The flow
repeats exactly at its pinned thread count.

Changes
-------

* Reset constraints (C6). The 7,000 ps bound on every path from both resets
  in functional mode is gone. Each reset is bounded only to the clear pins
  of its synchronizer, with what its 285 ps port budget leaves (424 and
  7,715 ps), and the ``test_mode`` bypass in ``prc_reset_sync`` is three
  kept kit cells, so case analysis removes it whatever synthesis does.
  ``tests/check_resets.tcl`` (``make check``) finds every path from each
  reset in functional mode, unconstrained ones included. On the run 4
  placement with the old constraints it failed: the wide bound reached the
  bypass gates (``_2266_/A``, ``_2054_/A2``) as path ends.
* Own checks seen to fail (C7). Nine ``[[fault]]`` entries, one for each
  own check, plus the unrouted-net count that ``tests/check_route.sh`` now
  takes from the final database.
* Bench cases for C1 to C5 (a 273-PRB carrier at eight lanes, counter
  saturation, the channel store running out, a search that ends after a
  switch to reports). The reset rule of C5 was already met.
* Hand-off: views each with its corner alone, power reports for the three
  workloads, and the abstract check.

Closing timing again
--------------------

The reset change added three cells and changed the netlist, and the layout
moved as a whole. The trial layouts below were built from the working tree
in a build folder of their own, each from the state named, and judged at
the flow's final report.

.. list-table:: Trial layouts (flow figures; setup at SS, hold at FF)
   :header-rows: 1

   * - trial
     - state
     - placement (ps)
     - tree (ps)
     - final setup (ps)
     - final hold (ps)
   * - run 4
     - commit a97f1b4
     - -20.6
     - -58.2
     - +4.7
     - +7.3
   * - 5a
     - kept reset cells, new reset bounds
     - -58.7
     - -93.6
     - -29.3
     - +5.1
   * - 5b
     - run 4's RTL, new reset bounds
     - -87.9
     - -54.2
     - +12.1
     - +0.5
   * - 5c
     - as 5a, with setup repair ahead of the tree and gate clocks 100 ps early
     - +20.8
     - -32.0
     - +9.3
     - +5.7
   * - 5d
     - as 5c, without the DC clock gates (commit fbd7b74)
     - +25.8
     - +8.5
     - +16.4
     - +5.3

In 5a the worst path ran from ``ant_tready`` to the enable of the output
register's clock gate::

    355.0  650.7 ^ input external delay
    ...
    829.6 ^ rebuffer4573/Y (INVx8_ASAP7_75t_SL)
    833.9 ^ u_precoder.u_output_stage.u_out_gate.u_icg/ENA (ICGx8DC_ASAP7_75t_SL)
    188.8  897.8   clock network delay (propagated)
    -70.4  802.5   library setup time
                   -31.4   slack (VIOLATED)

The gate's clock came 107 ps before the registers' mean arrival, from which
the port budget counts, and the sizer had chosen ``ICGx8DC``, whose enable
setup is 60 to 70 ps at SS against 35 to 45 ps for ``ICGx1`` to ``ICGx5``.
Once that end missed by more than 10% of the period, the repair after the
tree reported the target out of reach and took fewer steps, which left the
lane and combiner products at -17 to -21 ps. Trial 5b shows that the
constraint change alone moved the layout as much (the ring reset bound was 4,400 ps in 5a and 5b, and 7,715 ps from 5c on). Placement now ends with a
setup repair in which every gate's clock pin is timed 100 ps early (5c), and
the DC gates are not used (5d). Swapping the gate to ``ICGx4`` on 5c's tree
alone had moved that path from -33.0 to -10.0 ps.

The whole sign-off of 5d (``signoff run signoff/prc.toml --record``, commit
fbd7b74) failed on three counts:

* electrical: six SE pins on one branch of the scan enable tree at 329 ps,
  against the 320 ps limit, behind a ``BUFx2`` driving 47 fF. The layout
  tool gives a net under case analysis no slew, so no repair had seen it.
  The ECO stage now repairs slew with ``scan_en`` and ``test_mode`` free
  (one resize, seven buffers in five nets), which changed neither slack.
* drc and lvs could not read the GDS, because the build folder had been
  copied while the GDS merge was still writing.
* faults: ``reset_bound_wide`` looked for a phrase that the passing check
  prints too, and now looks for the failing line.

Its other 25 groups passed, and the figures that it recorded are the
``runs/signoff.csv`` of commit 7af0447, against which run 5 is compared.

Whole sign-off
--------------

A clean checkout of commit 7af0447 in an empty build folder ran one ``make
signoff`` call: synthesis, the layout to GDS, the hand-off views and power
reports, the whole sign-off and then the own checks. It took 80 minutes and
ended with exit 0. The final DEF had the same SHA-256 as that of trial 5d
after the ECO. The sign-off compared its figures with ``runs/signoff.csv``
without ``--record``::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 87 s
    PASS  placement    4 of 4 items passed, 116 s
    PASS  structure    6 of 6 items passed, 120 s
    PASS  bench        16 of 16 items passed, 129 s
    PASS  design       14 of 14 items passed, 130 s
    PASS  grid         7 of 7 items passed, 201 s
    PASS  coverage     6 of 6 items passed, 286 s
    PASS  crossings    8 of 8 items passed, 362 s
    PASS  equiv        6 of 6 items passed, 443 s
    PASS  macros       11 of 11 items passed, 538 s
    PASS  mutants      2 of 2 items passed, 643 s
    PASS  electrical   13 of 13 items passed, 965 s
    PASS  parasitics   3 of 3 items passed, 978 s
    PASS  slack        39 of 39 items passed, 989 s
    PASS  corners      11 of 11 items passed, 990 s
    PASS  lvs          7 of 7 items passed, 1091 s
    PASS  rtl          7 of 7 items passed, 2222 s
    PASS  gatesim      24 of 24 items passed, 2620 s
    PASS  drc          3 of 3 items passed, 2692 s
    PASS  routing      6 of 6 items passed, 2876 s
    PASS  power        4 of 4 items passed, 2906 s
    PASS  exceptions   3 of 3 items passed, 3246 s
    PASS  clocks       16 of 16 items passed, 3248 s
    PASS  constrained  19 of 19 items passed, 3248 s
    PASS  sdc          21 of 21 items passed, 3250 s
    PASS  ir           2 of 2 items passed, 3352 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       8 of 8 items passed, 278 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS prc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The mutant group listed three survivors: the unreachable slot grant of the
channel store, ``sum_valid`` of lane 6 held at 1 (its only effect is the
lane's clock), and the ``test_mode`` bypass of the reset synchronizer held
at 0, which no bench run had exercised. The scan reset step that followed
(C9, commit 772973a) catches the third, and the release run below carries
it.

.. list-table:: Sign-off figures, run 4 and run 5
   :header-rows: 1

   * - figure
     - run 4
     - run 5
   * - setup slack, SS / TT / FF
     - +8.5 / +88.1 / +128.8 ps
     - +23.3 / +114.7 / +155.8 ps
   * - hold slack, FF (functional and shift)
     - +6.3 ps
     - +4.6 ps
   * - clock skew, port skew, clock latency at SS
     - 28.7 ps, 19.9 ps, 300 ps
     - 26.5 ps, 19.6 ps, 284 ps
   * - synthesized and placed cells
     - 72,361 and 89,139
     - 72,004 and 88,036
   * - utilization
     - 74.0%
     - 73.8%
   * - power at TT, sustained workload
     - 108.7 mW
     - 108.5 mW (66.8 mW of it the SRAMs)
   * - static drop
     - 0.25% (1.75 mV)
     - 0.18% (1.27 mV)
   * - coverage, lines and branches
     - 99.9% and 99.6%
     - 100% and 99.7%
   * - mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20
   * - wire length
     - 497,603 um
     - 504,354 um

The own checks on the same layout::

    16 of 16 chains shift intact, 1226 cycles simulated
    scan_shift: PASS in 17 s
    four_state: PASS in 71 s
    FIGURE slvt_share_pct 6.64
    FIGURE utilization_pct 73.76
    FIGURE latency_cycles 19
    pass SLVT share 6.64 % (limit 25 %)
    layout_figures: PASS in 18 s
    sustained cycles_per_re 16.00      (4 lanes)
    slot273 cycles_per_re 14.14        (4 lanes, 642,668 cycles)
    sustained cycles_per_re 12.00      (6 lanes)
    pass idle/sustained 8.2 % (limit 15 %)
    pass partial/sustained 29.0 % (limit 45 %)
    power_reports: PASS in 490 s
    abstract_check: PASS in 23 s

The SLVT share fell from 9.19% to 6.64% and the idle ratio from 10.2% to
8.2%, and the clock tree's share of idle power from 2.99 to 2.16 mW. The
clock gates are now ``ICGx1`` to ``ICGx5`` where the sizer had picked DC
gates before. Neither change was traced further.

Hold buffers by cause
---------------------

``tests/layout_figures.sh`` follows each chain of hold buffers to the pins
it feeds:

.. list-table:: Hold buffers of run 5
   :header-rows: 1

   * - cause
     - buffers
     - area (um2)
   * - scan paths between neighbouring flops
     - 8,951
     - 534.2
   * - SRAM inputs
     - 953
     - 76.5
   * - registers fed from input ports
     - 63
     - 4.8
   * - other register paths
     - 1,376
     - 87.4
   * - all
     - 11,343
     - 702.9

The hold buffers take 5.0% of the standard-cell area. Most of them are on
the scan paths: the stitch joins neighbouring flops, whose QN to SI paths are
shorter than the hold time at FF. They are inserted in functional mode too,
because the scan input's hold check does not depend on ``scan_en``. The
README had placed most of them at the SRAM inputs, which the figures do not
bear out.

Release run
-----------

``signoff run signoff/prc.toml --release`` ran on run 5's layout at commit
0993e6c, which adds the scan reset step (C9) and the CI change to commit
7af0447 and changes no input of the layout. It took 60 minutes::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 91 s
    PASS  placement    4 of 4 items passed, 108 s
    PASS  structure    6 of 6 items passed, 125 s
    PASS  design       14 of 14 items passed, 138 s
    PASS  bench        16 of 16 items passed, 142 s
    PASS  grid         7 of 7 items passed, 192 s
    PASS  coverage     6 of 6 items passed, 260 s
    PASS  crossings    8 of 8 items passed, 356 s
    PASS  equiv        6 of 6 items passed, 459 s
    PASS  macros       11 of 11 items passed, 519 s
    PASS  electrical   13 of 13 items passed, 771 s
    PASS  parasitics   3 of 3 items passed, 774 s
    PASS  slack        39 of 39 items passed, 805 s
    PASS  corners      11 of 11 items passed, 813 s
    PASS  mutants      2 of 2 items passed, 959 s
    PASS  lvs          7 of 7 items passed, 980 s
    PASS  gatesim      24 of 24 items passed, 1637 s
    PASS  drc          3 of 3 items passed, 1971 s
    PASS  routing      6 of 6 items passed, 1992 s
    PASS  rtl          7 of 7 items passed, 2097 s
    PASS  power        4 of 4 items passed, 2097 s
    PASS  exceptions   3 of 3 items passed, 2185 s
    PASS  constrained  19 of 19 items passed, 2188 s
    PASS  clocks       16 of 16 items passed, 2188 s
    PASS  sdc          21 of 21 items passed, 2189 s
    PASS  ir           2 of 2 items passed, 2425 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       9 of 9 items passed, 1169 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS prc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

With the scan reset step the mutant group caught 29 of 30 and 19 of 20; the
survivors are the unreachable slot grant of the channel store and
``sum_valid`` of lane 6. All nine faults were planted, the lane clock gates
held open among them, and each turned its check from pass to fail.

Not run
-------

The release fault (the lane clock gates held open) and the gate-level
simulation of the scan reset step ran only in the release run. The 273-PRB
carrier with twelve data symbols ran only at RTL, at four
lanes.
