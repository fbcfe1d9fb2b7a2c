Closure on the outline at 52% starting utilization
==================================================

The outline of run ``route-s4c`` was sized for 52% of the cells after the
tree's growth and so started at 46.4%. This record covers the fixed outline at
52% starting utilization, the placement density chosen for it, the level
macros' clock pins, and the ECO stage. Each layout run went from the floorplan
to the GDS with ``make`` at 8 threads on the synthesized netlist of the RTL
freeze (``e91660d``); the flow's own figures are at SS in ``func`` with
extracted parasitics unless said otherwise.

Outline
-------

The core box is 283.716 x 189.0 um and the die 288.036 x 193.32 um
(55,683 um2), with the notch corner at (146.178, 98.82). The numbers stand in
the floorplan settings. The floorplan check reads the start from the floorplan
stage:

.. code-block:: text

   ok   starting utilization of the L 51.7% (20801 of 40217 um2), window 51% to 53%
   ok   placed utilization of the L 59.2% (23812 of 40217 um2, fill and decap aside), cap 70%

On the outline of ``route-s4c`` the same check fails, and its bad input in
``make check-scripts-fail`` moves the floorplan's rows back to that outline:

.. code-block:: text

   FAIL starting utilization of the L 46.4% (20808 of 44878 um2) is outside 51% to 53%

Placement density
-----------------

The first placement on the new outline (run ``place-s4d``, density 0.60)
spread the cells evenly at 58% to 60.5% of each quarter's free rows, and
legalization cost 90 ps of setup. Two trials on the same floorplan followed,
read after global placement with electrical repair and again after
legalization, ahead of setup repair (ideal clocks, placement estimates):

.. list-table:: Setup before and after legalization (ps)
   :header-rows: 1

   * - global placement
     - WNS placed
     - WNS legalized
     - TNS legalized (ns)
     - cells and taps after the stage's repair (um2)
   * - ``place-s4d``, density 0.60
     - -52.3
     - -142.5
     - -1.54
     - 19,681
   * - ``place-s4d-pad``, density 0.70, one site of padding on each cell
     - -119.6
     - -120.2
     - -6.97
     - 20,176
   * - ``place-s4d-70``, density 0.70
     - -34.2
     - -39.7
     - -0.55
     - 19,977

At 0.60 the target sat at the cells' own share of the rows once repair had
added its buffers, so the placer left no room where repair put them, and the
legalizer moved them away. Padding kept that room, but spread the logic and
cost 65 ps before legalization. The flow takes 0.70 without padding.

Utilization by quarter at the first placement is in the specification
(Floorplan). No quarter exceeds 61.5% of its free rows. The placer put the TS
lane in the south-east quarter and both BDPCM lanes in the south-west.

Level macros' clock pins
------------------------

The worst clock-path slew of ``route-s4c`` was 58.0 ps at the clock pin of
``u_lvl_buf.u_sram_b3h0.u_macro``. Its leaf buffer (BUFx24) stood below the
level macros, 46.5 um of M5 from the pin, which lies at the upper macro's top
corner next to the notch, with no row near it. That wire into the pin's 25 fF
gives about 2.2 x 0.9 kOhm x 29 fF = 57 ps. The level macros are now mirrored
top to bottom, so that each clock pin lies at the macro's foot.

Mirrored on the row grid (run ``route-s4d-mx``), their M4 pins fell half a
pitch off the tracks, and detailed routing stopped with no access point for 1,104 macro pins
(``DRT-0073``). The macros now stand 0.024 um lower, and every signal pin is
on a track again.

.. list-table:: Clock pin slew at SS, routed (ps)
   :header-rows: 1

   * - run
     - worst register or macro clock pin
   * - ``route-s4c``
     - 58.0 (level macro, upper row)
   * - ``route-s4d``
     - 38.5

Clock nets after routing, and the ECO stage
-------------------------------------------

