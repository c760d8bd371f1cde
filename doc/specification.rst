Sinuous-PRC block specification
===============================

Sinuous-PRC (``prc``) is the downlink Type II precoder, with beam selection,
of a small-cell base station modem. The modem carries one instance per
100 MHz carrier. Each instance forms 16-port antenna weights for every user,
from its own beam search over a sounded channel or from the user's Type II
reports, and applies them to every resource element (RE) of its carrier. It
is one flat ASAP7 hard macro with nine SRAMs, clocked at 1.41 GHz (709 ps at
SS, 0.63 V, 100 C).

What is seen at the ports and registers, with every format and the
arithmetic, is given in the interface document (*Interface and behaviour*).
This document gives the structure, the clocking, the floorplan and the
budgets from which the implementation is sized.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - function
   * - precoder
     - ``u_precoder``
     - layer input and layer buffer, sequencer, allocation table, weight
       store and weight loader, ``LANES`` precoding lanes, output stage
   * - combiner
     - ``u_combiner``
     - computes the weights of a slot from its allocation and the records
   * - beam search
     - ``u_beam_search``
     - correlates a sounding vector with the 128 DFT beams and writes a
       record
   * - CSI intake
     - ``u_csi_intake``
     - checks messages, decodes reports, routes sounding vectors and
       allocations
   * - coefficient store
     - ``u_coef_store``
     - 32 record slots, user pointers and pass snapshots
   * - channel store
     - ``u_channel_store``
     - 32 sounding slots, user pointers and the search queue
   * - control
     - ``u_control``
     - ring station, configuration, apply handshake, status counters

Layer symbols enter on the west side into the layer buffer. The sequencer
walks the carrier (slot, symbol, PRB, subcarrier), reads each PRB's layer
mask from the active half of the allocation table, and issues one token per
RE: an allocated RE pops one layer-buffer entry and is issued at most once
per lane time into the fixed-latency lanes, and a zero RE is issued three
cycles after the previous RE (more at a slot's first RE, see *Interface and
behaviour*, section Issue and throughput). Order holds, but a zero RE uses
no lane and waits in the output FIFO only behind the REs ahead of it, so it
can leave sooner after its issue than an allocated RE, and it costs no
arithmetic. An RE is issued only when the output stage has room reserved
for it, so backpressure on ``ant_tready`` never stops a lane in the middle
of an RE.

Port ``p`` is computed by lane ``p mod LANES``. Each lane holds
``ceil(16 / LANES)`` port accumulators and the weights that it needs for the
current slot half and subband. A lane runs the terms of an RE in the order
layer 0 to 3, and within a layer its ports in ascending order. Each term is
a complex multiply in two pipeline stages and a complex accumulate, a 36-bit
add with clear in one cycle. Each accumulator is cleared by its own first
term of the RE, whatever the mask. A layer whose mask bit is zero holds its
operand registers and adds zero, so its multiplier does not toggle.

The weight loader tracks the slot half and subband that the lane registers
hold, with a valid flag that a reset or a half swap clears. When the next
allocated RE needs another subband it reads the eight 256-bit words of that
subband, one per cycle, and replaces each weight one cycle after its last
use by the previous RE, so back-to-back REs see no stall. After a reset, a
stop at a slot boundary or a zero RE the overlap is not possible, and the
sequencer waits for the reload before it issues. The weight store is read
eight times per subband change, and its other cycles serve the combiner's
writes.

The output stage shifts each finished port by the configured output shift,
rounds and saturates it, and packs eight ports per 256-bit beat, ports 0 to
7 first. Its FIFO holds at least three computed REs and a zero flag per
beat, so zero beats load no data register.

On the weight side, the CSI intake checks each message header, decodes a
report into a coefficient record, writes a sounding vector into the
channel store, or writes an allocation into the waiting half of the
allocation table. A sounding vector queues a beam search, which writes a
coefficient record of its own. When an allocation is complete the combiner
takes a snapshot of the record pointers and computes all the weights of
that slot, ``9 x 4 x 16`` at 273 PRBs, into the weight-store half of that
slot. The sequencer swaps halves at the slot boundary once the weights are
complete.

Sizing parameter
----------------

