Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Every finding below had a failing case, and the plan carries
its fix. A bench run is named by its case (``tests/cases/NAME``), run by the
testbench; other checks name their script or sign-off group.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Ports ``l`` and ``l+8`` shared one accumulator: one layer with
       x = 0.5 and weights 0.5 and 0.25 gave both ports 0.375, and the
       second accumulator grew from RE to RE.
     - high
     - one accumulator per port in each lane, each cleared by its own first
       term of the RE whatever the mask
     - ``masks`` (two identical single-layer REs with distinct weights on
       ``l`` and ``l+8``), ``sustained``
   * - R2
     - One gate per lane per lane time cut off an RE that occupies the lane
       for 11 cycles, and the weight registers sat under that gate, so
       reloads on zero REs never happened.
     - high
     - a gate per lane pipeline stage enabled by the token and mask at that
       stage, and a separate gate on the weight registers driven by the
       loader's write strobe
     - ``masks`` (1111 to 0000 and back at PRB edges, subband 0 with the
       last PRB empty), ``partial``, gate-level runs of sign-off
   * - R3
     - The first subband of a slot was reloaded before the swap was
       decided: a late allocation left 384 REs on old weights, and after
       reset X reached ``ant_tdata``.
     - high
     - the loader tracks half and subband with a valid flag that reset
       clears; the swap is decided before the first RE and the sequencer
       waits for the reload
     - ``masks`` (alternating subband-0 user, first slot after reset),
       ``alloc_order`` (late allocation), the four-state simulation
   * - R4
     - Records were updated in place: a report during the combiner's read
       mixed old beams with new phases, and a long report overwrote 16
       words before it was found bad.
     - high
     - 32 slots per store, publish at a good end only, passes hold a
       snapshot of the pointers
     - ``csi`` (report during the read of the same user, short and long
       reports, source flip mid-message, sounding during a search)
   * - R5
     - Configuration took effect at an arbitrary cycle, and a ring reset
       after an odd number of toggle applies loaded defaults.
     - high
     - four-phase handshake acting on the rising request, no apply from a
       reset, new values at the next slot boundary
     - ``ring_reset`` (after one and after two applies), ``config`` (mid-slot
       applies take effect at the next ``ant_tuser`` beat)
   * - R6
     - Nothing tied the slot position to the layer stream, so a truncated
       allocation or a reset in mid-symbol left the block one slot off.
     - high
     - slot marks in the layer stream, allocations carry their slot,
       ``layer_tlast`` checked, zeros and resynchronization on a mismatch
     - ``layer_sync``, ``compute_reset``
   * - R7
     - At 4 lanes half of each weight word reached no lane, and 5 to 7
       lanes gave fractional lane times.
     - high
     - port ``p`` to lane ``p mod LANES``, ``ceil(16 / LANES)``
       accumulators, lane time ``4 * ceil(16 / LANES)``
     - ``tests/run_lanes.sh`` (sustained at 4 and 6 lanes, 16 and 12 cycles
       per RE)
   * - R8
     - The cell ceiling allowed 255,000 synthesized cells, past what the
       sign-off machine takes in one level.
     - medium
     - planned size 73,000 cells, bar 109,500
     - sign-off group ``size`` on the synthesized netlist
   * - R9
     - The layer-buffer region was too narrow for two facing pairs, and the
       lane region overfull.
     - medium
     - 95 um south-west region with 14 um channels; at least 9,800 um2 for
       the lanes
     - ``tests/check_floorplan.tcl``, global placement density
   * - R10
     - Idle power came to about 22% of sustained, from ungated allocation
       tables, output stage and shadow registers.
     - high
     - every enabled register group is clock-gated; zero beats carry a flag
     - power of ``idle``, ``partial`` and ``sustained`` on the routed
       netlist
   * - R11
     - A tree balanced to the lane gates put the port registers about 75 ps
       before the mean arrival.
     - medium
     - balance at the register clock pins, gated branches included
     - sign-off group ``timing`` (port skew at SS and FF)
   * - R12
     - At 4 lanes a slot took 733,824 cycles against 705,000.
     - high
     - symbol mask, and zero REs every two cycles
     - ``tests/run_lanes.sh`` (a 273-PRB slot with 12 data symbols at 4
       lanes)
   * - S1
     - After an empty slot, a slot on the same half and subband reused the
       weights of two slots earlier, because the loader compared only half
       and subband.
     - high
     - every half swap clears the loader's valid flag
     - ``masks`` (empty slot between two slots on one half and subband)
   * - S2
     - After a reset that lost the next allocation, the layer stream stayed
       paired with the wrong slot, since it carried no slot number.
     - high
     - ``layer_tuser`` carries the slot number with the first beat of each
       slot; older beats are dropped, a newer slot's data waits
     - ``compute_reset``, ``layer_sync``
   * - S3
     - A second early allocation overwrote the one waiting for its slot.
     - high
     - ``csi_tready`` waits at an allocation header until the waiting half
       is swapped in; an allocation for an output slot is dropped and
       counted
     - ``alloc_order``
   * - S4
     - A sounded user's second layer had no coefficients of its own and
       could read a stale record.
     - medium
     - the search writes layer 1 as layer 0 with the second polarization
       negated; each layer has its own present bit
     - ``beams``
   * - S5
     - A search that ended after the source bit was switched published over
       a newer report.
     - medium
     - the source bit is checked again at publish
     - ``csi`` (a source flip during a report, dropped at publish),
       ``beams`` (a search that starts after a switch to reports, and a
       search that starts before the switch and ends after it, see C4)
   * - S6
     - The search had no conjugation rule, so a channel with a phase slope
       could be nulled.
     - high
     - the sounding vector is ``h`` with received signal ``sum(h*w)``, and
       the search coefficient is ``sum(conj(h) conj(v))``
     - ``beams`` (received power of a phase-slope channel)

