Interface and behaviour
=======================

This document specifies what is seen at the ports and in the registers of
``prc``, the downlink Type II precoder of one 100 MHz carrier. It is complete
enough to verify the block from its ports. The reference model in ``model/``
implements every rule given here and nothing else.

Number formats
--------------

Samples, weights and outputs are complex, 16-bit two's complement I and Q in
Q1.15, packed into 32 bits with I in bits 15:0 and Q in bits 31:16.

Rounding to nearest with ties away from zero, of an integer ``x`` by ``k``
bits, is written ``RND(x, k)``::

    RND(x, k) = sign(x) * floor((|x| + 2**(k-1)) / 2**k)

``SAT16(x)`` limits ``x`` to the range -32768 to 32767. Every phase is an
index modulo 16 in steps of 2*pi/16. The block and the model share one table:

.. list-table:: Cosine table, ``COS[k]``, Q1.15
   :header-rows: 1

   * - k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - COS[k]
     - 32767
     - 30274
     - 23170
     - 12540
     - 0
     - -12540
     - -23170
     - -30274

``COS[k + 8] = -COS[k]`` for k from 1 to 7, ``COS[8] = -32768``, and
``SIN[k] = COS[(k - 4) mod 16]``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - description
   * - ``clk``
     - 1
     - in
     -
     - compute clock, 1.41 GHz
   * - ``rst_n``
     - 1
     - in
     - async
     - compute-domain reset, active low
   * - ``ring_clk``
     - 1
     - in
     -
     - configuration ring clock, 125 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - 1
     - in
     - async
     - ring-domain reset, active low
   * - ``ring_station_id``
     - 4
     - in
     - static
     - station address, compared with ring ``addr[15:12]``
   * - ``layer_tdata``
     - 128
     - in
     - clk
     - four layer samples of one RE; layer position ``n`` in bits ``32n+31:32n``
   * - ``layer_tvalid``
     - 1
     - in
     - clk
     -
   * - ``layer_tready``
     - 1
     - out
     - clk
     -
   * - ``layer_tlast``
     - 1
     - in
     - clk
     - last beat of a symbol
   * - ``layer_tuser``
     - 9
     - in
     - clk
     - bit 0 marks the first beat of a slot; bits 8:1 carry that slot's number and are ignored on other beats
   * - ``ant_tdata``
     - 256
     - out
     - clk
     - eight antenna ports; in beat ``b`` of an RE, port ``8b+q`` in bits ``32q+31:32q``
   * - ``ant_tvalid``
     - 1
     - out
     - clk
     -
   * - ``ant_tready``
     - 1
     - in
     - clk
     -
   * - ``ant_tlast``
     - 1
     - out
     - clk
     - last beat of a symbol
   * - ``ant_tuser``
     - 9
     - out
     - clk
     - bit 0 marks the first beat of a slot; bits 8:1 carry that slot's number
   * - ``csi_tdata``
     - 64
     - in
     - clk
     - reports, sounding vectors and slot allocations
   * - ``csi_tvalid``
     - 1
     - in
     - clk
     -
   * - ``csi_tready``
     - 1
     - out
     - clk
     -
   * - ``csi_tlast``
     - 1
     - in
     - clk
     - last beat of a message
   * - ``ring_in_valid``, ``ring_in_write``, ``ring_in_done``
     - 1 each
     - in
     - ring_clk
     - incoming ring packet
   * - ``ring_in_addr``
     - 16
     - in
     - ring_clk
     -
   * - ``ring_in_data``
     - 32
     - in
     - ring_clk
     -
   * - ``ring_out_valid``, ``ring_out_write``, ``ring_out_done``
     - 1 each
     - out
     - ring_clk
     - outgoing ring packet
   * - ``ring_out_addr``
     - 16
     - out
     - ring_clk
     -
   * - ``ring_out_data``
     - 32
     - out
     - ring_clk
     -
   * - ``scan_en``
     - 1
     - in
     - static
     - scan shift enable
   * - ``test_mode``
     - 1
     - in
     - static
     - bypasses the reset synchronizers; low in functional operation
   * - ``scan_in``
     - 16
     - in
     - clk, ring_clk
     - scan chain inputs; chain 15 is the ``ring_clk`` chain
   * - ``scan_out``
     - 16
     - out
     - clk, ring_clk
     - scan chain outputs; low in the RTL, driven by the chains after scan insertion

