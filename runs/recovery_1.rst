Area and power of release 1.1, and the recovery estimates
==========================================================

Release 1.1 (commit ``378cd95``, RTL unchanged since) was measured by unit
and, in each lane, by part, from its synthesized netlist and from its final
netlist (``make report-units``, ``scripts/measure_units.py``). Cells inserted
by the layout (repair, hold and port buffers) carry no unit in their names, so
each is counted with the unit whose cell drives it, through chains of such
cells. The tree's clock buffers, the taps and the fill are counted apart.
Areas are the kit's cell areas. Flops include the scan flops of the final
netlist.

Power is the last whole sign-off's power table of the final netlist (run
``so-tb3``, the workload at TT with routed parasitics), summed by the same
units. The clock tree column holds each unit's clock gates and, in its own
row, the inserted clock buffers. The table holds 75.7 mW. Sign-off adds the 3
mW a macro of the limits (36.0 mW) and reports 111.7 mW.

Cells by unit and lane part
---------------------------

.. list-table:: Synthesis at S = 4 and the final netlist of release 1.1
   :header-rows: 1

   * - unit or lane part
     - cells, synthesis
     - area (um2), synthesis
     - flops
     - cells, final
     - area (um2), final
   * - ``u_res_buf`` (4 macros)
     - 1,838
     - 1,645.4
     - 511
     - 3,258
     - 1,824.0
   * - ``u_transpose``
     - 3,796
     - 576.7
     - 949
     - 4,297
     - 709.9
   * - ``u_quant``
     - 7,421
     - 1,010.8
     - 1,161
     - 10,357
     - 1,274.1
   * - ``u_lane_ts``
     - 27,980
     - 3,890.1
     - 3,607
     - 38,573
     - 5,012.4
   * - ``u_lane_hor``
     - 24,286
     - 3,411.5
     - 3,394
     - 33,201
     - 4,381.9
   * - ``u_lane_ver``
     - 24,379
     - 3,417.2
     - 3,394
     - 32,806
     - 4,338.4
   * - ``u_table``
     - 10,546
     - 1,601.0
     - 3,500
     - 14,777
     - 2,261.6
   * - ``u_lvl_buf`` (8 macros)
     - 3,270
     - 3,153.0
     - 490
     - 5,261
     - 3,407.2
   * - ``u_cost``
     - 1,803
     - 292.9
     - 595
     - 2,512
     - 399.2
   * - ``u_regs``
     - 938
     - 132.6
     - 263
     - 1,095
     - 169.4
   * - top (synchronizers, port buffers)
     - 440
     - 53.2
     - 3
     - 4,551
     - 495.9
   * - clock buffers
     -
     -
     -
     - 1,074
     - 176.2
   * - all but taps and fill
     - 106,697
     - 19,184.5
     - 17,867
     - 151,762
     - 24,450.4

.. list-table:: Lane parts, synthesis at S = 4 (cells / area in um2 / flops)
   :header-rows: 1

   * - part
     - TS
     - horizontal
     - vertical
   * - decision units (four)
     - 13,843 / 1,943.6 / 1,360
     - 11,258 / 1,552.0 / 1,124
     - 11,251 / 1,553.4 / 1,124
   * - neighbour line
     - 498 / 131.2 / 395
     - 758 / 182.0 / 522
     - 753 / 181.8 / 522
   * - rate and sums
     - 7,736 / 974.6 / 493
     - 7,045 / 903.3 / 493
     - 7,161 / 912.0 / 493
   * - table copy
     - 4,370 / 624.2 / 867
     - 3,396 / 503.9 / 733
     - 3,403 / 501.5 / 733
   * - deskew
     - 863 / 167.1 / 443
     - 918 / 178.0 / 473
     - 920 / 178.1 / 473
   * - column tokens
     - 670 / 49.4 / 49
     - 911 / 92.4 / 49
     - 891 / 90.4 / 49

