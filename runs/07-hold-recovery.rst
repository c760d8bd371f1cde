Run 7: release 1.1, hold buffers recovered
==========================================

Release 1.0.1 carried 11,343 hold buffers (702.9 um2, 13% of the 88,036
placed cells). Release 1.1 reads where they come from, removes their causes
in the flow, and signs off the new layout with the same RTL, outline, pins,
constraints, limits and testbench. Every attempt below starts from run 5's
placed database (``2_place``), which the flow of this release rebuilds
byte-identical; only the clock tree stage and the stages after it changed.

What was read
-------------

``tests/layout/hold_paths.tcl`` times a database at FF alone (``VIEW_CORNER=fast``,
one corner a session, as sign-off does) in one mode, takes the worst hold
path of every SI, D and SRAM input (36,192 timed ends), and splits it into
launch and capture clock arrival (derates included), the common path
pessimism removed (CRPR), clock to output, hold time, uncertainty, wire,
logic and the delay of hold buffers on the path.
``tests/layout/hold_summary.py`` turns the result into the tables below.
Both were run on run 5's ``3_cts`` (placement estimates) and ``final``
(extracted) databases in functional and in shift mode. The two modes give
equal slack at 36,135 of the 36,192 ends: the hold checks at SI and D do not
depend on ``scan_en``, so both repairs saw the same scan links. The tables
show shift mode. "Slack without buffers" is the slack less the hold-buffer
delay on the path, the need that the repair saw; all times are in ps. For a
path from a port, "clock to Q/QN" holds the port's arrival (its budget counts
from the mean clock arrival) and its driving cell.

Run 5 after the clock tree (``3_cts``, shift)::

    ========  ========  =====  ============  =============  =====  =============  =========  ===========  ====  =====  ============  =====  =====================
    end       start     ends   launch clock  capture clock  CRPR   clock to Q/QN  hold time  uncertainty  wire  logic  hold buffers  slack  slack without buffers
    ========  ========  =====  ============  =============  =====  =============  =========  ===========  ====  =====  ============  =====  =====================
    register  port      376    0.0           175.6          0.0    152.2          3.9        8.0          4.4   30.8   26.2          26.2   0.0
    register  register  17127  162.9         186.6          -13.5  36.8           4.0        8.0          4.3   27.2   1.0           47.1   46.1
    scan      port      16     0.0           183.8          0.0    160.0          4.7        8.0          10.7  24.4   32.8          31.4   -1.4
    scan      register  17623  162.5         186.0          -16.5  31.5           5.3        8.0          0.3   0.6    5.6           17.7   12.1
    sram      register  1050   166.1         185.7          -9.4   34.7           50.0       8.0          23.0  10.5   31.6          31.7   0.1
    ========  ========  =====  ============  =============  =====  =============  =========  ===========  ====  =====  ============  =====  =====================