Every AXI4-Stream transfer takes place in a cycle in which ``tvalid`` and
``tready`` are both high. The block never lowers ``ant_tvalid`` or changes
``ant_tdata``, ``ant_tlast`` or ``ant_tuser`` while a beat waits for
``ant_tready``.

Clocks and resets
-----------------

``clk`` clocks every port but the ring and ``ring_clk`` clocks the ring.
Each reset is asserted asynchronously and released through its own
two-flop synchronizer, so the logic leaves reset on the second rising edge
of its clock after the reset input rises. In scan (``test_mode`` high) the
synchronizers are bypassed.

A compute reset (``rst_n`` low) empties the pipeline, the layer buffer and
the output FIFO, clears the allocation tables, every record pointer, the
pending beam searches, the weight-loader valid flag and every status
counter. While it lasts ``layer_tready``, ``csi_tready`` and ``ant_tvalid``
are low. The ring domain is not disturbed, and its copies of the counters
keep the counts last copied until the cleared counts arrive (see `Status
reads after a reset`_). When it ends, the compute domain
requests the held configuration over the configuration handshake (see
`Configuration`_) and starts no slot before that copy has arrived. The
request stays up until a transfer has arrived, so an apply already in
flight serves as the copy, and a ring reset delays the copy but does not
cancel it. The ring domain then answers once its own reset has ended, with
the held copy, which that reset has returned to the defaults.

A ring reset (``ring_rst_n`` low) returns every configuration register and
the held copy to its default and clears the handshake. It creates no apply,
so the compute domain keeps its shadow configuration until the next apply.
While it lasts ``ring_out_valid`` is low and packets that arrive are lost.
The compute domain is not disturbed, and status counts continue. The ring
domain's copies of the counters are cleared, so status reads return 0 from
the first ``ring_clk`` cycle after a ring reset until the compute domain's
counts arrive.

In the first cycle after either reset ends, the ports behind it accept
transfers again.

Carrier walk
------------

The block outputs the whole carrier, slot by slot. A slot has 14 symbols.
A symbol has ``N_PRB`` PRBs (from configuration, 1 to 273) of 12 REs each,
3,276 REs at 273 PRBs. Subband ``s`` holds PRBs ``32s`` to ``32s + 31``, so
there are up to 9 subbands and the last holds 17 PRBs at 273. The walk is in
the order slot, symbol, PRB, subcarrier.

Each RE has a 4-bit layer mask. It is the mask that the slot's allocation
gives to the RE's PRB if the allocation's symbol mask has the symbol's bit
set, and zero otherwise. An RE with a non-zero mask is allocated and takes
exactly one beat of the layer stream. An RE with a zero mask is a zero RE: it
takes no layer beat and its 16 outputs are zero.

For every RE, allocated or not, two beats leave on ``ant_*``: ports 0 to 7,
then ports 8 to 15. ``ant_tuser[0]`` is high on the first beat of a slot,
with the slot number in ``ant_tuser[8:1]``, and zero on other beats.
``ant_tlast`` is high on the last beat of each symbol.

Precoding
---------

For an allocated RE in subband ``s`` with layer samples ``x[n]`` and mask
``m``, the output of port ``p`` is computed from the weights ``w[s][n][p]``
of the slot (see `Combiner`_)::

    acc_I = sum over n with m[n] = 1 of ( wI*xI - wQ*xQ )
    acc_Q = sum over n with m[n] = 1 of ( wI*xQ + wQ*xI )
    y     = SAT16(RND(acc, 15 + OUT_SHIFT))       for each of I and Q

Each product is exact (Q2.30) and the sums are exact in 36 bits.
``OUT_SHIFT`` is the configured output shift, 0 to 7. Layer positions whose
mask bit is zero do not contribute, whatever their samples hold.

Layer stream
------------

Each allocated RE takes one beat, with layer position ``n`` in bits
``32n+31:32n``. Positions that the RE's mask leaves out are ignored. The
modulation mapper sends the beats of the allocated REs in walk order, sets
``layer_tuser[0]`` with the slot number on the first beat of each slot that
has allocated REs, and sets ``layer_tlast`` on the last beat of each symbol
that has allocated REs.

The beats enter a 1,024-RE buffer. ``layer_tready`` is low while the buffer
is full, during a compute reset, and in a cycle in which the buffer's
single-port bank that the beat would be written to is read (see `Shared
resources`_). The slot marks and ``layer_tlast`` flags are kept apart from
the data, for up to 32 flagged beats, so ``layer_tready`` is also low while
32 flagged beats are buffered, which takes more than 32 buffered symbols or
slots. It may also fall for one cycle when the buffer is one entry short of
full. Neither case changes any output.

