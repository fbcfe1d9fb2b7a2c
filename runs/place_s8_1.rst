First placement of colusa_rc_s8 (runs place-s8-1, place-s8-r1 and place-s8-r2)
=================================================================================

Run ``place-s8-1`` placed the trial netlist at eight samples a cycle (176,050 cells, the RTL of release 1.2)
on the outline that the outline rules give it: core box 348.408 x 232.2 um, die 352.728 x 236.52 um
(83,427 um2), L core 60,675.3 um2. The floorplan reports 26,880.7 um2 of cells at scan-flop size, 154.7 um2 of
taps and 4,333.8 um2 of macros, a starting utilization of 51.70% (window 51% to 53%). The ``clk`` pin stands at
the notch's inner corner (run ``tree-s8-1``). Commands: ``make place regions picture report-setup
DESIGN=colusa_rc_s8 REPORT_DB=build/colusa_rc_s8/place/place_detail/colusa_rc.odb REPORT_SPEF=placement``.

.. image:: place_s8_1.png

Setup at SS with the grade's derates and the uncertainty, ideal clocks, on placement estimates:

.. code-block:: text

   group                  endpoints    WNS ps     TNS ps  failing  near-critical
   register to register       54555      24.4        0.0        0            257
   input to register            470     291.2        0.0        0              0
   register to output           255     198.5        0.0        0              0
   into the SRAMs (est.)        796     179.2        0.0        0              0
   out of the SRAMs (est.)      3328     217.8        0.0        0              0
   BDPCM recurrence            7864      24.7        0.0        0             77
   quantizer to lanes          3134     109.9        0.0        0              0

The worst paths lie inside the lanes (the TS lane's token halves into its sums' scaled samples, depth 25, and
the BDPCM units' stage 2 to stage 3 logic, depth 21). The quantizer's registers reach every lane with 109.9 ps
to spare, so the wire to the third lane needs no stage. No RTL change is called for: the placed setup is +24.4 ps
against the freeze's floor of -50 ps.

Utilization by quarter (cell area over free rows) and each unit's share:

.. code-block:: text

   quarter        rows um2  cells um2    use
   north-west      17828.4    11107.7  62.3%
   south-west      20225.1    12973.8  64.1%
   south-east      15404.4     9517.5  61.8%

   unit                     north-west south-west south-east
   u_lane_hor                   2548.4     1074.0     2782.8
   u_lane_ts                     276.7     5516.8     1511.4
   u_lane_ver                   2986.2     1265.0     2145.8
   u_quant                      1254.6      761.4        0.0
   u_table                       331.2     1094.6      340.5
   u_transpose                  1215.3       10.1        0.0
   u_lvl_buf                       0.0        0.0      408.9
   u_cost                        105.3        0.0      226.9
   top level                    2063.8     3001.6     2054.3

Left to itself the placer keeps the TS lane in the south-west quarter and spreads the two BDPCM lanes over the
north-west and south-east quarters, beside the quantizer and under the level macros.

Region trials
-------------

The region plan was tried as regions on the same floorplan (``REGION_PLAN``, before the ``clk`` pin moved).
The placer's regions keep every other cell out of a region, so the level writes, the cost output and the port
buffers of a fenced quarter had to stand outside it.

.. list-table::
   :header-rows: 1

   * - run
     - regions
     - setup at SS after placement
     - utilization by quarter
     - worst path
   * - ``place-s8-1``
     - none
     - +24.4 ps
     - 62.3%, 64.1%, 61.8%
     - inside the TS lane
   * - ``place-s8-r1``
     - TS and vertical lanes south-west, horizontal lane south-east
     - -269.8 ps
     - 64.2%, 86.4%, 55.5%
     - inside the horizontal lane's BDPCM units
   * - ``place-s8-r2``
     - horizontal lane, level writes and cost output south-east
     - -459.9 ps
     - 64.0%, 72.9%, 62.9%
     - level skid to ``lvl_data``, depth 36

Both levels are therefore placed without regions. In ``place-s8-r1`` the two lanes filled the south-west
quarter to 86.4%, which confirms the plan's reading that the three lanes no longer fit one quarter.
