Run 8: release 1.2, status reads after reset
============================================

Release 1.1 left review finding C11 open: the ring domain's copy of the
status counters (``status_copy_q``, 80 bits) and the compute domain's hold
register (``status_hold_q``) have no reset, so a status read after power-up,
before the first counts have crossed, returns an undefined value. Release
1.2 fixes it as a functional ECO on release 1.1's routed database, which
``make`` still rebuilds byte-identical, with pins, outline and abstract
kept. The behaviour is specified first (Interface and behaviour, section
Status reads after a reset), the RTL change and every change of the model,
cases and testbench are patches in ``eco/``, and ``make status-eco`` runs
the change on the layout (Layout of prc, section Functional ECO).

The change
----------

A ring reset clears the copy, and the ring domain copies only a transfer
that the compute domain has captured since its last reset. The compute
domain sets a captured flag (``status_valid_q``) at its first capture after
each reset, and its reset clears the flag. The flag crosses into ``ring_clk``
through a two-flop synchronizer of its own, and the copy loads one
``ring_clk`` cycle after the request is seen (``status_copy_load_q``), so
that the flag, which rises with the request, has crossed as well. The hold
register is still only changed by a capture, after the acknowledge has
fallen, and no reset touches it, so the hazard of the comment above
``status_idle`` stays closed: a transfer cut short by a compute reset copies
a whole earlier capture, or nothing.

The first patch (commit e22fc37) skipped the first transfer that the ring
side saw after its own reset, with one flop. The review below found two
cases in which that skip was used up by a transfer that was not the compute
domain's first after its reset (S1 and S2), and the flag replaced it.

Size, derived before the ECO
----------------------------

``eco/eco_cones.py`` compares the synthesized netlists of release 1.1 and
of the patched RTL, register by register, and lists what the ECO must copy
(``build/prc_eco/eco_cones.txt``)::

    registers, clock gates and memories compared: 17919
    changed pins: 81
      u_control.status_copy_q[0]$_SDFF_PP0_/D ... [79] (80 pins)
      u_control.u_status_copy_gate.u_icg/ENA
    added registers: 4
      u_control.status_copy_load_q$_SDFF_PP0_ DFFHQNx1_ASAP7_75t_L
      u_control.status_valid_q$_SDFFE_PP0P_ DFFHQNx1_ASAP7_75t_L
      u_control.u_status_valid_sync.q$_DFF_P_ DFFHQNx1_ASAP7_75t_L
      u_control.u_status_valid_sync.stage1$_DFF_P_ DFFHQNx1_ASAP7_75t_L
    removed registers: 0
    cells copied from the new netlist: 85
        2 INVx1_ASAP7_75t_L
       81 NOR2x1_ASAP7_75t_L
        1 OA21x2_ASAP7_75t_L
        1 OAI21x1_ASAP7_75t_L

In release 1.1 each copy bit's D is an inverter of the hold bit's QN, and the
clock gate's enable an inverter of ``status_load_q``. The ECO therefore adds
89 cells (85 gates and four registers) and removes at most 81 inverters.
The ring reset gains 81 loads on two of its copies, and each copy reaches its
new loads through a buffer of the change. The repair may add a few buffers
on the changed nets, so the goals of ``signoff/prc_eco.toml`` allow 97
added cells, 81 removed, none moved or resized, and 300 rerouted nets: 184
nets change their pins, and the router rips up some of their neighbours (in
attempt 8D, 254 nets were rerouted for 172 whose pins changed). Beyond the
copy's reset (80 NOR2 in place of 80 inverters) the logic is four flops and
five gates, the least that gives a copy that is defined from the ring reset
on and a flag that tells a captured transfer from an uncaptured one.

Tests that fail on release 1.1
------------------------------

The patched cases read the five counters at power-up in both release orders,
in cycles 1 and 20 after each ring reset and each compute reset alone, after
a 3 ns ring reset pulse, and after a second compute reset before the first
capture. ``make eco-before`` runs the patched bench and the patched
four-state check on release 1.1's RTL and routed netlist, and fails unless
both fail there. On commit f51283f::

    BENCH FAIL register 011 reads 00000001 in ring_clk cycle 1 after the ring reset, expected 00000000 (at events.txt line 128)
    FAIL rtl      case=compute_reset  ... FOUR_STATE first unknown: ring_out_data of a status read in ring_clk cycle 1 after the ring reset = 0000000000000000xxxxxxxxxxxxxxxx
    FAIL rtl      case=idle           ... (the same)
    FAIL rtl      case=ring_reset     ... (the same)
    FAIL netlist  case=compute_reset  ... (the same)
    FAIL netlist  case=ring_reset     ... (the same)
    FAIL netlist  case=idle           ... (the same)

