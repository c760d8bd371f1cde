Integration notes
=================

``prc`` is delivered as a hard macro with the views that each part's
hand-off target gathers (``make wide-handoff`` for the 1.41 GHz part in
``build/prc_wide/handoff/``): the GDS, the abstract LEF, Liberty timing
views at SS and FF, the routed netlist, its parasitics, the two
constraint files and a power report for each workload. The modem carries
two instances, one per carrier, and each needs its own
``ring_station_id``. The sections from Hand-off files on give figures of
run 7, the layout of release 1.1 (see ``runs/``), and of ``make
abstract-check`` on its hand-off; the release sections give each later
release's own.

Releases 1.3, 2.3 and 3.1, the combination index
-------------------------------------------------

Releases 1.3, 2.3 and 3.1 decode the beam combination index of a UE report
as ``i1,2`` of the Type II codebook (3GPP TS 38.214, section 5.2.2.2.3),
so the block now weights the beams that the UE reported. A modem that
mapped indices to suit an earlier release must stop for these releases.
``ID`` keeps each part's value, so the release must be known from the
delivery. Nothing else of the function, the ports or the port budgets
changes. Each part was laid out anew in run 13 (``make wide-handoff``,
``grade-handoff`` and ``tall-handoff`` gather the views in
``build/prc_wide/handoff/``, ``build/prc_1500/handoff/`` and
``build/prc_tall/handoff/``):

* Release 1.3's abstract without obstructions equals release 1.1's, and
  so release 1.2's (``make wide-lef``), and release 2.3's equals release
  1.3's (``make grade-lef``). Release 3.1's ports, pins, pin order and
  outline equal release 3.0's (sign-off's frozen check against release
  3.0's floorplan).
* The views differ from the earlier releases' by the new placement and
  clock trees. ``make abstract-check`` at SS (FF in parentheses) gives:

  .. list-table::
     :header-rows: 1

     * - figure
       - release 1.3
       - release 2.3
       - release 3.1
     * - ``clk`` minimum period (ps)
       - 687.0 (404.9)
       - 644.5 (382.1)
       - 686.2 (402.2)
     * - ``clk`` insertion, min / mean / max (ps)
       - 200.5 / 293.6 / 356.1
       - 188.2 / 295.8 / 334.3
       - 227.4 / 335.9 / 382.6
     * - ``ring_clk`` insertion, min / mean / max (ps)
       - 131.3 / 142.3 / 153.6
       - 133.2 / 144.1 / 155.8
       - 114.1 / 124.2 / 134.7
     * - views against the block, worst difference (ps)
       - 1.07 (0.77)
       - 0.66 (0.48)
       - 0.59 (0.40)

* Standard-cell power at TT (hand-off power reports) is 3.57 mW idle,
  12.19 mW partial and 41.56 mW sustained for release 1.3 (8.6% and 29.3%
  of sustained), 4.92, 14.24 and 46.06 mW for release 2.3 (10.7% and
  30.9%), and 4.20, 12.72 and 41.67 mW for release 3.1 (10.1% and 30.5%).
  Sign-off's static drop is 0.237%, 0.197% and 0.167%.

Release 3.0, the tall part
--------------------------

Release 3.0 is release 1.2's function for a column of the modem about
164 um wide, between the modulation mapper on the west and the IFFT on the
east. Its clock, ports, port budgets and pin sides are release 1.2's, so
the modem's netlist binds either part, but its outline, pin places,
supply straps and timing views are its own. ``make tall-handoff`` gathers
its views in ``build/prc_tall/handoff/``, and release 3.1 keeps its
pins.