``LANES`` is the number of precoding lanes, planned 8 and accepted from 4 to
8. The lane time is ``4 * ceil(16 / LANES)`` cycles: 8 at 8 lanes, 12 at 6
and 16 at 4. At 8 lanes an RE of four layers to 16 ports takes 8 cycles, or
176 M RE/s, against the 78.6 M RE/s of a fully loaded carrier. At 4 lanes a
slot of 273 PRBs with 12 data symbols and 2 empty ones takes at most
``273 * 12 * 12 * 16 + 273 * 12 * 2 * 3 + 2 = 648,650`` cycles (the 2 for
the slot's first RE), within the 705,000 cycles of a 0.5 ms slot, and at 8
lanes 334,154 cycles (7.29 per RE). The symbol mask and the three-cycle zero
RE are what make this fit: issuing every RE at the lane time would take
733,824 cycles.

Memories
--------

.. list-table::
   :header-rows: 1

   * - store
     - macros
     - organisation
     - written by
     - read by
   * - layer buffer
     - 4 x fakeram_256x128
     - 1,024 REs of four layers; entry ``k`` in bank ``k mod 4``
     - layer input
     - sequencer
   * - weight store
     - 2 x fakeram_256x128
     - 256-bit words ``{half, subband, layer position, port div 8}``
     - combiner
     - weight loader
   * - coefficient store
     - 2 x fakeram_256x64
     - 32 record slots of 16 words
     - report decoder, beam search
     - combiner
   * - channel store
     - 1 x fakeram_256x64
     - 32 sounding slots of 8 words
     - CSI intake
     - beam search

Every macro is single-port and sits behind a wrapper. Each store has one
arbiter with a fixed priority, the read path first. The interface document
gives the outcome wherever two requests meet on one macro. The macro models
have a typical view only, so every figure that rests on them (SRAM timing
and power) is an estimate.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 709 ps
     - all processing
   * - ``ring_clk``
     - 8 ns
     - ring station, configuration and status registers

The two clocks are asynchronous. Configuration is written in the
``ring_clk`` domain and held. A four-phase request and acknowledge, acting
on the rising request only, carries an apply into ``clk``, where the values
are copied into shadow registers and take effect at the next slot boundary.
Status counters cross back with the same kind of handshake. Every
synchronizer is a two-flop cell behind a wrapper, and only the handshake
signals cross through synchronizers. The data that they qualify is held
stable for the whole handshake.

``rst_n`` and ``ring_rst_n`` are each asserted asynchronously and released
through their own reset synchronizer. Only control registers (states, valid
flags, pointers, counters) have a reset, synchronous to the synchronizer's
output. Data-path registers and SRAM contents have none, and valid flags
guard them.

Modes, test and power management
--------------------------------

The modes are ``func`` and ``shift``. In shift mode both clocks run at
100 MHz with ``scan_en`` and ``test_mode`` high. Scan is full, in 16 chains,
and no chain crosses a clock domain: 15 chains on ``clk`` and one on
``ring_clk``. The ``clk`` chains are of equal length within one flop. The
``ring_clk`` domain holds only about 220 registers, so its chain is shorter;
equal lengths across the two domains would need a chain to cross them or
registers added for the purpose, and the plan allows neither. The ASAP7 scan flops have only an inverted output
and no asynchronous reset, so the chains invert, and ``test_mode`` bypasses
the reset synchronizers. Every clock gate is an ICG cell behind a wrapper,
with ``scan_en`` on its test enable.

Every register group that loads under an enable is clock-gated, the
allocation table halves, the shadow configuration and the FIFO data among
them. Each lane pipeline stage has its own gate, enabled by the token and
mask that reach that stage, so a gate covers an RE for exactly the cycles in
which the RE occupies the stage. The enables come from flops inside the
lane, so no long path ends at an enable pin. The lane weight registers have
their own gate, enabled by the loader's write strobe. The beam search, the
combiner and the report decoder stop while idle, and SRAM chip enables are
high only for an access.

Power is measured on three workloads of the testbench over the same window
of cycles, with ``ant_tready`` high and layer beats ready whenever an RE
needs one. They differ only in allocation: ``idle`` (allocations with no
PRB), ``partial`` (a third of the PRBs at two layers) and ``sustained``
(every PRB at four layers). Standard-cell power must be at most 15% of
sustained in idle and at most 45% in partial. Power is taken at TT (0.70 V,
25 C), the only corner of the SRAM views, from the routed netlist with its
extracted parasitics.

The workloads run 40 PRBs, and the window covers the twelve data symbols of
one slot. The figures stand for the 273-PRB carrier, because the block's
work is set per RE and per subband rather than per carrier. A lane spends
the lane time on every allocated RE, an RE without a layer takes three cycles,
and the weight store is read at each subband change whatever ``N_PRB`` is,
so each workload keeps its share of busy cycles at any carrier width and a
wider carrier runs the same cycles for longer. Reports, soundings and beam
searches come per message, so they are a smaller share of a 273-PRB slot
than of a 40-PRB one, and the 40-PRB figures are the higher.

Lane clock gates
~~~~~~~~~~~~~~~~

Each lane has a lane gate on ``clk`` and, on the lane clock behind it, a
gate for each pipeline stage: the sample and operand registers, the two
multiply stages (product and sum) and one accumulator per port. Every lane
starts every allocated RE in the same cycle, two cycles after the RE is
issued, when its layer data reaches the lane. The table counts cycles from
that start (cycle 0), and a gate passes the edge of cycle ``k`` when it
passes the rising edge that ends cycle ``k``.

.. list-table:: Edges that one allocated RE may take from a lane's gates
   :header-rows: 1

   * - gate
     - first edge
     - last edge
   * - lane
     - cycle 0
     - cycle ``LANE_TIME + 3``
   * - sample, operand
     - cycle 1
     - cycle ``LANE_TIME``
   * - product
     - cycle 2
     - cycle ``LANE_TIME + 1``
   * - sum
     - cycle 3
     - cycle ``LANE_TIME + 2``
   * - accumulator
     - cycle 4
     - cycle ``LANE_TIME + 3``

The selection of terms holds the RE for the lane time (cycles 1 to
``LANE_TIME``), and the product, sum and accumulate stages follow it one
cycle each. The lane gate is enabled by the start and by a register that
follows the valid flags of the selection, product and sum stages by one
cycle, so that it also covers the accumulate stage, and its enable is low
from cycle ``LANE_TIME + 4``. A stage gate passes edges only for terms that
use its stage, so masked layers and unused ports take fewer. A following RE
may start in cycle ``LANE_TIME`` at the earliest, and its own windows then
overlap the end of these.

In every lane, none of the lane, sample, operand, product, sum or
accumulator gates passes an edge from ``LANE_TIME + 4`` cycles after the
start of the last allocated RE (12 at 8 lanes, 14 after its issue) until the
next allocated RE starts. During a compute reset the lane clock runs,
because the lane's control registers take their reset on it, and it stops in
the first cycle after the reset.

Seen from the ports, an allocated RE is issued only when it pops its
layer-buffer entry, and a compute reset empties the buffer, so the lane
gates pass no edge from the first cycle after a compute reset until a layer
beat has been taken, and none throughout the idle workload. The output stage
takes each port after its last accumulation, so the last antenna beat of an
RE leaves at least two cycles after the last edge of its lane gates, and no
lane gate passes an edge after the last antenna beat of the last allocated
RE.

The weight gates of a lane pass an edge only when the loader writes their
word, one word per cycle and in the same cycle in every lane. The loader
writes only when the sequencer stands at an allocated RE whose subband or
slot half differs from the loaded one, or when none is loaded. That may
happen before the RE's layer beat arrives, so the weight gates are not bound
to the windows above, but they pass no edge in the idle workload.

Floorplan
---------

The core is a 1.3:1 rectangle at 66% starting utilization. With the
estimated 12,000 um2 of cells and 10,533 um2 of macros (six 16.72 x 84 um
and three 16.72 x 42 um) the core needs 34,100 um2, about 211 x 162 um. The
outline is fixed at RTL freeze from the synthesized cell area.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - south-west, x 0 to 95, y 0 to 84
     - layer buffer as two facing pairs, input registers and bank logic in
       the channels
   * - west, y 84 to 123
     - CSI intake, report decoder
   * - north-west, x 0 to 95, y 123 to the top
     - coefficient store as a facing pair, channel store, beam search below
       them
   * - north, x 100 to 148
     - weight store as a facing pair, combiner to its west
   * - centre, x 95 to 185
     - lanes in a 2 x 4 array below and beside the weight store, at least
       9,800 um2
   * - east strip, x 185 to the east edge
     - output stage and FIFO, beside the ``ant_*`` pins
   * - south-east
     - ring station, configuration, synchronizers

Data enters on the west and leaves on the east. The macros have all their
pins on one long edge, on M4. A facing pair puts an MY macro beside an R0
one with their pins into a 14 um channel, so the four layer-buffer banks
take ``4 * 16.72 + 2 * 14 = 94.9`` um of width. The 84 um macros stand in
one row, so at most one lies under any point of the height. Macros are flush
with the core edge, on the placement grid, with halos that keep every row at
least 14 um wide (a shorter row gets no tap). No region may exceed 70%
density at global placement.

Pins follow the data flow: layer symbols and CSI on the west edge, antenna
samples on the east, the ring, clocks, resets and strap on the south with
``clk`` at the centre, and the scan ports on the north.

Power grid
----------

The grid uses M1 and M2 rails, M5 and M6 straps, and M7 straps that are also
the block's VDD and VSS pins, because M8 and M9 carry the modem top's power.
The macros' power pins on M4 are strapped on M5. The static drop limit of 3%
per rail is shared between the levels: 1.5% inside the block and 1.5% for
the top's M8 and M9 grid, since the drops add.

The estimated SRAM read power is 4.0 mW per 256x128 and 2.5 mW per 256x64
macro, 31.5 mW for the nine macros with every macro reading each cycle.

Timing budgets
--------------

.. list-table:: Register-to-register budget at SS (ps)
   :header-rows: 1

   * - item
     - release 1.x
     - 1.5 GHz grade
   * - period
     - 709
     - 666
   * - setup uncertainty
     - 25
     - 25
   * - on-chip variation, 5% of a full-period path
     - 35
     - 33
   * - scan flop clock-to-output and setup, about
     - 150
     - 150
   * - logic per stage, about
     - 500
     - 458

Each pipeline stage gets at most about 500 ps of logic, so every stage
holds at most one 16x16 multiply, one 36-bit add or compare, or one wide
16:1 selection. SRAM outputs go straight into a register and SRAM inputs
come straight from registers. Placed timing at SS, with scan flops, clock
gates, variation and uncertainty, must be within 35 ps (5%) of the period
before any flow tuning.

The port budgets count from the mean clock arrival at the registers, so the
clock tree is balanced at the register clock pins, gated branches included,
and the port registers sit within 5% of the period (35 ps) of the mean
arrival. The SRAM clock pins hang on the register tree.

.. list-table:: Port budgets
   :header-rows: 1

   * - interface
     - side
     - budget (ps)
   * - layer symbols (``layer_*``)
     - west
     - 285, from the adjacent modulation mapper
   * - antenna samples (``ant_*``)
     - east
     - 355, toward the IFFT block across the die
   * - CSI (``csi_*``)
     - west
     - 320
   * - ring (``ring_in_*``, ``ring_out_*``)
     - south
     - 3,600 on ``ring_clk``
   * - scan, shift mode
     - north
     - 3,000

An interface's budget holds in both directions, so ``layer_tready`` leaves
with 285 ps to spare and ``ant_tready`` arrives 355 ps after the clock.

The 1.5 GHz grade
-----------------

Release 2.0 is a faster grade of the block, with ``clk`` at 666 ps
(1.5 GHz) at SS, 0.63 V, 100 C, and the RTL, outline and pins of release
1.2. The port budgets keep their values in ps. The setup and hold
uncertainty (25 and 8 ps), the derates (5%, and 10% on the typical view of
the SRAMs), the SLVT limit of 25% of cells and the power ratios at TT (15%
and 45% of sustained) stay as above, and the port registers must sit within
5% of the new period (33.3 ps) of the mean arrival. Neither the uncertainty
nor the derates shrink with the period, and a single-cycle path or a port
path of ``clk`` therefore loses the whole 43 ps.

The grade is budgeted from the routed layouts of the earlier releases,
before any run at 666 ps. The figures below are read at SS with the flow's
extraction, in run 8 (release 1.2) unless another run is named, and a slack
at 666 ps is the slack of run 8 less 43 ps. Sign-off reads the worst path
of run 8 at +20.1 ps (into ``ant_tuser[2]``), 0.4 ps above the flow's
extraction.

Path classes
~~~~~~~~~~~~

In run 8, 1,083 ends of ``clk`` have less than 43 ps of setup slack at SS
and would miss at 666 ps, 47 of them below 25 ps and 1,036 from 25 to
43 ps. The table gives the worst path of each class. Cells are counted from
the start to the end, without the launching register and with the input
buffer of a port.

.. list-table:: Worst setup paths by class, run 8 at SS
   :header-rows: 1

   * - class
     - start
     - end
     - cells
     - slack at 709 ps
     - slack at 666 ps
   * - lane multiply
     - ``sample_operand[25]``, lane 2
     - ``product_iq_high[23]``
     - 19
     - +22.2
     - -20.8
   * - lane accumulate
     - ``acc_first``, lane 3
     - ``g_acc[0].g_used.value_i[35]``
     - 17
     - +25.2
     - -17.8
   * - weight word into the lanes
     - ``u_weight_loader.weight_word[9]``
     - ``g_weight_layer[2].g_weight_port[1].g_used.value[9]``, lane 0
     - 3
     - +364.6
     - +321.6
   * - lane gate enables, reset
     - ``u_reset_sync.release_stage[1]``
     - ``u_lane_gate`` enable, lane 5
     - 6
     - +82.4
     - +39.4
   * - lane gate enables, start
     - ``u_precoder.track[1]``
     - ``u_lane_gate`` enable, lane 5
     - 4
     - +99.8
     - +56.8
   * - combiner pair sums
     - ``term1[1][0]``
     - ``pair2[0][34]``
     - 16
     - +26.7
     - -16.3
   * - combiner four-term sum
     - ``pair2[0][0]``
     - ``sum3[35]``
     - 16
     - +26.5
     - -16.5
   * - SRAM read
     - layer buffer bank 2, ``rd_out[124]``
     - ``u_layer_buffer.read_data[124]``
     - 2
     - +263.3
     - +220.3
   * - SRAM inputs
     - ``u_layer_buffer.input_data[1]``
     - layer buffer bank 2, ``wd_in[1]``
     - 4
     - +136.4
     - +93.4
   * - ends left at the recovery margin
     - 1,036 ends
     -
     -
     - +25 to +43
     - -18 to 0
   * - ready into the output registers
     - ``ant_tready``
     - ``ant_tuser[1]``
     - 9
     - +19.7
     - -23.3
   * - ready into the output gate
     - ``ant_tready``
     - ``u_out_gate`` enable
     - 6
     - +28.5
     - -14.5
   * - output registers to the ports
     - ``out_valid``
     - ``ant_tvalid``
     - 4
     - +47.3
     - +4.3

The SRAM read starts at the clock pin of the macro and includes its 240 ps
(218 ps in the typical view, with the 10% derate). None of the fixes below
changes the RTL or relaxes a target.

.. list-table:: Fixes by class
   :header-rows: 1

   * - class
     - fix
     - reason
   * - lane multiply and accumulate
     - synthesis at 666 ps with a lower SLVT price, repair margins set for
       666 ps
     - The accumulate is a one-cycle 36-bit add with clear by the
       architecture, and the stages must be built for the period. With
       SLVT on all cells of the failing paths the lane products of run 8
       reach only +43.1 ps, and sizing and structure must come from
       synthesis as well.
   * - weight word into the lanes
     - none
     - The word reaches the lane weight registers through three cells. The
       selection of a weight into the operand register after them keeps
       24.0 ps at 666 ps.
   * - lane gate enables
     - lane gates placed beside their registers
     - A lane gate gets its clock 120 to 177 ps ahead of the registers of
       its lane, and its enables lose that time. The class keeps 39.4 ps at
       666 ps as it stands, and the move gives margin rather than closure.
   * - combiner sums
     - synthesis at 666 ps with a lower SLVT price
     - The 36-bit and 37-bit adds each fill a stage, like the lane
       accumulate. The phase lookup ahead of them keeps 24.2 ps at 666 ps.
   * - SRAM read and inputs
     - the SRAM clock rule kept, with its floor of 100 ps of input setup
     - Reads keep 220.3 ps and inputs 93.4 ps at 666 ps. Layer buffer
       bank 0, whose inputs kept 112.5 ps after its climb at the tree stage
       of run 7, would stop one level lower at 666 ps, and its inputs would
       take hold buffers again as in run 5.
   * - ends left at the recovery margin
     - the SLVT recovery keeps its 25 ps at 666 ps
     - The recovery of run 7 took cells back to LVT down to 25 ps at
       709 ps, which is the band that the grade takes away.
   * - output stage
     - a shorter ``ant_tready`` net and fan-out, and no useful skew
     - Given in the next section.

Output stage
~~~~~~~~~~~~

The output stage is one class with three ends, because one register both
captures ``ant_tready`` and drives a port. In run 8 these registers
(``ant_tuser``, ``ant_tlast``, ``out_valid``, ``out_zero`` and ``took``)
stand at x = 74 to 79 um with the entry FIFO beside them, while the
``ant_tready`` pin is at x = 212.0 um. The ready path crosses 137 um to
reach them, and the output path crosses about as far back.

``ant_tready`` enters through one input buffer (``BUFx12f``, SLVT). Its
cone holds 105 logic cells, which drive 289 input pins and end at 14 pins
(the D pins of 13 registers and the enable of ``u_out_gate``). After the
buffer the signal passes an inverter and an ``AND2x6`` with two loads, and
then spreads to 18 cells at the fifth level and 52 at the sixth. The ends
lie 6 to 10 cells from the pin. On the worst path the first five cells take
147.2 ps of the 234.7 ps from the pin to ``ant_tuser[1]``. SLVT holds 16 of
the 105 cells (15%) and 6 of the 9 on the worst path.

.. list-table:: Both sides of the tightest output registers, run 8 at SS (ps)
   :header-rows: 1

   * - register
     - ready side
     - port side
     - both
     - both at 666 ps
   * - ``ant_tuser[8]``
     - +21.3
     - +61.0
     - +82.3
     - -3.7
   * - ``ant_tuser[4]``
     - +20.1
     - +64.7
     - +84.8
     - -1.2
   * - ``ant_tlast``
     - +19.9
     - +70.4
     - +90.4
     - +4.4
   * - ``ant_tuser[1]``
     - +19.7
     - +79.9
     - +99.6
     - +13.6
   * - ``out_valid``
     - +55.2
     - +47.3
     - +102.6
     - +16.6

A clock offset on one of these registers only moves slack from one side to
the other, and the grade takes 86 ps from the two sides together. No offset
can close ``ant_tuser[8]`` or ``ant_tuser[4]``. These registers take no
useful skew, and the paths themselves must shorten.

``u_out_gate`` clocks the 256 ``ant_tdata`` registers. Its clock comes at
about 187.5 ps, 97 ps ahead of their mean arrival of 284.5 ps, and its
enable runs from the pin west to x = 128 um and back to the gate at
x = 203 um. On the port side, ``out_valid`` reaches ``ant_tvalid`` through
two ``BUFx3`` (101.5 ps), and ``layer_tready`` and ``csi_tready`` keep at
least +85.0 ps (+42.0 ps at 666 ps). In the timing views of run 7 the
clock-to-output arcs at SS reach 533.0 ps on ``ant_*`` and 535.6 ps on
``layer_tready`` (Integration notes, section Timing views).

A timing session of run 8 with the 89 LVT cells of the cone swapped to SLVT
put the registers at +36.1 ps and the gate at +36.7 ps, still 6.9 and
6.3 ps short at 666 ps. SLVT alone is not enough, and the length must go as
well. The fixes are:

* The registers that capture ``ant_tready`` or drive ``ant_*``,
  ``layer_tready`` and ``csi_tready`` are placed toward their pins, which
  shortens the ready path and the output path together.
* SLVT on the ``ant_tready`` tree, worth 16.4 ps on the registers in run 8.
* Clones of ``u_out_gate`` beside their registers, each on a leaf of the
  tree, so that a clone gets its clock later and its enable gains the
  difference.
* The input buffer is sized with the tree, but little is counted on from
  it, because it is already a ``BUFx12f`` in SLVT (19.4 ps).

Ends left at the recovery margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SLVT recovery of run 7 took about 8,300 cells back to LVT wherever the
slack at their outputs stayed at 25 ps or more. Run 8 has 1,036 ends from
25 to 43 ps at SS, against 350 in run 6, before the recovery.

.. list-table:: Ends of run 8 below 43 ps at SS, by unit
   :header-rows: 1

   * - unit
     - 25 to 43 ps
     - below 25 ps
   * - lanes
     - 697
     - 33
   * - beam search
     - 209
     - 4
   * - output stage
     - 64
     - 10
   * - combiner
     - 33
     - 0
   * - allocation table
     - 28
     - 0
   * - layer buffer
     - 2
     - 0
   * - CSI intake
     - 2
     - 0
   * - channel store
     - 1
     - 0
   * - total
     - 1,036
     - 47

In the lanes the band holds 563 multiply ends, 88 accumulator ends and 46
product-sum ends. In a timing session of run 8 the LVT cells on the worst
paths of these 1,083 ends were swapped to SLVT, and again for the ends that
fell below 43 ps after each round. After 5,131 swaps (SLVT from 3.04% to
9.67% of cells) all ends outside the output stage reached 43 ps or more,
the lane products with 0.1 ps to spare, and only the five ready paths were
left. These sessions swapped cells in the timer alone, on the sizes and
parasitics of run 8, and hold at FF was not read after them.

Cost of SLVT
~~~~~~~~~~~~

Weighted by the cell mix of run 8, an SLVT cell leaks 17.60 nW at TT
against 1.736 nW for its LVT twin, 10.1 times as much (the TT views of the
kit). Run 8 has 2,352 SLVT cells among 77,416 (3.04%), and the views give
its cells 0.191 mW of leakage. At 25% SLVT in the same mix a cell leaks
``0.75 * 1.736 + 0.25 * 17.60 = 5.70`` nW. The same model gives run 8's
mix ``0.9696 * 1.736 + 0.0304 * 17.60 = 2.22`` nW, so leakage at 25% SLVT is
2.57 times that of run 8 (design review G5).

At 666 ps the cycles of a workload take 666/709 of the time. The dynamic
power of the power reports of run 8 (TT) therefore rises by
``709 / 666 = 1.0646``, and their leakage is scaled by 2.57. SLVT is taken
to switch with the same energy as LVT.

.. list-table:: Standard-cell power at TT, run 8 and the grade at 25% SLVT (mW)
   :header-rows: 1

   * - workload
     - run 8, dynamic and leakage
     - 666 ps at 25% SLVT
   * - idle
     - ``3.288 + 0.165 = 3.454``
     - ``3.288 * 1.0646 + 0.165 * 2.57 = 3.500 + 0.424 = 3.924``
   * - partial
     - ``11.931 + 0.167 = 12.097``
     - ``11.931 * 1.0646 + 0.167 * 2.57 = 12.701 + 0.429 = 13.130``
   * - sustained
     - ``41.373 + 0.160 = 41.533``
     - ``41.373 * 1.0646 + 0.160 * 2.57 = 44.046 + 0.411 = 44.457``

Idle comes to 8.8% of sustained and partial to 29.5% (8.3% and 29.1% in
run 8), against limits of 15% and 45%. With all cells SLVT the idle ratio
would still be 10.6%. The share of SLVT is bounded by the limit of 25% of
cells, not by the power ratios.

Port registers
~~~~~~~~~~~~~~

Sign-off put the port registers within 19.6 ps of the mean arrival in run 5
and run 6 and within 28.9 ps in run 7 (29.2 ps in run 8), at SS. Against
the limit of 33.3 ps at 666 ps, 4.1 ps is left.

In both layouts the registers farthest from the mean are the two ends of
scan chain 8, hold registers of the coefficient store (``u_coef_store.held_q``)
behind its pass gate. Their clock runs through ``clkbuf_leaf_0_clk``,
``clkbuf_leaf_3_clk``, ``clkbuf_leaf_11_clk`` and ``clkbuf_leaf_22_clk``.
In run 7 the SRAM clock buffers climbed the tree. Those of the coefficient
and channel stores moved from ``clknet_leaf_22_clk`` to
``clknet_leaf_11_clk``, and the two of the weight store moved to
``clknet_leaf_3_clk`` and ``clknet_leaf_0_clk``, all three nets on the way
to these registers. Each buffer stayed beside its macro, and the net that
it joined gained its wire as well as its pin.

.. list-table:: Clock nets above the hold registers of the coefficient store, SS
   :header-rows: 1

   * - net
     - load in run 6 (fF)
     - load in run 7 (fF)
     - arrival at its driver, run 7 against run 6 (ps)
   * - ``clknet_leaf_0_clk``
     - 13.2
     - 19.2
     - +1.2
   * - ``clknet_leaf_3_clk``
     - 20.9
     - 31.1
     - +10.1
   * - ``clknet_leaf_11_clk``
     - 16.9
     - 29.7
     - +24.4
   * - ``clknet_leaf_22_clk``
     - 20.5
     - 6.5
     - +18.5

Arrivals are taken midway between early and late, as sign-off takes them,
and with the flow's extraction. ``clkbuf_leaf_22_clk`` lost the five SRAM
buffers and won back 6 ps of the delay above it. The hold registers came
14.1 ps later (``held_q[18]``, 302.6 to 316.7 ps), while the mean of the
17,434 ``clk`` registers moved 4.9 ps (283.6 to 288.6 ps), mostly from the
4,166 registers below ``clkbuf_leaf_3_clk``, whose branches came 13 to 26 ps
later on average. The chain ends thus moved from 19.4 to 28.2 ps off the
mean in the flow's extraction.

The hold repair and the new stitch did not cause the rise. Apart from the
nine SRAM buffers no clock cell moved by more than 0.22 um between the two
layouts, and chain 8 now begins and ends at other bits of the same hold
registers (``held_q[26]`` and ``held_q[18]`` in place of ``held_q[11]`` and
``held_q[21]``), on the same two leaves. The grade keeps the SRAM clock
rule, and any further climb onto these three nets moves the same registers.


As built
~~~~~~~~

The grade closed with the first of the output stage's fixes alone (run 9):
the 272 registers and clock gates behind the ``ant_*``, ``layer_tready``
and ``csi_tready`` ports are placed beside their pins before global
placement. The ready path then reaches ``u_out_gate``'s enable through one
buffer and two gates, the gate needs no clone, and no register takes useful
skew. The remaining settings are release 1.2's: the synthesis SLVT price,
the repair margins, the SLVT recovery's 25 ps and the SRAM clock rule.
Synthesis and the repairs at 666 ps took the lanes, the combiner and the
beam search past their budgets with 4.45% of the cells in SLVT.

From release 1.3 the 1.41 GHz part uses the same port register step and
the leaf climbs of the spare plan (section Spare cells and metal-only
changes, ``port_clock_late_ps``), which keep its port registers within
12.7 ps of the mean arrival at SS (run 13).

Spare cells and metal-only changes
----------------------------------

From release 2.1 the grade carries spare cells, so that a fix found after
the base layers are made needs new metal masks only. Release 1.x layouts
have none. The plan below is derived from the grade's run 9 layout.

Spare group
~~~~~~~~~~~

A group is one run of LVT cells on one row, all named with the prefix
``spare_`` (``spare_gNNN_KIND``). Its gates cover the common fixes (an
inverted or gated term, a mux built of AOI/OAI, a parity bit, a repeater)
and follow the masters that the netlist uses most (``INVx1``, ``AND2x2``,
``AO21x1``-like complex gates, ``XOR2x2``, ``NAND2x1``, ``NOR2x1``).

.. list-table:: Cells of a group, west to east
   :header-rows: 1

   * - cell
     - count
     - width (um)
     - role
   * - ``TIELOx1``
     - 1
     - 0.162
     - ties every gate input and both flops' D
   * - ``INVx1``
     - 2
     - 0.162
     - spare gate
   * - ``BUFx2``
     - 1
     - 0.270
     - spare repeater
   * - ``NAND2x1``, ``NOR2x1``, ``AND2x2``
     - 1 each
     - 0.324
     - spare gates
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - 0.432
     - spare gates
   * - ``XOR2x2``
     - 1
     - 0.594
     - spare gate
   * - ``TIEHIx1``
     - 1
     - 0.162
     - holds ``SETN`` and ``RESETN`` inactive, and is a fix's constant 1
   * - ``DFFHQNx1``
     - 1
     - 1.080
     - spare flop
   * - ``DFFASRHQNx1``
     - 1
     - 1.404
     - spare flop with asynchronous set and reset

A group is 5.832 um wide and 1.575 um2. Gate inputs are tied low and gate
outputs are left open. Gates and tie cells are ``dont_touch``, so repair
never sizes, buffers or removes them, and the tie nets are ``dont_touch``
too. Each group has its own tie cells, so a fix that frees a tie leaves the
other groups as they were.

The spare flops are plain masters and are not ``dont_touch``, because the
tree builder stops on a ``dont_touch`` sink and a flop with a tied clock is
an unclocked register pin, which sign-off's constraint check fails. Each
flop takes the clock domain of the scan flop nearest to its group. Its
clock pin stays open until the register tree is built, and then the spare
flops of each domain get a tree of their own below a buffer beside the
register tree's root, so that a spare flop is clocked from a leaf of its
domain while the register tree is the one built without spares. D is tied
low. The kit's asynchronous flop has active-low ``SETN`` and
``RESETN``, and both are tied high, since tying them low would assert both.
The spare flops stay off the scan chains: the scan stitch and restitch take
scan masters only, and the floorplan check's plain-flop item and the chain
trace skip the spare prefix and count spare flops apart, so an unprefixed
plain flop still fails. Their clock power counts in the idle ratio. A fix
that uses a spare flop of its own domain adds no clock sink, and one that
moves it to another domain changes the tree and must be listed under
``except`` of the change's ``[frozen]`` table. A fix that uses a spare flop
leaves a functional flop outside the scan chains, and the change's record
must list it.

Reach and grid
~~~~~~~~~~~~~~

A fix connects a spare to nets near it, so the wire to the nearest group
sets its cost. The reach R is 20 um of Manhattan distance from a cell's
centre to a group's centre. At SS with a 20 ps input slew a spare
``NAND2x1`` adds 5.1 ps/fF rising and 3.4 ps/fF falling, and M4 carries
0.189 fF/um and 20.3 ohm/um, so 20 um of wire (3.8 fF, 0.41 kOhm) add about
19 ps rising and 13 ps falling to the gate, with 0.8 ps of wire delay. A
fix pays that twice, because the net that it taps carries the same wire: a
compute-domain fix one reach from its group costs about 62 ps at SS (the
gate with its wire 37.6 ps, the tapped net's extra load 24.3 ps), and one
beside its group about 23 ps. The ``BUFx2`` drives the wire faster only
beyond about 46 um. The reach is therefore set for control logic and the
ring station (8 ns), where it costs nothing, and a compute-domain fix must
find a path with that margin or a group nearer than R. Fixes that need more
than one group's gates (a 2-bit mux, 3-input parity, a two-flop
synchronizer) take a second group and up to about 36 um of wire.

Groups stand on a square lattice of 16 um pitch, each on the free run of
sites nearest to its point (within 8 um), after the timing-driven global
placement and before legalization, fixed in place so that the legalizer
builds the logic around them, and joined to the supply nets at once. The
lattice's Manhattan covering radius equals its pitch, so a site lies within
R of a group while its nearest group moved no more than 4 um; a lost point
alone does not matter, but two lost neighbours at a macro's edge can leave
sites further out. A second pass therefore puts a group at the free run
nearest to each row site still more than R from every group's centre,
until none is left. Every standard cell then lies within R of a group,
macros and halos excepted. A group's cells lie up to 2.9 um from its
centre, which the reach includes.

The 13 by 10 lattice on the 207.8 by 159.8 um core loses about a third of
its points to the nine SRAMs (31.7% of the core), which gives about 90
groups and a few more from the second pass. At about 95 groups of 13 cells:

.. list-table:: Estimated cost of the spares at about 95 groups
   :header-rows: 1

   * - figure
     - release 2.0 (run 9)
     - with spares
   * - cells
     - 80,193
     - + about 1,235
   * - cell area (um2)
     - 13,554
     - + about 150
   * - utilization
     - 72.5%
     - about 73.0%
   * - SLVT share
     - 4.45%
     - about 4.38%, from the added LVT cells alone
   * - leakage at TT
     - 
     - + about 1.5 uW (15.3 nW a group, state-averaged)
   * - clock power at TT, 666 ps
     - 
     - + 0.3 to 0.5 mW (190 flop clock pins and the tree that reaches them)
   * - idle ratio at TT
     - 8.8%
     - about 9.7% (limit 15%)

The spare flops were first planned as sinks of the register tree, about
190 more among the registers. In run 7 five SRAM clock buffers on the nets
above the coefficient store's hold registers raised the port register
spread, and two spare flops there could add 3 to 9 ps to run 9's 25.5 ps
(limit 33.3 ps). Attempts 10C and 10D of release 2.1 showed worse (44 and
53 ps), so the spare flops have trees of their own, and a leaf above a port
register that comes more than 15 ps after the mean arrival climbs a level
(run record of run 10).

Spares are not logic added to reach a size. They are placed after
synthesis, drive nothing, and the size bar counts synthesized cells, so
they are counted apart in the layout figures.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change may reconnect spares and existing cells, free spare
inputs from their tie nets, and route. It adds, removes, moves or resizes no
cell, fill included, and changes no cell's threshold flavour.

Signal routing starts at M2 (M2 to M7), and a cell pin on M1 is reached by
a ``VIA12``, whose V1 cut has an M1 enclosure of 18 by 22 nm. A new access
is therefore a new M1 object on the pin. On a pin's vertical 18 nm bar the
enclosure lies inside the pin, but on a horizontal 18 nm segment
(``NAND2x1`` A, ``AOI21x1`` A1) it stands 2 nm proud of it. The lowest
layer that reconnecting a spare must touch is M1, since a spare's output
has no access before the change, and every layer below it is held: the
base layers, which are the cells with their places and the fill. The M1
mask itself stays equal as long as every new enclosure lies inside its
pin, which an XOR of M1 between the two GDS files shows; V1 and M2 to M7
may change where the change's nets run. The supply grid on M5 to M7 does
not change. Sign-off's ``[frozen]`` table counts a ``VIA12`` as M1 wiring,
so it holds the base layers and the clock tree, and the M1 mask is the
project's own check.

The router moves neighbours and trunks when it reroutes on a routed
database, so a change routes only its own nets in a session where every
other net's wiring is fixed as special wiring, and splices the result into
the layout. Sign-off's ``[frozen]`` table of the change starts from the
final layout before the change and keeps ports, pins, pin order, outline,
base layers and the clock tree.

The identity change (release 2.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 makes the grade's ``ID`` read 0x50524302 (see the interface
document, section Registers) as a metal-only change on release 2.1. Only
bits 1:0 of the ring station's output data register (``out_data_q``) take
a new next state, and only on a taken read of 0x000: bit 0 becomes 0 and
bit 1 becomes 1. Release 2.1 decodes that read for the other ``ID`` bits
(bit 28, say, is set by it alone), so the change reuses the existing decode
nets and needs three to six spare gates near the ring station. The changed
registers are named from the RTL change, not found by random simulation: a
taken read of 0x000 is about one random pattern in 262,144. The stage fails
when it finds nothing to change, and the changed netlist is proved equal to
the changed RTL's synthesis before it is routed. A bit that turns from 1 to
0 takes ``D & ~decode`` (``INVx1`` and ``AND2x2``), and one that turns from
0 to 1 takes ``D | decode`` (``NOR2x1`` and ``INVx1``), so the change uses
four gates of one group. No spare flop is used, so the scan chains, the
clock tree and the clock sinks stay as in release 2.1. The change reroutes
the decode net, the two old D nets, the group's TIELO net and four new nets,
at most 12 nets. Its timing views are written anew, since the ring inputs
into bits 1:0 pass two more gates.

As built
~~~~~~~~

Release 2.1 (run 10) has 94 groups, all on the lattice, and 1,222 spare
cells; no site needed a second-pass group, and the worst distance from a
standard cell to a group's centre is 16.6 um. Placed cells rose from 80,193
to 82,586 and utilization from 72.5% to 73.4%, as the spare clock trees
and more hold buffers came with the spares. The idle ratio at TT is 10.0%
(0.65 mW more than release 2.0 when idle) and the SLVT share 4.93%.
Release 2.2's identity change used four gates of ``spare_g010``, 2.8 um
from the ring station's register, and rerouted eight nets.

The tall part
-------------

Release 3.0 (level ``prc-tall``) is release 1.2's function for a modem top
that holds each carrier's precoder in a column about 164 um wide, between
the modulation mapper on the west and the IFFT on the east. Its clock
(709 ps at SS), limits, port budgets, ports and pin sides are release
1.2's; only ``ID`` differs (0x50524303, see the interface document, section
Registers). The floorplan, pins, power grid and clock tree are laid out
anew on a 1:1.3 outline. Nothing of the function is cut and nothing is
added to fill area. This section is the plan, written before the part's
first run from release 1.2's final layout (run 8's layout, rebuilt); what
the runs found is in the run record of release 3.0.

