Run 2: first layout to GDS
==========================

The netlist of run 1 went through every stage of the flow (floorplan, power
grid, scan, placement, clock tree, routing, ECO, fill and GDS merge) in
about seven minutes at four threads. Detailed routing ended with no
violation.

.. list-table:: Timing by stage (run 2; setup at SS, hold at FF, functional mode)
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - parasitics
   * - placement
     - -59
     - -2,367
     - -15
     - placement estimate, ideal clocks
   * - clock tree
     - -49
     - -5,828
     - +1.2
     - placement estimate
   * - detailed route
     - -29.7
     - -793
     - -0.5
     - extracted
   * - ECO
     - -28.2
     - -790
     - +6.8
     - extracted

The remaining setup misses are depth in the RTL, not placement::

    u_beam_search.square_operand[19]          -28.2   beam search squarer operand
    u_beam_search.square_operand[18]          -25.6
    u_precoder.g_lane[6].u_lane.product_qi_high[23]   -15.1   lane partial product
    u_combiner.product4[33]                   -14.1   normalization product

The cell area grew from 11,281 um2 at the floorplan to 14,111 um2 (utilization
74% with the macros) through scan flops, the clock trees and about 8,900
hold buffers (5,900 in functional mode and 3,000 more in shift). Most hold
buffers sit at the SRAM inputs, whose models ask 50 ps of hold at every
corner, and behind the ``layer_*`` inputs, whose minimum input delay is 0.

Two layout faults were found and fixed on the way. The SRAM pins are M4
shapes at a 0.288 um pitch, and the router found no access to them unless
the macro's y lay on a 2.16 um step, so the core height, the margin and
every macro y are now multiples of it. Rows of 5 um between the weight store
and the layer buffer were removed by abutting them.

The flow's static drop estimate, at SS with default activity (174 mW), was
6.8 mV on VDD and 7.1 mV on VSS, 1.1% of 0.63 V against the block's 1.5%.
Sign-off's own drop check was not run on this layout.

Fix that followed: the beam search's squarer and multiply, the lane
products and the combiner's normalization product each got a further
stage or a balanced split in the RTL (run 3).