The block keeps the layer stream aligned to its walk with these rules. At
the first allocated RE of slot ``n``:

* a head beat that is not marked as a slot's first beat is dropped, with the
  beats after it, up to the next beat so marked;
* a head beat of a slot before ``n`` (``layer_tuser[8:1] - n``, as a signed
  8-bit number, negative) is dropped, with the beats after it, up to the next
  first beat of a slot;
* a head beat of a slot after ``n`` is left in the buffer, and slot ``n`` is
  output as zeros from there on.

At every later allocated RE of the slot, a head beat marked as a slot's
first beat means that beats were lost: the rest of the slot is output as
zeros and the beat is kept. At the last allocated RE of each symbol the
popped beat must carry ``layer_tlast``, and ``layer_tlast`` must be low on
the beats of every other RE. On a mismatch the rest of the slot, starting
with the RE that popped the beat, is output as zeros and beats are dropped up
to the next first beat of a slot. A head beat marked as a slot's first beat
is not popped, so it is not checked for ``layer_tlast``, and a beat that
breaks both rules counts once and is kept. Every event above, the three at
the first allocated RE included, adds one to ``LAYER_SYNC_ERRORS``. A slot
output as zeros keeps its walk: every remaining RE leaves as a zero RE.

Issue and throughput
--------------------

``LANES`` is 8, and the lane time is ``4 * ceil(16 / LANES)`` cycles (8 at
8 lanes). Allocated REs are issued at most one per lane time, and a zero RE
three cycles after the previous RE, or four (a slot output as zeros) or five
(a slot started by a swap) when it is the first RE of a slot, and one cycle
later than that when a head beat marked as a slot's first beat turns the RE
into a zero RE (see `Layer stream`_). With ``ant_tready`` high and the layer
beats waiting, a slot of allocated REs runs at one RE per lane time, that is
8 cycles per RE or 176 M RE/s at 1.41 GHz, and zero REs at one per 3 cycles.
A subband change costs no cycle between two allocated REs.

The block waits, without dropping anything, where a layer beat is not yet
there, where the output FIFO has no room for the RE (backpressure on
``ant_tready``), and where the weights of a new subband cannot be loaded
ahead of the RE (after reset, after a wait at a slot boundary, and after a
zero RE). The wait for weights is at most 12 cycles.

Latency: when the block waits only for the layer beat of an allocated RE,
the second beat of that RE is presented on ``ant_*`` at most 20 cycles after
the cycle in which the layer beat is accepted (two cycles into the buffer,
and at most 18 from the buffer read). Order holds, but a zero RE uses no lane
and waits in the output FIFO only behind the REs ahead of it, so it can leave
sooner after its issue than an allocated RE: behind an allocated RE, with
``ant_tready`` high, its first beat leaves in the cycle after that RE's
second beat.

Slots and allocations
---------------------

Slot numbers are 8 bits and wrap. A slot ``a`` is after slot ``b`` when
``a - b``, as a signed 8-bit number, is positive.

The allocation table has two halves. The active half serves the slot being
output, and a new allocation is written into the other one. After a compute
reset the first slot is the slot of the first allocation received. At each
later slot boundary, for the next slot ``n``:

* If the waiting half holds the allocation of slot ``n`` and the combiner
  has completed its weights, the halves are swapped and slot ``n`` starts.
* If the waiting half holds the allocation of a slot after ``n`` and its
  weights are complete, slot ``n`` is output as zeros, with no swap.
* Otherwise the block stops at the boundary. The first such stop at a
  boundary adds one to ``LATE_ALLOCATIONS``. The stop is counted when the
  weights are not complete in the first cycle in which the block waits at
  the boundary, so weights that complete close to it may or may not count.

A combiner pass completes the weights 1,392 cycles after the allocation's
last beat is accepted. When the block waits at the boundary for them, the
slot's first beat is accepted on ``ant_*`` 1,398 cycles after that beat at
every lane count, or 1,404 plus the lane time when the slot's first RE is
allocated and its layer beat is waiting, and one cycle more at 5 lanes,
where a weight word spans three terms of a lane and the weight loader
settles a cycle longer: 1,420 at 4 lanes, 1,421 at 5, 1,416 at 6 and 7, and
1,412 at 8.
The weight loader's reads go first in the weight store: a finished weight
word that meets a load (eight reads, each time an allocated RE needs weights
that the lanes do not hold) waits for it, and the pass with it.