Ends that carry hold buffers, by what they needed without them (the shift
repair's margin was 10 ps)::

    ========  ========  ======================  ====================  ===========  ================  ===============
    end       start     ends with hold buffers  hold buffers on them  needed (<0)  margin (0 to 10)  padding (>= 10)
    ========  ========  ======================  ====================  ===========  ================  ===============
    register  port      288                     398                   207          60                21
    register  register  1343                    1348                  0            1095              248
    scan      port      12                      18                    12           0                 0
    scan      register  7026                    7175                  1630         5331              65
    sram      register  623                     926                   550          66                7
    ========  ========  ======================  ====================  ===========  ================  ===============

Scan links by clock leaf (the net that clocks both flops)::

    ==============  =====  =================  =======================  =========  ==========================
    scan links      links  with hold buffers  without buffers below 0  mean CRPR  mean slack without buffers
    ==============  =====  =================  =======================  =========  ==========================
    on one leaf     5041   19                 0                        -23.3      19.1
    between leaves  12582  7007               1630                     -13.8      9.2
    ==============  =====  =================  =======================  =========  ==========================

Sample links, the three with the least slack of each kind, from the same
table (``hold_summary.py --sample 3``)::

    scan link end                                               leaf   launch  capture  CRPR   clock to QN  SI hold  uncert.  wire  slack
    u_precoder.g_lane[5].u_lane.sample_operand[16]$_DFF_P_/SI   same   165.4   188.6    -23.1  25.2         7.2      8.0      0.2   10.2
    u_precoder.g_lane[0].u_lane.sample_operand[10]$_DFF_P_/SI   same   163.3   186.1    -22.6  25.3         7.0      8.0      0.1   10.2
    u_precoder.g_lane[3].u_lane.sample_operand[6]$_DFF_P_/SI    same   162.3   185.2    -22.7  25.8         7.6      8.0      0.2   10.3
    u_precoder.u_layer_buffer.g_marker[25].index[5]$_DFF_P_/SI  other  161.8   186.1    -18.7  27.8         4.2      8.0      0.1   10.0
    u_beam_search.total_on$_SDFFE_PP0P_/SI                      other  166.2   188.7    -18.0  28.2         5.8      8.0      0.0   10.0
    u_beam_search.total_mask[7]$_DFF_P_/SI                      other  165.4   190.2    -18.0  29.2         4.4      8.0      0.0   10.0

The first three carry no buffer and keep 10 ps on one leaf with the
strongest flop's shortest clock to QN. The last three had been sized to the
10 ps margin.

SRAM inputs by store, at the tree stage of run 5 (functional mode)::

    store                                inputs  launch  capture  CRPR   worst slack without buffers  hold buffers on them
    coefficient and channel stores (3)   222     167.3   184.2    -17.0  -21.4                        221
    layer buffer (4)                     552     165.9   175.6    -6.8   -13.7                        138
    weight store (2)                     276     165.6   206.9    -8.6   -62.6                        567

Diagnosis
---------

By the causes that the paths could show:

* Clock skew between leaves makes the scan links that need delay. The stitch
  is made after the first placement, before the tree exists, and 12,582 of
  the 17,623 links joined flops on different leaves. A link on one leaf
  keeps 19.1 ps on average without any delay, because CRPR removes the
  whole derated clock path (23.3 of 23.4 ps). A link between leaves keeps
  9.2 ps, and all 1,630 links that missed hold without delay were between
  leaves.
* The intrinsic clock to QN against SI hold makes none: at zero skew the
  clock to QN (25 to 32 ps at FF) exceeds the SI hold time (4 to 8 ps) and
  the uncertainty (8 ps) with 10 ps or more to spare (table of samples).
* The 10 ps margin of ``flow/shift_hold.tcl`` on top of the 8 ps
  uncertainty makes most of them: 5,331 of the 7,026 buffered scan links and
  1,095 of the 1,343 buffered register ends met hold without delay and got
  buffers only for the margin. No sign-off figure needs it: sign-off's timer
  read run 5's worst hold end 0.7 ps below the flow's own extraction (4.6
  against 5.3 ps, the same SRAM input).
* Repair done twice with different margins: the functional repair (5 ps)
  and the shift repair (10 ps) time the same SI and D checks (equal slack at
  36,135 of 36,192 ends), so the larger margin governed everywhere.
* Padding beyond the margin: the layout tool's hold repair also pads ends
  that meet its margin narrowly, unless it is given ``-hold_missed_only``.
  In run 5 that touched few ends at the tree (65 scan links, 248 register
  ends). With the margins lowered alone (attempt 7B below), the repair on
  global routes at margin 0 put 1,139 more buffers on allocation-table and
  lane registers whose slack without them averaged 10 ps.
* The choice of delay cell was not a cause. ``HB1xp67`` gives the most
  delay per area for needs up to about 11 ps and ``HB4xp67`` above (at FF,
  10 ps input slew and 0.72 fF load: 11.3, 17.0, 23.4 and 30.6 ps for 0.058,
  0.073, 0.087 and 0.102 um2, or 194, 233, 268 and 300 ps per um2). Run 5
  used 9,706 ``HB1xp67`` because nearly all of its needs were small, made by
  the margin.
* SRAM inputs: the constraints derate the macros' delays by 10%, but not
  their checks, so the view's 50 ps hold time stands as it is at every
  corner. That hold time makes all of the SRAM buffers: without it every
  SRAM input would keep more than 24 ps. The weight store's clock came
  41 ps after the flops that feed it (the leaf nearest to its pins lies deep
  in the tree), and its 276 inputs took 567 of the buffers; the other seven
  macros needed 14 to 21 ps each.
* The 1,376 others: 1,095 of the 1,343 buffered register ends at the tree
  met hold before the margin; 1,018 of them were in the allocation table,
  whose entries move flop to flop between clock-gated groups.
* The 63 behind input ports remain by their constraint: a minimum input
  delay of 0 at the mean clock arrival against registers clocked up to
  25 ps later needs the delay.

Fixes
-----

Each fix follows one line of the diagnosis and is in the flow with its
reason beside it:

#. ``flow/scan_restitch.tcl`` (sourced by ``cts.tcl`` once the tree and the
   SRAM clocks stand, before any repair) stitches every chain again by clock
   leaf: the flops of a domain in groups by leaf net, the groups sorted west
   to east and cut into 15 stripes of equal flop count on ``clk`` (1,161 or
   1,162) and one on ``ring_clk`` (218), each stripe a serpentine of groups
   with both ends near its scan pins, flops within a group by nearest
   neighbour. Synchronizer pairs stay one unit, so no chain ends on a first
   stage. Links between leaves fell from 12,582 to 1,639, and the chains'
   total length from 47.9 to 42.4 mm (flop centre to flop centre, 7H).
