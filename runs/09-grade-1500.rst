Run 9: release 2.0, the 1.5 GHz grade
======================================

Release 2.0 is a faster grade of the block: ``clk`` at 666 ps at SS, with
release 1.2's function, outline, pins, supply pins and port budgets in ps,
so that the top can take either part in the same place. The budget by path
class was written before any run (Specification, section The 1.5 GHz
grade) and reviewed from the specification alone (design review, G1 to
G11). The grade is laid out anew from release 1.2's sources
(``make grade``, Layout of prc, section The 1.5 GHz grade), with its own
settings file and constraints, and signed off by ``signoff/prc_1500.toml``
(``prc-1500``).

Shared scripts, and how releases 1.1 and 1.2 stay exact
-------------------------------------------------------

Before any shared file changed, a clean checkout of commit 2c5bf00 (release
1.2's last) was built with ``make final status-eco`` in an empty build
folder, in 19 minutes. Its final DEFs kept the MD5 sums recorded in run 8,
and the SHA-256 sums of the final and routed DEFs of both releases went
into ``tests/release_sums.sha256``::

    b95a9b81...8fb44  build/prc/final.def
    f67b8167...11e63  build/prc/4_route.def
    cbabeda6...38b46  build/prc/5_eco.def
    707f091a...c681  build/prc_eco/final.def
    48039d14...c8c3  build/prc_eco/e3_route.def

``make release-sums`` compares them in ``make ci`` and ``make signoff``.
Every setting that the grade may change now stands in ``settings/prc.tcl``
(release 1.1's values) and ``settings/prc_1500.tcl``, which the synthesis
script, the constraints and every stage read; the steps of the grade alone
are off in ``settings/prc.tcl``. With those changes, ``make release-sums``
rebuilt all five files with equal sums.

One rebuild did not: after the placement stage was redone with an unchanged
result, the clock tree stage was not redone, and the placement's record of
the scan chains had overwritten the clock tree stage's ``scan_chains.txt``.
Release 1.1's DEFs kept their sums, but the status ECO, which reads that
record, came out different in ``e3_route.def`` and ``final.def``. The
placement now writes ``2_place_scan_chains.txt``, and all five sums were
equal again on the next rebuild.

Attempts
--------

Each attempt ran the whole flow at 666 ps from synthesis, on release 1.2's
sources and core. Slack is the flow's own (SS setup, FF hold, extracted
from routing on).

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - after the tree
     - routed
     - final
     - decided
   * - 9A
     - release 1.2's settings but the period and the fixed core
     - -44.9 ps (``u_out_gate`` enable), lanes -21.6 ps
     - -16.1 ps
     - -3.4 ps (``u_out_gate`` enable), lanes +0.7 ps
     - the output stage's registers sit far from their pins
   * - 9B
     - registers of the ``ant_*``, ``layer_tready`` and ``csi_tready``
       ports placed beside their pins before global placement
     - +24.5 ps
     - +34.1 ps
     - +20.4 ps, hold +2.2 ps
     - closes, but ``place_pins`` put the pins elsewhere than release 1.2
   * - 9C
     - as 9B, with every signal pin copied from release 1.1's floorplan
     - +12.7 ps (``ant_tuser[7]``)
     - +32.3 ps
     - +22.6 ps, hold +2.2 ps
     - the layout of release 2.0

9A: synthesis at 666 ps gave 75,408 cells (17,649 registers, 7.3% SLVT)
against 71,769 at 709 ps, and claimed the period with 4 ps to spare. After
the tree the worst path was ``ant_tready`` into the output clock gate's
enable::

    355.0  717.1 ^ input external delay
    ...
     24.4  840.9 ^ remap6753/Y (AND2x4_ASAP7_75t_SL)
     17.4  858.2 v rebuffer6502/Y (INVx6_ASAP7_75t_SL)
     26.8  885.0 ^ rebuffer6735/Y (INVx6_ASAP7_75t_SL)
      5.4  890.4 ^ u_precoder.u_output_stage.u_out_gate.u_icg/ENA (ICGx2_ASAP7_75t_SL)
    204.9  870.9   clock network delay (propagated)
                -82.0   slack (VIOLATED)

The gate's clock arrived 157 ps before the registers' mean (362 ps), and
the port needed 170 ps to reach the enable through five buffers and
inverters. ``ant_tuser[5]`` stood at (82.0, 101.8) um, 130 um west of its
pin, with the entry table of the output stage: the placer had pulled the
control registers toward their data, so ``ant_tready`` crossed the die to
them and their outputs crossed back. The routed repair then stopped once
the gate's enable was out of reach, and left the lane products at +0.7 ps
with many LVT full adders on them.

9B placed the 272 registers and clock gates that capture ``ant_tready`` or
launch the ``ant_*``, ``layer_tready`` and ``csi_tready`` outputs at free
sites beside their pins, fixed through both global placements
(``flow/port_registers.tcl``). The port now reached the gate's enable in 82
ps through one buffer and two gates, and the enable kept +36 ps after the
tree. With that end no longer out of reach, the routed repair took the
lanes to +34 ps. Its pins, however, were not release 1.2's: the pin placer
follows the netlist, and 3,998 lines of the PINS section differed.

9C copies every signal pin from release 1.1's floorplan (release 1.2 keeps
them), after the pin placer. Its floorplan's PINS section equals that of
release 1.2's final DEF byte for byte, and the hand-off LEF without
obstructions equals release 1.2's (``make grade-lef``). The SRAM clock rule
left layer buffer bank 2 on its leaf and took the others one to four levels
up, with the worst input setup at 265.6 ps after the tree (weight store 1).
The SLVT recovery took 11,703 of 13,810 SLVT cells back to LVT.