Configuration applies take effect when a slot starts (see `Configuration`_),
so ``N_PRB`` and ``OUT_SHIFT`` change only on a beat that carries
``ant_tuser[0]``.

For the allocation check, the slot being output is the slot that the block
started last, with a swap or as zeros. Its first beat can still wait behind
the last beats of the slot before it.

CSI stream
----------

Every message is a header beat, then payload beats, and ends with
``csi_tlast`` on its last beat.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - type: 1 report, 2 sounding vector, 3 slot allocation
   * - 59:52
     - user (0 to 23) for types 1 and 2, slot number for type 3
   * - 51:44
     - payload length in beats: 11 for a report, 8 for a sounding vector, 24 for an allocation
   * - 43:0
     - reserved, ignored

The per-user source bit (``SOURCE``) selects reports (0) or the beam search
(1) as the writer of that user's record. The bit is checked at the header of
a report or sounding vector, and again when a record would be published (see
`Records`_).

The intake checks every message in the order of the table below. The first
check that fails drops the message and counts one in that check's counter.
No later check is made, so a message that fails several checks is counted
once. The form of a header (checks 1 to 4) is checked before its user or
slot field is trusted, so a malformed header counts in ``CSI_DROPS`` even
when its user's source bit or its slot would also drop it. A message
dropped at its header is discarded unread, so the checks of its payload
(7 and 8) apply only to a message that passed every header check. A dropped
message changes nothing else, and the intake then discards beats up to and
including the next ``csi_tlast``, unless the beat that failed carried it.

.. list-table:: Message checks, in order
   :header-rows: 1

   * - order
     - beat
     - the message is dropped when
     - counter
   * - 1
     - header
     - its type is not 1, 2 or 3
     - ``CSI_DROPS``
   * - 2
     - header
     - it is a report or sounding vector and its user is over 23
     - ``CSI_DROPS``
   * - 3
     - header
     - its length field is not the payload length of its type
     - ``CSI_DROPS``
   * - 4
     - header
     - ``csi_tlast`` is high on the header beat
     - ``CSI_DROPS``
   * - 5
     - header
     - it is a report for a user whose source bit is 1, or a sounding
       vector for a user whose source bit is 0
     - ``SOURCE_DROPS``
   * - 6
     - header
     - it is an allocation for a slot that is not after the slot being
       output, or the last slot output
     - ``ALLOCATION_DROPS``
   * - 7
     - first payload beat
     - it is a report and its combination index is 70 or more
     - ``CSI_DROPS``
   * - 8
     - each payload beat
     - ``csi_tlast`` comes before the stated length, or the stated length
       passes without it
     - ``CSI_DROPS``

Every header of type 3 waits while the waiting half still holds an
allocation that has not been swapped in, so a second early allocation never
overwrites the first. This holds for a header that then fails a check as
well. The header's checks are made once it may proceed, so after such a wait
check 6 compares its slot with the slot that the swap has just started. The
intake takes beats into a two-beat buffer, so the header and at most one
more beat are accepted before ``csi_tready`` falls. ``csi_tready`` is also
low during a compute reset, and while a writer waits for a free record slot
or for its store. After a compute reset no header is processed until the
configuration copy has arrived, since the source bits are unknown until
then. Beats are still taken into the buffer from the first cycle, and the
first is taken as a header, so the rest of a message that the reset cut is
checked as a message of its own (checks 1 to 8).

Report
~~~~~~

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 0
     - 3:0
     - orthogonal group ``g``: ``q1 = g[1:0]``, ``q2 = g[3:2]``
   * - 0
     - 14:8
     - beam combination index, 0 to 69
   * - 0
     - 16, 17
     - layer 0 present, layer 1 present
   * - 0
     - 26:24, 29:27
     - strongest coefficient of layer 0, of layer 1
   * - 1
     - 23:0, 55:32
     - wideband amplitude of coefficients 0 to 7, 3 bits each, for layer 0 and layer 1
   * - 2 to 10
     - 31:0, 63:32
     - subband ``beat - 2``, for layer 0 and layer 1: subband amplitude bit of coefficient ``c`` in bit ``c``, 8-PSK phase of coefficient ``c`` in bits ``8+3c+2:8+3c``

