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
leaves of the lanes sit farthest from the west-edge clock pin. Moving the
clock pin towards the middle of the west edge or inserting the tree's root
buffer nearer the centre of the L are the next trials.

The router left 356 markers, two at each of the 178 ports on the notch's edges
(``ctx_*`` on its west side and ``lvl_*`` on its floor): a short and an
end-of-line spacing fault between each pin and the obstruction that covers
the notch. The ports on the outer edges have none. The pins must stand back
from the notch's obstruction, or the obstruction must stop short of them.

The utilization check ran on a later placement of the same netlist, made by
the checks' own rerun of the floorplan, at 54.6% of the L (core box 299.2 x
199.8 um, notch from (153.9, 104.2)).

The sign-off run on this layout is recorded in the table below as far as it
had come when this record was written. Checks not listed had not finished.
