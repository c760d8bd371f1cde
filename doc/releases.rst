Releases
========

``prc`` has three parts. The 1.41 GHz part went through releases 1.0,
1.0.1, 1.1, 1.2 and 1.3. Release 2.0 is the 1.5 GHz grade of release 1.2 on
the same outline and pins, release 2.1 the grade with spare cells, release
2.2 the grade's identity changed in metal on release 2.1, and release 2.3
the grade laid out anew with the report decoder's index corrected. Release
3.0 is the tall part, release 1.2's function on a 1:1.3 outline for a
column 164 um wide, and release 3.1 the same with the corrected index. A
release is named by its commit, since the release tags exist only in the
local repository. Each release was signed off by a whole sign-off, and the
record of each run is in ``runs/``. The sections below give the newest
releases first.

``make`` builds release 1.1, whose sources are locked, and the current
release of each part: 1.3, 2.3 and 3.1. Releases 1.2, 2.1, 2.2 and 3.0
rebuild with their sums at commit d0a97ec (``make release-sums``), whose
make rules and sign-off configurations the sections below name.

Releases 1.3, 2.3 and 3.1
-------------------------

The report decoder read the beam combination index of a UE report as the
index of the mirrored beam set, so 64 of its 70 values selected other beams
than the UE reported (index 0 gave beams 0 to 3 instead of 4 to 7). Every
earlier release of every part carries the fault. Releases 1.3, 2.3 and 3.1
decode the index as ``i1,2`` of 3GPP TS 38.214, Physical layer procedures
for data, section 5.2.2.2.3 (Type II codebook), as Interface and behaviour,
section Report, now defines it. The change is one patch set in
``decoder/`` for the RTL, the model and the cases, applied last to each
part's patched sources; the record format, the combiner and the beam
search are unchanged, and so is each part's ``ID``. The ``csi`` run now
begins with a report of index 0 whose expected ports come from the
codebook's beams, and it fails on release 1.2's RTL at its first antenna
beat (``make wide-before``).

Each part was laid out anew in run 13:

* Release 1.3, the 1.41 GHz part (``make wide``, level ``prc-wide``), is
  release 1.2's sources with the change on release 1.1's core and pins,
  with the grade's port register step and leaf climbs. Its abstract
  without obstructions equals release 1.1's, so it drops into the place of
  releases 1.1 and 1.2. It replaces release 1.2, whose ECO on release 1.1's
  routed layout is no longer built.
* Release 2.3, the grade (``make grade``, level ``prc-1500``), is release
  2.2's sources with the change, laid out anew with its spare groups at
  666 ps on the same core and pins. Its abstract equals release 1.3's.
  It replaces releases 2.1 and 2.2, and keeps every spare group unused.
* Release 3.1, the tall part (``make tall``, level ``prc-tall``), is
  release 3.0's sources with the change. Its pins are copied from release
  3.0's floorplan, which make builds again from release 3.0's sources, and
  sign-off's frozen check holds its ports, pins, pin order and outline to
  that floorplan.

.. list-table:: Sign-off of run 13 (SS for setup and port registers, FF for hold)
   :header-rows: 1

   * - figure
     - release 1.3
     - release 2.3
     - release 3.1
   * - setup slack, SS / TT / FF (ps)
     - +25.3 / 104.4 / 150.9
     - +26.2 / 96.6 / 135.9
     - +16.3 / 97.8 / 144.0
   * - hold slack, FF (ps)
     - +2.3
     - +1.0
     - +1.9
   * - port registers from the mean arrival (ps)
     - 12.7 (limit 35.45)
     - 12.5 (limit 33.3)
     - 12.9 (limit 35.45)
   * - static IR drop
     - 0.237%
     - 0.197%
     - 0.167%
   * - power, sustained workload, TT
     - 107.9 mW
     - 116.7 mW
     - 108.1 mW
   * - mutants caught, all and control
     - 29/30, 19/20
     - 29/30, 19/20
     - 29/30, 19/20
   * - verdict
     - ``SIGNOFF PASS prc-wide: 30 passed``
     - ``SIGNOFF PASS prc-1500: 30 passed``
     - ``SIGNOFF PASS prc-tall: 30 passed``

Each level was run once with ``--record``, which wrote its figures to
``runs/signoff.csv``, and every own check passed after it (``make
wide-checks``, ``grade-checks`` and ``tall-checks``).

