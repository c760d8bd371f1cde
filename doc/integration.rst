Integration notes
=================

``prc`` is delivered as a hard macro with the views that ``make handoff``
gathers in ``build/prc/handoff/``: the GDS, the abstract LEF, Liberty
timing views at SS and FF, the routed netlist, its parasitics and the two
constraint files. The modem carries two instances, one per carrier, and
each needs its own ``ring_station_id``.

Abstract and supplies
---------------------

The block is 212.112 x 164.160 um. Signal pins lie on the edges that the
data flow gives them: ``layer_*`` and ``csi_*`` on the west, ``ant_*`` on the
east, the ring, clocks, resets and ``ring_station_id`` on the south with
``clk`` at the centre, and the scan ports on the north. Nothing of the block
lies above M7. VDD and VSS are the block's vertical M7 straps, at a 5.4 um
pitch, and the top joins them from its M8 and M9 grid. The block was held to
1.5% of static drop fed at its M7 pins, so the top's grid has the other
1.5% of the 3% rail budget.

Timing views
------------

Each Liberty view was written in a session with its corner alone, from the
functional constraints without the input driving cells, so that the
driving cell is not counted into every arc. The port budgets assume the
clock's mean arrival at the block's registers: inputs may arrive up to the
budget after the clock at the block's pins, and outputs are valid that long
before the next edge at the neighbour.

.. list-table::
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
   * - every port in shift mode
     - both, 100 MHz
     - 3 ns

``rst_n`` and ``ring_rst_n`` are asynchronous: each is released inside the
block through its own synchronizer. ``ring_station_id`` is read in the
``ring_clk`` domain and should be a static strap. ``test_mode`` must be low
and ``scan_en`` low in functional operation.

Test
----

The block has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``: chains 0
to 14 on ``clk`` (1,161 or 1,162 flops each) and chain 15 on ``ring_clk``
(218 flops). The scan flops have only an inverted output, so each flop
passes its bit on inverted, and a chain of odd length delivers its data
inverted. ``build/prc/scan_chains.txt`` lists each chain's flops in order. In shift mode both clocks run at 100 MHz with
``scan_en`` and ``test_mode`` high.

Estimates
---------

The SRAM macros of the kit have a typical timing view only and no power
model, so their timing at SS and FF carries a 10% derate, and the power
figures add an estimated 4.0 mW per 256x128 and 2.5 mW per 256x64 macro.
Every figure that rests on them is an estimate.