Closure findings
----------------

The closure review of the frozen RTL listed behaviour that no bench run
reached, from the surviving mutants and from the rules of the interface
document (C1 to C5 and C9), and findings on the constraints, the project's
own checks and the sign-off record (C6 to C8). C1 to C5 and C9 are answered
by a case, or by a reason where the ports cannot reach the state, with the
RTL unchanged, and each new case was seen to fail on a copy of the RTL that
carries the fault it answers. C6 is the reason for the one change to the
frozen RTL, in the reset synchronizer. C10 comes from the survivor that only
the clock gates show, and is answered by a rule and an own check.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - finding
     - severity
     - answer
     - covered by
   * - C1
     - No run walked more than 40 PRBs at eight lanes, so a write enable of
       the allocation-table word for PRBs 144 to 159 that was stuck on
       survived. That word took every beat of an allocation and kept the
       last one, which only a carrier past PRB 144 shows.
     - medium
     - A whole carrier of 273 PRBs (``N_PRB`` written as 0) with data in one
       symbol and masks that differ in every 16-PRB word. A second compute
       reset in the next symbol drops the empty symbols after it.
     - ``compute_reset``, which catches the mutant at the first RE of PRB
       144
   * - C2
     - No run reached the saturation of a status counter at 65,535.
     - low
     - ``CSI_DROPS`` is the cheapest counter to drive, with one malformed
       beat every two cycles and no other state. It is read at 65,534 and
       65,535, and again after three more drops.
     - ``csi``, where a counter that wraps reads 2 at the end
   * - C3
     - The channel store has 32 slots for 24 users, and two mutants survived
       that matter only when its slots run out: an old pointer read from
       user 23 for every user, and an inverted slot grant to the intake.
     - low
     - The first leaks a slot at every new sounding of a user, so forty
       soundings of one user in a row run the store out and stop the
       intake. The second cannot be reached from the ports (Testbench,
       section Mutants that the ports cannot reach).
     - ``beams`` for the first, and the second is a listed survivor
   * - C4
     - No run had a beam search that ends after its user was switched from
       soundings to reports, the race of S5.
     - medium
     - An apply switches the source bit while the user's sounding is open,
       the sounding ends after the switch and a report follows. The search
       must be dropped at publish and counted in ``SOURCE_DROPS``, and the
       next slot must use the report. For the race itself, a second user's
       search starts in slot 23 with the bit still set, and the switch takes
       effect at the start of slot 24, inside the search, whose check comes
       1,452 cycles after the sounding's last beat (Interface and behaviour,
       section Records). The sounding ends 60 beats before slot 24. The
       model places that before the switch, and places the check after the
       last beat of slot 23 even at its slowest output rate of 16 cycles a
       beat. The search must be dropped, slot 24 keeps the user's old record
       and slot 25 uses a report sent after the switch.
     - ``beams``, where a search that publishes without the check fails at
       the first RE of slot 23. A check that takes the source bit at the
       start of the search passed the earlier ``beams`` and fails the new
       one at the first RE of slot 25
   * - C5
     - The reset rule asks for each reset alone, in mid-traffic, with an
       access in the first cycle after it ends.
     - low
     - Already met. ``compute_reset`` offers a layer and a CSI beat in the
       first ``clk`` cycle after the compute reset ends, and ``ring_reset``
       sends a ring access in the first ``ring_clk`` cycle after the ring
       reset ends. Either access offered one cycle earlier is refused.
     - ``compute_reset``, ``ring_reset``
   * - C6
     - In functional mode both resets had a 7,000 ps bound on every path,
       on the belief that synthesis had merged the ``test_mode`` bypass
       into gates that case analysis cannot cut. A functional path from
       ``rst_n`` into data logic that skipped the synchronizer would have
       been timed against 7 ns and passed.
     - medium
     - the bypass is three kept kit cells in each reset synchronizer, so
       case analysis on ``test_mode`` removes it whatever synthesis does;
       each reset is bounded only to the clear pins of its synchronizer,
       with what its 285 ps port budget leaves (424 ps for ``rst_n``,
       7,715 ps for ``ring_rst_n``)
     - ``tests/check_resets.tcl`` (``make check``, in CI): every path from
       each reset in functional mode, unconstrained ones included, must
       end at its synchronizer's clear pins under its bound. On the run 4
       placement with the old constraints it failed at the bypass gates;
       fault ``reset_bound_wide``
   * - C7
     - The project's own checks had never been seen to fail.
     - medium
     - a ``[[fault]]`` for each in the sign-off configuration: a cut scan
       link, a control register without reset, lane clock gates held open,
       cells moved to SLVT, a pin on the wrong edge, a router short, an
       unrouted net, a reset bound wider than its path, and a fast view
       written with both corners loaded
     - sign-off group ``faults`` (the clock-gate fault at a release only)
   * - C8
     - Run 4 was signed off with ``--record``, so its record check had
       nothing to compare with.
     - low
     - a clean checkout's ``make signoff`` is compared with the recorded
       figures without ``--record``
     - run 5
   * - C9
     - No run raised ``test_mode``, so the scan bypass of the reset
       synchronizers was never exercised, and a mutant that holds the
       bypass off in the compute port mask survived.
     - low
     - A scan reset at power-up. ``test_mode`` is held high for six
       ``ring_clk`` cycles (67 ``clk`` cycles) while both resets are low,
       with ``scan_en`` low and a read of ``ID`` sent to the station. The
       ports behind both resets must stay in reset throughout, and
       ``test_mode`` falls before the resets are released as usual.
     - ``compute_reset`` and ``ring_reset``, which fail with
       ``layer_tready`` high on the third ``clk`` edge in scan when the
       bypass is tied off

