Run 11: the whole sign-off of the four releases on a replaced machine
=====================================================================

Run 11 is a clean checkout of commit 4dbe92a with an empty build folder, on a
machine that held none of the earlier builds. It asked nothing of the flow
that run 10 had not: no setting, script or source changed. It shows that the
committed files rebuild every release with its sums and that one ``make
signoff`` signs off all four releases within a session.

Rebuild and sums
----------------

A first clean checkout of the same commit ran ``make -j 3 final status-eco
grade`` (4 minutes): ``sha256sum --check tests/release_sums.sha256`` gave OK
for all eight sums (releases 1.1 and 1.2: five; release 2.1: its final,
routed and ECO DEFs).

Sign-off
--------

``make -j 2 signoff`` (``signoff-1``, then ``signoff-2``, no flags) in a
second clean checkout took 5,964 s (99 minutes), exit 0. It rebuilt the four
releases, compared every release sum three times (all OK), wrote the
hand-offs of releases 1.1, 1.2, 2.1 and 2.2, and ended::

    SIGNOFF PASS prc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS prc-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS prc-1500: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS prc-1500-metal: 31 passed; not applicable: antenna, rebuilt, levels

with, among the groups::

    prc             PASS  faults 10 of 10 (1 planted only at a release), record 20 of 20
    prc-eco         PASS  frozen 7 of 7, goals 13 of 13, record 20 of 20
    prc-1500        PASS  faults 6 of 6 (1 planted only at a release), record 20 of 20
    prc-1500-metal  PASS  frozen 6 of 6, goals 13 of 13, faults 2 of 2, record 20 of 20

The project's own checks after each sign-off passed: floorplan and scan,
reset paths, scan shift, four-state runs of the RTL and the routed netlist,
lane gates, layout figures, power ratios, the abstract check on each
release's views, the LEF comparisons (release 1.2 against 1.1; 2.1 against
1.2; 2.2 against 2.1 and 1.2), the spare check on releases 2.1 and 2.2, and
the GDS layer comparison of release 2.2 (``layers: PASS, 0 held layers
differ``; M2 to M7 and V1 to V6 changed). Release 2.2's chained proofs ended
``Verdict: EQUIVALENT (exit 0)``.

Worst slack in sign-off's reports of this run (functional mode, ps):

.. list-table::
   :header-rows: 1

   * - release
     - setup SS / TT / FF
     - hold FF
   * - 1.1 (``prc``)
     - +21.2 / +97.8 / +141.8
     - +1.3
   * - 1.2 (``prc-eco``)
     - +20.1 / +97.8 / +142.0
     - +1.3
   * - 2.1 (``prc-1500``)
     - +23.6 / +87.6 / +124.0
     - +1.5
   * - 2.2 (``prc-1500-metal``)
     - +23.6 / +87.6 / +124.0
     - +1.5

``make ci``
-----------

``.ci/run`` with an empty HOME, in a third clean checkout of 4dbe92a, on
the otherwise idle machine before the sign-off started: exit 0 in 532 s
(8 minutes 52 seconds). The machine is faster than the one of runs 9 and 10,
where the same target took 28 to 33 minutes beside other runs.

What was not run
----------------

* ``signoff run --release`` was not repeated on releases 2.1 and 2.2; their
  release sign-offs are run 10's (commits 1c251c6 and 6fcf752), on layouts
  whose DEFs this run rebuilt with the same sums.
* The single proof of release 2.2's routed netlist against its RTL (``make
  metal-equiv-single``) ran beside the sign-off and ended ``Verdict:
  INCONCLUSIVE (exit 2)`` after 889 s, finding no relation between the
  registers. It was not tried on an idle machine. The two chained proofs
  stand.
* No figure was recorded (``--record``): the sign-offs compared with the
  figures that runs 8 to 10 recorded.
