Run 4: clock gating for idle power, RTL freeze
=============================================

Run 3 met timing and passed sign-off, but the project's own power check put
idle standard-cell power at 19.3% of the sustained workload, against the
specification's 15%. At idle 2,202 of 17,636 registers were still clocked,
although almost none of them changed, and the clock tree up to the gates
took 5.16 mW of the 8.72 mW. The RTL of commit 348c709 gates what holds at
idle: the beam search and the combiner each sit under one gate that opens
only for a search or a pass, each lane gates its control pipeline while it
is idle, the store pointers are clocked only at a publish or at the ends of
a pass, the output FIFO entries are gated in four groups, and the CSI
entries load only on a valid beat. All twelve bench runs pass, and a
lockstep comparison with the previous RTL, from three random starts,
matched every port in every cycle, and every signal between units whenever
it was valid (the source bits from the first configuration copy on).

.. list-table:: Standard-cell power at TT, routed netlist (``tests/power_ratio.sh``)
   :header-rows: 1

   * - workload
     - run 3
     - run 4
   * - idle
     - 8.72 mW (19.3%)
     - 4.31 mW (10.2%)
   * - partial
     - 16.69 mW (36.9%)
     - 12.94 mW (30.6%)
   * - sustained
     - 45.20 mW
     - 42.34 mW
   * - registers clocked at idle
     - 2,202
     - 1,031

The run 3 figures were measured on a separate build of the same commit.

.. list-table:: Flow figures (run 4; setup at SS, hold at FF, functional mode)
   :header-rows: 1

   * - stage
     - worst setup slack (ps)
     - hold (ps)
     - area (um2)
   * - placement
     - -20.6
     - -15.3
     - 23,431
   * - clock tree
     - -58.2 (one endpoint)
     - +5.0
     - 24,314
   * - detailed route
     - +4.7
     - +5.7
     - 24,559
   * - final
     - +4.7
     - +7.3
     - 24,565

Synthesis gave 72,370 cells, 477 more than run 3, for the new gates and
their enable flops. The single endpoint short at the clock tree was the
enable of the output register's gate, which takes ``ant_tready`` from its
port. Repair after global routing closed it, and the worst path is again a
lane's first partial product (``g_lane[6].u_lane.product_qi_high``, +4.7
ps). Detailed routing ended with no violation, and the flow's drop estimate
was 0.35% on VDD and 0.39% on VSS.

The project's layout figures (``tests/layout_figures.sh``)::

    FIGURE slvt_share_pct 9.19
    FIGURE utilization_pct 73.96
    FIGURE clock_skew_clk_ss_ps 169.14
    FIGURE clock_insertion_max_clk_ss_ps 343.09
    FIGURE clock_skew_clk_ff_ps 77.20
    FIGURE latency_cycles 19

The scan shift (``tests/scan_shift.sh``) passed on all 16 chains (15 of
1,161 or 1,162 flops on ``clk``, 218 on ``ring_clk``), and the four-state
simulation (``tests/four_state.sh``) found no unknown control output in the
twelve RTL runs and four netlist runs.

RTL freeze
----------

The RTL is frozen with this run. The outline is the core that 66%
utilization of the synthesized cell and macro area gives at 1.3:1,
207.792 x 159.840 um (die 212.112 x 164.160 um), and the floorplan check
holds the layout to it. A later RTL change needs a reason from a report, a
review finding or a failing test.

Whole sign-off
--------------

``signoff run signoff/prc.toml --record`` on this layout, at commit
a97f1b4, took 35 minutes::

    PASS  bench        16 of 16 items passed
    PASS  coverage     6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  crossings    8 of 8 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS prc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures (run 4)
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS / TT / FF
     - +8.5 / +88.1 / +128.8 ps
   * - hold slack, FF
     - +6.3 ps (shift mode)
   * - clock skew, port skew, clock latency at SS
     - 28.7 ps, 19.9 ps, 300 ps
   * - synthesized and placed cells
     - 72,361 and 89,139
   * - utilization
     - 74.0%
   * - power at TT, sustained workload
     - 108.7 mW (66.8 mW of it the SRAM estimate)
   * - static drop
     - 0.25% (1.75 mV)
   * - coverage, lines and branches
     - 99.9% and 99.6%
   * - mutants caught, all and control
     - 28 of 30, 18 of 20

The recorded figures are in ``runs/signoff.csv``. Setup slack at SS fell
from +24.7 ps in run 3 to +8.5 ps, because the lanes' new gates put their
registers later on the tree. The margin is small, and any change to the lane
or its gates must be judged again at sign-off.

While this sign-off ran, a make target rebuilt the layout in the same build
folder, since renaming the folder had changed the paths in the stage
stamps. The flow is deterministic at a pinned thread count, and the rebuilt
DEF and netlist have the same SHA-256 as those of a separate clean build of
this commit, so the sign-off read the same layout throughout.

The bench at other lane counts (``tests/run_lanes.sh``) gave 16.00 cycles
per RE at 4 lanes and 12.00 at 6, and a whole slot of 273 PRBs with 12 data
symbols took 642,668 cycles at 4 lanes, against the 705,000 of a slot.
``make ci`` passed on commit b9a5576 in a fresh clone with an empty
HOME, in 17 minutes.