.. list-table:: The tall part against release 1.2
   :header-rows: 1

   * - item
     - release 1.2
     - release 3.0
   * - die
     - 212.112 x 164.160 um
     - 164.160 x 211.680 um
   * - ``ID``
     - 0x50524301
     - 0x50524303
   * - ``layer_*`` and ``csi_*``, west
     - y 87.2 to 117.8 um
     - y 87.2 to 165.3 um
   * - ``ant_*``, east
     - y 1.0 to 163.2 um
     - y 1.0 to 210.7 um
   * - ``ring_*``, ``rst_n``, south; ``clk`` at the centre
     - x 98.5 to 211.1 um; ``clk`` at 106.06 um
     - x 98.5 to 163.2 um; ``clk`` at 82.08 um
   * - ``scan_*``, ``test_mode``, north
     - x 146.1 to 211.1 um
     - x 98.5 to 163.2 um
   * - VDD and VSS straps on M7 (0.544 um at 5.4 um)
     - 38 and 39, vertical
     - 30 and 30, vertical

Firmware tells the tall part by bits 7:0 of ``ID`` (0x03). Two instances
stand one above the other in the column, each with ``layer_*`` and ``csi_*``
facing west and ``ant_*`` east, and ``make tall-checks`` places them so in an
empty top with the M8 and M9 grid (``abstract_pair`` of the part's
settings). For the top, against release 1.2 (``make abstract-check`` on
both hand-offs, run 12, SS with FF in parentheses):

* The views' minimum period of ``clk`` is 686.3 ps (404.2), against 686.8
  (400.2). The register tree's insertion is 176.8 to 320.1 ps with a mean
  of 257.1 ps (108.8 to 188.6), against 144.1 to 313.5 ps.
* The output stage's registers stand beside their pins, so the
  clock-to-output arcs of ``ant_tdata`` are 42.1 ps shorter (471.8 ps) and
  those of ``ant_tuser`` and ``ant_tlast`` 38 to 40 ps shorter;
  ``ant_tvalid`` is unchanged (534.0 ps). ``layer_tready`` leaves 8.8 ps
  later (544.4 ps) and ``csi_tready`` 24.4 ps later (554.6 ps). The setup
  arcs of ``csi_tvalid`` and ``csi_tdata`` are 30 to 37 ps larger and that
  of ``layer_tdata`` 24.5 ps larger, because the west stretch is 2.5 times
  as long; ``ant_tready``'s is 12.0 ps smaller.
* The ring station lies farther from its south pins: the setup arcs of the
  ring inputs grow by 55 to 110 ps (``ring_in_addr`` 581.7 ps) and
  ``ring_out_data`` leaves 83.4 ps earlier, against budgets of 3.6 ns.
  ``ring_clk``'s minimum period is 505.7 ps (540.6).

Releases 2.1 and 2.2, the grade with spare cells
------------------------------------------------

Release 2.1 is the grade laid out anew with 94 groups of spare cells, and
release 2.2 is release 2.1 with its ``ID`` changed in metal alone. Both
keep release 1.2's outline, pins, supply pins and port budgets, and their
abstracts without obstructions equal release 1.2's (``make grade-lef``,
``make metal-lef``). At commit d0a97ec ``make metal-handoff`` gathers
release 2.2's views in ``build/prc_1500_metal/handoff/``.

.. list-table:: ``ID`` by part
   :header-rows: 1

   * - part
     - releases
     - ``ID``
   * - 1.41 GHz
     - 1.0 to 1.2
     - 0x50524301
   * - 1.5 GHz grade
     - 2.0 and 2.1
     - 0x50524301 (known error)
   * - 1.5 GHz grade
     - 2.2
     - 0x50524302

Firmware can tell the parts apart by bits 7:0 of ``ID`` from release 2.2
on; a grade of release 2.0 or 2.1 cannot be told from the 1.41 GHz part by
``ID``. For the top, against release 2.0 (``make abstract-check`` at SS):

* The views' minimum period of ``clk`` is 643.2 ps at SS (release 2.0:
  643.4), and the register tree's insertion is 171.1 to 359.7 ps (170.0 to
  319.9), since tree nodes above late port registers climbed a level.
