First synthesis and the choice of S
===================================

The whole RTL was synthesized at S = 8 at the SS corner (LVT and RVT, 1 ns,
late derate 1.113) from commit ``bbe5c18``, as the plan asks, to count the cells
by unit before S is fixed.

.. list-table:: Cells by unit, S = 8
   :header-rows: 1

   * - unit
     - plan estimate
     - cells
     - area (um2)
   * - ``u_res_buf``
     - 1,000
     - 1,795
     - 1,643.5
   * - ``u_transpose``
     - 3,000
     - 7,002
     - 1,086.9
   * - ``u_quant``
     - 18,000
     - 14,549
     - 1,949.7
   * - ``u_lane_ts``
     - 9,000
     - 63,948
     - 8,829.1
   * - ``u_lane_hor``
     - 9,000
     - 53,347
     - 7,481.8
   * - ``u_lane_ver``
     - 9,000
     - 53,666
     - 7,490.1
   * - ``u_table``
     - 5,000
     - 8,668
     - 1,530.4
   * - ``u_lvl_buf``
     - 2,000
     - 2,920
     - 3,127.5
   * - ``u_cost``
     - 1,000
     - 1,738
     - 287.7
   * - ``u_regs``
     - 1,000
     - 878
     - 129.9
   * - top (buffers, synchronizers)
     -
     - 7,755
     - 752.2
   * - total
     - 58,000
     - 216,266
     - 34,308.8

The synthesis report gave a worst slack of -85 ps (ideal clocks, wires by
fan-out) and 33,619 registers.

The lanes are six times the plan's estimate. Each decision unit keeps both
candidates' distortions and the constants of both table halves through its
stages, recomputes the chosen rate per sample, and carries the pipeline's
position fields, and the table constants and the per-column rate lookups are
repeated in every lane. At 216,266 cells the block is over the size check's
bound of 150,000 (1.5 times the locked 100,000).

The plan sets S to whichever of 4 and 8 comes nearer 50,000 instances. At
S = 4 the decision units, the quantizer slices, the deskew and the skew halve,
and the block is expected near 110,000 to 120,000 cells, so S is set to 4. The
goal ``block_interval_cycles x samples_per_cycle <= 1024`` still holds
(256 x 4), and the 4K60 figure of the requirements, which needs 93% of eight
samples a cycle, is not reached at S = 4. At the time of this run the front
end did not yet support S = 4 (the bench failed at once), so the S = 4 count
came later: 108,584 cells from commit ``2c150b1`` (lanes 28,039, 25,000 and 24,898; front end 21,844), which is recorded in the table of runs.