Requests that meet
------------------

A review of the interface document from its ports found requests that meet
on one resource with no stated outcome. Each was run on the frozen RTL, and
the document now states the outcome that the RTL gives, or that the ports
leave the order free. Each check was seen to fail once on a copy of its case,
or on a model, that expects the other outcome.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - finding
     - severity
     - answer
     - covered by
   * - C10
     - A compute reset while the ring is in reset: its request for the
       configuration copy could be served late, with the defaults, or lost,
       leaving ``APPLY`` at 1 and every header waiting.
     - medium
     - The request stays up until a transfer arrives, and the ring answers
       it once out of reset, with the held copy at its defaults. An apply in
       flight serves as the copy.
     - ``ring_reset`` (``reset_both``): a report for a user whose held
       source bit was 1 before both resets is taken and used by slot 45.
       Expecting the old held copy, the run fails at the first RE of slot 45
   * - C11
     - A status read in the first ``ring_clk`` cycle after a ring reset
       alone could return the last count, zero until a new copy, or zero
       until the next event.
     - low
     - Release 1.1: the ring copies are not cleared by a ring reset, so the
       read returns the last count copied. They have no reset at all, so a
       read before the first copy after power-up is undefined. Release 1.2
       (the status ECO): a ring reset clears the copies, and only transfers
       captured since the last compute reset are copied, so a read returns
       0 until the counts arrive, by cycle 20 (Interface and behaviour,
       section Status reads after a reset).
     - ``ring_reset`` and ``compute_reset`` of release 1.2: the five
       counters read 0 at power-up in both release orders, ``CSI_DROPS``
       read in cycles 1 and 20 after each ring reset and each compute
       reset alone. On release 1.1 the ``ring_reset`` run fails at the
       first read after a ring reset, and the four-state check finds
       ``ring_out_data`` unknown at the first status read after power-up
       (``make eco-before``)
   * - C12
     - A beam search queued just before an allocation's last beat: the
       combiner pass could use the new record or the previous one.
     - low
     - The pass does not wait for queued or running searches. It takes the
       pointers a few cycles after the last beat, so only an allocation that
       ends after the search is sure to use the new record. A search lasts
       far longer than the 25 beats of an allocation, so in that sequence
       the slot gets the previous record, or zeros.
     - model test ``test_pass_does_not_wait_for_a_search``, which fails on a
       model whose pass settles the queued search first. The bench has no
       case for it, because the case generator refuses an allocation that
       may meet a running search of one of its users. ``csi`` and ``beams``
       are the nearest runs, with searches that end during a pass and are
       seen by the next one
   * - C13
     - ``SOURCE`` applied in mid-slot: a sounding later in that slot could
       be taken at once or dropped.
     - medium
     - ``SOURCE`` acts from the next slot start, like the other fields,
       and before the first slot after a compute reset as soon as it is
       loaded. At a stop it changes only when the next slot starts.
     - ``config``: slot 58 drops a sounding of user 5 and slot 59 takes
       one. Expecting the apply to act at once, ``SOURCE_DROPS`` reads 1
       against 0
   * - C14
     - ``N_PRB`` applied while the block is stopped at a boundary: the
       waiting slot could take the new or the old value.
     - medium
     - The values reach the first slot that starts after they are loaded,
       which is the slot the block waits for.
     - ``config``: slot 60 after a stop takes the apply made during the
       stop. Expecting the old values, the run fails at its first beat
   * - C15
     - An apply between the start of slot ``n`` and its first beat at the
       ports, a window that has no bound while ``ant_tready`` is low: new
       values, old values, or old ``N_PRB`` with new ``OUT_SHIFT``.
     - medium
     - Slot ``n`` keeps both old values. A slot starts when its allocation
       is complete and the last RE of the slot before it has been issued,
       up to 16 REs ahead of the ports, and the document gives the port
       points between which the slot is not fixed.
     - ``config``: slot 57 starts while ``ant_tready`` holds the last REs
       of slot 56, and an apply then reaches slot 58. Expecting new values
       in slot 57, the run fails at its first beat
   * - C16
     - A second allocation for slot ``n``, released at the swap that starts
       slot ``n`` while the ports still carry slot ``n - 1``: dropped, or
       taken into the waiting half, where it would stop the block for good.
     - high
     - The check uses the slot that the block started last, so the
       allocation is dropped and counted in ``ALLOCATION_DROPS``.
     - ``alloc_order``: the copy of slot 254 is released two cycles after
       slot 254 starts, while the last beats of slot 253 are still leaving,
       and is dropped. Expecting it taken, ``ALLOCATION_DROPS`` reads 3
       against 2