* ``ring_clk``'s smallest insertion is 55.0 ps (133.0), which belongs to
  two spare flops on a tree of their own that drive nothing; the ring
  registers' insertion is as before. ``ring_out_valid`` leaves at 462.7 ps
  (550.7) and ``ring_out_data`` at 422.2 ps.
* In release 2.2 the setup arcs of ``ring_in_addr`` and ``ring_in_valid``
  are 46.4 and 44.6 ps longer than in release 2.1 (501.2 and 422.4 ps at
  SS), as the ring inputs reach the changed ``ID`` bits through two spare
  gates; the ring budget is 3.6 ns.
* Standard-cell power at TT is 4.63 mW idle, 14.10 mW partial and 46.57 mW
  sustained (10.0% and 30.3% of sustained); the spare groups and their
  clock trees add 0.65 mW when idle. Sign-off's static drop is 0.219%
  (1.53 mV).

Release 2.0, the 1.5 GHz grade
------------------------------

Release 2.0 is a second part for the same place: release 1.2's function,
outline, signal pins, supply pins and port budgets, with ``clk`` at 666 ps.
At commit 048d4fa ``make grade-handoff`` gathers its views in
``build/prc_1500/handoff/``, and release 1.2's stay in
``build/prc_eco/handoff/``. The abstract without
obstructions equals release 1.2's (``make grade-lef``), so either part drops
into the same placement and grid. For the top:

* ``clk`` runs at 666 ps. The grade's constraints (``prc_func.sdc`` of its
  hand-off) are release 1.2's with that period, and the bound on ``rst_n``
  is 381 ps (the period less its 285 ps budget). ``ring_clk`` and every
  port budget keep their values.
* The views' minimum period of ``clk`` is 643.4 ps at SS and 377.7 ps at FF
  (release 1.2: 686.8 and 400.2). The register tree's insertion is 169.9 to
  319.9 ps at SS (144.1 to 313.5), and the mean arrival at the registers is
  304 ps (sign-off, SS).
* Because the output stage's registers stand beside their pins, the
  clock-to-output arcs of ``ant_*`` are 33 to 47 ps shorter at SS (at most
  474.0 ps on ``ant_tdata`` and 499.9 ps on ``ant_tvalid``). ``layer_tready``
  leaves 35.5 ps later (571.1 ps) and ``csi_tready`` at about the same time
  (531.0 ps). The setup arcs of the inputs are 11 to 45 ps more negative
  and their hold arcs up to 42 ps larger, as the tree's minimum insertion
  rose. On the ring, ``ring_out_valid`` leaves 136.7 ps later (550.7 ps)
  against a budget of 3.6 ns, and ``ring_clk``'s minimum period is 567.8 ps.
  Every figure is from ``make abstract-check`` on the two hand-offs at SS.
* Standard-cell power at TT is 3.98 mW idle, 13.23 mW partial and 45.11 mW
  sustained (8.8% and 29.3% of sustained), the SRAMs' view 37.5 mW and
  their read estimate 33.5 mW (4.26 mW per 256x128 and 2.66 mW per 256x64
  at 666 ps), 116.2 mW for the block in the sustained workload
  (release 1.2: 108.35 mW). Sign-off's static drop is 0.16% (1.11 mV).

Release 1.2
-----------

Release 1.2 changes what a status read returns after a reset (Interface
and behaviour, section Status reads after a reset) by an ECO on release
1.1's routed layout, and at commit d0a97ec ``make eco-handoff`` gathers
its views in ``build/prc_eco/handoff/``. For the top:

* Status reads (0x010 to 0x014) return 0 from the first ``ring_clk`` cycle
  after a ring reset until the counts arrive, by cycle 20, and never an
  undefined value once both resets have acted after power-up. Both resets
  must be applied with their clocks running before either is released.
* The LEF keeps the outline, the signal pins and the supply pins of release
  1.1 (``make eco-checks`` compares the LEF without its obstructions). Only
  obstruction shapes differ where the ECO's wires run, in 373 lines of the
  diff.