#. Hold margins where a path shows that sign-off needs them: 3 ps at the
   tree (in run 5, 99% of the scan links lost less than 3.8 ps and 95% less
   than 1.4 ps from the tree to the final layout) and 2 ps on the routed
   stages (sign-off read 0.7 ps below the flow), each with
   ``-hold_missed_only``, so that ends that meet the margin get no padding.
   The shift repair uses the functional margin.
#. Each SRAM's clock buffer climbs the tree, one buffer level at a time,
   until its inputs meet hold at FF without delay cells, as long as its
   inputs keep 100 ps of setup at SS and its read data keeps the hold
   margin (``cts.tcl``). The weight store climbed three levels, the other
   seven macros one.
#. The delay cell is left to the repair, which now picks ``HB1xp67`` to
   ``HB4xp67`` by need (146, 178, 201 and 121 in the final layout).
#. ``flow/vt_recover.tcl``: with the hold repair no longer swapping SLVT
   cells to LVT for delay, the setup repair on global routes raised the SLVT
   share from 6.6% to 9.3% (attempt 7E), mostly on paths that met. After the
   ECO's repair, each SLVT cell off the clock network goes back to its LVT
   twin if the setup slack at its outputs, read after the swap, stays at
   25 ps or more.

Attempts
--------

All from run 5's placed database. Flow figures of the final stage
(``tests/layout/figures.tcl``, and the flow's final report for slack at SS
and FF); buffers by cause as the run 5 table counts them.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - hold buffers: SRAM, scan, port, register (all)
     - hold-buffer area (um2)
     - cells
     - SLVT
     - setup, hold (ps)
     - decided
   * - run 5
     - release 1.0
     - 953, 8,951, 63, 1,376 (11,343)
     - 702.9
     - 88,036
     - 6.64%
     - +16.4, +5.3
     -
   * - 7A
     - chains stitched by leaf, margins 5 and 10 ps
     - 924, 1,163, 53, 1,852 (3,992)
     - 263.7
     - 80,575
     - 7.45%
     - +17.8, +7.7
     - the stitch alone takes the scan buffers from 7,191 to 815 at the tree
   * - 7B
     - 7A with 3 ps at the tree and in shift
     - 995, 1,114, 73, 2,021 (4,203)
     - 275.9
     - 80,862
     - 6.56%
     - +14.5, +6.9
     - at the tree 564 scan buffers, but the repair on global routes padded
       1,139 register ends
   * - 7C
     - 7B without the new stitch (tree stage only)
     - 793, 5,041, 47, 1,104 at the tree
     - 448.7 at the tree
     - 83,777 at the tree
     -
     -
     - the margins alone leave 5,041 scan buffers
   * - 7D
     - 7B with ``-hold_missed_only``, 2 ps on the routed stages
     - 725, 239, 32, 261 (1,257)
     - 104.1
     - 78,002
     - 8.08%
     - +13.5, +2.2
     - padding was the second cause; SRAMs left
   * - 7E
     - 7D with the SRAM clocks up the tree
     - 5, 246, 80, 315 (646)
     - 51.4
     - 77,298
     - 9.30%
     - +15.7, +2.5
     - targets met; SLVT share worse
   * - 7F
     - 7E with SLVT recovery in batches by slack
     - as 7E
     - 51.4
     - 77,298
     - 9.30%
     - +15.7, +2.5
     - failed: the first batch (3,097 cells with 60 ps or more) took the
       worst slack to -25 ps, since long paths held many of them; taken back
   * - 7G
     - 7E with SLVT recovery cell by cell (commit 8b03b76)
     - 5, 246, 80, 315 (646)
     - 51.4
     - 77,298
     - 2.98%
     - +14.8, +2.5
     - 4,888 of 6,337 SLVT cells to LVT; sign-off's slack and electrical
       groups passed (setup +21.4, hold +2.3 ps in both modes), but its
       equivalence check failed (below)
   * - 7H
     - 7G with the chain tail mended (commit 6715c66)
     - 5, 239, 80, 318 (642)
     - 51.2
     - 77,419
     - 2.99%
     - +23.8, +2.3
     - sign-off passed all but the record check (cell area), but its static
       drop was 0.40% against run 5's 0.18% (below)
   * - 7I
     - 7H with the SRAM clock buffers on sites apart (commit a3a8ed8 without
       its route change)
     - 5, 231, 42, 383 (661)
     - 54.1
     - 77,502
     - 3.99%
     - +9.0, +2.2
     - the drop's hot spot is gone (flow 2.4 mV), but setup fell to +9 ps
       on the lane multipliers
   * - 7J
     - 7I with setup repaired to 20 ps on global routes (commit a3a8ed8)
     - 5, 234, 42, 383 (664)
     - 54.3
     - 77,404
     - 3.04%
     - +22.2, +2.4
     - the layout of release 1.1 (run 7)
   * - 7K
     - 7J with the site rule eased: no clearance from tap cells, SRAM
       buffers two rows apart allowed (tree stage only)
     -
     -
     -
     -
     -
     - the SRAM buffers moved by 0.1 um; stopped and taken back, 7J stands

