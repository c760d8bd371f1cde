Run 12: the tall part (release 3.0)
===================================

Run 12 lays out release 1.2's function anew on the tall outline (core
159.840 x 207.360 um, die 164.160 x 211.680 um) as release 3.0, level
``prc-tall``, with ``ID`` 0x50524303. The plan is in the block
specification, section The tall part, and its review in the Design review,
rows T1 to T11. The layout closed at its first whole run of the flow, and
sign-off passed every group but the record, which had no row for the new
level until this run recorded one.

Release 2.2's sums and its single proof
---------------------------------------

A clean build of commit a50aa8a gave release 2.2's final DEF and the routed
DEF that its change's splice writes the same SHA-256 sum
(``19f2695c...``, as run 10 recorded), and both joined
``tests/release_sums.sha256`` (commit b0b312b) before any other file
changed. ``make release-sums`` now builds release 2.2 as well.

The single eqcheck proof of release 2.2's routed netlist against its RTL
(``make metal-equiv-single``) ran once on the otherwise idle machine with a
budget of 2,400 s and 8 threads; beside it ran only file copies and a
document review. It ended after 12 min 24 s::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found
    diagnosis: no trace: runs made paired registers differ, but no port showed it;
    4158 registers of the golden stayed unknown

The proof stays undecided, now within its budget rather than stopped, and
the two chained proofs (``make metal-equiv``) stand for it.

Plan and unit areas
-------------------

``make tall-units`` measured each unit's placed area on release 1.2's final
layout (13,173 um2 of cells, 148 um2 of taps); the table is in the
specification. At 70% the column of macros (6,840 um2 outside the layer
buffer's channels) holds the beam search, combiner, allocation table, CSI
intake and the stores' logic (6,433 um2), and the weight loader, sequencer
and control go east with the lanes and the output stage. The reviewer's
findings T4 to T11 changed the region boxes (row-aligned, at most 90% of
their area at 70% in the east), the timing-risk table (every class measured
by ``tests/layout/slack_classes.tcl``, which gave run 9's figures on
release 1.2 to the 0.1 ps at SS), the interface's ``ID`` row and the
arithmetic.

The floorplan now places macros and pin regions by the rules of each
part's settings. A clean build of releases 1.1, 1.2, 2.1 and 2.2 with the new
floorplan script and settings gave every release sum again (commit
97ed05d).

Attempts
--------

12A, first placement. The floorplan check found ``clk`` on the north edge
at x = 66.3 um: the rewrite of the pin section had dropped the line that
fixes ``clk`` at the south centre, and the pin placer put it anywhere. It
also found scan chain 12 ending on ``ant_tdata[193]``'s register, whose
output drives its port and, through the scan output buffer, ``scan_out[12]``.
The chains are stitched by location, and on this outline the north scan
pins lie beside the east edge's port registers. The line was put back, and
the check now lets a chain's last flop drive its own functional port as
long as the chain reaches its own ``scan_out`` and no other. The placement
already read +22.8 ps at SS with ideal clocks and no region over 58%.

12B, a slip. A picture made with ``BUILD=build/prc_tall`` alone rebuilt
the whole part with the wide part's settings (the stamps saw
``settings/prc.tcl``), and the floorplan check then read the wide core.
``make tall-picture`` passes the part's variables, and every ``tall-*``
target does the same.

12C, the layout. The whole flow ran in 2 min 47 s on 8 threads, and again
in 4 min 19 s on 4 threads in a second copy with an empty build folder:
every stage's DEF had the same SHA-256 sum (final ``8564bb36...``). At global
placement the regions read:

::

    guide             cells   inside   free_um2  density
    lanes             34791    83.8%      10081    58.6%
    output_stage       7239    67.2%       2419    54.0%
    layer_buffer       2306    21.8%       2386    54.6%
    band              13706    34.8%       3692    56.7%
    upper              9663    17.5%       3148    55.0%
    control            1871     8.7%        614    52.5%
    loader              987     0.0%        271    48.4%