* Of the 900 arcs of each timing view, the clock-to-output arc of
  ``ring_out_valid``, which passes the ring reset, rose from 630.7 to 646.6
  ps at SS and from 331.3 to 339.3 ps at FF, and the minimum period of
  ``ring_clk`` from 515.5 to 540.6 ps at SS and from 285.0 to 297.8 ps at
  FF. No other arc moved by more than 2.0 ps (``ring_out_data[6]``, 2.0 ps
  earlier at SS). The port budgets of the ring are 3.6 ns.
* The four new registers sit on existing leaves of the two trees. The mean
  clock arrival of the registers moved by 0.2 ps at most (``ring_clk`` at
  SS, 170.9 to 171.1 ps), and the supplies and pins are release 1.1's.

Hand-off files
--------------

``make handoff`` writes these files in ``build/prc/handoff/``, and the three
parts write the same set in their own build folders (``make
wide-handoff``, ``grade-handoff`` and ``tall-handoff``).

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``prc.gds``
     - the layout with the cells' GDS merged in. The SRAMs, which have no
       layout in the kit, stay empty cells.
   * - ``prc.lef``
     - the abstract, with pins on M4 to M6 at the edges and VDD and VSS on M7
   * - ``prc_slow.lib``, ``prc_fast.lib``
     - timing views at SS and FF, each written with its corner alone
   * - ``prc.v``, ``prc.spef``
     - the routed netlist and its extracted parasitics
   * - ``prc_func.sdc``, ``prc_shift.sdc``
     - the constraints of the functional and shift modes
   * - ``power_idle.rpt``, ``power_partial.rpt``, ``power_sustained.rpt``
     - power at TT for each workload, by group, with the SRAM estimate

Abstract and supplies
---------------------

The block is 212.112 x 164.160 um, and nothing of it lies above M7. VDD and
VSS are 38 and 39 vertical M7 straps, 0.544 um wide at a 5.4 um pitch, and
the top joins them from its M8 and M9 grid. The 3% static drop budget of
each rail is split between the levels: 1.5% inside the block, fed at its M7
pins, and 1.5% for the top's grid from the bumps to those pins. The block
drops 0.17% (1.17 mV, VSS; VDD 0.16%) at TT in the sustained workload
(sign-off, run 7).

Pins
----

Every signal pin is one shape at the die edge, 0.069 um (M6) or 0.084 um (M4
and M5) deep, centred on a track of its layer's platform track plan (M4 and
M5 at a 0.048 um pitch from 0.012 um, M6 at 0.064 um from 0.016 um). An
instance placed at a multiple of 8.64 um in x and y keeps them on the top's
tracks. Positions are measured from the block's lower-left corner, along y on
the west and east edges and along x on the south and north edges.

.. list-table:: Signal pins by interface
   :header-rows: 1

   * - ports
     - pins
     - edge
     - layers
     - from (um)
     - to (um)
   * - ``layer_*``
     - 140
     - west
     - M4 (80), M6 (60)
     - 87.184
     - 107.536
   * - ``csi_*``
     - 67
     - west
     - M4 (42), M6 (25)
     - 106.768
     - 117.776
   * - ``ant_*``
     - 268
     - east
     - M4 (151), M6 (117)
     - 13.072
     - 108.732
   * - ``ring_in_*``
     - 51
     - south
     - M5
     - 98.460
     - 106.812
   * - ``ring_out_*``
     - 51
     - south
     - M5
     - 101.532
     - 108.348
   * - ``ring_station_id``
     - 4
     - south
     - M5
     - 108.540
     - 108.828
   * - ``clk``
     - 1
     - south
     - M5
     - 106.044
     - 106.044
   * - ``ring_clk``
     - 1
     - south
     - M5
     - 106.620
     - 106.620
   * - ``rst_n``, ``ring_rst_n``
     - 2
     - south
     - M5
     - 108.444
     - 108.924
   * - ``scan_in``, ``scan_out``
     - 32
     - north
     - M5
     - 146.364
     - 211.068
   * - ``scan_en``, ``test_mode``
     - 2
     - north
     - M5
     - 146.172
     - 146.268