After detailed routing of ``route-s4d`` two clock-path pins broke the 60 ps
limit at SS, both buffer inputs on long clock nets:

.. code-block:: text

   clkbuf_4_3__f_clk/A                                      60.00   61.89   -1.89 (VIOLATED)
   clkbuf_1_1__f_u_lane_ts_g_ts_g_unit_2__u_unit__0234_/A   60.00   61.03   -1.03 (VIOLATED)

The first hangs on a leaf net of 130.7 um from a BUFx16f, which also feeds five
clock gates. The second is 63.5 um from a copied clock gate (ICGx3) to a BUFx5.
The electrical repair leaves clock nets alone, so the new ECO stage splits such
a net: a buffer of the driver's size (BUFx12f behind a clock gate), halfway to
the slow loads, takes them over. It acts on every clock load above 54 ps, 90%
of the limit. Its report on ``route-s4d``:

.. code-block:: text

   before (input build/colusa_rc/route/colusa_rc.odb, extracted; scan_en free, scan_mode free for the limits)
     slow setup     19.1 ps  hold     26.3 ps
     fast setup    241.9 ps  hold     11.3 ps
     violations: slew 2, capacitance 0, fanout 0
     clock loads over 54.0 ps: 2
     router markers 356
   changes (names in changes.rpt)
     cells inserted 3
       1 BUFx16f_ASAP7_75t_L
       1 BUFx12f_ASAP7_75t_L
       1 BUFx2_ASAP7_75t_R
     cells resized 0, swapped to a master of the same footprint 1
     cells moved 2, removed 0
     nets rerouted 10 (wires of 4 destroyed here, the others new or unwired by the repair)
   after (extracted again)
     slow setup     19.1 ps  hold     26.3 ps
     fast setup    242.6 ps  hold     12.0 ps
     violations: slew 0, capacitance 0, fanout 0
     clock loads over 54.0 ps: 0
     router markers 356, new 0

The stage took 44 s at 8 threads. The two new buffers add about 12 ps to their
branches, so skew at SS rose from 33.9 to 45.6 ps (limit 80). Run on the routed
database of ``route-s4c``, which met every limit, the stage changes nothing and
writes a DEF and netlist identical to its input. On a copy with six cells of a
critical path shrunk, three hold buffers removed and one buffer weakened, it
took setup from -253.7 to +11.6 ps and hold from -28.2 to +27.1 ps at SS with
60 slew misses repaired and no new router marker. Each repair runs only where
its class misses, because hold repair with its 10 ps margin pads endpoints
that already meet hold (58 buffers on a clean database).

.. list-table:: Flow figures of ``route-s4d`` (SS unless named, ps)
   :header-rows: 1

   * - stage
     - setup
     - hold SS / FF
     - clk insertion / skew
     - worst clock pin slew
     - cells
   * - clock tree (estimates)
     - +7.4
     - +14.8 / +10.0
     - 335.1 / 27.0
     - 65.1
     - 149,768
   * - global route
     - +23.5
     - +25.5 / +10.1
     - 347.7 / 40.0
     - 41.4
     - 150,703
   * - detailed route
     - +19.2
     - +26.3 / +11.3
     - 326.3 / 33.9
     - 38.5
     - 151,481
   * - ECO and finish
     - +19.0
     - +26.3 / +11.9
     - 338.0 / 45.6
     - 38.5
     - 151,484

Global routing ended with no overflow. The router's own checker keeps its 356
markers at the notch's pins, as on ``route-s4c`` (tools notes).

Sign-off runs
-------------