Three weaker meetings are settled in the document as well. A stop at a
boundary is counted in ``LATE_ALLOCATIONS`` when the weights are not complete
in the first cycle in which the block waits there, which the ports do not
fix, so the case generator rejects a counter read that depends on it. A
head beat marked as a slot's first beat at the last allocated RE of a symbol
is kept and counted once, since such a beat is never popped and so never
checked for ``layer_tlast``. ``layer_sync`` meets it in slot 71, and fails
when two counts are expected. A register written while an apply is
remembered may be carried by it or only by the next apply, because the
ports do not show when it starts. In the RTL a write to ``N_PRB`` or
``OUT_SHIFT`` in the ring cycle in which it starts is carried and a write to
``SOURCE`` is not, since ``SOURCE`` loads a cycle after its packet. No run
depends on that order.

Lane clock gates
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - finding
     - severity
     - answer
     - covered by
   * - C17
     - The mutant that holds ``sum_valid`` of lane 6 at 1 survived. It keeps
       that lane's clock running with no RE, which no port or register
       shows, and the idle power check measures all lanes together, so one
       open lane stays under its limit.
     - low
     - The windows in which each lane gate may pass edges are written down
       (Block specification, section Lane clock gates), and a monitor of
       the testbench checks every gate of every lane against them. The
       monitor reads the gate cells inside the design, which the sign-off's
       bench may not do, so it runs as an own check and the mutant stays a
       survivor of the mutants group.
     - ``tests/lane_gates.sh`` (``make ci``, ``make signoff``), which fails
       every run on the mutant at the second rising edge after the power-up
       reset ends; patch ``tests/faults/lane_gate_open.patch``

Status ECO review
-----------------

