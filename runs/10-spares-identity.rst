Run 10: releases 2.1 and 2.2, spare cells and a metal-only change
==================================================================

Release 2.1 is the 1.5 GHz grade with spare cells in its base layers, laid
out anew at 666 ps on release 1.2's outline and pins with release 2.0's
settings. Release 2.2 changes the grade's ``ID`` to 0x50524302 in metal
alone on release 2.1's routed database, and is signed off with release
2.1's base layers frozen. The plan is in the block specification, section
Spare cells and metal-only changes, and its review in the design review,
rows M1 to M21.

Plan and review
---------------

The plan was written from run 9's layout before any run: a group of 13 LVT
cells (two ``INVx1``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AND2x2``,
``AOI21x1``, ``OAI21x1``, ``XOR2x2``, a ``TIELOx1``, a ``TIEHIx1``, a
``DFFHQNx1`` and a ``DFFASRHQNx1``, 5.832 um wide), groups on a 16 um
lattice with a reach of 20 um, and the identity change from release 2.1's
own decode of a taken read of 0x000. A reviewer with only the
specification, the interface and the requirements gave 16 findings, one
rated high (spare flops with D tied could be unconstrained endpoints). Its
corrections went into the plan before the first run: the cost of a
compute-domain fix at the reach (about 62 ps at SS, not 20), the cell count
(1,235, not 1,330), the clock power and the M1 enclosure of ``VIA12`` on
horizontal pin segments. The findings that only a run could settle were
tried on the first layout (below).

Attempts
--------

10A
  The placement stage stopped in legalization: two spare flops overlapped
  tap cells. The search for free runs kept one list of occupied spans per
  row height, and a row that a macro splits into two rows at the same
  height overwrote the first row's list with the second's. The spans are
  now gathered once per height.

10B
  The clock tree stage stopped (ODB-0362, "destroy dont_touch instance
  spare_g000_invx1_0"): the restitch removes buffers and inverters left
  without a load, and every spare inverter and buffer has none. The
  restitch now skips the spare prefix.

10C
  The first whole layout of release 2.1. The spare flops joined the clock
  port net of the nearest scan flop before the tree, so the tree builder
  took them as sinks (17,612 on ``clk`` against 17,426 in run 9), with 14
  leaf buffers that drove spare flops alone. The flow's final report read
  setup +21.1 ps and hold +2.19 ps. Sign-off (``--record``) failed two
  checks::

      FAIL  clocks       15 of 16 items passed
              fail port_skew/func/SS/clk: 0.043912 ns (at most 0.0333),
              u_coef_store.read_macro_q[1]$_DFF_P_/CLK at 0.3336, mean 0.2897
      ERROR faults       5 of 6 items passed
              error grade_slvt_share_over: the fault's build failed ...
              [ERROR ODB-0368] Attempt to change master of dont_touch instance

  The coefficient store register hung nine buffers below the root
  (release 2.0: seven), under a leaf that also held two spare flops. The
  fault's edit swapped every second LVT cell to SLVT, spares included,
  which the database refuses for a ``dont_touch`` cell; the edit now skips
  them. The abstract check also failed on this layout: the slow view gave
  ``ring_clk`` a minimum period of 553.02 ps against the block's 548.72 ps
  (limit 3 ps). The idle ratio rose to 10.5% (release 2.0: 8.8%), 0.84 mW
  more at TT, of which 0.50 mW in the tree. The other 28 checks passed,
  among them structure, equivalence, the RTL check, timing (setup
  +24.9 ps, hold +0.57 ps), grid, routing, DRC and LVS with the spares in
  place, which settled findings M6 and M9 to M11.

  The identity change ran on this layout as well (below); its frozen check
  with M1 held failed on its new ``VIA12`` (finding M12).

10D
  The spare flops' clock pins stayed open through placement and the tree,
  and each then joined the nearest ungated leaf of its domain. The
  register tree was built without them, but six spare flops on one leaf
  made it late: sign-off's clocks check failed on 13 port registers (worst
  ``u_csi_intake.entry_load_q[0]`` 52.5 ps after the mean at SS) and on
  the slew limit at 37 spare clock pins (86.0 ps at TT, limit 60).