The bench fails only in ``ring_reset``, at the first read after a ring reset
in mid-traffic, and the four-state check fails every run that reads the
counters at power-up, on release 1.1's RTL and on its routed netlist
(``build/prc/final.v``).

Verilator starts every register at zero, so the bench sees only the reads
after a ring reset; the undefined power-up values show in the four-state
simulation. On the patched RTL all twelve runs pass in Verilator (22.4 s of
simulation in the sign-off of run 8, against 28.2 s for release 1.1), and
the four-state check passes on the RTL, the synthesized netlist and the
routed netlist of the ECO, with no bit of ``ring_out_data`` unknown.

Mutants of the new logic were made by hand and run through the patched
bench and the four-state check of the RTL. The sign-off's mutants group drew
one mutant in ``prc_control``, which was caught, and none in the new logic.

.. list-table::
   :header-rows: 1

   * - mutant of the second patch
     - bench
     - four-state
   * - captured flag never set
     - 10 runs fail
     - 10 runs fail
   * - captured flag not cleared by the compute reset
     - pass
     - ``compute_reset``, ``idle``, ``ring_reset`` fail
   * - copy not cleared by the ring reset
     - ``ring_reset`` fails
     - ``compute_reset``, ``idle``, ``ring_reset`` fail
   * - copy loads with the request, not a cycle later
     - pass
     - pass

The second survives the bench because Verilator's registers start at zero;
the four-state check, which ``make ci`` and ``make signoff`` run on the
ECO, catches it. The fourth survives both. The extra cycle is there because
the flag's synchronizer and the request's may resolve a level one edge
apart; in a simulation without delays both always resolve on the same edge,
so no run of the bench can tell. It is listed as a weakness. The first
patch's four hand-made mutants (skip flop never set, skip removed, copy not
cleared, ring reset not in the clock gate's enable) were all caught, the
second by the four-state check alone.

Review
------

The interface document and the first patch were reviewed alone, with a cycle
model of both handshake sides and random clock phases. Its findings are rows
S1 to S8 of the design review, each with its case. S1 (a second compute
reset before the first capture copied the never-captured hold register for
several cycles) and S2 (the ring released before the compute reset acts)
were failures of the first patch, S3, S5 and S8 gaps of the document, S6
and S7 cases that held, and S4 a weakness of release 1.1's handshake that
the ECO leaves: a compute reset shorter than the request's way through the
ring's synchronizer can leave the handshake running about three times
faster, with the hold register changing about 13 ns before a copy edge; the
copy still takes whole values.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - what it showed
     - what followed
   * - 8A
     - The first cone copy tied the new NOR2 gates to ``u_control._1706_``,
       a decode of the ring station's address ORed with the ring reset:
       the decode is almost never true, so on random inputs it simulated
       like the reset itself. A timing report of the changed layout showed
       a path from ``ring_in_addr`` into ``status_copy_q``.
     - A signal of the old netlist stands in only if its inputs are the
       same as well.
   * - 8B
     - The first repair session read the shift constraints on top of the
       functional ones and reported -3,018.6 ps.
     - Hold in shift is repaired in a session of its own, as the flow does.
   * - 8C
     - Repair on extracted wires: the extractor refused the layout with the
       new nets unrouted (RCX-0577, 174 faults).
     - The repairs run on placement estimates, limited to the changed nets
       and new cells.
   * - 8D
     - First patch, whole sign-off of commit 81f7f50: 24 passed. bench,
       coverage, mutants and gatesim failed on the locked cases, which
       still expect release 1.1's reads (as they should); grid failed with
       649,442 supply pins of fill cells on no net, because the size marks
       of the repair were still on VDD and VSS and ``global_connect``
       skipped them; record had no row. frozen, equiv, rtl, slack,
       crossings, drc and lvs passed; 254 nets rerouted.
     - The marks are removed before the database is written.
   * - 8E
     - eqcheck of the routed netlist against the patched RTL did not end:
       stopped after about 18 minutes with the new synthesis's hints and
       17 with both synthesis runs' hints, INCONCLUSIVE after 15 minutes
       with release 1.1's hints.
     - Two proofs: the synthesized netlist against the RTL and the routed
       netlist against the synthesized one, about a minute each.
   * - 8F
     - The review's S1 and S2 failed the first patch.
     - The captured flag (commit ebb896b). Stitching first put the
       flag's synchronizer into a ``clk`` chain, because its first stage
       counted as the follower of the flag; a follower must now share its
       clock.
   * - 8G
     - Second patch without buffers: the view arc ``ring_clk`` to
       ``ring_out_valid`` rose from 630.7 to 724.7 ps at SS and from 331.3
       to 383.3 ps at FF, and ``ring_clk``'s minimum period from 515.5 to
       638.1 ps, since the ring reset, which that output passes, carried 81
       more loads.
     - The reset reaches the new loads through two buffers of the change:
       646.6 and 339.3 ps, 540.6 ps.