A whole sign-off of 7G from a clean checkout (commit 6f3f565, with
``--record``) passed lock, size, placement, structure, design, bench, grid,
macros, crossings, coverage, parasitics, electrical, slack and corners, and
then failed equivalence after 996 s: seven registers of the
coefficient store (``free_slot_q[0]`` to ``[4]``, ``free_slot_valid_q`` and
``held_q[1]``) had next states that differ from the synthesized netlist. It
was stopped there. The restitch had moved the input of the buffer behind each
scan output to the chain's new last flop, walking back from the port through
every buffer; on chains 7 and 8 that walk passed ``rebuffer614`` and
``rebuffer2434``, repair buffers that also drove logic of the coefficient
store. The chains themselves were whole, so the scan shift and the floorplan
and scan checks passed; ``make equiv`` in the CI run of the same commit ended
with no proof (exit 2), and CI failed. The walk now passes only buffers whose
output feeds nothing else (``chain_tail`` in ``flow/scan_restitch.tcl``), and
sign-off's equivalence group passed on 7H (6 of 6, 116 s).

The layout of 7H
----------------

Hold paths of the final layout (shift mode; the classification uses the
2 ps margin of the routed stages, so links buffered at the tree to 3 ps can
count as padding)::

    ========  ========  =====  ============  =============  =====  =============  =========  ===========  ====  =====  ============  =====  =====================
    end       start     ends   launch clock  capture clock  CRPR   clock to Q/QN  hold time  uncertainty  wire  logic  hold buffers  slack  slack without buffers
    ========  ========  =====  ============  =============  =====  =============  =========  ===========  ====  =====  ============  =====  =====================
    register  port      364    0.0           172.8          0.0    141.7          4.1        8.0          3.0   28.6   35.6          24.1   -11.5
    register  register  17139  154.2         178.1          -12.7  37.5           4.1        8.0          3.6   27.5   0.0           45.4   45.4
    scan      port      16     0.0           175.8          0.0    148.5          5.0        8.0          8.3   25.4   32.3          25.8   -6.5
    scan      register  17623  155.0         177.6          -21.6  32.3           5.3        8.0          0.2   0.2    0.2           18.7   18.5
    sram      register  1050   163.3         145.4          -8.5   35.9           50.0       8.0          14.2  16.4   0.3           35.2   34.9
    ========  ========  =====  ============  =============  =====  =============  =========  ===========  ====  =====  ============  =====  =====================

    ========  ========  ======================  ====================  ===========  ===============  ==============
    end       start     ends with hold buffers  hold buffers on them  needed (<0)  margin (0 to 2)  padding (>= 2)
    ========  ========  ======================  ====================  ===========  ===============  ==============
    register  port      300                     469                   271          3                26
    register  register  17                      17                    1            5                11
    scan      port      12                      16                    11           0                1
    scan      register  223                     223                   117          53               53
    sram      register  6                       6                     1            0                5
    ========  ========  ======================  ====================  ===========  ===============  ==============

    ==============  =====  =================  =======================  =========  ==========================
    scan links      links  with hold buffers  without buffers below 0  mean CRPR  mean slack without buffers
    ==============  =====  =================  =======================  =========  ==========================
    on one leaf     15984  0                  0                        -22.5      19.2
    between leaves  1639   223                117                      -13.1      11.1
    ==============  =====  =================  =======================  =========  ==========================