10E
  Each domain's spare flops got a tree of their own below a buffer beside
  the register tree's root, built by the tree builder after the register
  tree (20 leaf buffers, 186 sinks on ``clk``; 1 leaf buffer, 2 sinks on
  ``ring_clk``). A session with the extraction at SS read 13 port registers
  still 45 to 48 ps after the mean (worst 48.1 ps), all in the west:
  coefficient store, CSI intake and layer buffer control, under leaves
  below ``clknet_5_2__f_clk``, onto which four SRAM clock buffers had
  climbed. The register tree itself was late there; the spare groups had
  changed the placement around it, and with it the tree.

10F
  A leaf buffer above a port register more than 15 ps after the mean
  climbed a level while no port register on its leaf was less than 5 ps
  late (10 climbs). Two registers behind clock gates stayed late (worst
  ``u_coef_store.write_data_q[7]`` 51.4 ps), since a leaf below a gate
  cannot climb past it.

10G
  Release 2.1 (run 10). The climb takes the buffer or clock gate nearest
  above the latest port register, one level at a time, and takes a climb
  back if it brings any port register more than 25 ps early. 14 climbs
  (four of them by three clock gates of the coefficient store) left the port
  registers within 23.6 ps of the mean at the tree stage and within
  26.7 ps in the final layout with the extraction at SS. The flow's final
  report read setup +22.9 ps and hold +2.24 ps.

Release 2.1 against release 2.0
-------------------------------

Release 2.0 is run 9's layout; release 2.1 is attempt 10G. Sign-off's
figures of release 2.1 are those of its release sign-off below, the layout
figures from ``make grade-checks`` and the standard-cell power from ``make
grade-handoff``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - setup slack, SS / TT / FF (sign-off)
     - +19.0 / +84.3 / +120.7 ps
     - +23.6 / +87.6 / +124.0 ps
   * - hold slack at FF, functional and shift (sign-off)
     - +1.8 and +1.8 ps
     - +1.5 and +1.5 ps
   * - port registers from the mean arrival (sign-off)
     - 25.5 ps (limit 33.3)
     - 25.4 ps (limit 33.3)
   * - placed cells, of them spares
     - 80,193
     - 82,586, 1,222
   * - cell area, utilization
     - 13,554 um2, 72.5%
     - 13,833 um2, 73.4%
   * - SLVT share of cells
     - 4.45%
     - 4.93%
   * - hold buffers (SRAM, scan, port, register)
     - 710 (72, 177, 56, 405)
     - 1,107 (172, 384, 47, 504)
   * - static IR drop (sign-off)
     - 0.158% (1.11 mV)
     - 0.219% (1.53 mV)
   * - standard-cell power at TT: idle, partial, sustained
     - 3.98, 13.23, 45.11 mW
     - 4.63, 14.10, 46.57 mW
   * - idle and partial over sustained
     - 8.8% and 29.3%
     - 10.0% and 30.3%
   * - block power, sign-off's workload at TT; routed wire
     - 115.7 mW; 521,671 um
     - 117.2 mW; 529,518 um
   * - clock insertion at SS (views), ``clk`` and ``ring_clk``
     - 170.0 to 319.9 ps, 133.0 to 156.3 ps
     - 171.1 to 359.7 ps, 55.0 to 155.5 ps

Setup gained 4.6 ps at SS; hold lost 0.3 ps. The spare groups and their
clock trees cost 0.65 mW at TT when idle (0.3 to 0.5 mW planned), which
moves the idle ratio to 10.0% against a limit of 15%. Hold buffers rose by
397: the climbs above the port registers and the SRAM buffers' climbs (four
SRAM clock buffers on ``clknet_5_2__f_clk``) moved clock arrivals that
hold repair then met. The SLVT share rose by 0.5 points from the repair at
the new placement. ``ring_clk``'s smallest insertion is a spare flop's
(55.0 ps), on a tree that drives nothing else. 94 groups stand on the
lattice and none was added for reach; the worst distance from a standard
cell to a group's centre is 16.6 um against 20.

Setup by class, from the flow's extraction with one corner a session as in
run 9 (SS / TT / FF, ps):