Unlisted bits are ignored. Coefficient ``c`` is beam ``c mod 4`` of the
combination on polarization ``c div 4``. The group's beams are ``j = 0`` to
7, with ``k1 = j mod 4``, ``k2 = j div 4``, ``m1 = 4*k1 + q1`` and
``m2 = 4*k2 + q2``, so ``j`` is the beam number ``n = N1*n2 + n1`` of
3GPP TS 38.214, Physical layer procedures for data, section 5.2.2.2.3
(Type II codebook), with ``N1 = 4``, ``N2 = 2`` and ``L = 4``. The
combination index is that section's ``i1,2``: four beams
``j0 < j1 < j2 < j3`` have the index
``C(7-j0,4) + C(7-j1,3) + C(7-j2,2) + C(7-j3,1)``, and beam ``b`` of the
combination is ``jb``. Index 0 names beams 4 to 7, and index 69 beams 0
to 3.

The strongest coefficient of each present layer is taken as wideband
amplitude 7, subband amplitude 1 and phase 0 in every subband, whatever the
report says of it. A layer that is not present has zero weights.

Wideband amplitude ``a`` (0 to 7) is zero for ``a = 0`` and
``2**(-(7-a)/2)`` otherwise. The subband amplitude bit is 1 for 1 and 0 for
``2**(-1/2)``. A phase code ``c`` adds ``2c`` to the phase index.

Sounding vector
~~~~~~~~~~~~~~~

Eight payload beats; beat ``k`` holds port ``2k`` in bits 31:0 and port
``2k+1`` in bits 63:32. The vector is the user's channel ``h`` as seen by
the block: the received signal for weights ``w`` is ``sum(h[p] * w[p])``.

Slot allocation
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 0
     - 13:0
     - symbol mask; bit ``k`` set means symbol ``k`` carries data
   * - 1 to 5
     - 31:0, 63:32
     - subband maps ``2(beat-1)`` and ``2(beat-1)+1`` (subband 9 is ignored)
   * - 6 to 23
     - 4k+3:4k
     - layer mask of PRB ``16(beat-6)+k``; PRBs from ``N_PRB`` on are ignored

A subband map holds four bytes, one for each layer position ``n`` in bits
``8n+7:8n``: bit 7 valid, bit 6 user layer (0 or 1), bits 4:0 user; bit 5
is ignored. A layer position that is not valid, whose user is over 23 or
has no record, or whose user layer is not present in the record, has zero
weights. The slot number is the header's.

Records
-------

Each user has one coefficient record and one sounding vector at most. Both
stores hold 32 slots for 24 users and 8 spares. A writer fills a free slot
and publishes it, by moving the user's pointer to it, only when the message
ends well (a report at a good ``csi_tlast``, a beam search at its end). At
that moment the user's source bit is checked again: if it no longer selects
that writer, the slot is freed and ``SOURCE_DROPS`` counts one. The
combiner takes a copy of every user's pointer at the start of its pass and
reads only those slots until its pass ends, and the beam search does the
same with the sounding vector it reads. A slot is freed only when no
pointer and no pass holds it, so every pass sees whole records, and a
message or search that ends during a pass is seen by the next pass.

A sounding vector that ends well is published and queues a beam search for
its user. A sounding vector is checked at its header only; its search checks
the bit at its end. The beam search serves queued users in ascending order,
one at a time, and a new sounding for a queued user replaces the queued
vector.

A search takes a fixed time. When no other search runs or waits, it checks
the source bit 1,452 ``clk`` cycles after the rising edge that accepts the
last beat of its sounding, and publishes or frees its record in the next
cycle, 1,453 cycles after that edge. A search that waits behind another
checks the bit 1,448 cycles after that one publishes, so each search in the
queue takes 1,449 cycles. The check reads the source bit that the compute
domain has in force, which changes when the block starts the slot that an
apply reaches (see `Configuration`_), shortly before that slot's first beat
leaves. The record's eleven writes come last, and a combiner read or a
report write in the coefficient store delays them (see `Shared resources`_),
and with them the check and the publish, by one cycle for each cycle it
takes.

Beam search
-----------

Let ``h[p]`` be the sounding vector. Port ``p`` lies on polarization
``s = p div 8`` at ``i = p mod 8``, with ``n1 = i mod 4`` and
``n2 = i div 4``. The DFT vectors of TS 38.214, section 5.2.2.2.3 (Type II
codebook), run ``n2`` fastest, so the antenna that sends CSI-RS port
``8s + 2*n1 + n2``, to which a UE's report refers, must take port
``8s + n1 + 4*n2`` here. For each of the 128 beams ``(m1, m2)`` and each
polarization, the coefficient is ``sum over i of conj(h) * conj(v)`` with
``v = COS[f] + j SIN[f]`` and ``f = (m1*n1 + 2*m2*n2) mod 16``, computed
exactly and then shifted right by 16 bits (arithmetic, toward minus
infinity) to 20 bits::

    cI = (sum of hI*vI - hQ*vQ) >>> 16
    cQ = (- sum of hI*vQ + hQ*vI) >>> 16
    power = cI*cI + cQ*cQ

