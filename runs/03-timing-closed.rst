Run 3: timing closed, first whole sign-off
==========================================

The RTL of commit ad5c453 carries the extra pipeline stages of the combiner
and the beam search, the two-stage lane multiply, and port masks from the
port reset chain. Synthesis gave 71,893 cells (17,636 registers, SLVT 5.0%),
and the flow reached GDS in 6 minutes 43 seconds at four threads.

.. list-table:: Flow figures (run 3; setup at SS, hold at FF, functional mode)
   :header-rows: 1

   * - stage
     - WNS (ps)
     - worst setup slack (ps)
     - hold (ps)
     - area (um2)
   * - placement
     - 0
     - +4.2
     - -15.3
     - 23,404
   * - clock tree
     - 0
     - +18.7
     - +5.2
     - 24,074
   * - detailed route
     - 0
     - +19.7
     - +7.9
     - 24,411
   * - final
     - 0
     - +19.7
     - +8.2
     - 24,413

Detailed routing ended with no violation. The worst setup path is now the
first partial product of a lane (``g_lane[0].u_lane.product_qq_low``).

The whole sign-off (``signoff run signoff/prc.toml``, 50 minutes) passed 26
checks, among them bench, gatesim, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics,
slack, clocks, electrical, sdc, constrained and exceptions. It failed three::

    FAIL  coverage     fail branches: 80.166 % (at least 90), 772 of 963 covered
    FAIL  mutants      fail all: 80 % (at least 85), 24 of 30 caught
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL prc (not signed off): 26 passed; failed: coverage, mutants, record

.. list-table:: Sign-off figures (run 3)
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS / TT / FF
     - +24.7 / +137.0 / +176.4 ps
   * - hold slack, FF
     - +7.8 ps
   * - clock skew, port skew
     - 22.7 ps, 16.6 ps
   * - clock latency at SS
     - 270 ps
   * - placed cells
     - 87,181
   * - utilization
     - 73.5%
   * - power at TT, sustained workload
     - 112.5 mW (66.8 mW of it the SRAM estimate)
   * - static drop
     - 0.19% (1.34 mV)
   * - DRC and router violations
     - 0 and 0

Coverage and mutants were judged on the cases of that commit. The cases of
commit ddcb2b4 add the tests that close them (99.9% of lines and branches,
28 of 30 and 19 of 20 mutants), and the record needs a run with
``--record``. Both went into a second whole sign-off of the same layout,
recorded below.

The project's own power check (``tests/power_ratio.sh``) on the same RTL,
at TT on the routed netlist, gave idle 8.72 mW, partial 16.69 mW and
sustained 45.20 mW of standard-cell power: idle is 19.3% of sustained
against the 15% limit, partial 36.9% against 45%. At idle 2,202 of 17,636
registers are still clocked although almost none of them change.

The project's layout figures on run 3 (``tests/layout_figures.sh``)::

    FIGURE slvt_share_pct 8.95
    FIGURE utilization_pct 73.50
    FIGURE clock_skew_clk_ss_ps 124.13
    FIGURE clock_insertion_min_clk_ss_ps 237.29
    FIGURE clock_insertion_max_clk_ss_ps 305.29
    FIGURE clock_skew_clk_ff_ps 51.89
    FIGURE latency_cycles 19

The skew of 124 ps at SS is measured over every clock pin, clock-gate
inputs included; sign-off's own skew among registers is 22.7 ps.

Second whole sign-off
---------------------

The same layout was signed off again on commit f1e372a, whose cases close
coverage and mutants, with ``--record`` (44 minutes on a loaded machine)::

    PASS  coverage     6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS prc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

That run passed every check, but the RTL of run 3 still missed the
project's own idle power limit (19.3% against 15%), so run 4 carries the
clock-gating changes that close it and is the one taken to hand-off.