.. list-table::
   :header-rows: 1

   * - class
     - release 2.0
     - release 2.1
   * - lane multiply
     - +22.6 / +195.2 / +288.3
     - +23.4 / +193.5 / +287.7
   * - lane accumulate
     - +25.5 / +201.2 / +295.8
     - +26.0 / +200.5 / +292.4
   * - weight word into the lanes
     - +355.7 / +443.1 / +496.3
     - +332.5 / +430.1 / +483.7
   * - lane gate enables
     - +77.6 / +230.2 / +317.9
     - +56.9 / +227.5 / +318.4
   * - combiner pair sums
     - +29.4 / +214.3 / +315.5
     - +26.1 / +211.2 / +311.1
   * - combiner four-term sum
     - +28.5 / +215.2 / +315.3
     - +27.3 / +213.7 / +315.1
   * - SRAM read
     - +224.3 / +281.7 / +306.8
     - +187.4 / +260.5 / +296.2
   * - SRAM inputs
     - +267.7 / +363.7 / +419.4
     - +233.4 / +340.4 / +401.6
   * - ready into the output registers
     - +17.2 / +83.6 / +120.4
     - +22.0 / +87.9 / +125.0
   * - ready into the other output-stage registers
     - +24.6 / +94.3 / +129.0
     - +34.4 / +103.6 / +139.2
   * - ready into the output gate enable
     - +43.7 / +109.4 / +144.9
     - +27.7 / +98.9 / +137.0
   * - output registers to the ports
     - +45.8 / +109.3 / +144.3
     - +26.8 / +103.6 / +141.7
   * - of which to ant_*
     - +46.8 / +109.3 / +144.3
     - +26.8 / +103.6 / +141.7
   * - of which to layer_tready and csi_tready
     - +45.8 / +128.7 / +170.2
     - +41.4 / +128.4 / +172.1
   * - of which from output-stage registers
     - +72.5 / +135.6 / +166.4
     - +58.5 / +124.9 / +164.8
   * - beam search
     - +24.8 / +186.3 / +225.8
     - +24.5 / +184.2 / +224.3
   * - of which into its registers and clock gates
     - +24.8 / +197.8 / +290.6
     - +24.5 / +197.4 / +288.8
   * - CSI intake
     - +21.1 / +114.9 / +162.9
     - +25.1 / +121.5 / +168.1

The worst class at SS is the lane multiply (+23.4 ps); the ready path into
the output registers gained 4.8 ps and the output gate's enable lost
16.0 ps, to +27.7 ps. The lane gate enables lost 20.7 ps and the SRAM read
36.9 ps, both far from their limits. Release 2.2 reads the same in every
class within 0.1 ps.

Release 2.2: the identity change
--------------------------------

``make identity-eco`` runs four steps on release 2.1's build.

1. ``eco/identity/id_patch.py`` takes the changed bits from the ``ID``
   constant of the two RTL copies (0x50524301 to 0x50524302: bit 0 falls,
   bit 1 rises), names the registers ``u_control.out_data_q[1:0]`` from the
   RTL, and searches the nets behind the 32 D pins of that register for the
   decode of a taken read of 0x000 by its function on 4,096 patterns, half
   of them biased to such a read. Release 2.1 has it as
   ``u_control._0878_``, the net that sets bits 28 and 30.
2. ``eco/identity/id_netlist.tcl`` takes the nearest group with the gates
   free (``spare_g010``, 2.8 um from the registers), clears ``dont_touch``
   on four of its gates and its TIELO net, and builds bit 0 as
   ``D & ~decode`` (``INVx1``, ``AND2x2``) and bit 1 as ``D | decode``
   (``NOR2x1``, ``INVx1``). It writes the spares used pin by pin
   (``spares_used.txt``) and the eight nets to route: the decode net, the
   two old D nets, the group's TIELO net and four new nets.
3. The changed netlist is proved equal to the changed RTL's synthesis
   before routing (eqcheck, ``Verdict: EQUIVALENT (exit 0)``, 116 s).
4. ``eco/identity/id_route.tcl`` reads the changed layout from its DEF,
   turns every other net into a special net whose wiring is special wiring
   (85,711 nets, 1,678,636 shapes), and routes the eight nets alone with
   the global and detailed router (0 violations). ``splice_def.py`` puts
   their wiring into the changed layout's DEF, which becomes the database
   that the flow's final stage reads. Its filler finds no free site.