A beam's power is the sum over both polarizations. In each of the 16
orthogonal groups (``g`` from 0 to 15, with ``q1``, ``q2`` and ``j`` as in
the report) the four beams of highest power are taken, the lower ``j`` first
among equals, and the group with the largest sum of those four powers wins,
the lower ``g`` among equals. Its four beams, in ascending ``j``, give
coefficients ``c = 4s + b`` as in a report.

The strongest coefficient ``c*`` has the highest power, the lower ``c``
among equals. Coefficient ``c`` gets wideband amplitude ``7 - e``, where
``e`` is the largest value from 0 to 7 with ``power[c] * 2**e <=
power[c*]``, and subband amplitude 1. Its phase code comes from
``z = c * conj(c*)`` (exact products), with ``T = 27146``:

* if ``|zQ| * 65536 < |zI| * T``: code 0 if ``zI >= 0``, else 4;
* else if ``|zI| * 65536 < |zQ| * T``: code 2 if ``zQ >= 0``, else 6;
* else code 1, 3, 5 or 7 for the quadrants ``zI >= 0, zQ >= 0``,
  ``zI < 0, zQ >= 0``, ``zI < 0, zQ < 0`` and ``zI >= 0, zQ < 0``.

A coefficient of amplitude 0 gets code 0. The record holds both layers:
layer 0 with these values in every subband, and layer 1 with the same values
except that the codes of coefficients 4 to 7 are increased by 4 (mod 8), so
that the two layers differ on the second polarization.

Combiner
--------

When an allocation has arrived, the combiner computes the weights of every
subband (0 to 8), layer position and port. For layer position ``n`` of
subband ``s`` with a valid map entry for user ``u`` and user layer ``l``,
coefficient ``c`` has the exponent ``e = (7 - a) + (1 - b)`` from its
wideband amplitude ``a`` and subband amplitude bit ``b``, and no term if
``a = 0``. With ``A[e] = 32768, 23170, 16384, 11585, 8192, 5793, 4096, 2896,
2048`` for ``e = 0`` to 8, the weight of port ``p`` (``s_p``, ``n1``, ``n2``
as in the beam search) sums the four beams of the polarization of ``p``::

    f      = (m1*n1 + 2*m2*n2 + 2*code) mod 16        for coefficient c = 4*s_p + b
    sumI   = sum over b of A[e] * COS[f]               exact
    sumQ   = sum over b of A[e] * SIN[f]
    rI, rQ = RND(sumI, 15), RND(sumQ, 15)

The layer's normalization counts all eight coefficients of the layer in the
subband. ``X = sum over c with a > 0 of 2**(8 - e)`` lies from 256 to 2048,
or is 0 for a searched record of a zero channel, whose weights are zero.
With ``t`` such that ``X >> t`` lies from 128 to 255 and ``mt = X >> t``,
``N = NT(t mod 2, mt) >> (t div 2)``, where
``NT(q, m) = round(65536 * sqrt(32 / (m * 2**q)))``, rounded half up. Then::

    wI = SAT16(RND(rI * N, 16))
    wQ = SAT16(RND(rQ * N, 16))

A weight is therefore about ``sum / sqrt(8 * S)``, with ``S`` the sum of
squared amplitudes of the layer.

Configuration
-------------