The three lanes hold 76,645 cells and 10,718.8 um2 after synthesis, 72% of the
block's cells, and 13,732.8 um2 in the final netlist. The final netlist's
standard cells are 20,322.5 um2 without macros, taps and fill (151,750 cells by
the finish stage's count, which leaves out the 12 macros).

Power by unit
-------------

.. list-table:: Power on the workload at TT, run ``so-tb3`` (mW)
   :header-rows: 1

   * - unit
     - clock tree
     - switching
     - internal
     - leakage
     - total
   * - ``u_lane_ts``
     - 0.830
     - 2.970
     - 5.598
     - 0.070
     - 9.468
   * - ``u_lane_hor``
     - 1.070
     - 3.026
     - 5.375
     - 0.054
     - 9.525
   * - ``u_lane_ver``
     - 1.104
     - 3.008
     - 5.428
     - 0.049
     - 9.589
   * - ``u_quant``
     - 0.136
     - 0.564
     - 1.749
     - 0.009
     - 2.458
   * - ``u_transpose``
     - 0.067
     - 0.265
     - 0.701
     - 0.002
     - 1.036
   * - ``u_lvl_buf`` logic
     - 0.040
     - 0.538
     - 0.651
     - 0.006
     - 1.234
   * - ``u_res_buf`` logic
     - 0.051
     - 0.293
     - 0.397
     - 0.002
     - 0.743
   * - ``u_table``
     - 0.035
     - 0.127
     - 0.377
     - 0.019
     - 0.558
   * - ``u_cost``, ``u_regs``, top
     - 0.006
     - 0.111
     - 0.519
     - 0.050
     - 0.686
   * - clock buffers
     - 6.378
     -
     -
     - 0.003
     - 6.381
   * - macros (table)
     -
     - 0.035
     - 32.428
     - 1.547
     - 34.010
   * - total
     - 9.717
     - 10.936
     - 53.223
     - 1.811
     - 75.687

Leakage by threshold at TT is 0.201 mW in SLVT cells, 0.050 mW in LVT and
0.014 mW in RVT, against 1.547 mW in the macros. The logic's own leakage is
0.264 mW, so a threshold stage can win at most about that much at TT, and
about seven times as much at SS. The lanes take 28.6 mW of the 41.7 mW of
logic, of which 3.0 mW is their clock gates and the flops' internal power is
most of the rest.

Estimates
---------

The plan's candidates are those where two parts compute the same values. Each
is priced by the parts that it removes. The estimate of a shared half-select
comes from synthesizing each lane's sums alone, once as they are and once with
the selected half as an input, against one select of every table entry that a
lane reads (``make estimate-half-select``). The position fields are counted in
the register record of the synthesis.

.. list-table:: Exact duplicates in the lanes, S = 4
   :header-rows: 1

   * - candidate
     - cells saved
     - area saved (um2)
     - derivation
   * - one table copy for both BDPCM lanes
     - 3,400
     - 501.5
     - the vertical lane's table copy, whose constants equal the horizontal
       lane's, loaded while either lane is active
   * - one half-select for the three lanes' sums
     - 1,229
     - 145.0
     - 102.3 (TS) and 2 x 90.0 (BDPCM) in the lanes' sums, less 137.3 for the
       shared select of 1,164 bits
   * - position fields once a lane
     - 93
     - 27.1
     - the units' 36 half bits come from the lane's half token, and 57 of
       their 96 first-step and along bits from one chain per lane (DFFHQNx1,
       0.29 um2)
   * - clock gates of a disabled lane and the idle table half
     - 0
     - 0
     - already in the RTL, and the valid, token and sum-pulse registers stay
       ungated
   * - total
     - 4,722
     - 673.6
     - 6.3% of the lanes' 10,718.8 um2

None of them touches the recurrence, which runs from the decision register
through the choice bits and back, within one unit and its neighbour. Each
would lengthen a path that is near the block's worst today:

- A shared table copy drives the compares of eight units in two lanes, which
  the placer put in two quarters. The copy's own load path (``turn`` to
  ``part_value``) has 20.6 ps of setup slack at SS in release 1.1, among the
  block's ten worst.
- A shared half-select sends 1,164 bits from one place to three lanes, into
  the rate lookups whose paths into ``sample_scaled`` are the block's worst
  (19.5 ps). The select's half bit changes once a block, but the paths are
  timed every cycle.
- Position fields from a lane chain add a lane-wide net for each of 9 taps.

The estimates come to 673.6 um2, under a tenth of the lanes' cell area
(1,071.9 um2). The RTL is therefore not changed for them, and release 1.2
keeps release 1.1's netlist and outline. The leakage stage, the tree's slew
and the router's markers at the notch are settled on that layout.

At S = 8 the same RTL synthesizes to 176,050 cells and 29,029.1 um2, with the
lanes at 135,706 cells and 19,047.7 um2 (``make synth-samples8``, ideal clocks,
worst slack -169.0 ps against -175.7 ps at S = 4 on the same estimates). The
specification's size table gives both settings by unit.

Not done
--------

The estimates were not built as RTL, so their effect on placement and setup
is reasoned from release 1.1's paths, not measured. Wire and buffers that the
shared parts would need across quarters are not in the estimates, which
therefore overstate the savings.