Sign-off of 7H, and the last two attempts
-----------------------------------------

7H was rebuilt from a clean build folder (the same figures to the last
cell) and signed off in all groups but mutants and faults, without
``--record`` (``signoff run signoff/prc.toml --only`` with every other
group). All passed but the record check, which failed on the cell area
alone (13,151 um2 against the recorded 13,815, outside the 2% band): setup
at SS +23.6 ps, hold at FF +1.4 ps in both modes (an allocation-table scan
link), 107.7 mW. The static drop, though, was 0.40% (2.83 mV on VSS) against
run 5's 0.18% (1.27 mV), within the 1.5% limit but worse, which the release
may not be.

The drop's worst points were the two weight store clock buffers
(``sram_clock_buffer_7`` and ``_8``, ``BUFx6f``), which the legalizer had put
at (80.03, 159.03) and (80.03, 159.30), on neighbouring rows that share one
VSS rail, at the rows' east end beside the weight store. Sign-off's current
file shows why the end matters: the rails reach the M5 straps only where a
strap crosses the row, and the last strap of those rows (x = 79.41) lies
before the buffers; the next (80.76) lies past the rail's end. The two
buffers, which switch the macros' clock pins every cycle, drew their
current along the last 0.9 um of one rail (63 uA through that rail's last
via stack to M5). In run 5 (rebuilt from release 1.0.1 to
see it), the same buffers stood at (78.95, 159.84) and (79.22, 160.38), on
rows that share no rail, and the flow's own drop analysis put run 5's worst
point in the beam search (2.3 mV at SS with default activity, against
3.4 mV at the buffers in 7H). The hold work did not move the buffers'
ideal points, only the cells around them, so where the legalizer put them
was chance.