``clk`` lies within one M5 track of the south edge's centre (106.056 um). VDD
and VSS are 38 and 39 vertical M7 shapes, 0.544 um wide at a 5.4 um pitch,
from y 2.151 um to 162.009 um (VDD) and 162.117 um (VSS).

Clocks
------

The top balances its tree to the block's insertion delay, the delay from
the ``clk`` or ``ring_clk`` pin to the clock pins of the block's registers
and SRAMs. The figures below start from an ideal edge at the pin, with no
driving cell, as the timing views do, so the top adds the delay of its own
last buffer into the pin. They are from the routed block with its extracted
parasitics, one corner loaded in each session, with the block's derate of
0.95 early and 1.05 late. The earliest arrival is at an SRAM, which the tree
clocks ahead of the registers. The mean is over the rising-edge registers,
from which the port budgets count.

.. list-table:: Insertion delay at the block's clock pins, run 7 (ps)
   :header-rows: 1

   * - clock
     - corner
     - earliest
     - mean
     - latest
   * - ``clk``
     - SS
     - 144.1
     - 263.8
     - 313.5
   * - ``clk``
     - FF
     - 91.0
     - 158.2
     - 189.0
   * - ``ring_clk``
     - SS
     - 135.8
     - 146.8
     - 158.5
   * - ``ring_clk``
     - FF
     - 81.6
     - 89.6
     - 96.9

The earliest ``clk`` arrival is at a weight store macro. Release 1.1
takes the weight stores' clock from two and three buffer levels further up
the tree than release 1.0 did, and that of the other seven SRAMs from one
level further up, so that the SRAMs' 50 ps input hold time needs no delay
cells. In run 5 the earliest arrival was 228.4 ps at SS and 134.0 ps at FF,
the mean 258.8 ps and the latest 299.4 ps at SS.

The layout figures of ``tests/layout_figures.sh``
(``clock_insertion_bufx4_*``) time the same pins with the functional
constraints as written, which drive every input, the clock ports included,
from a ``BUFx4_ASAP7_75t_L``. Their insertion delay therefore counts that
buffer's delay into the pin and its slower edge, and is 22 to 26 ps longer
at SS and 9 to 10 ps longer at FF. Both sets below come from the final
database of run 7: the first as ``make abstract-check`` prints it
(``clk_insertion_slow_ps`` and the like), the second from
``tests/layout_figures.sh``. On run 5's database, loading one corner or
both in a session changed neither; that was not timed again on run 7.

.. list-table:: Insertion delay with and without the input driving cell, run 7 (ps)
   :header-rows: 1

   * - clock
     - corner
     - from the pin
     - from a BUFx4 at the pin
   * - ``clk``
     - SS
     - 144.1 to 313.5
     - 167.5 to 339.6
   * - ``clk``
     - FF
     - 91.0 to 189.0
     - 100.3 to 199.3
   * - ``ring_clk``
     - SS
     - 135.8 to 158.5
     - 157.4 to 182.9
   * - ``ring_clk``
     - FF
     - 81.6 to 96.9
     - 90.4 to 106.8

Timing views
------------

``prc_slow.lib`` (SS, 0.63 V, 100 C) and ``prc_fast.lib`` (FF, 0.77 V,
0 C) are each written in a session that loads its own corner alone, from
the functional constraints without the input driving cells. A session that
also loaded the slow corner gave the fast view the slow corner's minimum
period, and nothing else in the view showed it. The views describe
functional mode only.

The port budgets assume the clock's mean arrival at the block's registers:
inputs may arrive up to the budget after the clock at the block's pins, and
outputs are valid that long before the next edge at the neighbour.