Ring packets are ``{valid, write, done, addr[15:0], data[31:0]}`` and pass
the block with one ``ring_clk`` of latency. A valid packet whose
``addr[15:12]`` equals ``ring_station_id`` is taken: a write updates the
register at ``addr[11:0]`` and keeps its data, a read replaces ``data`` with
the register's value, and both leave with ``done`` set. A write to a read-only or unused address changes
nothing, and a read of an unused address returns zero. Other packets pass
unchanged.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x000
     - ``ID``
     - RO
     - 0x50524301 in the 1.41 GHz part, 0x50524302 in the 1.5 GHz grade,
       0x50524303 in the tall part
     - block identity, whose bits 7:0 name the part. Releases 2.0 and 2.1 of
       the grade answer 0x50524301, a known error that release 2.2 corrects
       in metal.
   * - 0x004
     - ``N_PRB``
     - RW
     - 273
     - PRBs in a symbol, bits 8:0; 0 and values over 273 act as 273
   * - 0x005
     - ``OUT_SHIFT``
     - RW
     - 0
     - output shift, bits 2:0
   * - 0x006
     - ``SOURCE``
     - RW
     - 0
     - writer of each user's record, bit ``u`` for user ``u``: 0 reports, 1 beam search
   * - 0x008
     - ``APPLY``
     - RW
     - 0
     - a write requests an apply; a read gives bit 0 high while an apply, or the copy that follows a compute reset, is pending or in flight
   * - 0x010
     - ``LAYER_SYNC_ERRORS``
     - RO
     - 0
     - layer stream alignment events
   * - 0x011
     - ``CSI_DROPS``
     - RO
     - 0
     - messages dropped as malformed
   * - 0x012
     - ``SOURCE_DROPS``
     - RO
     - 0
     - messages and searches dropped by the source bit
   * - 0x013
     - ``LATE_ALLOCATIONS``
     - RO
     - 0
     - slot boundaries at which the block stopped
   * - 0x014
     - ``ALLOCATION_DROPS``
     - RO
     - 0
     - allocations for slots already output

Bits that a register does not name read 0 and are ignored on write.

Counters are 16 bits, saturate, and are cleared only by a compute reset.
The compute domain captures them into a hold register and sends that over a
four-phase handshake which repeats without pause, and the ring domain copies
each transfer into the registers that status reads return. A count is
visible on the ring within 16 ``ring_clk`` cycles of its event.

Status reads after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

A ring reset clears the ring copies. A compute reset clears the counters but
leaves the hold register and the ring copies as they are. The ring domain
copies only a transfer that the compute domain has captured since its last
reset. Cycles below are ``ring_clk`` cycles, and cycle 1 is the first in
which the logic behind the reset is out of reset. For a compute reset, cycle
1 is the first ``ring_clk`` cycle that begins after the compute domain has
left reset. A read falls in cycle ``k`` when the block takes its packet on
the rising edge that ends cycle ``k``, and its answer leaves in cycle
``k + 1``. After back-to-back resets, cycles count from the last.

.. list-table:: Status reads (0x010 to 0x014) after each reset
   :header-rows: 1

   * - reset
     - from cycle 1 until the counts arrive
     - the counts have arrived from cycle
   * - power-up, both resets applied in either order, either released first
     - 0 from cycle 1 after the ring reset
     - 20 after the later of the two resets
   * - ring reset alone
     - 0
     - 20
   * - compute reset alone
     - the counts last captured before the reset
     - 20
   * - both resets, overlapping
     - 0 from cycle 1 after the ring reset
     - 20 after the later of the two resets

The counts that arrive are captured after the reset has ended. After a
compute reset they are those of the events counted since, so 0 when there
were none. After a ring reset alone they are the running counts, and no new
counted event is needed. After a compute reset alone, the counts last
captured are those last copied, unless the reset cut a transfer short, which
may still be copied and carries a capture that the ring had not yet seen.

A status read never returns an undefined value once both resets have acted
after power-up. At power-up each reset must be applied with its clock
running, and both must be applied before either is released; they may be
asserted and released in either order. The bound of 20 cycles holds at the
functional clock frequencies, and ``scan_en`` must be low, as ``test_mode``
must, in functional operation.

The compute domain sets a captured flag at its first capture after a reset,
and its reset clears the flag. Before that capture its first transfer
carries a hold register that may still hold its power-up value. The flag
crosses into ``ring_clk`` through a two-flop synchronizer, and the copy loads
one ``ring_clk`` cycle after the ring side has seen the request, so that the
flag, which rises with the request, has crossed as well. The hold register
changes only at a capture, which follows the fall of the acknowledge, and
neither reset changes it. A transfer cut short by a compute reset can
therefore still be copied, but it copies a whole earlier capture, and a flag
that the reset clears during a transfer decides only whether that whole
capture is copied.

The bound follows from the handshake. A level crosses a two-flop synchronizer
in at most three edges of the receiving clock, and the compute domain answers
each edge of the acknowledge within five ``clk`` cycles, well inside one
``ring_clk`` cycle. A transfer therefore takes at most eight ``ring_clk``
cycles. After a ring reset alone the first request reaches the ring side by
cycle 5 and the copy loads two edges later, in cycle 7. After a compute reset
alone the ring side may still hold the acknowledge of a request cut short,
which falls by cycle 4. The transfer without a capture that the compute
domain sends first then takes eight cycles, and the captured one reaches the
copy six cycles later, in cycle 18. After power-up the later reset dominates,
and the copy loads by cycle 15. Cycle 20 leaves two cycles of margin.