Results
-------

Run 8 is one ``make signoff ECO_SIGNOFF_FLAGS=--record`` call in a clean
checkout of commit 5584218 with an empty build folder (110 minutes, exit 0).
It rebuilt release 1.1's layout, whose final DEF is byte-identical to run
7's, and the ECO's, which is byte-identical to the one of attempt 8G. The
sign-off lines::

    SIGNOFF PASS prc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  frozen       7 of 7 items passed, 750 s
    PASS  goals        13 of 13 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS prc-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks passed on both layouts: floorplan and scan checks on the final
database (37 of 37), reset paths (4 of 4), scan shift (16 of 16 chains;
chain 15 now 221 flops, chain 8 1,162), four-state on the RTL, the
synthesized and the routed netlist, lane gates, layout figures, the abstract
check, and for the ECO the LEF without obstructions equal to release
1.1's (373 lines of obstruction shapes differ). That comparison failed on a
copy of the LEF with ``ring_out_valid`` moved by one M5 track (48 nm).
Release 1.1 also ran the bench at 4 and 6 lanes and the 273-PRB slot. The
ECO's record figures were compared with release 1.1's in the table below
before they were committed. ``make ci`` (``.ci/run`` with an empty HOME)
passed on commit 4ceb91a in 28 minutes 53 seconds, beside this sign-off,
and on commit 343e502, which adds only this record and the README, in 18
minutes 44 seconds alone.
The figures were then committed (commit 76005a1), and ``signoff run
signoff/prc_eco.toml --release`` on the same layout ended::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS prc-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table:: Release 1.1 (run 7 layout, run 8 sign-off) against release 1.2 (run 8)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
     - goal of the ECO
   * - cells added, removed, resized, moved (sign-off's frozen check)
     - -
     - 92, 80, 0, 0
     - at most 97, 81, 0, 0
   * - nets rerouted
     - -
     - 269 (184 with changed pins)
     - at most 300
   * - placed cells, registers
     - 77,404, 17,645
     - 77,416, 17,649
     -
   * - setup slack at SS
     - +21.2 ps
     - +20.1 ps
     - at least +7.0 ps
   * - hold slack at FF, functional and shift
     - +1.3 and +1.3 ps
     - +1.3 and +1.3 ps
     - at least 0
   * - static IR drop
     - 0.168% (1.173 mV)
     - 0.167% (1.172 mV)
     - at most 0.171%
   * - port registers from the mean clock arrival
     - 29.2 ps
     - 29.2 ps
     - at most 29.8 ps
   * - block power, sustained workload (sign-off)
     - 107.931 mW
     - 107.934 mW
     - at most 110.09 mW
   * - standard-cell power at TT: idle, partial, sustained
     - 3.450, 12.094, 41.529 mW
     - 3.454, 12.097, 41.533 mW
     -
   * - power ratios idle and partial over sustained
     - 8.3% and 29.1%
     - 8.3% and 29.1%
     - limits 15% and 45%
   * - SLVT share, utilization
     - 3.04%, 71.81%
     - 3.04%, 71.82%
     -
   * - hold buffers (scan links, registers, ports, SRAMs)
     - 234, 383, 42, 5
     - 235, 383, 42, 5
     -
   * - wire length
     - 502,099 um
     - 502,373 um
     -

The worst setup path is release 1.1's, from ``ant_tready`` into
``ant_tuser[2]`` of the output stage, 1.1 ps shorter of slack. Its cells are
outside the change, but the new captured flag's gate reads a copy of the
compute reset (net ``_1370_``) that also feeds the output stage, and the
router rerouted 85 nets beside the changed ones; which of these moved the
path was not traced. The one hold buffer that the ECO's repair added sits on
the new scan link into the captured flag's register.


What was not run
----------------

* The ECO's configuration lists no faults, so its release run plants none;
  release 1.1's faults ran in run 8's sign-off of ``signoff/prc.toml``.
* The bench at 4 and 6 lanes and the 273-PRB slot ran on release 1.1's RTL
  only; the change does not touch the lanes.
* S4 of the review (a compute reset of a few ns against the handshake) has
  no case: the bench cannot place such pulses. S2's rule is written down,
  and the bench applies both resets as it asks.
* No single eqcheck proof of the routed netlist against the patched RTL
  ended (attempt 8E); the two chained proofs stand for it.
* The sign-off's mutants group drew none of the new logic, and the
  hand-made mutant without the copy's extra cycle survives every run (see
  above).
* The first ``ring_clk`` cycle of a read and the bound of 20 cycles are
  checked by the bench at the bench's clock phases only; the worst cases of
  the derivation (7, 18 and 15 cycles) were not produced.