Slack by class
--------------

The worst setup end of each class of the budget, read with the flow's
extraction in one session a corner, the parasitics read before the
constraints so that the port budgets count from the extracted mean arrival
(as sign-off's timer does). Release 1.2 is run 8 at 709 ps and release 2.0
is run 9 at 666 ps; every figure is SS / TT / FF in ps.

.. list-table::
   :header-rows: 1

   * - class
     - release 1.2
     - release 2.0
   * - lane multiply
     - +22.2 / +209.6 / +312.7
     - +22.6 / +195.2 / +288.3
   * - lane accumulate
     - +25.2 / +218.4 / +318.7
     - +25.5 / +201.2 / +295.8
   * - weight word into the lanes
     - +364.6 / +463.8 / +519.9
     - +355.7 / +443.1 / +496.3
   * - lane gate enables
     - +82.4 / +252.6 / +347.3
     - +77.6 / +230.2 / +317.9
   * - combiner pair sums
     - +26.7 / +227.1 / +337.0
     - +29.4 / +214.3 / +315.5
   * - combiner four-term sum
     - +26.5 / +227.1 / +337.5
     - +28.5 / +215.2 / +315.3
   * - SRAM read
     - +263.3 / +316.6 / +345.8
     - +224.3 / +281.7 / +306.8
   * - SRAM inputs
     - +136.4 / +291.6 / +375.6
     - +267.7 / +363.7 / +419.4
   * - ready into the output registers
     - +21.6 / +98.5 / +143.1
     - +17.2 / +83.6 / +120.4
   * - ready into the output gate enable
     - +30.4 / +109.5 / +151.3
     - +43.7 / +109.4 / +144.9
   * - output registers to the ports
     - +46.5 / +143.1 / +191.5
     - +45.8 / +109.3 / +144.3
   * - beam search
     - +24.6 / +210.4 / +275.9
     - +24.8 / +186.3 / +225.8

Every class but the ready paths meets at 666 ps what it had at 709 ps, and
the SRAM inputs gained 131 ps because no input is left at the SRAM clock
rule's floor. The ready path into the output registers is the grade's worst
port path (``ant_tready`` into ``ant_tuser[6]``, nine cells), 4.4 ps below
release 1.2's at 43 ps less period, and the output gate's enable gained
13.3 ps. 59 ends of ``clk`` have less than 25 ps at SS (47 in run 8): 39 in
the lanes, 10 in the output stage, 5 in the combiner, 2 each in the
allocation table and the CSI intake, and 1 in the beam search. Hold at FF in
functional mode is +2.23 ps in this reading (run 8: +2.35 ps).

How the constraints pick the mean arrival matters for port paths only. The
constraints take the register nearest the mean arrival when they are read:
read before the parasitics, with SS alone, that register lies 18.4 ps after
the extracted mean in run 9 (1.4 ps in run 8), and the ready path then reads
-1.3 ps; with SS and FF together, as in the flow's final report, it lies
7.8 ps before, and the worst end is the lane multiply at +22.6 ps.
Register-to-register classes agree within 0.05 ps in every order. Sign-off
read +19.0 ps as the worst setup slack of this layout.

Release 2.0 against release 1.2
-------------------------------

Release 1.2 is run 8 (sign-off, own checks and hand-off power reports at
709 ps). Release 2.0 is the layout of attempt 9C, which run 9 rebuilt byte
for byte (final DEF SHA-256 ``5f8a9316...``); its sign-off figures are
from the first sign-off of that layout at commit 7438e39, its own checks
from ``make grade-checks`` and its power from ``make grade-handoff`` at
666 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 2.0
   * - period of ``clk``
     - 709 ps
     - 666 ps
   * - setup slack, SS / TT / FF (sign-off)
     - +20.1 / +97.8 / +142.0 ps
     - +19.0 / +84.3 / +120.7 ps
   * - hold slack at FF, functional and shift (sign-off)
     - +1.3 and +1.3 ps
     - +1.8 and +1.8 ps
   * - port registers from the mean arrival (sign-off)
     - 29.2 ps (limit 35.45)
     - 25.5 ps (limit 33.3)
   * - mean clock arrival of ``clk`` at SS (sign-off)
     - 289.6 ps
     - 304.0 ps
   * - SLVT share of cells
     - 3.04%
     - 4.45%
   * - utilization
     - 71.8%
     - 72.5%
   * - synthesized cells, placed cells
     - 71,760 and 77,416
     - 75,399 and 80,193
   * - hold buffers (area)
     - 665 (54.3 um2)
     - 710 (56.4 um2)
   * - static IR drop (sign-off)
     - 0.167%
     - 0.158% (1.11 mV)
   * - routed wire length (sign-off)
     - 502,373 um
     - 521,671 um
   * - standard-cell power at TT: idle, partial, sustained
     - 3.45, 12.10, 41.53 mW
     - 3.98, 13.23, 45.11 mW
   * - idle and partial over sustained
     - 8.3% and 29.1%
     - 8.8% and 29.3%
   * - block power, sign-off's workload at TT
     - 107.9 mW
     - 115.7 mW
   * - synthesis and layout to GDS, run 9
     - 15 minutes (release 1.1's flow)
     - 15 minutes

The budget's estimate of the ratios at 25% SLVT (8.8% and 29.5%) holds at
4.45%: the dynamic power rose by the clock, and leakage stayed at 0.18 mW,
as the SLVT recovery took 11,703 of the 13,810 SLVT cells that the repairs
had placed back to LVT. The run times are those of run 9, where release
1.1's flow and the grade's ran side by side with ``make -j 2``.

Sign-off
--------

Run 9 is one ``make -j 2 signoff GRADE_SIGNOFF_FLAGS=--record`` call in a
clean checkout of commit 0823ace with an empty build folder (162 minutes,
exit 0). It built the three layouts and hand-offs, compared the release
sums (all five equal), and ended::

    SIGNOFF PASS prc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS prc-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS prc-1500: 30 passed; not applicable: antenna, rebuilt, levels, record

Release 1.1's record check passed 20 of 20, and the ECO's (which run 8 had
recorded) passed as well; the grade's figures were written to
``runs/signoff.csv`` and committed in b816bb4. The grade's faults group
planted its three faults that run without ``--release`` (pin moved in the
abstract, SLVT share, scan chain cut). The own checks passed on every
layout: floorplan and scan checks, reset paths (``rst_n`` bounded to 424 ps
in the releases and 381 ps in the grade), scan shift through 16 chains,
four-state on the RTL and the routed netlist, the lane clock gates, the
layout figures, the abstract check, and the LEF without obstructions equal
to release 1.2's for the grade. The grade's sign-off figures equal those of
its first sign-off at commit 7438e39 (setup +19.0 ps, hold +1.8 ps, spread
25.5 ps, drop 0.158%, 115.7 mW), whose layout is the same.

``signoff run signoff/prc_1500.toml --release`` on run 9's layout, at
commit b816bb4 with the grade's figures committed, took 41 minutes and
ended::

    PASS  faults       5 of 5 items passed, 588 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS prc-1500: 31 passed; not applicable: antenna, rebuilt, levels

with every fault of the grade planted, the reset bound at release 1.2's
period and the lane clock gates held open in the power ratios among them.

After run 9 the unit guides of the floorplan plan moved from
``flow/regions.tcl`` into the settings files (commit 794f871). ``make
release-sums`` and ``make grade`` then rebuilt all five release sums and
the grade's final DEF (SHA-256 ``5f8a9316...``) equal to run 9's.

Sign-off's notes on the grade: its RTL check rests 1,800 of 54,395 compare
points on 20,000 random cycles, the SRAM paths are estimates from a typical
view, and the DRC deck ran on 75 of the die's 374 windows. ``make ci`` at
commits 7438e39 and bfbf07a proved the grade's routed netlist equal to
release 1.2's patched RTL in one eqcheck proof (``Verdict: EQUIVALENT
(exit 0)``).

What was not run
----------------

* Run 9's sign-off of the grade planted three of its faults; the reset
  bound fault (``grade_reset_bound_1_41``), added after commit 0823ace, and
  the lane clock gates in the power ratios, which runs only at a release,
  were planted by the release sign-off at commit b816bb4.
* The slack by class was read with the flow's extraction and timer, not by
  sign-off, whose figures are its worst end per corner. The TT figures use
  the kit's TT Liberty in a session of their own.
* The clones of ``u_out_gate``, SLVT on the ``ant_tready`` tree and a lower
  SLVT price in synthesis, all in the budget, were not tried: the grade
  closed without them.
* No synchronizer MTBF was computed at 666 ps; the kit's Liberty has no
  metastability figures.
* ``make ci`` was timed only beside other runs (27 to 31 minutes).
* Attempts 9A and 9B were judged by the flow's own reports and path reads
  and were not signed off; their build folders were not kept.