* 7I: ``flow/cts.tcl`` now gives each SRAM clock buffer the nearest legal
  site that lies 2.7 um (two strap pitches) from its row's ends, fixed
  cells and hard blockages, and 2.7 um from the other SRAM buffers in its
  own and the neighbouring rows, and fixes it there. The flow's drop went
  back to 2.4 mV with its worst point in the beam search, as in run 5. But
  setup fell from +23.8 to +9.0 ps on the lane multipliers
  (``product_iq_high``). The setup repair on global routes had been run
  without a margin: it stops once no end misses 0 ps in its own terms, at
  +20 ps in 7H and +9 ps in 7I. Nothing in 7I had touched those paths, so
  7H's figure was chance too, and a target of no more than 14.2 ps below
  release 1.0 cannot rest on it.
* 7J: the repair on global routes aims at 20 ps of setup
  (``-setup_margin 20`` in ``flow/route.tcl``). Global routing then read
  +32.2 ps; the SLVT recovery took 8,300 of 9,470 SLVT cells back to LVT,
  and the final layout kept +22.2 ps at SS and +2.4 ps at FF in the flow's
  own report, with 3.04% SLVT.

The layout of 7J (run 7)
------------------------

Hold paths of the final layout, shift mode, from the same scripts (2 ps
margin)::

    ========  ========  =====  ============  =============  =====  =============  =========  ===========  ====  =====  ============  =====  =====================
    end       start     ends   launch clock  capture clock  CRPR   clock to Q/QN  hold time  uncertainty  wire  logic  hold buffers  slack  slack without buffers
    ========  ========  =====  ============  =============  =====  =============  =========  ===========  ====  =====  ============  =====  =====================
    register  port      370    0.0           173.0          0.0    144.1          4.4        8.0          2.9   28.8   38.4          28.8   -9.6
    register  register  17133  155.6         179.0          -12.7  37.5           4.1        8.0          3.6   27.3   0.1           45.7   45.7
    scan      port      16     0.0           176.0          0.0    151.3          5.0        8.0          7.9   24.8   32.5          27.5   -5.0
    scan      register  17623  155.8         178.5          -21.7  32.2           5.3        8.0          0.2   0.3    0.2           18.6   18.4
    sram      register  1050   164.3         150.0          -8.7   35.9           50.0       8.0          14.0  16.5   0.3           31.7   31.4
    ========  ========  =====  ============  =============  =====  =============  =========  ===========  ====  =====  ============  =====  =====================

    ========  ========  ======================  ====================  ===========  ===============  ==============
    end       start     ends with hold buffers  hold buffers on them  needed (<0)  margin (0 to 2)  padding (>= 2)
    ========  ========  ======================  ====================  ===========  ===============  ==============
    register  port      299                     470                   281          1                17
    register  register  63                      65                    15           9                39
    scan      port      12                      16                    11           0                1
    scan      register  214                     218                   120          55               39
    sram      register  6                       6                     1            0                5
    ========  ========  ======================  ====================  ===========  ===============  ==============

    ==============  =====  =================  =======================  =========  ==========================
    scan links      links  with hold buffers  without buffers below 0  mean CRPR  mean slack without buffers
    ==============  =====  =================  =======================  =========  ==========================
    on one leaf     15984  0                  0                        -22.5      19.1
    between leaves  1639   214                120                      -13.2      11.1
    ==============  =====  =================  =======================  =========  ==========================

What remains: 470 hold buffers sit behind input ports, where a minimum input
delay of 0 at the mean clock arrival meets registers clocked up to 25 ps
later (this table counts a buffer on every path it lies on, so a buffer
shared by several ends counts more than once; the layout figures count each
cell once: 42 behind ports); 120 scan links between leaves need delay
because the later leaf captures; the others are ends whose slack without
buffers was within the margins, or that the repair padded before the margin
was met at the routed stages (the classification uses the routed stages'
2 ps, while the tree repaired to 3 ps).