The stage takes 3 to 4 minutes. On attempt 10C's layout sign-off's frozen
check with M1 held failed::

    FAIL  frozen       6 of 7 items passed
            fail layer/M1: 6 changes: id_eco_d0 (VIA12 new at 72.927 25.965),
            id_eco_d1 (VIA12 new at 71.685 26.037), id_eco_decode_n0 (VIA12 new
            at 71.523 25.965), id_eco_nor1 (VIA12 new at 71.577 26.037),
            spare_g010_lo (VIA12 new at 71.361 26.109) and 1 more

Every used spare's output had no access before, and its new ``VIA12``
carries an M1 enclosure, which the check counts as M1 wiring. An XOR of
every GDS layer showed M1 and every layer below it equal, so the new
enclosures lie inside the pins. The plan was corrected (the lowest layer a
reconnection touches is M1), ``[frozen]`` holds the base layers, and
``make metal-layers`` holds the M1 mask. With that table the frozen check
passed 6 of 6 on 10C's change.

Release 2.2 against release 2.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2
   * - cells added, removed, resized, moved (sign-off, frozen)
     - 0, 0, 0, 0
   * - nets rerouted (sign-off, frozen)
     - 8 (plan: at most 12)
   * - GDS layers changed (``make metal-layers``)
     - M2 to M7 and V1 to V6 (20/0 to 70/0 of the kit's map); every layer
       from well to M1 (1/0 to 19/251) equal
   * - spares used, left
     - ``INVx1`` 2, ``AND2x2`` 1, ``NOR2x1`` 1 of ``spare_g010``; 93 groups
       whole and 1,218 spares left
   * - setup by class, SS / TT / FF
     - equal to release 2.1 within 0.1 ps
   * - ring input setup arcs of the slow view
     - ``ring_in_addr`` 501.2 ps (2.1: 454.8), ``ring_in_valid`` 422.4 ps
       (377.8), against 3.6 ns
   * - standard-cell power at TT and ratios
     - 4.63, 14.10, 46.57 mW; 10.0% and 30.3%, as release 2.1
   * - abstract without obstructions
     - pins, size and site equal to releases 2.1 and 1.2

The ring inputs reach bits 1:0 of the station's register through two more
gates, 46.4 ps later at SS, which the ring budget takes with ample room.
The bench with the changed cases reads ``ID`` = 0x50524302 after every kind
of reset on the changed RTL and on release 2.2's routed netlist
(four-state runs), and ``make metal-before`` shows the same bench failing
on release 1.2's RTL at 666 ps (11 of 12 runs, for example ``BENCH FAIL
register 000 reads 50524301, expected 50524302 (at power-up)``) and on
release 2.1's routed netlist (``compute_reset``, ``ring_reset``,
``backpressure``). The ``idle`` case reads no ``ID`` of its own, since its
status reads come first, and passes on both.

