Run 1: trial synthesis
======================

The first synthesis of the whole RTL at eight lanes, at SS with the
functional constraints and LVT and SLVT cells, gave 73,615 cells (17,480
registers) and 21,601 um2 including the 10,534 um2 of macros. That is within
1% of the planned 73,000 cells and well under the size bar of 109,500, so
``LANES`` stays at 8, which comes nearest the planned 85,000 placed cells.

.. list-table:: Cells by unit (run 1)
   :header-rows: 1

   * - unit
     - cells
     - plan
   * - 8 lanes (``u_precoder/g_lane[*]``)
     - 34,297
     - 36,000
   * - rest of the precoder (layer buffer, sequencer, tables, loader, output stage)
     - 15,725
     - 11,000
   * - beam search
     - 10,609
     - 7,000
   * - combiner
     - 6,731
     - 7,000 with the loader
   * - CSI intake, coefficient and channel stores
     - 4,172
     - 3,000
   * - control, reset synchronizers, top
     - 2,081
     - 3,500
   * - total
     - 73,615
     - 67,500

The output stage is larger than planned because of its six-beat store and
read selection, and the beam search because it keeps eight beam sums and the
powers of both polarizations in registers.

Timing
------

An earlier synthesis of the same day, with a stand-in for the beam search,
missed the clock by 367 ps. Two port paths caused it: ``ant_tdata`` left
through the FIFO's read selection, with only 354 ps after the 355 ps output
budget, and ``csi_tready`` was decoded from the reset tree. Because the clock
was out of reach, synthesis relaxed every other path as well. With the
antenna ports and ``csi_tready`` driven from flops, run 1 reports these worst
paths by its own estimate (ideal clocks, wires by fan-out)::

    u_combiner       -121.8  product4[34] -> ws_wr_data[1]   rounding and saturation after the normalization product
    u_precoder       -107.3  layer_tvalid -> u_layer_buffer/ready
    u_beam_search    -102.3  best_mask[0] -> square_operand[19]

The lane multiply had been the limit before (-432 ps, a full 16x16 product
in one stage); it is now split into 16x8 partial products over two stages.

Fixes that followed: ``layer_tvalid`` was kept out of adders and compares
ahead of its register, and the combiner and beam search paths were given one
more pipeline stage each (runs 3 on).