Outline
~~~~~~~

The core is 159.840 x 207.360 um: 2,960 sites of 0.054 um by 768 rows of
0.27 um, both sides whole steps of the 2.16 um macro grid (the common step
of the rows and of M4's tracks, on which the SRAM pins must land), so a
macro flush with either edge meets both grids. The margins stay 2.16 um,
so the die is 164.160 x 211.680 um (34,749 um2, within the 34,821 um2 of
the limits) and the core's height over width is 1.297. Release 1.2
synthesized to 10,917 um2 of cells and 10,534 um2 of macros, so the
starting utilization is 64.7% of the 33,144 um2 core (64.6% on the wide
core of 33,214 um2). Its final layout placed 13,173 um2 of
cells and 148 um2 of taps, which on this core is 72.0% with the macros.

Unit areas
~~~~~~~~~~

Each unit's placed area was measured on release 1.2's final database by
hierarchy (``flow/unit_areas.tcl``, run by ``make tall-units`` at commit
d0a97ec; the target now reads the 1.41 GHz part's layout). Repair, hold,
clock and tie cells, which carry no unit's name, take the unit of the cells
that they drive, through chains of such cells. The region sizes below are
these areas at 70% density.

.. list-table:: Placed area by unit, release 1.2's final layout (um2)
   :header-rows: 1

   * - unit
     - own cells
     - added cells
     - total
     - at 70%
   * - lanes (eight)
     - 5,716.3
     - 285.0
     - 6,001.3
     - 8,573.3; at least 9,800 (review finding R9)
   * - output stage
     - 1,380.2
     - 139.5
     - 1,519.7
     - 2,171.0
   * - allocation table
     - 1,106.5
     - 72.5
     - 1,179.0
     - 1,684.3
   * - layer buffer logic
     - 529.2
     - 71.7
     - 600.8
     - 858.3
   * - sequencer
     - 94.4
     - 4.1
     - 98.6
     - 140.8
   * - weight loader
     - 128.2
     - 6.2
     - 134.3
     - 191.9
   * - precoder, other
     - 32.4
     - 1.5
     - 33.9
     - 48.4
   * - beam search
     - 1,627.8
     - 75.5
     - 1,703.3
     - 2,433.3
   * - combiner
     - 853.5
     - 38.5
     - 892.0
     - 1,274.3
   * - coefficient store logic
     - 317.2
     - 26.0
     - 343.2
     - 490.3
   * - channel store logic
     - 200.0
     - 10.4
     - 210.4
     - 300.6
   * - CSI intake
     - 153.9
     - 21.5
     - 175.4
     - 250.6
   * - control, reset synchronizers
     - 236.7
     - 44.6
     - 281.3
     - 401.9
   * - all
     - 12,376.1
     - 797.0
     - 13,173.2
     - 18,818.9

With the lanes at their 9,800 um2, the units need 20,046 um2 of the 22,611
um2 that the macros leave free in the core.

Macros and regions
~~~~~~~~~~~~~~~~~~

The macros keep R0 and MY, their pins on one long edge on M4, facing pairs
with 14.17 um channels, and rows of at least 14 um. Four columns along the
west edge hold all nine: column 0 (MY) at x = 0, column 1 (R0) at 30.888,
column 2 (MY) at 47.682 and column 3 (R0) at 78.570, 95.29 um in all. The
layer buffer's two pairs stand at the south edge (y 0 to 84), the weight
store's pair in columns 2 and 3 at the north edge (y 123.12 to 207.12), the
coefficient store's pair in columns 0 and 1 at the north edge (y 164.16 to
206.16) and the channel store in column 1 below it (y 120.96 to 162.96), as
high as the 2.16 um grid allows. The macro grid leaves 1.2 um between the
coefficient and channel stores, and the channel store reaches 2.16 um into
the band. The weight store stands over the layer buffer, which the wide
part's rule against stacked 84 um macros forbade; the settings of the tall
part drop that rule and the floorplan check holds the stacked pairs to at
least 14 um of rows between them (39.12 um here). Six 84 um macros side by
side with their channels take 143 um of the 159.8 um width, which would
leave the lanes 17 um.

The arrangement follows the data flow. Layer symbols and CSI enter on the
west between the layer buffer and the coefficient store, the layer buffer
takes the symbols in the south-west, the beam search and the CSI intake sit
in the band between the layer buffer and the north macros, and the output
stage runs along the east edge beside the ``ant_*`` pins. The weight
store's channel opens south into the band, and its read data crosses the
column 3 macro on M5 and M6 (16.7 um) to the weight loader at the column's
east side, from where the weight bus runs to the lanes. The SRAM read keeps
+263.3 ps in release 1.2, which the crossing does not endanger. The column, 95.29 um wide,
leaves 9,226 um2 free, of which the layer buffer's two channels take
2,386 um2. The measured areas decide what the column holds: the beam
search, the combiner, the allocation table, the CSI intake and the logic of
the coefficient and channel stores (6,433 um2 at 70%) fit into its 6,840
um2 outside the layer buffer's channels. The weight loader (192 um2), the
sequencer, control and the precoder's other cells do not, and go east with
the lanes and the output stage (12,754 of 13,385 um2).

.. list-table:: Region table, core microns, sized at 70% of release 1.2's placed areas
   :header-rows: 1

   * - region
     - box (x0 y0 x1 y1)
     - free area (um2)
     - units
     - units at 70% (um2)
   * - lanes
     - 95.29 11.61 148.176 202.23
     - 10,081
     - lanes
     - 8,573 (9,800 reserved)
   * - output stage
     - 148.176 0 159.84 207.36
     - 2,419
     - output stage
     - 2,171
   * - layer buffer
     - 0 0 95.29 84
     - 2,386
     - layer buffer logic, in its two channels
     - 858
   * - band
     - 0 84 95.29 123.12
     - 3,692
     - beam search, CSI intake, coefficient and channel store logic
     - 3,475
   * - upper
     - 0 123.12 95.29 207.36
     - 3,148
     - combiner, allocation table
     - 2,958
   * - control
     - 95.29 0 148.176 11.61
     - 614
     - control, reset synchronizers, sequencer
     - 543
   * - loader
     - 95.29 202.23 148.176 207.36
     - 271
     - weight loader, the precoder's other cells
     - 240

The regions add up to 22,611 um2, the core less the macros, and the east
boxes end on row and site edges. The output stage, control and loader boxes
are sized to at most 90% of their area at 70%, and the lanes keep 10,081
um2 of their 9,800. They are guides, which the flow reports after global
placement and does not enforce (``flow/regions.tcl``): a box whose units
leave it reads a low density, so the report gives each unit's share of
cells inside its box beside the density, and both are read. No region may
exceed 70% density at global placement. The band and the upper region, at
94% of their area at 70%, are the ones to watch, and the upper region is
three pockets (the weight store's channel, the coefficient store's channel
and the space under its MY macro), which the density map shows apart.

Pins
~~~~

The pins keep the 1.41 GHz part's sides. The floorplan gives each side's
ports the longest stretch of that die edge that no macro at the core's edge
stands in front of, 1 um clear of the macros and of the die's corners:

.. list-table:: Pin stretches, die microns
   :header-rows: 1

   * - side
     - ports
     - stretch
     - length
     - wide part
   * - west
     - ``layer_*`` (140), ``csi_*`` (67)
     - y 87.16 to 165.32, between the layer buffer and the coefficient store
     - 78.2 um
     - 30.6 um
   * - east
     - ``ant_*`` (268)
     - y 1.0 to 210.68
     - 209.7 um
     - 162.2 um
   * - south
     - ``ring_*`` (108), ``rst_n``
     - x 98.45 to 163.16, east of the layer buffer
     - 64.7 um
     - 112.7 um
   * - north
     - ``scan_*`` (33), ``test_mode``
     - x 98.45 to 163.16, east of the weight store
     - 64.7 um
     - 65.0 um

Horizontal pins take M4 and M6 and vertical ones M5, two tracks apart, so
the west stretch holds over 1,300 pins and the south one about 670. ``clk``
stands at the centre of the south edge (x = 82.08 um), as the pin sides of
the 1.41 GHz part require, which puts it in front of the layer buffer's
column 3 macro (x 80.73 to 97.45 on the die). The root buffer cannot sit
under the macro, so the clock wire leaves north over it on M5 to M7 (the
obstructions cover M1 to M4) or runs 16 um east along the 2.16 um margin to
the first rows; the root wire is read after the first tree. No other pin
stands in front of a macro.

Release 3.0 placed the pins in these stretches with the pin placer, which
orders them by the netlist. Later releases of the part copy every pin from
release 3.0's floorplan, which make builds again from release 3.0's
sources, so that a changed netlist keeps the abstract.

Power grid
~~~~~~~~~~

The grid keeps the layers and pitches of the wide part (``flow/pdn.tcl``):
M1 and M2 rails, M5 straps at a 1.35 um pitch, M6 at 2.7 um, M7 at 5.4 um as
the VDD and VSS pins, and the macros' M4 supply pins strapped on M5. The
pitches count from the core's origin, so the grid is the same per square
micron. Release 1.2 dropped 0.167% at sign-off with every M7 strap fed,
most of it in the rails between M5 straps, which this outline does not
change. The core is 0.2% smaller than the wide one for the same power, so
the estimate stays under 0.2%, against the block's 1.5% share.

Clock
~~~~~

``clk`` enters at the south centre and its tree spans 212 um of height and
160 of width. The farthest sink is about 78 + 207 = 285 um (Manhattan) from
the pin, against 106 + 164 = 270 um in the wide part, so the mean insertion
at SS is expected within about 15 ps of release 1.2's 289.6 ps (sign-off,
run 8). The port registers of ``ant_*`` stand along the whole 207 um east
edge and those of ``layer_*`` and ``csi_*`` on the west between y 87 and
165. As in the grade (run 9), the registers behind the ``ant_*``,
``layer_tready`` and ``csi_tready`` ports are placed beside their pins
before global placement, and after the tree any port register later than
the mean arrival at SS by more than 15 ps has its leaf climbed
(``flow/cts.tcl``), so that all stay within 35 ps of the mean. The spread
is read after the first tree.

