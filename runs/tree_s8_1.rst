Clock tree trials on the first placement of colusa_rc_s8 (run tree-s8-1)
========================================================================

Release 1.2's routed tree was split into segments with make report-clock-segments on a copy of its final
database and SPEF (build/colusa_rc/final, copied from the release 1.2 build). The same script was run on release
1.2's tree-stage database with placement estimates, for the ratio of routed to estimated figures. Late rising
arrivals at SS with the constraints' derates, ps. Entry is the port to the root cell's input, trunk the root's
input to the output of the cell that drives the first clock gate, gates that gate's input wire, the gate and its
output wire, and leaves the rest to the sink (for an ungated sink, its driver and that driver's wire). Levels
count the cells in trunk+gates+leaves.

Segment budget, release 1.2 (routed, SPEF; build/colusa_rc/reports/clock_segments.rpt)

::

  part           entry  trunk  gates  leaves  insertion  levels  pin
  latest           4.5  296.8   25.4     0.0      326.6   8+1+0  u_lane_ts.g_ts.g_unit[3].u_unit.descriptor[3]$_DFF_P_/CLK
  earliest         4.5  218.3    0.0    51.6      274.4   6+0+1  u_res_buf.u_sram_b1h1.u_macro/clk
  mean             4.5  226.0   33.1    36.4      300.1
  macros           4.5  217.9 to 268.1  39.3 to 52.0  274.4 to 317.8 (residual 274.4 to 279.6, level 290.1 to 317.8)

::

  17,729 sinks, 1,068 buffers and 1,110 gates (273 of the RTL, 837 copies); skew 52.3.
  The same tree on the tree stage's estimates: latest 330.6, mean 4.8 / 235.6 / 33.1 / 36.4 = 309.9, skew 44.3.
  Routed over estimated: insertion 326.6 / 330.6 = 0.988 (cts/figures.rpt against the final), trunk mean 0.959,
  gates and leaves mean 1.00; skew rose by 8.0 ps.

colusa_rc_s8 has 27,014 clk sinks; the sinks' centroid is at (147.2, 97.4) um. With the clk pin on the west edge
(baseline) the builder put the root beside the port at (2.8, 113.8) and the first branch 87 um east of it. Against
release 1.2 the gates and leaves are unchanged (33.3 and 30.3 ps mean) and the whole growth is trunk: 299.3 ps mean
against 235.6 on the same estimates, about two more buffer levels, with 9 trunk levels on the latest sink.
Every level costs 24 to 38 ps of cell delay and its wire 1 to 14 ps, so the count of levels sets the insertion.
The latest sink of every trial is an upper level macro (u_lvl_buf.u_sram_b*h0). Its clock pin lies 23 um past the
last row, so its leaf wire takes 20 to 27 ps and its slew reaches 64 to 65 ps on estimates. The latest register is within
1 to 6 ps of it.

Trials: tree stage (flow/cts.tcl) on the copied scan database, THREADS=4, placement estimates, SS. Segments of the
latest sink; skew is the spread of late arrivals. Expected routed insertion is the estimate times 0.988.

::

  trial                                  entry  trunk  gates  leaves  insertion  latest reg  mean   skew  clk buffers  routed (expected)
  a  baseline, clk on the west edge        4.8  328.6    0.0    51.9      385.3       381.9  367.7  29.1   1333         380.7
  b  clk at the notch's inner corner      16.6  285.5    0.0    55.7      357.7       351.6  335.3  44.5   1333         353.4
  c1 b, root cell moved beside the port    5.4  291.6    0.0    56.2      353.2       349.2  331.8  45.0   1333         348.9
  c2 c1, trunk load aim 30 ps, not 42      5.4  303.1    0.0    51.0      359.5       358.4  336.7  43.0   1333         355.2

::

  Every trial has 1,854 gates (397 of the RTL, 1,457 copies); the builder's path depth is 9 to 11 in a, 8 to 10 after.
  Stage end (figures.rpt): setup at SS +14.5 (a), -19.4 (b), +2.6 (c1), -14.1 (c2) ps; hold at FF -11.5, +7.2,
  +9.2, +10.0 ps. Clock pin slew worst 65.0 ps in all four, at the upper level macros' pins.
  Reports: build/colusa_rc_s8/trials/{a,b,c1,c2}/ (clock_segments.rpt, sinks.tsv, figures.rpt or stage/figures.rpt);
  the baseline stage itself is build/colusa_rc_s8/cts.

b moves the clk pin with place_pin on the scan database to the notch's west edge at (178.404, 125.392), beside
the notch's inner corner, which is the edge point nearest the sinks' centroid (39 um from it, against 97 um to the
south edge and 147 um to the west edge). The builder then stood the root at
(166.4, 99.0) and the far branches lost a level: trunk mean 299.3 to 254.8, insertion 385.3 to 357.7. The entry
rose from 4.8 to 16.6 ps because the constraints' outside driver (BUFx4) drives the 38 um to the root, and the skew
rose from 29.1 to 44.5 ps.

c1 answers that entry cost: the root cell is placed beside the port after the tree is built, which moves every sink
by the same amount. Entry fell to 5.4, but the root's own wire to its first branch grew from 6.1 to 13.6 ps, so
the net gain is 4.5 ps.

c2 answers the trunk stages' input slews on the latest paths (34 to 51 ps, above the leaves' 30 ps aim): with an
aim of 30 ps the sizing touched 287 trunk drivers, 190 of them to BUFx24, and each larger input loaded its parent. The
tree's own insertion went from 349.4 (c1) to 357.9 ps and the stage's to 359.5, which repeats release 1.2's finding
that larger trunk drivers gain nothing.

Proposed: b, as flow/pins.tcl keyed on clock_pin_edge, which the level file of colusa_rc_s8 sets to notch
(written by scripts/outline.py, so check-outline holds). Its default keeps colusa_rc's place: the floorplan DEF of
colusa_rc from the changed scripts is byte-identical to release 1.2's, and colusa_rc_s8's differs from the copied
one only in clk's FIXED location, which equals the trial's. c1 is not in the patch: its 4.5 ps is less than the
routed scatter of release 1.2 (0.968 on the mean against 0.988 on the latest) and it would change the tree stage of
both levels.

Not met, or not checked
-----------------------
- The S = 8 tree does not reach 350 ps with margin in any trial: expected routed 353.4 (b) and 348.9 (c1).
  Scaling each segment by release 1.2's own ratios gives 345.2 and 341.0, but release 1.2's latest sink kept a
  ratio of 0.988, so the lower figures are not relied on.
- Trials b to c2 keep the placement that was made with clk on the west edge; a placement after the new floorplan
  and any routed figure are not run.
- The trunk sizing of flow/cts.tcl stops on a clock net driven by a port when that net's loads are over the aim
  (c2's first run at 30 ps ended with invalid command name "NULL" in upsize_clock_drivers). At 42 ps no port-driven
  net is over the aim, so the flow as it is does not hit it; c2 was run with such nets left out.
- The upper level macros' clock pin slew reads 64 to 65 ps on estimates, over the 60 ps limit; release 1.2 read
  64.6 ps on its estimates and 37.6 ps routed. The routed value for S = 8 is not measured.
- The clk pin on the notch edge will likely add a pair of the known notch-edge router markers, as each notch pin
  does; not routed here.
- Setup at the end of the tree stage is -19.4 ps in b against +14.5 in a; later stages repair setup, but this was
  not followed.
- The pin tables and integration notes describe colusa_rc only; the S = 8 pin place is not in any document yet.