Equivalence. Before routing, the changed netlist was proved equal to the
changed RTL's synthesis (116 s in run 10's clean checkout). After routing,
``make metal-equiv`` proves the changed synthesis equal to the changed RTL
(50 s) and the routed netlist equal to the changed synthesis (144 s), each
``Verdict: EQUIVALENT (exit 0)``, in ``make ci`` at commit 8d9f6ab (on
attempt 10C's layout at commit c510622: 139, 70 and 133 s). One proof of the
routed netlist against the changed RTL, with release 2.1's synthesis hints,
was stopped undecided after 16 minutes 45 seconds on a loaded machine
(the proof of ``make metal-equiv-single``), so the chain is the one that ``make ci``
runs. The changed RTL synthesizes to 73,424 cells against release 2.1's
75,399 (sign-off's counts), most of the difference in the lanes, and the
proofs against it still ended in minutes.

Sign-off
--------

Run 10 is a clean checkout of commit 8d9f6ab with an empty build folder.
``make -j 2 signoff-2 GRADE_SIGNOFF_FLAGS="--release --record"
METAL_SIGNOFF_FLAGS="--release --record"`` rebuilt releases 1.1, 1.2, 2.1
and 2.2, compared the release sums of 1.1 and 1.2 (all five equal) and
wrote the hand-offs of 1.2, 2.1 and 2.2, and then stopped at the grade's
sign-off in 32 minutes::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The final and routed DEFs of release 2.1 and the final DEF of release 2.2
in this checkout are byte-equal to those of the main build (SHA-256
``6a2860e4...``, ``2de0c342...``, ``d308ac5a...``; ``19f2695c...``).
The figures were then written by ``signoff run ... --only
bench,size,placement,routing,power,slack,sdc,exceptions --record`` on each
release (with ``frozen`` for release 2.2), about 30 minutes each, side by
side, and committed in 1c251c6 with release 2.2's port register goal set on
sign-off's figure (8921c88). Both ended ``SIGNOFF PARTIAL`` with every
listed check passed. On that commit, in the same checkout, ``signoff run
--release`` ran on each release one after the other, and ``make
grade-checks`` and ``make metal-checks`` ran beside them:

Release 2.1 (41 minutes)::

    PASS  clocks       16 of 16 items passed, 1773 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       7 of 7 items passed, 568 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS prc-1500: 31 passed; not applicable: antenna, rebuilt, levels

with all seven of the grade's faults planted (the spare tie cut and the
unprefixed plain flop among them, and the lane clock gates in the power
ratios), the port registers within 25.4 ps of the mean at SS, the clock
slew at most 28.2 ps, coverage 100% of lines and 99.7% of branches, and
mutants 29 of 30 and 19 of 20.

Release 2.2 (51 minutes)::

    PASS  frozen       6 of 6 items passed, 725 s
    PASS  clocks       16 of 16 items passed, 1949 s
    PASS  goals        13 of 13 items passed, 0 s
    FAIL  faults       1 of 2 items passed
            fail metal_m1_changed: the command exited with 0 and printed 'FAIL  layer 19/0'
    FAIL  record       18 of 19 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): timed_endpoints
    SIGNOFF FAIL prc-1500-metal (not signed off): 29 passed; failed: faults, record

Every check of the design passed, with the goals set before the run
(cells added, removed, resized and moved 0, 8 nets rerouted against 12,
setup +23.6 ps against 21.6, hold +1.5 ps against 1.0, port registers
25.4 ps at SS, drop 0.219% against 0.230%, 117.2 mW against 118.2). The
fault showed a flaw of the project's own check: ``make metal-layers`` piped
the layer comparison through ``tee``, so the rule passed whatever the
comparison found; the rule now keeps its exit code. The record lacked
``timed_endpoints``, which the ``constrained`` check writes and the figure
run did not include.
``signoff run signoff/prc_1500_metal.toml --only constrained --record``
then wrote ``timed_endpoints`` (commit 6fcf752), and the release sign-off of
release 2.2, run again at that commit on the same layout, took 48
minutes and ended::

    PASS  faults       2 of 2 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS prc-1500-metal: 31 passed

What was not run
----------------

* Releases 1.1 and 1.2 were not signed off in this run (``make
  signoff-1``): a whole ``make signoff`` of the four releases takes longer
  than a session, so the target was split by release. Their final and routed
  DEFs rebuilt with the sums of runs 7 and 8 in run 10's clean checkout.
  Run 11 (``11-whole-signoff.rst``) then ran the whole ``make signoff`` of
  the four releases in 99 minutes on a faster machine.
* The single proof of release 2.2's routed netlist against its RTL was
  stopped undecided after 16 minutes 45 seconds, on a machine loaded by a
  sign-off and ``make ci``; it was not tried on an idle machine.
* ``make ci`` was not timed on an otherwise idle machine: ``.ci/run`` with
  an empty HOME passed at commit c510622 in 33 minutes 4 seconds beside a
  whole sign-off and other runs, at commit 8d9f6ab in 28 minutes 17
  seconds beside run 10's rebuild in a clean checkout, and at commit
  b30362f (with release 2.1's sums) in 28 minutes 30 seconds beside release
  2.2's sign-off. Both are near the aim
  of 30 minutes, and nothing was left out of it.
* The slack by class was read with the flow's extraction and timer, not by
  sign-off, whose figures are its worst end per corner.
* No spare was used in a compute-domain fix, so the cost of such a fix at
  the reach (about 62 ps at SS) is the plan's estimate, not a measurement.
* Releases 2.1 and 2.2 were not signed off in one ``make signoff-2``
  call: its first run stopped because ``--release`` and ``--record`` cannot
  be combined, and the sign-offs ran by hand in its checkout.
* Attempts 10A to 10F were not kept; 10C's sign-off log and 10D's and 10E's
  readings are quoted above.