Timing risks
~~~~~~~~~~~~

The classes that the new distances touch, with release 1.2's worst setup
slack at SS from its final layout (``tests/layout/slack_classes.tcl`` with
the flow's extraction, one corner a session, the same reading as the
grade's run record, section Slack by class):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.2 at SS
     - new distance
     - read at
   * - weight word into the lanes
     - +364.6 ps
     - up to about 250 um of route from the loader at the column's east
       side to the farthest lane, against about 90 um
     - first placement
   * - layer words into the lanes
     - +205.9 ps
     - 128 bits from the south-west channels to eight lanes spread over
       190 um of height, up to about 230 um
     - first placement
   * - lanes into the output stage
     - +159.5 ps
     - lanes beside the output strip, at most about 55 um
     - first placement
   * - allocation table
     - +49.9 ps
     - the table (upper region) to the sequencer and the output stage's room
       count, up to about 250 um
     - first placement and after the tree
   * - lane gate enables, reset
     - +82.4 ps
     - the compute reset synchronizer to the lane gates over up to 190 um
     - after the tree
   * - ready into the output registers
     - +21.6 ps
     - ``ant_tready`` reaches registers along 207 um of edge, against
       160 um
     - after the tree, with the port registers beside their pins
   * - ready into the output gate enable
     - +30.4 ps
     - the gate beside its registers on the east strip
     - after the tree

The ready classes had the least slack of the port paths, and their fan-out
grows with the edge. The allocation table and the reset of the lane gates
lose about 0.5 ps a micron of repeated wire, so each can lose most of its
margin if its ends sit at the far corners, and their placement is read
first. The weight and layer words keep over 100 ps even if their wire
triples.

As built
~~~~~~~~

Release 3.0 (run 12) kept the arrangement and closed at its first whole
run: no region exceeded 59% at global placement, sign-off read +27.4 ps of
setup at SS and +1.9 ps of hold at FF, the port registers lay within
29.8 ps of the mean arrival of 282.3 ps, and the drop was 0.189%. The
placer kept the lanes and the output stage mostly inside their boxes but
mixed the west units across the band and the upper pockets. The weight
word kept +319.8 ps and the SRAM read +163.8 ps at SS.

Latency
-------

From a layer-buffer read to the last port of that RE leaving the block, the
latency must be at most 10 cycles beyond the lane time, 18 at 8 lanes.

.. list-table::
   :header-rows: 1

   * - step
     - cycles at 8 lanes
   * - layer-buffer read and read register
     - 2
   * - lane layer and operand registers
     - 1
   * - complex multiply
     - 2
   * - eight terms, ending with port ``l + 8``
     - 8
   * - shift and round, saturate and FIFO write
     - 2
   * - beat 0 then beat 1 on ``ant_*``
     - 2
   * - total
     - 17

Size
----

.. list-table:: Planned synthesized cells
   :header-rows: 1

   * - unit
     - cells
   * - 8 lanes
     - 36,000
   * - sequencer and allocation tables
     - 4,500
   * - layer buffer control
     - 2,000
   * - output stage and FIFO
     - 4,500
   * - CSI intake, report decoder, record pointers
     - 3,000
   * - beam search
     - 7,000
   * - combiner and weight loader
     - 7,000
   * - ring, configuration, crossings
     - 3,500
   * - total
     - 67,500

The specification plans 73,000 synthesized cells for about 85,000 placed,
and the sign-off size bar of 1.5 times keeps the block within the 110,000
cells that one level can take on the sign-off machine. SLVT cells are at
most 25% of all cells and LVT is unrestricted. Routing uses M1 to M7 only.