Before and after
----------------

Run 5 against run 7 (the layout of 7J). Hold buffers by cause come from
``tests/layout_figures.sh`` on each final database (run 5's from its record);
sign-off figures from a sign-off of each layout (run 5: its own record; run
7: all groups but mutants and faults, with ``--record``); standard-cell
power from the hand-off's power reports at TT, run 5's rebuilt from release
1.0.1 in a clean build folder to the same figures.

.. list-table::
   :header-rows: 1

   * - figure
     - run 5 (release 1.0)
     - run 7 (release 1.1)
     - target
   * - hold buffers at SRAM inputs
     - 953 (76.5 um2)
     - 5 (0.4 um2)
     -
   * - hold buffers on scan links
     - 8,951 (534.2 um2)
     - 234 (16.4 um2)
     - 4,475 or fewer
   * - hold buffers behind input ports
     - 63 (4.8 um2)
     - 42 (3.8 um2)
     -
   * - hold buffers on other register paths
     - 1,376 (87.4 um2)
     - 383 (33.7 um2)
     -
   * - hold buffers, all causes
     - 11,343 (702.9 um2)
     - 664 (54.3 um2)
     - 450 um2 or less
   * - placed cells
     - 88,036
     - 77,404
     -
   * - utilization (cells, taps, macros over core)
     - 73.76%
     - 71.81%
     -
   * - standard-cell area (sign-off)
     - 13,815 um2
     - 13,169 um2
     -
   * - setup slack at SS (sign-off, both modes)
     - +23.3 ps
     - +21.2 ps (functional; shift +544.7)
     - +9.1 ps or more (23.3 less 2% of the period)
   * - hold slack at FF (sign-off)
     - +4.6 ps in both modes
     - +1.3 ps in both modes
     - 0 or more
   * - static IR drop (sign-off, sustained, TT)
     - 0.18% (1.27 mV)
     - 0.17% (1.17 mV, VSS; VDD 0.16%)
     - no worse
   * - SLVT share of cells
     - 6.64%
     - 3.04%
     - no worse
   * - standard-cell power at TT, idle
     - 3.447 mW
     - 3.450 mW
     -
   * - standard-cell power at TT, partial
     - 12.214 mW
     - 12.094 mW
     -
   * - standard-cell power at TT, sustained
     - 42.085 mW
     - 41.529 mW
     -
   * - power ratios, idle and partial over sustained
     - 8.2% and 29.0%
     - 8.3% and 29.1%
     - 15% and 45% at most
   * - block power, sign-off's workload at TT
     - 108.5 mW
     - 107.9 mW
     -
   * - port registers from the mean clock arrival (sign-off, SS)
     - 19.6 ps
     - 28.9 ps
     - 35.45 ps at most
   * - routed wire length (sign-off)
     - 504,349 um
     - 502,099 um
     -

Every target of the release is met. Setup lost 2.1 ps and hold 3.3 ps
against release 1.0, both within the record's band of 14.2 ps; the hold
figure now rests on the routed stages' 2 ps margin instead of the 10 ps that
padded run 5. Idle power stays where it was, since the clock tree and the
registers draw it and the hold buffers did not toggle in idle.

The port register figure rose by 9.3 ps. Its worst register
(``u_coef_store.held_q[18]``, behind a clock gate on the net that the
coefficient and channel stores' clock buffers climbed to) has its clock
11.9 ps later than in 7H (318.5 against 306.6 ps at SS), while the mean
moved by 2.6 ps. The cause was not found. The site rule puts the buffers
on the coefficient macros' ideal points, which lie inside a macro, at the
nearest site 2.7 um clear of it, and a trial (7K) that let them stand by
tap cells and other SRAM buffers two rows away moved them by 0.1 um only;
it was stopped after the tree stage and not taken further. The figure
stays within its limit of 35.45 ps.

The record check's figures were compared with run 5's before ``--record``
renewed them: the cell area moved by 4.7% (outside the 2% band); setup
slack (-2.1 ps), hold slack (-3.3 ps), power (-0.5%) and wire length
(-0.4%) stayed within their bands; the bench, synthesis, area of die and
core, and the exception figures did not move.

Sign-off of run 7
-----------------

Run 7 is one ``make signoff`` call in a clean checkout of commit ea18184
(the flow of commit a3a8ed8 and the renewed ``runs/signoff.csv``) with an
empty build folder: synthesis, the layout to GDS, the hand-off and its
power reports, the whole sign-off and the own checks, in 51 minutes, exit 0.
Its final DEF is byte-identical to the one that the record run above was
made on, and to CI's of the next commit. The sign-off's summary lines::

    PASS  lock         3 of 3 items passed
    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  structure    6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  crossings    8 of 8 items passed
    PASS  coverage     6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        39 of 39 items passed
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  goals        2 of 2 items passed
    PASS  faults       10 of 10 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS prc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Items behind the figures above::

    setup/func/SS   0.021227 ns, ant_tready to u_precoder.u_output_stage.ant_tuser[2]$_SDFFE_PP0P_/D
    hold/func/FF    0.001307 ns, u_precoder.u_layer_buffer.bank_address[2][4]$_DFF_P_/QN
                    to u_precoder.u_layer_buffer.g_bank[2].u_bank.u_macro/addr_in[4]
    hold/shift/FF   0.001307 ns, the same path
    port_skew/func/SS/clk  0.028929 ns (at most 0.03545), u_coef_store.held_q[18]$_SDFFE_PP0P_/CLK
    drop/VDD        0.15929 % (at most 1.5), 1.11 mV at clkbuf_leaf_1_clk
    drop/VSS        0.16757 % (at most 1.5), 1.17 mV at rebuffer652
    mutants all     29 of 30 caught; control 19 of 20 caught (2 others proved equivalent)

The two survivors are those of release 1.0.1 (the channel store's slot grant,
which the ports cannot reach, and ``sum_valid`` of lane 6 held at 1, which
only ``tests/lane_gates.sh`` catches). The RTL check notes 1,803 of 54,383
compare points resting on 20,000 random cycles (1,798 in run 6). The own
checks that ``make signoff`` runs after the sign-off passed: floorplan and
scan checks on the final database (37 of 37), scan shift (16 of 16 chains
intact), four-state outputs, the lane clock gates, the layout figures
(SLVT 3.04%, latency 19), the bench at 4 and 6 lanes, the 273-PRB slot at 8
lanes and the abstract check; the power ratio check ran with the hand-off's
power reports (8.3% and 29.1%).

The release run, ``signoff run signoff/prc.toml --release`` on the same
layout in the same checkout, with its reports outside the project, took
41 minutes::

    PASS  mutants      2 of 2 items passed
    PASS  faults       11 of 11 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS prc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with every other group passing as in the run above. Each of the eleven
faults failed its check (the lane clock gates held open at release among
them).

What was not run
----------------

* The attempts 7A to 7G were judged by the flow's reports, the layout
  figures and the hold path tables; only 7G (stopped at equivalence) and
  7H (all groups but mutants and faults) went through sign-off. Their
  build folders were not kept.
* The paths behind the rise of the port register figure (19.6 to 28.9 ps)
  and of the clock-to-output arcs (up to 35.2 ps at SS on
  ``ring_out_addr``) were not read.
* The hold path tables of 7J are of shift mode at FF only. In run 5 the
  two modes gave equal slack at 36,135 of 36,192 ends; for 7J the
  functional table was not written, and sign-off's hold slack at FF is the
  same in both modes.
* Run 5's power reports, abstract figures and flow drop analysis used here
  come from release 1.0.1 rebuilt in a clean build folder; its sign-off
  figures come from its own record.