One ``make -j 2 signoff`` of a clean checkout of commit 7ee1ee6 (run 13,
103 minutes, exit 0), the three parts at ``--release``, rebuilt every
release with its sums and ended ``SIGNOFF PASS`` for ``prc`` (30 passed),
``prc-wide``, ``prc-1500`` and ``prc-tall`` (31 passed each), every own
check passing after each.

The same commits mend three checks. The routing check of ``make ci`` reads
the report of the last detailed route (the ECO stage's) and judges
shift-mode slack as well; the floorplan and abstract checks take pin sides,
outline and aspect from targets of their own (``tests/floorplan/``) rather
than from the settings that built the layout; and every layout stage
stamps the files that its constraints and settings source, so a change of
the base constraints redoes the grade's stages.

Release 3.0
-----------

Release 3.0 (level ``prc-tall``) is release 1.2's function, clock, limits,
port budgets, ports and pin sides on a die of 164.160 x 211.680 um (core
159.840 x 207.360 um), with ``ID`` 0x50524303. Its RTL, model, bench, case
and design description changes are patches in ``tall/`` applied to a copy
of release 1.2's patched sources; the locked files do not change. The
floorplan, pins, grid and clock tree were laid out anew (``make tall``,
``settings/prc_tall.tcl``): all nine macros stand in four columns along the
west edge, the layer buffer at the south, the weight and coefficient
stores at the north, the lanes and the output stage to the east. The
floorplan script now places macros and pins by rules that each part's
settings give, and releases 1.1 to 2.2 rebuild to their sums with it. Run
12 closed the layout at its first whole run: sign-off setup +27.4 ps at
SS, hold +1.9 ps at FF, port registers within 29.8 ps of the mean arrival,
IR drop 0.189%, 107.1 mW. Its final, routed and ECO DEFs join the release
sums. ``signoff run signoff/prc_tall.toml --record`` recorded its figures,
and one ``make signoff`` of a clean checkout of commit 7d5e46d, with the
tall part's sign-off at ``--release``, rebuilt every release with its sums
and ended ``SIGNOFF PASS`` for all five levels (``prc-tall``: 31 passed,
faults 9 of 9, record 21 of 21; 142 minutes in all).

Release 2.2
-----------

Release 2.2 (commit 6fcf752) changes the grade's ``ID`` from 0x50524301 to
0x50524302 in metal alone on release 2.1's routed database (``make identity-eco``, in
``build/prc_1500_metal``). Bits 7:0 of ``ID`` name the part: 0x01 for the
1.41 GHz part and 0x02 for the grade. The RTL, model, bench and case
changes are patches in ``eco/identity/`` applied to a copy of release 1.2's
patched sources, and the ECO's scripts are in the same folder. Four spare
gates of the group nearest to the ring station's output register
(``spare_g010``) build the change from release 2.1's own decode of a taken
read of 0x000, and eight nets are routed in a session that holds every
other net's wiring. No cell is added, removed, moved or resized.
``signoff/prc_1500_metal.toml`` (``prc-1500-metal``) freezes release 2.1's
base layers, clock tree, ports, pins, pin order and outline, and ``make
metal-layers`` shows M1 and every layer below it equal in the two GDS files.
Run 10 rebuilt it in a clean checkout of commit 8d9f6ab. ``signoff run
signoff/prc_1500_metal.toml --release`` at commit 1c251c6 passed 29 checks,
goals 13 of 13 (no cell added, removed, resized or moved, 8 nets rerouted,
setup +23.6 ps, hold +1.5 ps, drop 0.219%, 117.2 mW), and ended ``SIGNOFF
FAIL prc-1500-metal`` on two items: the fault ``metal_m1_changed`` found
that ``make metal-layers`` exited 0 although the check printed ``FAIL
layer 19/0``, since the rule piped the check's output through ``tee``; and
the record lacked ``timed_endpoints``, which the figure run did not
include. The rule now keeps the check's exit code, and the missing figure
was recorded by ``--only constrained --record``. At commit 6fcf752 the
release sign-off, run again on the same layout, ended ``SIGNOFF PASS prc-1500-metal: 31 passed``
(faults 2 of 2, record 20 of 20, 48 minutes). ``make metal-checks``
passed in the same checkout.

Release 2.1
-----------