The logic of the status ECO (release 1.2) was reviewed by working cases of
reset order and timing through the interface document and the RTL patch
alone, with a cycle model of both handshake sides. The first patch skipped
the first transfer after a ring reset instead of sending a captured flag;
S1 and S2 are the failures that this review found in it, and the flag is
their fix. The other rows answer the document's gaps, and S4 is a weakness
of release 1.1's handshake that the ECO leaves.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - finding
     - severity
     - answer
     - covered by
   * - S1
     - A second compute reset after power-up, before the compute domain's
       first capture: the ring side had already skipped the first transfer
       after its reset, so it copied the next uncaptured one, and reads
       returned the power-up value of the hold register for several
       cycles.
     - high
     - The compute domain sets a captured flag at its first capture after
       each reset and the ring copies only flagged transfers, so no
       transfer before the first capture since power-up is copied.
     - ``ring_reset`` of release 1.2 (``reset_compute_at 4 48`` after the
       power-up with the ring first): the five counters read 0 in cycles
       1, 2, 4, 8, 12 and 20 after the second release. On the first patch
       the four-state check finds ``ring_out_data`` unknown in cycle 8
   * - S2
     - Power-up with the ring released before the compute reset acts (the
       compute reset applied later, or its clock not yet running): the
       unreset compute logic could use up the ring's skip.
     - high
     - The captured flag replaces the skip. Unreset compute logic can still
       send anything, so the interface document now requires both resets
       to be applied with their clocks running before either is released.
     - rule (Interface and behaviour, section Status reads after a reset);
       power-up cases of ``ring_reset`` and ``compute_reset``
   * - S3
     - After a compute reset alone a read can return a capture that the
       reset cut short in transfer, newer than the counts last copied, so
       "the counts last copied" was wrong.
     - medium
     - The document names the counts last captured, and the cleared counts
       (0 plus the events counted since) by cycle 20.
     - ``compute_reset``: the counts settle before each reset, and cycle
       20 reads the cleared counts
   * - S4
     - A compute reset shorter than the request's way through the ring's
       synchronizer can leave three transitions circulating, so that the
       handshake runs about three times faster and the hold register
       changes about 13 ns before a copy edge. The copy still takes whole
       values, since each capture follows a ring edge through the
       acknowledge synchronizer.
     - medium
     - Left as in release 1.1, whose handshake it is, and listed as a
       weakness. The ECO's copy loads one ``ring_clk`` cycle later than
       before, which adds a cycle to that margin. Holding the first
       request after a compute reset until the acknowledge has been low
       for some 50 ``clk`` cycles would remove it, in the compute domain.
     - no case: the bench cannot place ``rst_n`` pulses of a few ns against
       the handshake
   * - S5
     - The bound's derivation rested on unstated conditions: the compute
       domain answers within one ``ring_clk`` cycle (``clk`` above about
       625 MHz), cycles count from the last of back-to-back resets.
     - low
     - Both are stated, with the worst cases 7, 18 and 15 cycles for a
       ring reset, a compute reset and power-up.
     - the cycle-20 reads of ``ring_reset`` and ``compute_reset``
   * - S6
     - A ring reset shorter than one ``ring_clk`` period, and ring resets in
       each phase of the handshake.
     - low
     - No failure: the copies clear on the edges that release the reset.
     - ``ring_reset`` of release 1.2 (``reset_ring_pulse 3``): ``CSI_DROPS``
       reads 0 in cycle 1 and 1 in cycle 20
   * - S7
     - Power-up with the ring released long before or long after the
       compute domain.
     - low
     - No failure: reads are 0 from cycle 1 and the counts arrive by cycle
       15 after the later release.
     - ``compute_reset`` (``power_up compute 130``) and ``idle``
       (``power_up ring 130``) of release 1.2: the counters read 0 in every
       cycle from 1 to 20 after the later release, over 1 us after the
       other
   * - S8
     - Scan: with ``scan_en`` high the copy's clock gate opens every cycle,
       and the document required only ``test_mode`` low.
     - low
     - The document requires ``scan_en`` low in functional operation too.
     - rule (Interface and behaviour, section Status reads after a reset)


Review of the grade's budget
----------------------------

The budget of the 1.5 GHz grade (Specification, section The 1.5 GHz grade)
was reviewed from the specification and the requirements alone, before any
layout at 666 ps. No finding showed a class that cannot close as planned.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - finding
     - severity
     - answer
     - covered by
   * - G1
     - Layer buffer bank 2 keeps 93.4 ps of input setup at 666 ps, below
       the SRAM clock rule's floor of 100 ps, and only bank 0 was named as
       dropping a level of the tree.
     - medium
     - The rule is applied at the tree stage of the grade's own layout, and
       it only climbs while hold needs it. In run 9 bank 2 stayed on its
       leaf (input hold 6.0 ps), the other banks and the coefficient stores
       climbed one level, the channel store two and the weight stores
       four, and the worst input setup after the climb was 265.6 ps
       (weight store 1).
     - ``cts.log`` of run 9, hold and setup of every SRAM pin in the
       grade's sign-off (timing group)
   * - G2
     - Beam search has four ends below 25 ps in run 8 and no class or fix.
     - medium
     - Its ends are single-cycle paths under the same synthesis and repair
       at 666 ps as the lanes.
     - setup at SS in the grade's sign-off, and the end table of run 9
   * - G3
     - Hold at FF is not budgeted, though SLVT swaps, SRAM clock levels and
       moved registers all change it.
     - medium
     - Hold is repaired at every stage with the release's margins and read
       in both modes at FF.
     - hold in functional and shift mode at FF in the grade's sign-off
   * - G4
     - The lane multiply, the largest class, has no closing figure: +0.1 ps
       after SLVT swaps in the timer alone, and no synthesis or placement
       at 666 ps.
     - medium
     - Synthesis and placement at 666 ps were run first (run 9, attempts 9A
       and 9B) and are recorded with the slack by class, the SLVT share and
       the utilization.
     - run 9, attempts 9A and 9B
   * - G5
     - The leakage factor at 25% SLVT divided a per-cell model by the
       views' leakage, two different bases.
     - low
     - The factor is 2.57 on one basis; idle 8.8% and partial 29.5% at 25%
       SLVT.
     - the grade's power reports at 666 ps (``make grade-power``)
   * - G6
     - That no clock offset can close the ready side of ``ant_tuser[8]``
       and ``[4]`` holds only before SLVT.
     - low
     - The registers are placed beside their pins instead, and no useful
       skew is used on port registers.
     - port register spread in the grade's sign-off
   * - G7
     - Clones of ``u_out_gate`` on a tree leaf would delay their
       ``ant_tdata`` registers against the mean by the clone's own delay.
     - low
     - No clone was needed: with the output registers beside their pins the
       enable keeps its slack without one.
     - run 9, attempt 9B
   * - G8
     - The register-to-register budget is not restated at 666 ps.
     - low
     - About 458 ps of logic per stage at 666 ps, with 33.3 ps of OCV.
     - Specification, section The 1.5 GHz grade
   * - G9
     - Whether the SRAMs' 10% derate replaces the 5% OCV or adds to it.
     - low
     - It replaces it: a derate on a library cell overrides the design's,
       so the read is 240 ps.
     - timing group of the grade's sign-off, which reads the same
       constraints
   * - G10
     - The synchronizers settle 43 ps less, and the SRAMs' minimum period
       and pulse widths at 666 ps are not given.
     - low
     - The SRAMs' period and pulse widths are checked at 666 ps. The
       kit's Liberty has no metastability figures, so no MTBF is computed;
       the second stage still has a whole period to settle.
     - minimum period and pulse width in the grade's sign-off; MTBF not
       computed
   * - G11
     - The power section gave an RE without a layer two cycles, where the
       data flow and the sizing give three.
     - low
     - Corrected to three cycles.
     - Specification, section Modes, test and power management