In release 1.1 the ring copies had no reset. A status read before the first
counts after power-up returned an undefined value, and a read after a ring
reset returned the counts last copied.

Writes to ``N_PRB``, ``OUT_SHIFT`` and ``SOURCE`` change only the ring
domain's registers. A write to ``APPLY`` copies them into the held copy and
starts a four-phase request and acknowledge toward ``clk``, which acts on
the rising request only. The held copy changes only while the handshake is
idle. A write to ``APPLY`` during a handshake is remembered and started when
it ends, with the register values of that moment. The ports do not show that
moment, so a register written while an apply is remembered may be carried by
it or only by the next apply. In the compute domain the
values are loaded into shadow registers. They take effect together when the
next slot starts: ``N_PRB`` and ``OUT_SHIFT`` for that slot and the slots
after it, and ``SOURCE`` for every header check and publish from that
moment on. Before the first slot after a compute reset, ``SOURCE`` acts as
soon as it is loaded.

A slot starts once the block holds its allocation with complete weights and
has issued the last RE of the slot before it. The output FIFO holds up to 16
REs, so a slot can start while up to 32 beats of the slot before it still
wait for ``ant_tready``, and a slot that the block waits for at a stop
starts when its allocation is complete. Seen from the ports, an apply
reaches slot ``n`` when ``APPLY`` has read 0 before the last 32 beats of
slot ``n - 1`` begin to leave, or while the block is stopped at the boundary
before slot ``n``. An apply written after the first beat of slot ``n`` has
left does not reach slot ``n``. Between these points the ports do not fix
which slot it reaches.

Shared resources
----------------

.. list-table:: Requests that meet on one resource
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - layer buffer bank
     - a layer beat write and the sequencer's read of the same bank in one cycle
     - the read goes first; ``layer_tready`` is low for that cycle and the beat is written in a later cycle
   * - weight store
     - a weight-loader read and a combiner write in one cycle
     - the read goes first; the combiner write waits
   * - coefficient store
     - a combiner read and a record write
     - the read goes first; writes wait, and the report writer holds ``csi_tready`` low meanwhile
   * - coefficient store
     - report and beam search writes in one cycle
     - the report writes first; the beam search waits
   * - channel store
     - a beam search read and a sounding write
     - the read goes first; the write waits with ``csi_tready`` low
   * - record pointer of one user
     - a report and a beam search publishing in one cycle
     - at most one of them is enabled by the source bit; the other is dropped and counted
   * - record slots
     - a writer needs a slot and none is free
     - the writer waits (``csi_tready`` low, or the search does not start) until a pass releases one
   * - waiting allocation half
     - a new allocation while the waiting half is not yet swapped in
     - the new allocation waits at its header with ``csi_tready`` low; the
       swap releases it, and it is then checked against the slot that the
       swap starts, so an allocation for that slot is dropped
   * - record pointers
     - a beam search that is queued or running, and the start of a
       combiner pass
     - the pass does not wait; it takes the pointers a few cycles after the
       allocation's last beat, so only an allocation that ends after the
       search has ended is sure to use its record
   * - configuration
     - a ring write to a register during an apply handshake
     - the register changes; the held copy in flight does not
   * - configuration
     - ``APPLY`` during a handshake
     - remembered; a second one in the same handshake adds nothing
   * - ring
     - a packet during a ring reset
     - lost, ``ring_out_valid`` low
   * - ring
     - a packet during a compute reset alone
     - served; status reads return the counts last captured, then the cleared counts (0 plus the events counted since) by cycle 20
   * - status copy
     - a status read in the first ``ring_clk`` cycle after a ring reset
     - returns 0; the counts arrive by cycle 20
   * - status copy
     - a compute reset during a status transfer
     - the transfer is copied whole or not at all, and it carries the capture made before the reset
   * - status copy
     - a ring reset during a status transfer
     - the copies are cleared, and the transfer in flight is not copied

Scan and test
-------------

Scan is full, in 16 chains: chains 0 to 14 on ``clk``, of equal length
within one flop, and chain 15 on ``ring_clk``, which holds every register of
that domain and is therefore shorter. No chain crosses a clock domain. The chains invert, since the kit's scan flops have
only an inverted output. In shift mode ``scan_en`` and ``test_mode`` are
high and both clocks run at 100 MHz. ``test_mode`` bypasses the reset
synchronizers and must be low in functional operation; ``scan_en`` drives
the test enable of every clock gate.