Release 2.1 (commit 1c251c6) is the grade with 94 groups of 13 LVT spare
cells (1,222 cells)
in its base layers, laid out anew at 666 ps on release 1.2's outline and
pins (``make grade``). Every standard cell lies within 20 um of a group
(worst 16.6 um). Spare gates are tied, their outputs open; the spare flops
have clock trees of their own. Two steps were added to the grade's flow:
the spare stage after timing-driven placement, and climbs of the tree
nodes above port registers that came more than 15 ps after the mean
arrival. Release 2.1 still answers ``ID`` = 0x50524301, its known error,
which release 2.2 corrects. Its routed and final DEFs join the release
sums. Release 2.0 rebuilds from commit 048d4fa with ``make grade``; its
final DEF has the SHA-256 sum
5f8a93160d4b0a411914ef266b19769c0857be1ea50f3a67e807f28cc58b32c0.
Run 10 rebuilt it in a clean checkout of commit 8d9f6ab, and ``signoff run
signoff/prc_1500.toml --release`` at commit 1c251c6, with its figures
recorded, ended ``SIGNOFF PASS prc-1500: 31 passed`` (faults 7 of 7, record
20 of 20): setup +23.6 ps at SS, hold +1.5 ps, port registers within
25.4 ps of the mean arrival, drop 0.219%, 117.2 mW. ``make grade-checks``
passed in the same checkout.

Release 2.0
-----------

Release 2.0 is commit 048d4fa, the 1.5 GHz grade of release 1.2. It runs
``clk`` at 666 ps (1.5 GHz) at SS with release 1.2's RTL, outline, signal
and supply pins and port budgets, so the modem can take either part in the
same place. The grade is laid out anew from release 1.2's sources by ``make
grade`` in ``build/prc_1500``, with a settings file of its own. Its one new
step places the registers behind the ``ant_*``, ``layer_tready`` and
``csi_tready`` ports beside their pins.

The grade's design description is release 1.2's patched one with
``period_ns`` and ``target_ns`` at 0.666. The bench, the gate-level runs,
power and drop in sign-off and the project's own power runs therefore all
run at 666 ps. ``settings/prc_1500.tcl`` holds what differs from release
1.1's settings:

* the period
* release 1.2's core, instead of one sized from the synthesized area
* every signal pin, copied from release 1.1's floorplan, which release 1.2
  keeps
* the port registers placed beside their pins

``signoff/prc_1500.toml`` (``prc-1500``) includes the grade's limits
(``signoff/prc_1500.limits.toml``) and a ``[frozen]`` table that keeps
release 1.2's ports, pins, pin order and outline. Placement and the clock
tree are free. The grade's five own faults cover the checks that read its
build and settings: the abstract against release 1.2's, the reset bound at
666 ps, the SLVT share, a scan chain and, at a release, the lane clock gates
in the power ratios. The record of run 9 gives the budget by class, the
review, the three attempts (9A to 9C) and the figures against release 1.2.

Run 9 was one ``make -j 2 signoff GRADE_SIGNOFF_FLAGS=--record`` call in a
clean checkout of commit 0823ace with an empty build folder (162 minutes,
exit 0). It rebuilt the three layouts, compared the release sums and ended
with ``SIGNOFF PASS prc: 30 passed``, ``SIGNOFF PASS prc-eco: 30 passed``
and ``SIGNOFF PASS prc-1500: 30 passed``, with the grade's figures recorded
and the own checks passing on each release. The grade's figures were
committed in b816bb4. ``signoff run signoff/prc_1500.toml --release`` at
that commit, on run 9's layout, ended ``SIGNOFF PASS prc-1500: 31 passed``
(41 minutes), with all five of the grade's faults planted (faults 5 of 5)
and the record check 20 of 20.

The commits after b816bb4 change documents and records, and move the unit
guides into the settings files. After that move the release sums and the
grade's final DEF were rebuilt equal. ``make grade-equiv`` proves the
grade's routed netlist equal to release 1.2's patched RTL in one proof, and
``make ci`` runs it.

Release 1.2
-----------

Release 1.2 is commit 2c5bf00, the status ECO of release 1.1, which fixes
status reads after a reset (review finding C11). Its RTL, constraints,
layout scripts, synthesis script, testbench, cases and design description
are release 1.1's, which ``make`` rebuilds byte-identical. The change is in
``eco/``. It holds the RTL change and the changes of the model, cases and
testbench as patches, which are applied to copies in ``build/prc_eco/src``,
and the ECO's scripts and its make include. ``signoff/prc_eco.toml`` signs
it off with the same limits, a ``[frozen]`` table against release 1.1's
final layout, and goals on the change's size and on release 1.1's margins.
The record of run 8 gives the derived size, the tests that fail on release
1.1, the review, every attempt (8A to 8G) and the figures of both releases.

