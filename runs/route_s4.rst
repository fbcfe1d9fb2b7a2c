First routed layout at S = 4
============================

Run ``route-s4`` took commit ``5c018b8`` from synthesis to the GDS and the
hand-off views in one ``make layout`` at 8 threads, in about four minutes.
Scan stitching made eight chains (seven of 2,529 or 2,530 flops on ``clk``,
one of 139 on ``pclk``), with the 20 synchronizer flops left out. Global
routing ended with no overflow (24.9% of the tracks used, M4 the fullest at
35%).

.. list-table:: Flow figures, extracted parasitics
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup WNS, ``func``
     - +17.0 ps
     - +220.8 ps
   * - worst hold, ``func``
     - +29.6 ps
     - +12.4 ps
   * - worst hold, shift
     - +29.6 ps
     - +12.4 ps
   * - ``clk`` insertion, skew (17,729 sinks with the 12 macros)
     - 360.2 ps, 36.0 ps
     - 219.3 ps, 26.2 ps
   * - ``pclk`` insertion, skew
     - 81.7 ps, 1.8 ps
     - 50.5 ps, 1.4 ps

The project's own checks on this layout (``make -k checks``):

.. code-block:: text

   FAIL clk insertion 360.2 ps over 350 at SS (u_lane_ts.g_ts.g_unit[2].u_unit.input_half$_DFF_P_/CLK)
   clock slew check passed          (worst 58.3 ps at u_lvl_buf.u_sram_b3h0.u_macro/clk, func and shift, SS)
   clock wire check passed          (trunk below M5: 165.4 of 23655.1 um, 0.7%)
   SLVT share check passed: 20049 of 155273 cells are SLVT (12.9%)
   scan shift check passed: 8 chains flushed
   four-state reset check passed

The insertion delay misses its 350 ps limit by 10 ps while skew is well
inside its 80 ps, so the tree's depth, not its balance, is at fault. The
latest sink is a TS lane register and the earliest a reset synchronizer beside
the clock pin on the west edge, 300 um away across the die. Moving the clock
pin towards the middle of the west edge, or the tree's root nearer the centre
of the L, are the next trials.

The router's own checker left 356 markers, two at each of the 178 ports on the notch's edges
(``ctx_*`` on its west side and ``lvl_*`` on its floor): a short and an
end-of-line spacing fault between each pin and the obstruction that covers
the notch. The ports on the outer edges have none. Sign-off's
routing check, which runs the checker afresh, passed, so these markers come
from the notch's obstruction in the flow's database only.

The utilization check ran on a later placement of the same netlist, made by
the checks' own rerun of the floorplan, at 54.6% of the L (core box 299.2 x
199.8 um, notch from (153.9, 104.2)).

A whole sign-off run (``signoff run signoff/colusa_rc.toml -j 8``, 30
minutes) on this layout ended in SIGNOFF FAIL with 24 checks passed:

.. code-block:: text

   PASS  size, design, placement, grid, bench, macros, coverage, equiv, lvs,
         electrical, parasitics, slack (36 of 36), corners, power, routing,
         gatesim (24 of 24), ir, exceptions, constrained, clocks, mutants, drc,
         goals; lock
   FAIL  structure    20 constant outputs (cost_data[95:76]) and 16 unread
                      inputs (apb_wdata[30:20], ctx_data[23:20] and [15]) not listed
   FAIL  crossings    u_regs.clk_restarting to u_regs.u_clk_reset_sync.stage1
                      has no entry; u_rst_sync_clk.reset_q matches no crossing
   FAIL  sdc          scan_in and scan_out have func budgets that no
                      [[timing.port]] gives
   FAIL  rtl          208 of 17847 registers' next states differ from the RTL:
                      u_lane_hor.g_bdpcm.g_unit[0].u_unit.u_pipe.decision ...;
                      loops only in the RTL through u_lane_hor...u_unit.bits
   ERROR record       runs/signoff.csv has no row for colusa_rc

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, hold slack (worst over modes and corners)
     - +16.6 ps, +11.8 ps
   * - clock latency, skew (registers only)
     - 314.3 ps, 33.8 ps
   * - power (workload at TT, macros at 3 mW each counted in 70.0 mW)
     - 112.5 mW
   * - static IR drop, fed over the 28 M9 pin shapes of each net
     - 1.48% (10.4 mV)
   * - wire length
     - 1,035,052 um

The structure, crossings and sdc failures were configuration gaps (the
interface's zero and ignored bits, the status synchronizer's renamed source,
the scan ports' budgets in ``func``), and the configuration now lists them.
With it, structure (7 of 7) and crossings (5 of 5) passed in a run of those
two checks on the same layout; sdc has not been run again. The rtl failure is
not understood: the equivalence check proves the placed netlist equal to the same RTL, while
the sign-off check reads combinational loops in the horizontal BDPCM lane's
decision logic that the netlist lacks. It stays open in ``signoff/pending``.