.. list-table:: Port budgets
   :header-rows: 1

   * - interface
     - clock
     - budget
   * - ``layer_*``
     - ``clk``
     - 285 ps, both directions
   * - ``ant_*``
     - ``clk``
     - 355 ps, both directions
   * - ``csi_*``
     - ``clk``
     - 320 ps, both directions
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 3.6 ns
   * - resets, strap and scan ports
     - ``clk`` or ``ring_clk``
     - 285 ps
   * - every port in shift mode
     - both, 100 MHz
     - 3 ns

* The setup and hold arcs carry the block's derate. The clock-to-output
  arcs and the clock tree delays do not, and the top must apply the
  block's derate to them, as it does to its own cells.
* No view contains clock uncertainty. The top adds its own.
* ``rst_n`` and ``ring_rst_n`` have a recovery arc for their release and no
  arc for their assertion, which is asynchronous. The block's own bound on
  each, 424 ps for ``rst_n`` and 7,715 ps for ``ring_rst_n`` to the clear
  pins of its synchronizer, is not in the views.
* ``scan_en`` and ``test_mode`` have no arc, because the functional
  constraints hold them low by case analysis. Shift-mode timing has no view.
* The minimum periods at SS are 686.8 ps (``clk``) and 515.5 ps
  (``ring_clk``), against 692.6 and 514.7 ps in run 5.

The clock-to-output arcs of the views, from an ideal edge at the clock pin
to the output pin, lie within the ranges below (run 7, as ``make
abstract-check`` compares them with the block's own timing).

.. list-table:: Clock-to-output in the timing views, run 7 (ps)
   :header-rows: 1

   * - outputs
     - clock
     - SS
     - FF
   * - ``ant_tdata``, ``ant_tuser``, ``ant_tlast``, ``ant_tvalid``
     - ``clk``
     - 384.0 to 533.0
     - 219.5 to 295.5
   * - ``layer_tready``
     - ``clk``
     - 424.5 to 535.6
     - 238.8 to 301.6
   * - ``csi_tready``
     - ``clk``
     - 401.4 to 530.2
     - 228.5 to 295.6
   * - ``ring_out_*``
     - ``ring_clk``
     - 246.3 to 442.5
     - 140.7 to 234.2

Each output still meets its budget with the block's derate (sign-off's
output setup slack at SS is positive in both modes). Against run 5, rebuilt
from release 1.0.1 and checked the same way, the latest arcs at SS rose by
2.5 ps (``layer_tready``), 8.4 ps (``csi_tready``), 4.6 to 20.6 ps
(``ant_*``) and up to 35.2 ps (``ring_out_addr``, 301.6 to 336.8 ps; 21.6 ps
on ``ring_out_data``). The paths behind the rises were not read for this
release.

Reset and configuration
-----------------------

Each reset is asserted asynchronously and released through a two-flop
synchronizer of its own clock, so the logic leaves reset on the second
rising edge after the input rises. ``test_mode`` must be low and
``scan_en`` low in functional operation. A start-up runs as follows:

#. Hold ``rst_n`` and ``ring_rst_n`` low with both clocks running, and
   ``ring_station_id`` at its final value.
#. Release ``ring_rst_n``. From the first ``ring_clk`` cycle after the
   release, the ring station accepts packets.
#. Write the configuration registers over the ring and request an apply
   (see the interface document, section Configuration).
#. Release ``rst_n``. The compute domain requests the held configuration
   and starts no slot before the copy has arrived. ``layer_tready``,
   ``csi_tready`` and ``ant_tvalid`` stay low until the reset ends.
#. Send the slot allocations and the CSI messages, then the layer stream.

Either reset may be given alone at any time. A compute reset empties the
pipeline and clears the status counters but keeps the configuration. A ring
reset returns the configuration registers to their defaults and leaves the
compute domain running on its shadow copy until the next apply.

Test
----