Run 8 was one ``make signoff ECO_SIGNOFF_FLAGS=--record`` call in a clean
checkout of commit 5584218 with an empty build folder (110 minutes, exit 0).
It ended with ``SIGNOFF PASS prc: 30 passed`` for release 1.1, with its
record check 20 of 20, and ``SIGNOFF PASS prc-eco: 29 passed`` for the ECO,
whose first figures were recorded. Every own check passed on both.
``signoff run signoff/prc_eco.toml --release`` on the same layout, at
commit 76005a1 with those figures committed, ended ``SIGNOFF PASS prc-eco:
30 passed`` (31 minutes) with the record check 20 of 20. Faults, antenna,
rebuilt and levels were not applicable, and the ECO lists no faults of its
own.

``make eco-handoff`` builds the hand-off of release 1.2. Its LEF equals
release 1.1's but for obstruction shapes, and the Integration notes (section
Release 1.2) say what the top sees change. The commits after 5584218 change
only the report name of the routing check for ``make ci``, notes and
records.

Release 1.1
-----------

Release 1.1 is commit c2234c1. Its RTL, outline, pins, constraints, limits
and testbench are those of release 1.0.1, and the testbench, the cases and
``design.json`` equal their locked copies (``signoff lock``). The flow
changes are in ``flow/cts.tcl``, ``flow/scan_restitch.tcl``,
``flow/route.tcl``, ``flow/eco.tcl``, ``flow/vt_recover.tcl`` and
``flow/shift_hold.tcl``, each with its reason beside it. The record of run 7
gives the hold paths that were read, the causes, every attempt (7A to 7K,
failed ones too) and run 7 against run 5.

Run 7 was one ``make signoff`` call in a clean checkout of commit ea18184
with an empty build folder (51 minutes, exit 0). It ended with ``SIGNOFF
PASS prc: 30 passed`` and the record check 20 of 20 within 2% of
``runs/signoff.csv`` without ``--record``, and every own check passed.
``signoff run signoff/prc.toml --release`` on the same layout and commit
ended ``SIGNOFF PASS prc: 30 passed``, with all eleven faults planted
(``faults 11 of 11``), mutants 29 of 30 and 19 of 20, and the record check
20 of 20. The figures that the release moved (cell area, slack, power, wire
length) were compared with release 1.0's in the run record before
``--record`` renewed them. The commits after ea18184 change only documents
and run records. The hand-off of release 1.1 is built by ``make handoff``
from run 7's layout.

The limits are those of the 1.41 GHz part (README, section Targets and
results).

.. list-table:: Release 1.1 (run 7, commit ea18184)
   :header-rows: 1

   * - target
     - result
     - from
   * - compute clock period, SS 0.63 V 100 C
     - 709 ps
     - sign-off
   * - throughput, sustained workload
     - 8.00 cycles per RE
     - bench
   * - latency, layer beat accepted to last antenna beat
     - 19 cycles (15 from the buffer read)
     - ``tests/layout_figures.sh``
   * - synthesized cells
     - 72,004, placed 77,404
     - sign-off
   * - die area, fixed at RTL freeze
     - 34,820 um2 (212.112 x 164.160 um)
     - sign-off
   * - setup slack, SS, extracted, 5% variation
     - +21.2 ps (TT +97.8, FF +141.8)
     - sign-off
   * - hold slack, FF
     - +1.3 ps (functional and shift)
     - sign-off
   * - port registers from the mean clock arrival
     - 28.9 ps
     - sign-off
   * - router and DRC violations
     - 0 and 0
     - sign-off
   * - utilization (cells, taps, macros over core)
     - 71.8% after scan, tree and repair
     - ``tests/layout_figures.sh``
   * - static IR drop, block share
     - 0.17% (1.17 mV)
     - sign-off
   * - SLVT share of cells
     - 3.04%
     - ``tests/layout_figures.sh``
   * - standard-cell power, idle over sustained
     - 8.3% (3.45 of 41.53 mW at TT)
     - ``tests/power_ratio.sh``
   * - standard-cell power, partial over sustained
     - 29.1% (12.09 mW)
     - ``tests/power_ratio.sh``
   * - coverage, lines and branches
     - 100% and 99.7%
     - sign-off
   * - mutants caught, all and control
     - 29 of 30 and 19 of 20
     - sign-off
   * - scan chains
     - 15 of 1,161 or 1,162 on ``clk``, 1 of 218 on ``ring_clk``
     - ``tests/scan_shift.sh``
   * - hold buffers on scan links
     - 234
     - ``tests/layout_figures.sh``
   * - hold-buffer area, all causes
     - 54.3 um2 (664 buffers)
     - ``tests/layout_figures.sh``