No region exceeds 70% and no 10 um bin exceeds 66%. The placer does not
keep the units inside their guides (T4): the lanes and the output stage
stay mostly in theirs, while the west units mix across the band and the
upper pockets, and the control, sequencer and loader cells sit among the
lanes and the band. The global router left 35 gcell edges over the adjusted
capacity by 35 tracks, all with free tracks (release 1.1's layout: 29), and
the detailed router none.

Slack by class
--------------

Worst setup slack by class from ``tests/layout/slack_classes.tcl``, the
flow's extraction, one corner a session (SS / TT / FF, ps):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.2
     - release 3.0
   * - lane multiply
     - +22.2 / +211.8 / +313.0
     - +24.2 / +212.8 / +312.7
   * - lane accumulate
     - +25.2 / +218.4 / +323.8
     - +26.5 / +219.9 / +326.4
   * - weight word into the lanes
     - +364.6 / +463.8 / +519.9
     - +319.8 / +437.4 / +501.1
   * - layer words into the lanes
     - +205.9 / +350.5 / +427.2
     - +181.9 / +333.2 / +420.9
   * - lanes into the output stage
     - +159.5 / +325.3 / +417.9
     - +257.2 / +389.9 / +459.0
   * - allocation table
     - +49.9 / +232.4 / +332.9
     - +65.2 / +244.4 / +340.3
   * - lane gate enables (reset)
     - +82.4 / +252.6 / +347.3
     - +116.3 / +275.8 / +370.6
   * - combiner pair sums
     - +26.7 / +227.1 / +337.0
     - +25.0 / +225.8 / +336.3
   * - combiner four-term sum
     - +26.5 / +227.1 / +337.5
     - +53.2 / +245.3 / +351.0
   * - SRAM read
     - +263.3 / +316.6 / +345.8
     - +163.8 / +254.4 / +304.8
   * - SRAM inputs
     - +136.4 / +291.6 / +375.6
     - +185.8 / +324.7 / +401.6
   * - ready into the output registers
     - +21.6 / +98.5 / +143.1
     - +26.6 / +114.6 / +162.7
   * - ready into the output gate enable
     - +30.4 / +109.5 / +151.3
     - +69.2 / +142.1 / +180.5
   * - output registers to the ports
     - +46.5 / +143.1 / +191.5
     - +40.0 / +128.0 / +176.8
   * - beam search
     - +24.6 / +210.4 / +308.8
     - +24.4 / +214.4 / +313.6
   * - all ends of ``clk``
     - +21.6 / +98.5 / +143.1
     - +22.7 / +114.6 / +162.7

Through the stages at SS (placement and tree with placement estimates,
final with the extraction; ps):

=================================  =========  ==========  =========
class                              placement  after tree  final
=================================  =========  ==========  =========
lane multiply                      +24.4      +19.3       +24.2
weight word into the lanes         +403.8     +314.8      +319.8
layer words into the lanes         +245.3     +192.5      +181.9
allocation table                   +98.2      +61.6       +65.2
lane gate enables (reset)          +356.4     +139.7      +116.3
ready into the output registers    +38.7      +31.8       +26.6
ready into the output gate enable  +197.4     +61.6       +69.2
all ends of ``clk``                +24.4      +18.6       +22.7
=================================  =========  ==========  =========

No class was short at any stage, so nothing was changed between them.

The weight bus lost 44.8 ps of its 364.6 and the layer words 24.0 ps, as
the plan expected from the longer routes; the SRAM read lost 99.5 ps,
because the weight store's read data crosses the column 3 macro to the
loader (T7). The ready classes gained 5 and 39 ps with the output stage's
registers and gate beside the ``ant_*`` pins, as in the grade. The worst
end is now a lane multiply at the flow's extraction; sign-off reads
+27.4 ps.

The tall part against release 1.2
---------------------------------

Release 1.2's figures are run 8's (sign-off, own checks, hand-off power);
release 3.0's are from the sign-off of this layout (run 12, 19 min 16 s),
``make tall-figures``, ``make tall-handoff`` and ``make abstract-check``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 3.0
   * - die, core height over width
     - 212.112 x 164.160 um, 0.769
     - 164.160 x 211.680 um, 1.297
   * - setup slack SS / TT / FF (sign-off)
     - +20.1 / +97.8 / +142.0 ps
     - +27.4 / +116.1 / +163.6 ps
   * - hold slack at FF, functional and shift (sign-off)
     - +1.3 and +1.3 ps
     - +1.9 and +1.9 ps
   * - mean arrival of ``clk`` at SS (sign-off)
     - 289.6 ps
     - 282.3 ps
   * - port registers from the mean, SS / FF (sign-off)
     - 29.2 ps at SS
     - 29.8 / 20.7 ps (limit 35.45)
   * - utilization
     - 71.8%
     - 71.6%
   * - SLVT share of cells
     - 3.04%
     - 1.88%
   * - synthesized and placed cells
     - 71,760 and 77,416
     - 71,799 and 76,511
   * - hold buffers
     - 665
     - 768
   * - static IR drop (sign-off)
     - 0.167%
     - 0.189% (1.32 mV)
   * - power, sustained workload (sign-off)
     - 107.9 mW
     - 107.1 mW
   * - idle and partial over sustained, TT
     - 8.3% and 29.1%
     - 9.1% and 29.6%
   * - routed wire (sign-off)
     - 502,373 um
     - 496,873 um
   * - global route edges over the adjusted capacity
     - 29 (release 1.1's layout)
     - 35, all with free tracks
   * - router and DRC violations
     - 0 and 0
     - 0 and 0
   * - latency, layer beat to last antenna beat
     - 19 cycles
     - 19 cycles

The SLVT share fell because the sizer had more room: the worst class
(lane multiply) gained 2 ps and fewer ends sat at the recovery margin. The
drop rose to 0.189% with the same grid on a core of the same area,
against the plan's estimate of under 0.2%.

Sign-off
--------

The first sign-off of the layout (commit a8859b5 with the tall part's
files, 19 min 16 s) ended::

    SIGNOFF FAIL prc-tall (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for prc-tall: run once with --record, and commit it

with ``goals 6 of 6`` (die width, height and core height over width among
them), ``frozen 1 of 1`` (ports against release 1.2), ``faults 8 of 8``
(one more only at a release), ``clocks 16 of 16``, ``ir 2 of 2`` and
``drc 3 of 3``. The figures above were read from its report before the
record run.

``signoff run signoff/prc_tall.toml --record`` on the same layout (21 min
11 s) wrote the part's 19 figures to ``runs/signoff.csv``, equal to those
of the first run, and ended::

    SIGNOFF PASS prc-tall: 30 passed; not applicable: antenna, rebuilt, levels, record

A second copy with an empty build folder rebuilt the part from the
committed files on 4 threads to the same final, routed and ECO DEFs
(``8564bb36...``, ``5e586805...``, ``6685593a...``), which then joined
``tests/release_sums.sha256``.

Whole sign-off
--------------

A clean checkout of commit 7d5e46d with an empty build folder ran ``make -j 2
signoff TALL_SIGNOFF_FLAGS=--release`` (``signoff-1``, ``signoff-2``, then
the new ``signoff-3``) in 8,491 s (141 min 31 s), exit 0. It rebuilt every
release, compared all 13 release sums three times (all OK), wrote the five
hand-offs and ended::

    SIGNOFF PASS prc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS prc-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS prc-1500: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS prc-1500-metal: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS prc-tall: 31 passed; not applicable: antenna, rebuilt, levels

The tall part's sign-off ran with ``--release``: ``faults 9 of 9`` (the power
ratio fault among them), ``goals 6 of 6``, ``frozen 1 of 1`` and ``record 21
of 21``. The own checks after it passed: floorplan and scan (37 items),
reset paths, scan shift (16 of 16 chains), four-state runs of the RTL and
the routed netlist, lane gates, layout figures, power ratios and the
abstract check with the two blocks stacked. Releases 1.1 to 2.2 passed as in
run 11.

Continuous integration
----------------------

``.ci/run`` with an empty HOME in a clean checkout of commit e795e7a, on the
otherwise idle machine, ended with exit 0 in 9 min 39 s. It now takes the
tall part through its final stage beside the other releases, with the lock,
design and bench groups of ``signoff/prc_tall.toml``, sign-off's early check
on its placed design, its floorplan, reset, routing and four-state checks and
its routed netlist's proof (``Verdict: EQUIVALENT (exit 0)``), and then
compares all 13 release sums (all OK).

Not run
-------

* The placement was not tried with fences or with the units held to their
  guides; the guides stayed a measure (T4).
* The clock root's wire over the column 3 macro was not read apart from
  the insertion figures (T10).
* No sign-off of attempt 12A; its layout was not kept.
