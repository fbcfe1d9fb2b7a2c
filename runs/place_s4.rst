Placement at S = 4
==================

The first placement at S = 4 (``place-s4-lvt``, commit ``2c150b1``) used LVT
and RVT cells only and missed the period by 211 ps, with 10.6 ns of TNS. Most
failing endpoints were in the lanes' sums, where the rate of each decided
sample is looked up from the table by a select that fans out to the whole
lookup and then summed in a carry-save tree.

.. code-block:: text

   -211.1    19  -> u_lane_ts.u_sums.sample_bits
    -96.6    88  -> u_lane_ts.u_sums.sample_scaled
    -71.5    39  -> u_lane_ver.u_sums.sample_scaled
    -66.0    38  -> u_lane_hor.u_sums.sample_scaled
    -38.6    49  -> u_lane_ts.g_ts.g_unit
    -34.3     2  -> u_cost.win_tag

   (worst slack in ps, failing endpoints, end group)

The specification allows SLVT on up to 32% of the cells. With SLVT available
to synthesis and repair, the same netlist placed at -52 ps (83 failing
endpoints, the worst a BDPCM unit's coded value after its decision). A setup
repair after legalizing, ahead of the tree, then met the period.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ns)
     - utilization of the L
   * - ``place-s4-lvt``
     - -211.1
     - -10.59
     - 53.8%
   * - ``place-s4-slvt``
     - -52.1
     - -1.36
     - 53.9%
   * - ``place-s4``
     - +24.1
     - 0.0
     - 54.9%

SLVT cells were 14,681 of the placed netlist's instances. The floorplan is
sized for 52% of the L core with the cell area after the tree taken as 1.16
times the netlist's, and the floorplan check passed: the L's core box is
298.7 x 199.3 um (1.499:1) with the notch from (153.7, 104.0), the twelve
macros are on grid in R0 or MY, and the 510 ports lie on their planned edges.
The layout picture is ``place_s4.png``.

Not yet run on this placement: the clock tree, routing, hold at either corner
and the full sign-off.