The block has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``: chains 0
to 14 on ``clk`` (1,161 or 1,162 flops each) and chain 15 on ``ring_clk``
(218 flops). In shift mode both clocks run at 100 MHz with ``scan_en`` and
``test_mode`` high. ``test_mode`` also passes ``rst_n`` and ``ring_rst_n``
straight to the logic they reset. The scan flops have only an inverted
output, so each flop passes its bit on inverted, and a chain of odd length
delivers its data inverted. ``build/prc/scan_chains.txt`` lists each
chain's flops in order from ``scan_in``.

Power
-----

The hand-off's power reports give each workload's power at TT from the
routed netlist with its extracted parasitics and the activity of 46,001
cycles of the workload's window. The specification explains why the 40-PRB
window stands for the 273-PRB carrier.

.. list-table:: Power at TT, run 7 (mW)
   :header-rows: 1

   * - workload
     - clock tree
     - registers
     - combinational
     - standard cells
     - SRAM view
     - SRAM read estimate
     - block
   * - idle
     - 2.17
     - 1.19
     - 0.10
     - 3.45
     - 35.31
     - 31.50
     - 70.26
   * - partial
     - 3.34
     - 3.96
     - 4.79
     - 12.09
     - 35.31
     - 31.50
     - 78.90
   * - sustained
     - 6.77
     - 13.34
     - 21.42
     - 41.53
     - 35.32
     - 31.50
     - 108.35

Leakage is included in each group (0.16 to 0.17 mW of standard cells in
all). Standard-cell power in idle is 8.3% and in partial 29.1% of
sustained, against the specification's 15% and 45%. Against run 5 (rebuilt
from release 1.0.1, the same reports) the standard cells take 0.56 mW (1.3%)
less in the sustained workload, 0.58 mW of it in the combinational group,
where the hold buffers are counted, and 0.12 mW less in the partial one;
idle stays at 3.45 mW.

Abstract check
--------------

``make abstract-check`` runs after ``make handoff`` and takes about half a
minute. It reads the hand-off's LEF and both views into an empty top that
places two instances side by side at multiples of 8.64 um, builds a grid of
1.6 um straps on M8 (10.8 um pitch) and M9 (21.6 um pitch) joined to the
blocks' M7 pins, and times both instances at SS and FF. It compares them
with the block's own timing of the same port paths on the routed database
and its SPEF, one corner a session.

.. list-table:: Abstract check of the run 7 hand-off
   :header-rows: 1

   * - item
     - result
   * - LEF pins and directions against the routed netlist's ports
     - 619 equal
   * - ports against the interface table
     - 33 names equal in width and direction
   * - pins on their planned edge and layer, centred on a track
     - 619 of 619
   * - supply shapes with a via from the top's M8
     - VDD 38 of 38 and VSS 39 of 39 in each instance
   * - top grid connectivity
     - VDD and VSS each connected
   * - ports with an arc in each view
     - every timed port, and none on ``scan_en`` and ``test_mode``
   * - largest difference between view and block
     - 0.47 ps at SS, 0.46 ps at FF (tolerance 3 ps)

The tolerance of 3 ps lies well above the interpolation between table
points and the derating of whole arcs at the top, and well below the errors
that the check is meant to find: a missing derate moves a clock-to-output
arc by 5%, and a view of the other corner moves it by over 100 ps. A fast
view written with both corners loaded, a fast view that carries the slow
corner's timing, a pin moved 12 um in from its edge and a VDD shape that no
M8 strap crosses each made the check fail. The check does not run DRC on
its own top grid, and does not hold pins to the exact spans of the
floorplan's pin regions.

Estimates
---------

The SRAM macros have a typical view only. Their timing at SS and FF carries
a 10% derate in the block's constraints, and their power is the view's own
figure at TT (35.3 mW for the nine) plus the specification's read estimate
of 4.0 mW per 256x128 and 2.5 mW per 256x64 macro, which is not scaled by
how often a macro is enabled. Every figure that rests on them is an
estimate: SRAM path timing, the block's power and its static drop.