Review of the spare plan
------------------------

The plan for spare cells and the metal-only identity change
(Specification, section Spare cells and metal-only changes) was read once
at its limits and against the project's own checks before any run, which
gave M1 to M5. The plan as then written in the specification was given to
a reviewer with no part in it and only the specification, the interface
and the requirements, together with sign-off's reference and the kit's
views, who gave M6 to M21. Sign-off runs named below are those of run 10.
The make targets of release 2.2 named below run at commit d0a97ec, since
release 2.3 lays the grade out anew and leaves every spare group unused.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - finding
     - severity
     - answer
     - covered by
   * - M1
     - A taken read of 0x000 is about one random pattern in 262,144, so
       comparing netlists on random patterns finds no change, or copies a
       whole decode cone in synthesis cells.
     - high
     - The changed registers are named from the RTL change, the decode is
       found by its function among the nets behind the register's D pins,
       four spares build the change, the stage stops when the two RTL
       copies give the same ``ID``, and the changed netlist is proved
       against the changed RTL's synthesis before routing.
     - ``id_plan.txt`` and the proof of ``make identity-eco``; the bench
       of ``make metal-before`` on release 2.1
   * - M2
     - Spare flops fail the scan flow and the project's scan checks.
     - high
     - Plain masters under one prefix; the stitch and restitch take scan
       masters only, the restitch keeps unloaded spare buffers, the
       floorplan check and the chain trace count spare flops apart.
     - grade checks and scan shift on release 2.1; fault
       ``grade_plain_flop``
   * - M3
     - Tied clocks and ``dont_touch`` break sign-off or the tools.
     - high
     - Spare flops are free, set and reset tied high, and clocked from a
       tree of their own in the domain of the nearest scan flop; the
       change clears and sets ``dont_touch`` on the spares and the tie net
       it uses.
     - timing and logic groups of release 2.1's sign-off; the change's
       log
   * - M4
     - One proof of release 2.2's routed netlist against its RTL may not
       finish.
     - medium
     - Each proof must end with exit 0; the routed netlist is proved
       against the changed RTL with release 2.1's hints, whose structure
       it keeps, and the proof before routing is against the changed
       synthesis.
     - ``make metal-equiv`` in ``make ci``
   * - M5
     - The spare check fails on release 2.2 by design.
     - medium
     - The change writes the spares it used pin by pin, and the check
       holds those to the list and the rest to the rules.
     - ``tests/spares.sh`` with ``spares_used.txt`` on release 2.2;
       fault ``grade_spare_tie_cut``
   * - M6
     - Spare flops with D tied low could be unconstrained endpoints, which
       sign-off's constraint check would fail.
     - high
     - Tried before the release build: sign-off's timing group passed on
       release 2.1 with the spare D pins tied.
     - timing group of release 2.1's sign-off
   * - M7
     - The database refuses to connect or disconnect a pin of a
       ``dont_touch`` cell or net.
     - medium
     - The change clears the flag on the spares and the tie net it uses
       and sets it again after; the fault edit does the same.
     - ``eco/identity/id_netlist.tcl``; ``tests/spares.sh`` checks the
       flag on the used spares
   * - M8
     - A compute-domain fix at the reach costs about 62 ps at SS, and the
       ``BUFx2`` does not help below about 46 um.
     - medium
     - The cost is stated, and the reach is set for control and ring
       fixes; a compute-domain fix needs that margin or a nearer group.
     - Specification, section Reach and grid
   * - M9
     - Every spare gate has a constant output, which the structure check
       could fail.
     - medium
     - Tried: sign-off's structure check passed on release 2.1 with no
       entry for the spares.
     - structure group of release 2.1's sign-off
   * - M10
     - Sign-off's equivalence sees 188 registers that the synthesized
       netlist lacks.
     - medium
     - Tried: equivalence and the RTL check passed on release 2.1.
     - logic group of release 2.1's sign-off
   * - M11
     - The 1,222 inserted cells need their supply pins connected.
     - medium
     - The stage connects them as it places them.
     - grid check of release 2.1's sign-off
   * - M12
     - A new ``VIA12`` on a horizontal pin segment adds 2 nm of M1 above
       and below the pin, so M1 may not hold.
     - medium
     - Found so: sign-off's ``[frozen]`` check with M1 held failed on the
       six new ``VIA12`` of the change (every used spare output and one
       tie net access), which it counts as M1 wiring, while an XOR of
       every layer between the two GDS files shows the M1 mask and the
       base layers equal. The plan now holds the base layers in
       ``[frozen]`` and the M1 mask by the XOR. The plan's first reading,
       that M1 can be held because routing starts at M2, was wrong for
       a check that counts vias by their lower layer.
     - ``make metal-layers`` (fault ``metal_m1_changed``); frozen check of
       release 2.2's sign-off
   * - M13
     - 190 new sinks move the port register spread, which had 4.1 ps left.
     - medium
     - Found so. As sinks of the register tree (attempt 10C) one port
       register came 43.9 ps after the mean; hung on its leaves after the
       tree (10D) 13 came up to 52.5 ps late and 37 spare clock pins broke
       the slew limit. The spare flops now have trees of their own, and
       the register tree still put 13 port registers 45 to 48 ps late
       (10E), so a leaf above a port register more than 15 ps late climbs
       a level.
     - clocks check of release 2.1's sign-off; run record
   * - M14
     - The change assumes that a single decode net exists.
     - medium
     - Release 2.1 has it (``u_control._0878_``, found by function on
       4,096 patterns), so four gates and eight nets serve.
     - ``id_plan.txt``, ``make identity-eco``
   * - M15
     - The interface and bench still give 0x50524301, and a random bench
       would not see the new value.
     - medium
     - The interface gives ``ID`` per part, and the change's bench and
       cases read ``ID`` after every kind of reset.
     - bench of release 2.2 and ``make metal-before``
   * - M16
     - The plan's cell count, utilization and clock power were misstated.
     - low
     - Corrected; the run record gives the measured figures.
     - Specification, section Reach and grid; run record
   * - M17
     - The covering argument was wrong, though its result holds.
     - low
     - Restated from adjacent lost points; the second pass covers them.
     - Specification, section Reach and grid; spare check's reach item
   * - M18
     - Some fixes need a second group's gates.
     - low
     - Stated with their wire length.
     - Specification, section Reach and grid
   * - M19
     - Release 2.2's timing views change on the ring input arcs.
     - low
     - Release 2.2's views are written anew.
     - ``make metal-handoff``
   * - M20
     - A spare flop used by a fix would pass the plain-flop check.
     - low
     - Such a fix must list the flop; the identity change uses none. Not
       checked by the plain-flop item.
     - not covered by a check
   * - M21
     - The splice could rewrite nets other than the change's own.
     - low
     - ``nets_rerouted`` is a goal of release 2.2's sign-off at most 12.
     - frozen check of release 2.2's sign-off

