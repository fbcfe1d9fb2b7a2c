Supply grid on M8 and M9
========================

Release 1.0's grid had straps on M5, M6 and M7 under the M8 and M9 mesh. This
record covers the grid with straps on M8 and M9 only, as the specification
plans it (Supply grid), and the changes to the ECO stage that its routes
asked for. Each layout run went from the floorplan to the GDS with ``make`` at
8 threads on the synthesized netlist of the RTL freeze, with
``SUPPLY_GRID=upper``. Flow figures are at SS in ``func`` with extracted
parasitics unless said otherwise, and sign-off ran with ``--only`` on each
layout.

First build of the grid
-----------------------

The grid builder stopped on the first script, whose M8 straps were centred on
rails of their own net as the plan first drew them: it found no stack on that
rail and on the two nearest rails of the same net (``PDN-0178``, 33 bands of
1.1 um) and could not repair them. With the straps midway between two rails
it built the grid, and the grid's connectivity check passed. Macro grids with
M9 straps of their own were tried next; the builder cuts the core grid's M8
and M9 straps over each macro grid, so those straps floated with the macro's
bars (``PSM-0038`` on every bar) and failed the connectivity check. The dense
M9 pairs over the macro columns are therefore sets of the core grid, and the
macro grids only stack them to the bars.

Attempt 1, run ``route-u7``
---------------------------

The first routed layout had 0.08 um M8 straps, M6 and M7 pads moved onto M6
tracks (which took the M6 share from 8.2% to 7.0%), and M9 pairs 5.4 um apart
in the middle set. Setup was +52.0 ps at placement and +17.1 ps after
routing. Detailed routing left only the 356 markers at the notch's pins that
release 1.0 has. Sign-off failed two checks:

.. code-block:: text

   FAIL  drc   rule/V7.M7.EN.1: 3514 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
               rule/M8.S.5: 8 of 'Min. spacing between two M8' edges, when one of the edges is >= 80 nm and < 120 nm : 80nm'
   FAIL  ir    drop/VSS: 2.5916 % (at most 2), 18.1 mV at clkbuf_leaf_82_clk (53.514, 190.08)

The V7 markers came from the pads on tracks: the M6 and M7 pads moved by up to
10 nm, the V7 cut stayed at the rail's height, and 9 nm of M7 was left on one
side. The M8 markers lay at the straps' ends, whose 80 nm edges take an 80 nm
spacing, 75 nm from the stacks' pads. The VSS drop was at the west end of a
rail east of the residual macros. Those rows start at x 52.65 um, the middle
set's first VSS strap stood west of them at 49.48 um, and the next at
60.28 um, so 7.6 um of rail with two clock leaf buffers hung from one stack.
The next worst place, 8.8 mV, lay in the 15.9 um VSS gap where the middle and
level sets met. VDD dropped 5.85 mV, at a level macro.

Attempt 2, run ``route-u8``
---------------------------

The pads stay at the rail's height, the M8 straps are 60 nm wide (their ends
take 60 nm, and the pads are 85 nm away), and one V8 cut joins each M8 and M9
crossing, so that a strap trimmed at the M9 strap's edge still encloses it.
The M9 pairs stand 2.16 um apart in every set. The middle set's first VSS
strap is at x 52.9 um, just inside the rows east of the residual macros, and
the level set starts at 190.6 um, which leaves 10.9 um between the sets.

.. code-block:: text

   PASS  grid         7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   VDD 0.84% (5.85 mV) at u_lvl_buf.u_sram_b1h0.u_macro, VSS 0.87% (6.12 mV) at u_lvl_buf.u_sram_b3h0.u_macro

The worst logic drop is 5.9 mV, at a clock leaf buffer on the same row end as
before. The level macros drop 6.1 mV against the 4.8 mV estimated for three
straps of a net. The own checks passed on this layout:

.. code-block:: text

   clk     17729     12    343.6ps  65.7ps     64.0ps  u_lane_ts.g_ts.g_unit[3].u_unit.post_step0$_DFF_P_/CLK / u_res_buf.u_sram_b1h1.u_macro/clk
   func   SS       22253   55.7ps  clkbuf_3_1__f_u_lane_ts_g_ts_g_unit_2__u_unit__0234_/A
   trunk below M5: 136.7 of 14869.8 um (0.9%)
   SLVT share check passed: 14607 of 151750 cells are SLVT (9.6%)

ECO stage
---------

On ``route-u7`` the ECO stage split two gated clock nets of the TS lane, whose
far leaf buffers saw more than 54 ps. The split buffer made those leaves 24 ps
later, and clk insertion rose from 327 to 351 ps (limit 350) and skew from 35
to 59 ps. The stage now sizes the driver of each such net up through the
clock buffers first, which makes every load of the net earlier, and splits
only a net that no size mends. The size aims 5 ps under the 54 ps aim, since
routed loads came 1 to 5 ps slower than the estimate. On ``route-u7`` it sized
11 drivers and left insertion at 328.0 ps and skew at 35.7 ps. On ``route-u8``
nine loads were over 54 ps and one over 60 ps. Four drivers were sized and
three nets split, and skew rose from 44.7 to 65.7 ps. One load was at 54.1 ps
after routing, so the stage now fails only on a load over the 60 ps limit
itself and reports both counts. Marker types with a space in their name
(``Metal Spacing``) are read as well.

Two tree settings were tried on the ``route-u8`` grid to need fewer repairs,
and were not kept: ``-distance_between_buffers 50`` took clk insertion to
398 ps after the tree, and a slew aim of 25 ps instead of 30 ps to 354.9 ps
after routing.

Against release 1.0
-------------------

.. list-table:: Release 1.0's grid (run ``route-s4d``) against the grid on M8 and M9 (run ``route-u8``)
   :header-rows: 1

   * - figure
     - ``route-s4d``
     - ``route-u8``
   * - tracks taken, counted by global routing cell (M3, M4, M5, M6, M7)
     - 4.4%, 4.3%, 9.0%, 15.8%, 13.5%
     - 1.6%, 3.0%, 5.7%, 7.8%, 3.5%
   * - global routing capacity of M5, M6, M7 (gcell edges x tracks)
     - 1,176,688, 861,841, 891,034
     - 1,219,078, 936,207, 987,500
   * - global route overflow, over the adjusted capacity
     - none
     - 29 gcell edges by one track each (M4 2, M6 27)
   * - setup at placement
     - +58.8 ps
     - +66.6 ps
   * - setup, hold after the ECO stage (flow)
     - +19.0 ps, +11.9 ps (FF)
     - +19.5 ps, +12.2 ps (FF)
   * - clock trunk below M5, on M5, on M6
     - 139.2 um (0.9%), 6,940 um, 7,935 um
     - 136.7 um (0.9%), 6,716 um, 8,018 um
   * - clk insertion, skew at SS (own check)
     - 337.9 ps, 45.6 ps
     - 343.6 ps, 65.7 ps
   * - worst clock-path slew (own check)
     - 53.6 ps
     - 55.7 ps
   * - drop VDD, VSS (sign-off)
     - 1.33%, 1.08%
     - 0.84%, 0.87%
   * - power (sign-off, workload at TT)
     - 111.4 mW
     - 111.7 mW
   * - signal wire
     - 941,929 um
     - 976,510 um

The grid gives global routing 4% to 11% more capacity on M5 to M7, and the
router puts 20% more wire on M6 than on release 1.0's grid. The overflow
lies in single gcells beside the stack columns over the lanes, where each
rail's M4 and M6 pads take two or three tracks, and over the residual macros,
where the stacks to the bars do the same. Each edge is one track over the
capacity that the layer adjustment leaves (10% held back on M4 to M7), with
free tracks left, and detailed routing finished with no marker beyond the
356 of release 1.0. Putting the M6 pads on tracks would take a track less at
each, but it broke the V7 enclosure, so it is not used.

Not checked on these runs: sign-off's function, logic and timing groups,
which ran in the whole runs of release 1.1.
