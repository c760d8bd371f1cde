Runs
====

Each row is one run of the flow on the full block. The worst setup slack
and TNS are at SS and the hold slack at FF, from sign-off where a run was
signed off and from the flow's final report otherwise. Area is the placed
standard-cell area from the flow's final report. A run that decided
something has a record beside this file. Runs 8A to 8G are the attempts of
the status ECO on run 7's layout, judged by the ECO's stages and the flow's
final report of the changed layout; 8D is sign-off's. The attempts 7A to 7I were judged
by their hold buffers and slack (the flow's final report, except 7G and 7H,
whose slack is sign-off's); the overflow, DRC and area of 7A to 7G
were not kept, since their build folders were not kept, and 7C and 7K
stopped after the clock tree. Runs 9A to 9C are the 1.5 GHz grade, each
through the whole flow at 666 ps; the area of 9A and 9B is the flow's
design area less the macros, and their overflow is the global router's
(edges over the adjusted capacity all had free tracks). Runs 10A to 10G are
the grade with spare cells, 10A and 10B stopped in placement and the tree,
10C was signed off but failed, and 10D to 10F were judged by sign-off's
clocks check (10D) or by a session with the extraction at SS (10E, 10F);
run 10 is release 2.1 (10G) and release 2.2 on it. Run 11 rebuilt
and signed off all four releases without a change; its figures are those
of release 2.2. Runs 12A and 12 are the tall part (release 3.0): 12A
stopped at placement with ``clk`` on the wrong edge, and run 12 is attempt
12C, whose area is sign-off's cell area. Run 13 lays out every part
anew with the corrected combination index: 13A is the 1.41 GHz part with
release 1.1's settings, judged by sign-off's layout groups, and 13B, 13C
and 13D are releases 1.3, 2.3 and 3.1; their area is sign-off's cell area
and their overflow the count of gcell edges over the adjusted capacity in
the global router's report, all with free tracks.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - stage reached
     - setup slack (ps)
     - TNS (ps)
     - hold slack (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 1
     - RTL of the trial
     - synthesis
     - -121.8 (estimate)
     - -74,445 (estimate)
     -
     -
     -
     - 11,067
     - ``01-trial-synthesis.rst``
   * - 2
     - run 1
     - GDS
     - -28.2
     - -790
     - +6.8
     - 0
     - 0
     - 14,111
     - ``02-first-layout.rst``
   * - 3
     - RTL of commit ad5c453
     - sign-off, PASS on the second run
     - +24.7
     - 0
     - +7.8
     - 0
     - 0
     - 13,879
     - ``03-timing-closed.rst``
   * - 4
     - RTL of commit 348c709 (frozen)
     - sign-off, PASS
     - +8.5
     - 0
     - +6.3
     - 0
     - 0
     - 14,031
     - ``04-idle-power.rst``
   * - 5a
     - kept reset cells, new reset bounds (trial)
     - GDS
     - -29.3
     - -366
     - +5.1
     - 0
     - 0
     - 14,002
     - ``05-closure-release.rst``
   * - 5b
     - RTL of run 4, new reset bounds (trial)
     - GDS
     - +12.1
     - 0
     - +0.5
     - 0
     - 0
     - 14,058
     - ``05-closure-release.rst``
   * - 5c
     - 5a with setup repair ahead of the tree (trial)
     - GDS
     - +9.3
     - 0
     - +5.7
     - 0
     - 0
     - 13,986
     - ``05-closure-release.rst``
   * - 5d
     - 5c without DC clock gates, commit fbd7b74
     - sign-off, FAIL (electrical, and an unreadable GDS copy)
     - +23.3
     - 0
     - +4.6
     - 0
     - 0
     - 13,963
     - ``05-closure-release.rst``
   * - 5
     - RTL of commit 7af0447, clean checkout
     - sign-off, PASS; release 1.0
     - +23.3
     - 0
     - +4.6
     - 0
     - 0
     - 13,964
     - ``05-closure-release.rst``
   * - 6
     - RTL of release 1.0, testbench and checks of commit 411b2b2
     - sign-off, PASS; release 1.0.1
     - +23.3
     - 0
     - +4.6
     - 0
     - 0
     - 13,964
     - ``06-release-1.0.1.rst``
   * - 7A
     - run 5's placement, chains stitched by leaf, margins 5 and 10 ps
     - GDS
     - +17.8
     - 0
     - +7.7
     - not kept
     - not kept
     - not kept
     - ``07-hold-recovery.rst``
   * - 7B
     - 7A with 3 ps at the tree and in shift
     - GDS
     - +14.5
     - 0
     - +6.9
     - not kept
     - not kept
     - not kept
     - ``07-hold-recovery.rst``
   * - 7C
     - 7B without the new stitch
     - clock tree
     - -
     - -
     - -
     - not kept
     - not kept
     - not kept
     - ``07-hold-recovery.rst``
   * - 7D
     - 7B with ``-hold_missed_only``, 2 ps on the routed stages
     - GDS
     - +13.5
     - 0
     - +2.2
     - not kept
     - not kept
     - not kept
     - ``07-hold-recovery.rst``
   * - 7E
     - 7D with the SRAM clocks up the tree
     - GDS
     - +15.7
     - 0
     - +2.5
     - not kept
     - not kept
     - not kept
     - ``07-hold-recovery.rst``
   * - 7F
     - 7E with SLVT recovery in batches (taken back)
     - ECO
     - -25 (after the first batch)
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - ``07-hold-recovery.rst``
   * - 7G
     - 7E with SLVT recovery cell by cell, commit 8b03b76
     - sign-off, FAIL (equivalence), stopped there
     - +21.4
     - 0
     - +2.3
     - not kept
     - not kept
     - not kept
     - ``07-hold-recovery.rst``
   * - 7H
     - 7G with the chain tail mended, commit 6715c66
     - sign-off without mutants and faults, FAIL (record: cell area); static
       drop 0.40%
     - +23.6
     - 0
     - +1.4
     - 0
     - 0
     - 13,298
     - ``07-hold-recovery.rst``
   * - 7I
     - 7H with the SRAM clock buffers on sites apart
     - GDS
     - +9.0
     - 0
     - +2.2
     - 0
     - 0
     - 13,278
     - ``07-hold-recovery.rst``
   * - 7K
     - 7J with the site rule eased (trial, taken back)
     - clock tree
     - -
     - -
     - -
     -
     -
     - not kept
     - ``07-hold-recovery.rst``
   * - 7
     - RTL of release 1.0, flow of commit a3a8ed8 (7J), clean checkout of ea18184
     - sign-off, PASS; release 1.1
     - +21.2
     - 0
     - +1.3
     - 0
     - 0
     - 13,316
     - ``07-hold-recovery.rst``
   * - 8A
     - release 1.1 layout, first status patch, first cone copy (trial)
     - ECO netlist stage
     - -
     - -
     - -
     - -
     - -
     - not kept
     - ``08-status-eco.rst``
   * - 8B
     - 8A with the new gates on the ring reset (trial)
     - ECO repair
     - -3,018.6 (mixed constraints)
     - -
     - -
     - -
     - -
     - not kept
     - ``08-status-eco.rst``
   * - 8C
     - 8B with repair on extracted wires (trial)
     - ECO repair, refused by the extractor
     - -
     - -
     - -
     - -
     - -
     - not kept
     - ``08-status-eco.rst``
   * - 8D
     - first status patch, commit 81f7f50
     - sign-off, FAIL (bench on the old cases, grid: fill supplies unconnected, record)
     - +20.0
     - 0
     - +1.3
     - 0
     - 0
     - 13,172
     - ``08-status-eco.rst``
   * - 8E
     - 8D, equivalence of the routed netlist with the RTL in one proof
     - equivalence, undecided (three tries)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``08-status-eco.rst``
   * - 8F
     - second status patch (captured flag), commit ebb896b
     - ECO final
     - +22.2 (flow)
     - 0
     - +2.4 (flow)
     - 0
     - 0
     - not kept
     - ``08-status-eco.rst``
   * - 8G
     - 8F with two buffers on the ring reset, commit 720b664
     - ECO final
     - +22.2 (flow)
     - 0
     - +2.4 (flow)
     - 0
     - 0
     - not kept
     - ``08-status-eco.rst``
   * - 8
     - status ECO on run 7 (8G), clean checkout of 5584218
     - sign-off, PASS; release 1.2
     - +20.1
     - 0
     - +1.3
     - 0
     - 0
     - 13,173
     - ``08-status-eco.rst``
   * - 9A
     - release 1.2's sources at 666 ps, release 1.2's settings but the core
     - final (flow)
     - -3.4 (flow)
     - -3.4 (flow)
     - +2.5 (flow)
     - 0
     - 0
     - 13,544 (flow)
     - ``09-grade-1500.rst``
   * - 9B
     - 9A with the port registers beside their pins
     - final (flow)
     - +20.4 (flow)
     - 0
     - +2.2 (flow)
     - 0
     - 0
     - 13,566 (flow)
     - ``09-grade-1500.rst``
   * - 9C
     - 9B with release 1.2's pins copied, commit 7438e39
     - sign-off, all but the record (no row yet)
     - +19.0
     - 0
     - +1.8
     - 0
     - 0
     - 13,406
     - ``09-grade-1500.rst``
   * - 9
     - the grade (9C), clean checkout of 0823ace, with releases 1.1 and 1.2
     - sign-off, PASS for all three; release 2.0
     - +19.0
     - 0
     - +1.8
     - 0
     - 0
     - 13,406
     - ``09-grade-1500.rst``
   * - 10A
     - release 2.1's sources with spare groups
     - placement (stopped: spares on taps)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``10-spares-identity.rst``
   * - 10B
     - 10A with the spans per row height
     - clock tree (stopped: spare inverter removed)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``10-spares-identity.rst``
   * - 10C
     - 10B, spare flops as sinks of the register tree
     - sign-off, FAIL clocks (port register 43.9 ps)
     - +24.9
     - 0
     - +0.6
     - 0
     - 0
     - 13,549
     - ``10-spares-identity.rst``
   * - 10D
     - 10C, spare flops on register leaves after the tree
     - sign-off clocks, FAIL (52.5 ps, clock slew)
     - +22.9 (flow)
     - 0
     - +2.1 (flow)
     - 0
     - 0
     - -
     - ``10-spares-identity.rst``
   * - 10E
     - 10D, spare flops on trees of their own
     - final (flow), 13 port registers late
     - +19.0 (flow)
     - 0
     - +2.3 (flow)
     - 0
     - 0
     - -
     - ``10-spares-identity.rst``
   * - 10F
     - 10E, leaves above late port registers climb
     - final (flow), 2 port registers late
     - +21.3 (flow)
     - 0
     - +2.2 (flow)
     - 0
     - 0
     - -
     - ``10-spares-identity.rst``
   * - 10
     - release 2.1 (10G: gates climb too) and release 2.2 on it, clean checkout of 8d9f6ab
     - sign-off, release 2.1 PASS (31 passed), release 2.2 FAIL (faults, record), then PASS at 6fcf752
     - +23.6
     - 0
     - +1.5
     - 0
     - 0
     - 13,685
     - ``10-spares-identity.rst``
   * - 11
     - clean checkout of 4dbe92a on a replaced machine, no change
     - whole ``make signoff``, PASS for prc, prc-eco, prc-1500 and prc-1500-metal
     - +23.6
     - 0
     - +1.5
     - 0
     - 0
     - 13,685
     - ``11-whole-signoff.rst``
   * - 12A
     - release 1.2's RTL with ``ID`` 0x50524303, tall outline
     - placement
     - +22.8 (ideal clocks)
     - 0
     -
     -
     -
     -
     - ``12-tall-part.rst``
   * - 12
     - the same, attempt 12C
     - sign-off, PASS but for the record on the first run; whole ``make signoff`` of all five releases, PASS
     - +27.4
     - 0
     - +1.9
     - 0
     - 0
     - 13,053
     - ``12-tall-part.rst``
   * - 13A
     - release 1.2's sources with the corrected index, release 1.1's settings, core and pins
     - sign-off's layout groups, FAIL clocks (port registers 41.1 ps from the mean)
     - +27.5
     - 0
     - +0.9
     -
     - 0
     - 12,973
     - ``13-combination-index.rst``
   * - 13B
     - the same with the port register step and leaf climbs (release 1.3)
     - sign-off, PASS
     - +25.3
     - 0
     - +2.3
     - 74
     - 0
     - 13,114
     - ``13-combination-index.rst``
   * - 13C
     - release 2.2's sources with the corrected index, at 666 ps (release 2.3)
     - sign-off, PASS
     - +26.2
     - 0
     - +1.0
     - 17
     - 0
     - 13,469
     - ``13-combination-index.rst``
   * - 13D
     - the tall part's sources with the corrected index, release 3.0's pins (release 3.1)
     - sign-off, PASS
     - +16.3
     - 0
     - +1.9
     - 7
     - 0
     - 13,159
     - ``13-combination-index.rst``