Review of the tall part's plan
------------------------------

The plan of the tall part (Specification, section The tall part) was read
once, before it was written out, against the floorplan, the budgets and
the sign-off configuration, which gave T1 to T3. The plan as written in the
specification was then given to a reviewer with no part in it and only the
specification, the interface and the requirements, whose findings are the
rows from T4 on.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - finding
     - severity
     - answer
     - covered by
   * - T1
     - The region figures did not fit the core: about 9,600 um2 of regions
       at 70% went to units in the west column, whose non-macro area
       outside the layer buffer's channels is about 6,850 um2, and 1,331
       um2 were left for the output stage, allocation table, sequencer,
       loader and ring, whose store and table alone need about 1,720 um2.
       The figures came from synthesis estimates scaled twice.
     - high
     - Each unit's placed area is measured on release 1.2's final database
       (``make tall-units``) and the regions are sized at 70% from it: the
       column holds 6,433 um2 of 6,840, and the weight loader, sequencer,
       control and the precoder's other cells go east.
     - region table in the specification; first global placement's
       density by region (run 12)
   * - T2
     - Nothing held the tall outline: the limits bound only the die area,
       which the wide die also meets, ``[frozen]`` ``ports`` compares names
       and directions only, and the floorplan check held the wide outline,
       aspect and a rule against stacked 84 um macros that the tall
       arrangement breaks.
     - high
     - Goals on die width, die height and core height over width in the
       part's limits; the floorplan check takes the outline, aspect, pin
       sides and stacking rule from its own targets for each outline
       (``tests/floorplan/targets.tcl``), which allow stacking for the tall
       part with their reason, and holds the settings to them as well.
     - the tall part's sign-off goals; fault ``tall_wide_aspect`` (the
       check with the wide aspect fails on the tall part)
   * - T3
     - A copy made as release 2.2's starts from release 1.2's patched
       sources, whose ``design.json`` names that folder's RTL, bench, cases
       and model: without a patch to it, synthesis, the bench and sign-off's
       RTL check read ``ID`` 0x50524301 and every check passes.
     - high
     - ``design.json`` is in the part's patch set (``tall/``), and the
       bench reads ``ID`` after every kind of reset.
     - ``make tall-before`` (the part's bench fails on release 1.2's RTL);
       the part's bench in sign-off
   * - T4
     - The region guides are not enforced, so a box whose units leave it
       reads a low density and passes: in run 8 the output stage's
       registers stood 106 um west of their strip. The upper region is three
       pockets, and the combiner alone in the weight store's channel would
       fill it to 75% while the box reads 66%.
     - high
     - The region report gives each unit's share of cells inside its box
       beside the box's density, and the 10 um density map shows the
       pockets apart; both are read at global placement. Only the port
       registers are placed ahead, as in the grade.
     - ``2_place_regions.rpt`` and ``2_place_density.rpt`` of each attempt
       of run 12
   * - T5
     - The output stage, control and loader boxes had under 1% headroom at
       70%, the loader's edge lay off the row grid (its whole rows hold
       233 um2, 72% full), and the taps were not deducted.
     - medium
     - The east boxes end on row and site edges and are sized to at most
       90% of their area at 70% (2,419, 614 and 271 um2), taken from the
       lanes, which keep 10,081 um2 of their 9,800.
     - region table; first global placement of run 12
   * - T6
     - The risk table cited the wrong paths: the SRAM read figure is the
       two-cell path beside the macro, +25.2 ps is the accumulate inside a
       lane, and the table left out the layer words into the lanes, the
       lane gate enables from the reset synchronizer (+82.4 ps over up to
       190 um) and the allocation table (28 ends at 25 to 43 ps in run 8).
     - high
     - Every class is measured on release 1.2's final layout by
       ``tests/layout/slack_classes.tcl`` (the grade's method, which
       reproduced run 9's figures), the table lists the layer words
       (+205.9 ps), lanes into the output stage (+159.5 ps), the
       allocation table (+49.9 ps) and the reset of the lane gates, and each
       is read at the first placement and after the tree.
     - slack by class of run 12 at SS, TT and FF
   * - T7
     - The weight store's channel does not open east: the column 3 macro
       stands between it and the lanes, so the read data crosses 16.7 um of
       macro on M5 and M6, and the coefficient and channel stores' logic
       sits in the band up to 80 um from their pins.
     - medium
     - The text now says the channel opens south and the read data crosses
       the macro above M4. The SRAM read keeps +263.3 ps and the SRAM inputs
       +136.4 ps in release 1.2, which these distances do not consume.
     - SRAM read and SRAM input classes of run 12
   * - T8
     - If the outline were checked by the die area alone, the transposed
       wide die would pass; if it were checked by the wide limits, the tall
       part would fail.
     - medium
     - The part's limits carry goals on die width, die height and core
       height over width, and the floorplan check takes the outline from
       its targets for the part (T2).
     - sign-off goals of ``prc-tall``; fault ``tall_wide_aspect``
   * - T9
     - The interface document gave ``ID`` only for the 1.41 GHz part and
       the grade, so a bench written from it would expect 0x50524301.
     - medium
     - The Registers table gives 0x50524303 for the tall part.
     - the tall part's bench (cases ``config``, ``ring_reset``,
       ``compute_reset``) and ``make tall-before``
   * - T10
     - ``clk`` at the centre of the south edge stands in front of the layer
       buffer's column 3 macro, so the root buffer cannot sit under it and
       the clock leaves over the macro or along the margin.
     - low
     - Kept at the centre, as the pin sides require; the clock leaves on M5
       to M7 over the macro, whose obstructions stop at M4. The root wire
       is read after the first tree.
     - clock tree of run 12 (root wire and insertion)
   * - T11
     - Arithmetic: the drop estimate compared the tall core with the wide
       die (4.8% less area, where the cores differ by 0.2%), the 71.5%
       utilization left out the taps (72.0%), and the wide part's start was
       given as 66% where release 1.2's cells fill 64.6% of it.
     - low
     - Corrected in the specification.
     - Specification, section The tall part