The first whole sign-off on the layout before the ECO stage was stopped once the
stage existed. The second, ``so-d1``, on the ECO'd layout, read a testbench that
was being changed at the time (the table bound check, below): bench, coverage,
electrical, slack and the layout checks passed, but gatesim, power, ir and
mutants stopped on a testbench error (``Null pointer dereferenced``) and were
not judged. With the testbench and the shift constraints committed, the whole
run with ``--record`` (``so-d2``, commit ``c140951``, 8 threads, 45 minutes)
ended in SIGNOFF PASS:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 478 s
   PASS  clocks       16 of 16 items passed, 1485 s
   PASS  electrical   13 of 13 items passed, 468 s
   PASS  ir           2 of 2 items passed, 1630 s
   PASS  drc          3 of 3 items passed, 1928 s
   PASS  mutants      2 of 2 items passed, 2168 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS colusa_rc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check had nothing to compare, since this run wrote
``runs/signoff.csv`` anew. Paths into and out of the macros, hold at FF on their
pins and their 70 mW of power rest on the macro's typical view and are
estimates.

.. list-table:: Sign-off figures before and after the new outline
   :header-rows: 1

   * - figure
     - ``route-s4c``
     - ``route-s4d``
   * - die area
     - 62,012 um2
     - 55,683 um2 (goal at most 56,300)
   * - starting utilization of the L
     - 46.4%
     - 51.7%
   * - routed utilization of the L (fill and decap aside)
     - 55.8%
     - 61.0%
   * - setup, worst over modes and corners
     - +11.1 ps
     - +27.9 ps
   * - hold
     - +11.7 ps (FF)
     - +11.7 ps (FF)
   * - wire length
     - 1,050,300 um
     - 941,929 um
   * - power at TT, workload
     - 113.2 mW
     - 111.4 mW
   * - IR drop VDD / VSS
     - 1.45% / 1.08%
     - 1.33% / 1.08%
   * - clk insertion / skew at SS (own check, macros in)
     - 341.2 / 29.4 ps
     - 337.9 / 45.6 ps
   * - worst clock-path slew (own check)
     - 58.0 ps
     - 53.6 ps
   * - timed endpoints (shift now times scan_en)
     - 75,599
     - 94,667

The own checks (``make checks``) passed on the same layout: floorplan (start
51.7%, placed 59.2%, routed 61.0%), clock skew and insertion, clock slew,
clock wire (trunk below M5 0.9%), SLVT share, scan shift (8 chains) and the
four-state reset check.

Shift constraints and the scan enable
-------------------------------------

``scan_en`` is free in ``shift`` now, and timed from the tester's budget of 3.0
to 6.0 ns. ``make report-scan-enable`` on ``route-s4d``:

.. code-block:: text

   scan_en in shift at SS, 1944 nets, 1943 buffers and inverters, 18980 sinks
   worst slew on the tree 65.8 ps at rebuffer72873/A (limit 90)
   setup to clk registers      3436.8 ps  u_lane_ts.g_ts.g_unit[3].u_unit.u_pipe.g_gate[2].u_gate.u_icg/SE
   setup to pclk registers     3424.8 ps  u_regs.apb_rdata[20]$_SDFF_PP0_/SE
   hold to clk registers       3052.8 ps  u_lane_ver.g_bdpcm.g_unit[0].u_unit.u_pipe.input_delta[6]$_DFF_P_/SE
   scan_en in shift at FF ...
   worst slew on the tree 39.9 ps at rebuffer54927/A (limit 90)
   hold to clk registers       3029.9 ps  u_lane_ver.u_sums.distortion_delay[2][21]$_DFF_P_/SE

The hold figures include the 3.0 ns earliest change of the budget. With
scan_en timed against both clocks, sign-off records 13 exceptions covering
38,290 endpoints (10 and 330 before), most of them ``scan_en`` against ``pclk``
into registers of ``clk``.

Table build bound
-----------------

The sign-off mutant check of ``route-s4c`` left a control mutant in the table
builder's wait (``rtl/rc_table.sv``, the idle half taken as busy) alive,
because it only delays builds. The specification now bounds the time to a ready
table, and the testbench checks every build that it can see from the ports. The
mutant is caught by the ``contexts`` test (control mutants 19 of 20, was 18).
Survivors that remain: 1, 5, 30 and 31 of the first draw and 98 of the control
draw (README, known weaknesses).