Release 1.0.1
-------------

Release 1.0.1 is commit c283dac. Its RTL, constraints and flow are those of
release 1.0, and its final DEF is byte-identical to run 5's. It changes the
Interface and behaviour document (the message checks in one ordered table,
the outcomes of requests that meet, the three-cycle zero RE and the time of
the search's source check), the specification (the windows of the lane
clock gates), the model, the cases and the testbench notes. It adds
``tests/lane_gates.sh`` and ``tests/run_carrier.sh``, each with a
``[[fault]]``. ``signoff run signoff/prc.toml --release`` on the layout at
commit 411b2b2 ended ``SIGNOFF PASS prc: 30 passed``, with all eleven faults
planted and the record check within 2% of ``runs/signoff.csv``. The commits
after 411b2b2 change only the README and the run records. The run record is that
of run 6.

Release 1.0
-----------

Release 1.0 is commit 726e61f. Its RTL, constraints and flow are those of
commit 7af0447, from which run 5 built the layout in a clean checkout with
one ``make signoff`` call and signed it off. The later commits add the scan
reset step of the bench (review finding C9), run the source-only sign-off
groups of CI beside the layout, and change documents and run records. None
of them is an input of the layout. ``signoff run signoff/prc.toml
--release`` on run 5's layout at commit 0993e6c ended ``SIGNOFF PASS prc: 30
passed``, with all nine faults planted (``faults 9 of 9``) and the record
check within 2% of ``runs/signoff.csv``.

The RTL was frozen at commit 348c709, and the outline was fixed from its
synthesized cell and macro area at 66% utilization and 1.3:1, which gives a
core of 207.792 x 159.840 um in a die of 212.112 x 164.160 um. One change
has been made since, with a review finding as its reason (C6 in the Design
review). The ``test_mode`` bypass of both reset synchronizers is built from
kept kit cells, so that case analysis removes it in functional mode. The
change is three cells in ``rtl/prc_reset_sync.sv`` with the same logic as
before, and sign-off's equivalence, the bench and the whole sign-off of run
5 followed it.

Known weaknesses and misses
---------------------------

* Releases 1.0 to 1.2, 2.0 to 2.2 and 3.0 read the combination index of a
  report as the index of the mirrored beam set, so 64 of its 70 values
  select other beams than the UE reported; only the six sets that are
  their own mirror agree. ``ID`` is the same before and
  after the change, so firmware cannot tell a part with the corrected
  decoder from one without it.
* Release 1.1 keeps the mirrored index, since its sources are locked. make
  still builds and signs it off, because the 1.41 GHz part and the grade
  copy their pins from its floorplan.
* The routing check does not compare the date of the router report that it
  reads with that of the database that it checks, and the rows of
  ``signoff/pending`` that it honours are matched by ``prc:`` for every
  part.
* Hold slack at FF is +2.3 ps in release 1.3, +1.0 ps in release 2.3 and
  +1.9 ps in release 3.1 (run 13), on the flow's 2 ps margin, so any later
  change needs a new sign-off. Flat timing of a top that holds the block
  can read hold inside it a few ps worse than the block's own timing, and
  the abstract check compares the views with the block, not with flat
  timing, so the top must time hold flat across the block.
* The tall part's region guides are a measure only: at global placement the
  lanes and the output stage kept 84% and 67% of their cells inside their
  boxes, the west units 17 to 35%, and the control, sequencer and loader
  under 9% (release 3.0, run 12, design review T4; not measured again for
  release 3.1). No fence was tried, since every region stayed under 59%
  and timing closed.
