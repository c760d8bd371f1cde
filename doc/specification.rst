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
RE into a fixed-latency pipeline: an allocated RE pops one layer-buffer
entry and is issued at most once per lane time, and a zero RE is issued three
cycles after the previous RE and uses no lane. Because both kinds travel the
same pipeline, order and latency hold, and a zero RE costs no arithmetic.
An RE is issued only when the output stage has room reserved for it, so
backpressure on ``ant_tready`` never stops a lane in the middle of an RE.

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
slot of 273 PRBs with 12 data symbols and 2 empty ones takes
``273 * 12 * 12 * 16 + 273 * 12 * 2 * 3 = 648,648`` cycles, within the
705,000 cycles of a 0.5 ms slot, and at 8 lanes 334,152 cycles (7.29 per
RE). The symbol mask and the three-cycle zero RE are what make this fit:
issuing every RE at the lane time would take 733,824 cycles.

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
the lane time on every allocated RE, an RE without a layer takes two cycles,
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

.. list-table:: Register-to-register budget at SS
   :header-rows: 1

   * - item
     - ps
   * - period
     - 709
   * - setup uncertainty
     - 25
   * - on-chip variation, 5% of a full-period path
     - 35
   * - scan flop clock-to-output and setup, about
     - 150
   * - logic per stage, about
     - 500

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