* The tall part's weight store sends its read data across the column 3
  macro to the loader, so the SRAM read class kept +163.8 ps at SS in
  release 3.0 against release 1.2's +263.3 ps (T7); the weight bus kept
  +319.8 ps. In release 3.1 the class keeps +202.7 ps, now on a read of
  the coefficient store, and the weight bus +318.4 ps
  (``tests/layout/slack_classes.tcl``, run 13).
* The tall part's ``clk`` pin stands in front of the layer buffer's column 3
  macro, as the pin sides require (T10); the root wire over the macro was
  not read apart.
* The floorplan check lets a scan chain end on a port register that also
  drives its own port (chain 12 of the tall part ends on
  ``ant_tdata[193]``'s register); the check was relaxed for it in run 12.
* The tall part's scan chains are stitched by location with the scan pins on
  the north edge east of the weight store, and were not balanced for the
  taller outline beyond the flow's serpentine.
* The tall part's stamps follow the settings file that a make call names,
  so a target run with ``BUILD`` alone once rebuilt the part with the wide
  settings (run 12, 12B). Every ``tall-*`` target passes the part's
  variables.
* Releases 1.1 and 1.2 were not signed off again in run 10, whose sign-off
  covered releases 2.1 and 2.2 (``make signoff-2``). Their final and routed
  DEFs rebuilt with the sums of runs 7 and 8, so their layouts are the ones
  that run 9 signed off. Settled by run 11: one ``make signoff`` in a clean
  checkout of commit 4dbe92a signed off all four releases.
* Sign-off's frozen check counts a ``VIA12``'s M1 enclosure as M1 wiring, so
  a change that reaches a spare's output, which had no access, always
  changes M1 in its terms. Release 2.2's ``[frozen]`` table holds the base
  layers and the clock tree, and ``make metal-layers`` (an XOR of every GDS
  layer, seven minutes) holds the M1 mask. The XOR does not tell a via's
  enclosure that lies inside a pin from no change at all, which is the
  point of it.
* A compute-domain fix one reach (20 um) from its spare group costs about
  62 ps at SS, and the worst ends of the lanes, the combiner, the beam
  search and the CSI intake have 22 to 28 ps of setup at SS in release 2.1,
  so a fix there needs a nearer group or a path with margin. Fixes
  that need a second group's gates take up to about 36 um of wire.
* The spare flops and their own clock trees cost 0.65 mW at TT when idle
  (planned 0.3 to 0.5 mW in release 2.1), and the grade's idle ratio is 10.7% in
  release 2.3 (limit 15%).
* One eqcheck proof of release 2.2's routed netlist against its RTL, with
  release 2.1's synthesis hints, was stopped undecided after 16 minutes 45
  seconds on a loaded machine, and in run 11 it ended ``Verdict:
  INCONCLUSIVE (exit 2)`` after 889 s beside the whole sign-off. In run 12,
  on the otherwise idle machine with a budget of 2,400 s and 8 threads, it
  ended ``INCONCLUSIVE (exit 2)`` after 12 min 24 s (no relation found
  between the registers, 4,158 of the golden's registers unknown). The two
  chained proofs of ``make metal-equiv`` stand for it.
* A spare flop that a later fix uses keeps its prefix and so escapes the
  plain-flop item and the chain trace (design review M20); such a fix must
  list the flop.
* In release 2.1 the buffer or clock gate above a port register that came
  more than 15 ps after the mean arrival climbs a level (14 climbs). The
  moved arrivals raised the hold buffers from 710 to 1,107 (83.1 um2) and
  the clock insertion at SS to 359.7 ps.
* Until commit d3cf0de ``make metal-layers`` piped the layer comparison
  through ``tee`` and passed whatever the comparison found; fault
  ``metal_m1_changed`` showed it in release 2.2's first release sign-off.
  The comparisons that ran before printed ``layers: PASS``, which was read
  in their logs.
* Release 2.2's database is read back from its DEF, so its abstract lists
  the supply pins first; the abstracts are compared pin by pin.
* ``ring_clk``'s smallest insertion in the views (55.0 ps at SS) is that of
  two spare flops on a tree of their own, not of a ring register.
* The change routes its eight nets in a session with every other net held
  as special wiring; the router's neighbours and trunks could not move, so
  the route is longer than a free one would be. The ECO's search for the
  decode rests on 4,096 patterns, and the proof before routing decides it.

* Release 2.0 closes at 666 ps with +19.0 ps of setup at SS and +1.8 ps of
  hold at FF (sign-off of attempt 9C, whose layout run 9 rebuilt byte for
  byte). 59 ends of ``clk`` keep less than 25 ps at SS, 39 of them in the
  lanes and 10 in the output stage, so the grade has no more room than
  release 1.2 for a later change.
* The constraints take the register nearest the mean clock arrival as the
  reference of every port budget when they are read. The flow reads them
  before the parasitics, and in run 9 that register lay 7.8 ps before the
  extracted mean in the flow's two-corner sessions and 18.4 ps after it with
  SS alone. The flow's own port slack can therefore differ from sign-off's
  by that much (record of run 9, section Slack by class). Sign-off's figures
  decide.
* The grade's own step, which fixes registers beside their pins through
  global placement, raised the global router's edges over their adjusted
  capacity from 43 (release 1.1) to 86. All of them had free tracks, and
  routing ended with no violation.
* The grade's frozen check keeps release 1.2's ports, pins, pin order and
  outline only. Placement and the clock tree are new, and the views' arcs
  differ (Integration notes, section Release 2.0, the 1.5 GHz grade).
  ``make grade-lef`` compares the abstract without obstructions with release
  1.2's.
* Sign-off's RTL check of the grade is not a full proof, as for release
  1.1 below (1,800 of 54,395 compare points on random cycles). ``make
  grade-equiv`` proves the grade's routed netlist equal to release 1.2's
  patched RTL in one proof.
* ``make ci`` took 27 to 31 minutes beside other runs. It was not timed on
  an idle machine with the grade until run 11, where ``.ci/run`` with an
  empty HOME took 8 minutes 52 seconds at commit 4dbe92a, with releases 2.1
  and 2.2, on a faster machine.
* Setup slack at SS is +21.2 ps and hold slack at FF +1.3 ps (run 7). Hold
  now rests on the flow's 2 ps margin on the routed stages rather than the
  10 ps that padded release 1.0. Without a margin, where the layout tool's
  repairs stop is chance. The setup repair on global routes left the lane
  multipliers anywhere from +9 to +20 ps after unrelated changes (attempts
  7H and 7I) until it was given 20 ps. Before the clock-gate changes of run
  5, a change of three cells in the netlist moved the flow's worst slack
  from +4.7 to -29.3 ps, so any later change must be signed off again.
* The tightest port path is ``ant_tready`` into the enable of the output
  register's clock gate, whose clock comes about 100 ps ahead of the
  registers. Three other gates (``csi_tvalid``, ``layer_tvalid``) also take
  a port input through one gate. In releases 1.3 and 3.1 ``ant_tready``
  into the output stage's ``ant_tuser`` registers is the worst setup end
  of the whole layout (+25.3 and +16.3 ps at SS, run 13); release 3.0 had
  +27.4 ps with its own placement of the same pins.
* 664 hold buffers (54.3 um2) remain in run 7, against 11,343 (702.9 um2)
  in release 1.0. The hold paths of the run 7 record put most of them on
  paths from input ports. 299 register ends behind ports carry buffers, and
  281 of them miss hold without them, because a minimum input delay of 0 at
  the mean clock arrival meets registers clocked up to 29 ps later. 214 scan
  links between clock leaves carry 218 more, and 120 of those links miss
  hold without delay because the later leaf captures. The layout figures
  count each buffer once, by its own connections: 5 at SRAM inputs, 234 on
  scan links, 42 straight behind a port and 383 elsewhere, which includes
  the buffers behind the ports' input buffers. Cells that the repair resized
  in place to a delay cell's master are not counted.
* The port registers' spread from the mean clock arrival rose from 19.6 to
  28.9 ps (limit 35.45 ps) in run 7, because five SRAM clock buffers climbed
  onto the nets above the coefficient store's hold registers at the ends of
  scan chain 8 (Specification, section The 1.5 GHz grade). The grade's
  spread is 25.5 ps against 33.3 ps.
* The SLVT recovery keeps 25 ps of setup at the outputs of each swapped
  cell, so it moves the slack of many paths down toward 25 ps. A later
  netlist change has less room on those paths than release 1.0 had.
* The clock-to-output arcs of the views rose against release 1.0 by up to
  35.2 ps at SS (``ring_out_addr``). Each still meets its budget, and the
  paths behind the rises were not read.
* The layout tool gives nets under case analysis no slew, so the ECO stage
  repairs the scan enable tree with the test ports free. Sign-off's timer is
  the judge of those nets.
* The sign-off's bench and gate-level runs walk the 273-PRB carrier at eight
  lanes for one data symbol only (``compute_reset``). A slot of 273 PRBs
  with 12 data symbols runs at RTL only, at 4 lanes in ``tests/run_lanes.sh``
  and at 8 lanes in ``tests/run_carrier.sh``.
* Two mutants survive the sign-off's mutants group. One of the channel
  store, with its slot grant to the intake inverted, cannot be reached from
  the ports, because the store never runs out of slots (Testbench, section
  Mutants that the ports cannot reach). The other holds ``sum_valid`` of
  lane 6 at 1, which only keeps that lane's clock running. No port shows it,
  and the sign-off's bench may not look inside the block, so it is caught
  only by the own check ``tests/lane_gates.sh``, whose monitor checks every
  lane gate against the windows of the specification.
* The lane clock-gate monitor checks the gates after a reset, at the end of
  a run and around each run of lane clock edges, not in every gap between
  REs in mid-run. It runs on the RTL and on two runs of each netlist, not in
  the sign-off's gate-level check.
* Release 1.1 only: the ring domain's copies of the status counters have no
  reset, so a status read after power-up and before the compute domain's
  first counts returns an undefined value (review finding C11). Release 1.2
  fixes it.
* The status handshake of both releases can speed up after a compute reset
  shorter than the request's way through the ring's synchronizer, with the
  hold register changing about 13 ns (release 1.1) or 21 ns (release 1.2)
  before a copy edge. The copy still takes whole values (review finding
  S4). No bench case can place such a pulse, and the ECO leaves the compute
  side's handshake as it was.
* Release 1.2's status guarantee needs both resets applied with their clocks
  running before either is released (review finding S2). Logic of a domain
  that has not been reset can send anything.
* The ECO finds changed registers by simulating both synthesized netlists
  from random values, which can miss a change that is almost never visible.
  The equivalence proof of the routed netlist against the patched RTL would
  then fail. That proof is two proofs chained (RTL to synthesized netlist,
  synthesized to routed), since one proof of the routed netlist against the
  RTL stayed undecided (Tools, section Equivalence).
* Release 1.2's copy loads one ``ring_clk`` cycle after the request, so that
  the synchronizer of the captured flag, which may resolve an edge after the
  request's, has crossed. A simulation without delays never shows that skew,
  and a hand-made mutant without the extra cycle passes the bench and the
  four-state check.
* Release 1.2's view arc from ``ring_clk`` to ``ring_out_valid`` is 15.9 ps
  later at SS than release 1.1's, since the ring reset that it passes now
  drives two more buffers (Integration notes, section Release 1.2).
* A beam search queued just before an allocation's last beat is checked by
  a model test only (review finding C12), because the case generator refuses
  an allocation that may meet a running search of one of its users.
* The bench shows a beam search's source check coming after a switch that
  lands early in the search, about 90 cycles after the sounding's last beat,
  and does not pin the check's cycle. The figure of 1,452 cycles follows
  from the search's fixed sequence, and was read in the ``beams`` and
  ``csi`` runs on the RTL of release 1.0 by a copy of the testbench that
  watched the publish inside the block. The committed testbench sees only
  the ports. At the model's slowest output rate of 16 cycles a beat, no case
  can place a switch near the end of a search, nor, with the search bound of
  3,000 cycles, shortly after it.
* The twelve bench runs take 26.5 s on their own. In run 6's whole
  sign-off, beside CI, the bench group noted 45 s, over the 40 s that it
  asks for to keep the gate-level and mutant runs short. Run 7's sign-off
  gave no such note.
* The sign-off's RTL check is not a full proof. In run 7, 1,803 of 54,383
  compare points (1,798 in run 6, the first listed being products of the
  beam search) rest on 20,000 random cycles.
* The ``ring_clk`` scan chain is shorter than the ``clk`` chains, since the
  ring domain holds only 218 registers.
* ``layer_tuser`` and ``ant_tuser`` are 9 bits (slot mark and slot number),
  wider than the plan's single bit.
* The timing views' clock-to-output arcs and clock tree delays carry no
  derate, so the top applies the block's derate to them. The abstract check
  runs no DRC on its own top grid.
* The modem team's acceptance of the abstract is outside this project.
