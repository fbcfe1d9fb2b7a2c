Release 1.0
===========

Release 1.0 is commit ``5038d85``. It was cloned into an empty folder, with
``build/`` pointing to an empty build folder, and ``make signoff THREADS=8``
ran once from the RTL to the GDS, the hand-off views, the whole sign-off, the
project's own checks and the reports. It finished with exit status 0 in
3,332 s (55.5 minutes). For its first 21 minutes a CI run at 4 threads shared
the machine. Synthesis gave a netlist identical to that of run ``route-s4d``,
and the final DEF and SPEF are identical to that run's byte for byte, so this
run checks the same layout from a clean start.

Sign-off
--------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   lock         (no locked copy outside the clone, nothing compared)
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 46 s
   PASS  placement    4 of 4 items passed, 62 s
   PASS  grid         7 of 7 items passed, 92 s
   PASS  structure    7 of 7 items passed, 97 s
   PASS  design       14 of 14 items passed, 128 s
   PASS  bench        16 of 16 items passed, 177 s
   PASS  macros       7 of 7 items passed, 233 s
   PASS  crossings    7 of 7 items passed, 268 s
   PASS  coverage     3 of 3 items passed, 338 s
   PASS  equiv        6 of 6 items passed, 416 s
   PASS  lvs          7 of 7 items passed, 484 s
   PASS  electrical   13 of 13 items passed, 545 s
   PASS  parasitics   3 of 3 items passed, 551 s
   PASS  slack        36 of 36 items passed, 559 s
   PASS  corners      11 of 11 items passed, 560 s
   PASS  power        4 of 4 items passed, 1349 s
   PASS  exceptions   3 of 3 items passed, 1510 s
   PASS  constrained  19 of 19 items passed, 1510 s
   PASS  clocks       16 of 16 items passed, 1510 s
   PASS  sdc          23 of 23 items passed, 1510 s
   PASS  routing      6 of 6 items passed, 1571 s
   PASS  gatesim      24 of 24 items passed, 1573 s
   PASS  ir           2 of 2 items passed, 1584 s
   PASS  drc          3 of 3 items passed, 1916 s
   PASS  mutants      2 of 2 items passed, 2154 s
   PASS  rtl          7 of 7 items passed, 2982 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS colusa_rc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check had nothing to compare in the clean clone, because the locked
copy of the limits lies outside the repository. It passed in the working tree
in run ``so-d2`` and in every landing check, on the same limits file. The
record check compared 18 figures with ``runs/signoff.csv`` (written by
``so-d2``) and found each within its tolerance. Sign-off's figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, worst over modes and corners
     - +27.9 ps (``func``, SS)
   * - hold
     - +11.7 ps (``func``, FF)
   * - shift setup at SS
     - +2.90 ns
   * - clock skew and latency (sign-off, registers only)
     - 43.5 ps, 278 ps mean at SS
   * - die, core box
     - 55,683 um2, 53,622 um2
   * - cells placed, wire
     - 151,484, 941,929 um
   * - power at TT, workload
     - 111.4 mW, of which macros 70.0 mW (estimate)
   * - IR drop VDD, VSS
     - 1.33%, 1.08%
   * - coverage, lines and branches
     - 98.9%, 97.7%
   * - mutants caught, first and control draw
     - 26 of 30, 19 of 20

Paths into and out of the macros, hold at FF on their pins and their power
rest on the macro's typical view, and are estimates.

Own checks
----------

.. code-block:: text

   ok   L outline, core box 283.72 x 189.00 um (1.501:1), notch from 146.18 98.82
   ok   starting utilization of the L 51.7% (20801 of 40217 um2), window 51% to 53%
   ok   placed utilization of the L 59.2% (23812 of 40217 um2, fill and decap aside), cap 70%
   ok   routed utilization of the L 61.0% (24519 of 40217 um2, fill and decap aside), cap 70%
   ok   12 macros checked for place, grid and orientation
   ok   no cell in a macro keep-out (8.64 x 1.08 um) or pin channel (8.0 um)
   ok   510 ports on their planned edges and layers
   ok   signal routing M2-M7
   ok   clock trunks M5-M6
   ok   supply pins connected, block supply pins on M9

   func at SS, judged, parasitics spef build/colusa_rc/final/colusa_rc.spef, build/colusa_rc/final/colusa_rc.odb
   clock   sinks macros  insertion    skew  regs only  latest sink / earliest sink
   clk     17729     12    337.9ps  45.6ps     45.6ps  u_lane_ts.column[0]$_DFFE_PP_/CLK / u_lane_ts.g_ts.u_neighbour_line.
   pclk      150      0     77.3ps   2.4ps      2.4ps  u_regs.apb_rdata[19]$_SDFF_PP0_/CLK / u_regs.u_config_crossing.dirty

   mode   corner    pins    worst  pin
   func   SS       22011   53.6ps  clkbuf_1_1__f_u_lane_ts_g_ts_g_unit_1__u_unit__0235_/A
   func   TT       22011   43.5ps  clkbuf_leaf_2_u_lane_hor_g_bdpcm_u_table__0002_/A
   func   FF       22011   40.8ps  clkbuf_leaf_2_u_lane_hor_g_bdpcm_u_table__0002_/A
   shift  SS       22011   53.6ps  clkbuf_1_1__f_u_lane_ts_g_ts_g_unit_1__u_unit__0235_/A
   shift  TT       22011   43.5ps  clkbuf_leaf_2_u_lane_hor_g_bdpcm_u_table__0002_/A
   shift  FF       22011   40.8ps  clkbuf_leaf_2_u_lane_hor_g_bdpcm_u_table__0002_/A

   trunk below M5: 139.5 of 15018.2 um (0.9%)

   threshold     cells   share
   SL            18843   12.4%
   L             38780   25.6%
   R             93861   62.0%
   SRAM              0    0.0%
   all          151484
   not counted: 140520 tap, fill and decap cells, 12 macros

   SCAN CHAIN 0 length 2529 inverts 1 checked 258 errors 0
   SCAN CHAIN 1 length 2529 inverts 1 checked 258 errors 0
   SCAN CHAIN 2 length 2530 inverts 0 checked 257 errors 0
   SCAN CHAIN 3 length 2530 inverts 0 checked 257 errors 0
   SCAN CHAIN 4 length 2530 inverts 0 checked 257 errors 0
   SCAN CHAIN 5 length 2530 inverts 0 checked 257 errors 0
   SCAN CHAIN 6 length 2530 inverts 0 checked 257 errors 0
   SCAN CHAIN 7 length 139 inverts 1 checked 2648 errors 0
   SCAN PASS
   four-state reset check passed (25 RTL files)

Setup timing under the derate
-----------------------------

``make report-setup`` times ``func`` at SS on the final parasitics of the flow's
own extraction, with the grade's derates, and again with on-chip variation
alone (late derate 1.05 on cells and 1.10 on the macros in place of 1.113 and
1.166). Its worst slack is 8.9 ps below sign-off's, which extracts the layout
afresh with its own via resistance.

.. code-block:: text

   summary with aging
   group                  endpoints    WNS ps     TNS ps  failing  near-critical
   register to register       36771      19.0        0.0        0            109
   input to register            258      42.6        0.0        0              2
   register to output           263     106.2        0.0        0              0
   into the SRAMs (est.)        796     148.4        0.0        0              0
   out of the SRAMs (est.)       960     248.0        0.0        0              0
   BDPCM recurrence            4316      32.1        0.0        0             17

   cost of the aging derate
   group                    WNS aged    WNS OCV     cost    failing       near
   register to register         19.0       77.0     58.0    0 -> 0      0 -> 109
   input to register            42.6       65.0     22.4    0 -> 0      0 -> 2
   register to output          106.2      131.9     25.7    0 -> 0      0 -> 0
   into the SRAMs (est.)       148.4      198.2     49.8    0 -> 0      0 -> 0
   out of the SRAMs (est.)      248.0      289.5     41.5    0 -> 0      0 -> 0
   BDPCM recurrence             32.1       90.5     58.4    0 -> 0      0 -> 17
   cost is the WNS lost to aging in ps; failing and near-critical endpoints go from on-chip variation alone to aged

The worst register-to-register path, its clock paths shortened (every delay
carries its derate; full report in ``build/colusa_rc/reports/setup.rpt``):

.. code-block:: text

   == register to register: slack 19.0 ps, u_lane_ts.g_ts.g_unit[3].u_unit.descriptor[4]$_DFF_P_/QN to u_lane_ts.u_sums.sample_scaled[83]$_DFF_P_/D
   Startpoint: u_lane_ts.g_ts.g_unit[3].u_unit.descriptor[4]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_lane_ts.u_sums.sample_scaled[83]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
      Cap   Slew  Delay   Time   Description
                    0.0    0.0   clock clk (rise edge)
      7.3   31.2   11.3   11.3 ^ clk (in)
            28.9    2.6  278.7 ^ u_lane_ts.g_ts.g_unit[3].u_unit.u_pipe.g_gate[7].u_gate.u_icg/CLK (ICGx3_ASAP7_75t_L)
      4.3   23.4   31.2  309.9 ^ u_lane_ts.g_ts.g_unit[3].u_unit.u_pipe.g_gate[7].u_gate.u_icg/GCLK (ICGx3_ASAP7_75t_L)
            23.4    0.5  310.4 ^ u_lane_ts.g_ts.g_unit[3].u_unit.descriptor[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
      2.5   37.9   63.8  374.2 ^ u_lane_ts.g_ts.g_unit[3].u_unit.descriptor[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
            37.9    0.1  374.3 ^ rebuffer51016/A (BUFx3_ASAP7_75t_SL)
     10.1   41.6   34.9  409.2 ^ rebuffer51016/Y (BUFx3_ASAP7_75t_SL)
            43.9    5.4  414.6 ^ rebuffer7276/A (INVx6_ASAP7_75t_SL)
     10.8   28.9   14.8  429.4 v rebuffer7276/Y (INVx6_ASAP7_75t_SL)
            31.6    4.9  434.4 v u_lane_ts.u_sums._09198_/C (AND3x1_ASAP7_75t_SL)
      1.2   14.1   23.9  458.3 v u_lane_ts.u_sums._09198_/Y (AND3x1_ASAP7_75t_SL)
            14.1    0.0  458.3 v u_lane_ts.u_sums._09199_/A (INVx2_ASAP7_75t_SL)
      3.0   18.8   13.2  471.5 ^ u_lane_ts.u_sums._09199_/Y (INVx2_ASAP7_75t_SL)
            18.8    0.2  471.7 ^ rebuffer14740/A (INVx2_ASAP7_75t_SL)
      3.9   20.1   13.3  485.0 v rebuffer14740/Y (INVx2_ASAP7_75t_SL)
            20.3    1.1  486.1 v u_lane_ts.u_sums._09203_/B (AND2x2_ASAP7_75t_SL)
      5.9   28.7   33.4  519.5 v u_lane_ts.u_sums._09203_/Y (AND2x2_ASAP7_75t_SL)
            29.0    1.6  521.1 v rebuffer17772/A (BUFx3_ASAP7_75t_SL)
      9.7   32.6   33.4  554.5 v rebuffer17772/Y (BUFx3_ASAP7_75t_SL)
            35.5    5.4  559.9 v u_lane_ts.u_sums._10768_/B2 (AO32x1_ASAP7_75t_L)
      0.5   14.6   43.4  603.3 v u_lane_ts.u_sums._10768_/Y (AO32x1_ASAP7_75t_L)
            14.6    0.0  603.3 v u_lane_ts.u_sums._10769_/C (AO221x1_ASAP7_75t_L)
      0.7   15.9   38.1  641.4 v u_lane_ts.u_sums._10769_/Y (AO221x1_ASAP7_75t_L)
            15.9    0.1  641.4 v u_lane_ts.u_sums._12508_/E (OR5x1_ASAP7_75t_SL)
      2.6   34.1   56.5  698.0 v u_lane_ts.u_sums._12508_/Y (OR5x1_ASAP7_75t_SL)
            34.1    0.5  698.4 v rebuffer48003/A (INVx3_ASAP7_75t_L)
      7.1   37.4   26.7  725.2 ^ rebuffer48003/Y (INVx3_ASAP7_75t_L)
            37.8    2.3  727.4 ^ rebuffer48004/A (INVx2_ASAP7_75t_SL)
      7.5   38.7   23.8  751.2 v rebuffer48004/Y (INVx2_ASAP7_75t_SL)
            39.6    3.4  754.6 v u_lane_ts.u_sums._13497_/CI (FAx1_ASAP7_75t_L)
      0.7   50.1   33.9  788.5 ^ u_lane_ts.u_sums._13497_/CON (FAx1_ASAP7_75t_L)
            50.1    0.1  788.6 ^ rebuffer29004/A (BUFx2_ASAP7_75t_SL)
      3.0   21.6   29.9  818.5 ^ rebuffer29004/Y (BUFx2_ASAP7_75t_SL)
            21.7    0.8  819.3 ^ u_lane_ts.u_sums._13529_/A (FAx1_ASAP7_75t_L)
      0.7   32.4   21.3  840.6 v u_lane_ts.u_sums._13529_/CON (FAx1_ASAP7_75t_L)
            32.4    0.1  840.7 v rebuffer48374/A (BUFx2_ASAP7_75t_SL)
      2.2   15.0   28.2  868.9 v rebuffer48374/Y (BUFx2_ASAP7_75t_SL)
            15.0    0.1  869.0 v u_lane_ts.u_sums._13535_/B (XOR2x2_ASAP7_75t_L)
      1.6   17.1   44.4  913.4 ^ u_lane_ts.u_sums._13535_/Y (XOR2x2_ASAP7_75t_L)
            17.1    0.1  913.5 ^ u_lane_ts.u_sums._13536_/B (XOR2x1_ASAP7_75t_L)
      1.1   26.7   27.6  941.1 ^ u_lane_ts.u_sums._13536_/Y (XOR2x1_ASAP7_75t_L)
            26.7    0.1  941.1 ^ u_lane_ts.u_sums._14227_/B (AND2x2_ASAP7_75t_L)
      4.3   32.2   38.4  979.5 ^ u_lane_ts.u_sums._14227_/Y (AND2x2_ASAP7_75t_L)
            32.3    1.2  980.7 ^ u_lane_ts.u_sums._14228_/A (INVx1_ASAP7_75t_SL)
      1.6   20.7   14.6  995.3 v u_lane_ts.u_sums._14228_/Y (INVx1_ASAP7_75t_SL)
            20.7    0.1  995.4 v u_lane_ts.u_sums._14230_/B (NAND2x1_ASAP7_75t_L)
      2.6   40.6   26.8 1022.2 ^ u_lane_ts.u_sums._14230_/Y (NAND2x1_ASAP7_75t_L)
            40.6    0.1 1022.3 ^ u_lane_ts.u_sums._15062_/B (AOI211x1_ASAP7_75t_L)
      0.7   29.2   18.8 1041.1 v u_lane_ts.u_sums._15062_/Y (AOI211x1_ASAP7_75t_L)
            29.2    0.0 1041.2 v u_lane_ts.u_sums._15105_/A1 (OA21x2_ASAP7_75t_SL)
      1.3   13.4   27.3 1068.5 v u_lane_ts.u_sums._15105_/Y (OA21x2_ASAP7_75t_SL)
            13.4    0.1 1068.5 v u_lane_ts.u_sums._15304_/B (AO21x1_ASAP7_75t_SL)
      1.3   15.9   25.3 1093.8 v u_lane_ts.u_sums._15304_/Y (AO21x1_ASAP7_75t_SL)

Clock wire by layer
-------------------

``make report-clock-wire`` on the final layout:

.. code-block:: text

   database build/colusa_rc/final/colusa_rc.odb
   routed length by layer (um)
   clock  part     nets        M2        M3        M4        M5        M6        M7      total  below M5
   clk    trunk     463      22.6      28.3      88.1    6904.2    7922.6       0.0    14965.8      0.9%
   clk    leaf     1596    4511.5    9594.4    6539.9    2244.3    1017.9     556.2    24464.2     84.4%
   clk    all      2059    4534.1    9622.7    6628.1    9148.5    8940.4     556.2    39430.0     52.7%
   pclk   trunk       2       0.1       0.1       0.3      39.5      12.4       0.0       52.4      0.8%
   pclk   leaf        7      50.8      61.9      11.0       0.0       0.0       0.0      123.8    100.0%
   pclk   all         9      50.9      62.0      11.3      39.5      12.4       0.0      176.2     70.5%
   all    trunk     465      22.7      28.4      88.4    6943.7    7934.9       0.0    15018.2      0.9%
   all    leaf     1603    4562.3    9656.4    6550.9    2244.3    1017.9     556.2    24588.0     84.5%
   all    all      2068    4585.0    9684.8    6639.3    9188.0    8952.8     556.2    39606.1     52.8%
   
   share of each layer in the row's length
   clock  part     nets        M2        M3        M4        M5        M6        M7
   clk    trunk     463      0.2%      0.2%      0.6%     46.1%     52.9%      0.0%
   clk    leaf     1596     18.4%     39.2%     26.7%      9.2%      4.2%      2.3%
   clk    all      2059     11.5%     24.4%     16.8%     23.2%     22.7%      1.4%
   pclk   trunk       2      0.2%      0.2%      0.5%     75.5%     23.6%      0.0%
   pclk   leaf        7     41.1%     50.0%      8.9%      0.0%      0.0%      0.0%
   pclk   all         9     28.9%     35.2%      6.4%     22.4%      7.0%      0.0%
   all    trunk     465      0.2%      0.2%      0.6%     46.2%     52.8%      0.0%
   all    leaf     1603     18.6%     39.3%     26.6%      9.1%      4.1%      2.3%
   all    all      2068     11.6%     24.5%     16.8%     23.2%     22.6%      1.4%
   
   lengths in um; the trunk is every clock net that drives no register or macro clock pin directly
   clk trunk below M5: 139.1 of 14965.8 um (0.9%)
   pclk trunk below M5: 0.4 of 52.4 um (0.8%)
   judged against the limit of 10%, over the trunks of all clocks together:
   trunk below M5: 139.5 of 15018.2 um (0.9%)

Scan enable in shift
--------------------

.. code-block:: text

   scan_en in shift at SS, 1944 nets, 1943 buffers and inverters, 18980 sinks
   worst slew on the tree 65.8 ps at rebuffer72873/A (limit 90)
   setup to clk registers      3436.8 ps  u_lane_ts.g_ts.g_unit[3].u_unit.u_pipe.g_gate[2].u_gate.u_icg/SE
   setup to pclk registers     3424.8 ps  u_regs.apb_rdata[20]$_SDFF_PP0_/SE
   setup to clock gates        3436.8 ps  u_lane_ts.g_ts.g_unit[3].u_unit.u_pipe.g_gate[2].u_gate.u_icg/SE
   hold to clk registers      3052.8 ps  u_lane_ver.g_bdpcm.g_unit[0].u_unit.u_pipe.input_delta[6]$_DFF_P_/SE
   hold to pclk registers     3063.3 ps  u_regs.u_config_crossing.held_word[21]$_DFFE_PP_/SE
   hold to clock gates        3096.8 ps  clone_1_u_lane_hor_u_sums_u_sum_gate_u_icg/SE
   scan_en in shift at FF, 1944 nets, 1943 buffers and inverters, 18980 sinks
   worst slew on the tree 39.9 ps at rebuffer54927/A (limit 90)
   setup to clk registers      3646.6 ps  u_lane_ts.g_ts.g_unit[3].u_unit.u_pipe.g_gate[2].u_gate.u_icg/SE
   setup to pclk registers     3544.4 ps  u_regs.u_config_crossing.held_word[25]$_DFFE_PP_/SE
   setup to clock gates        3646.6 ps  u_lane_ts.g_ts.g_unit[3].u_unit.u_pipe.g_gate[2].u_gate.u_icg/SE
   hold to clk registers      3029.9 ps  u_lane_ver.u_sums.distortion_delay[2][21]$_DFF_P_/SE
   hold to pclk registers     3034.3 ps  u_regs.u_config_crossing.held_word[21]$_DFFE_PP_/SE
   hold to clock gates        3051.6 ps  clone_1_u_lane_hor_u_sums_u_sum_gate_u_icg/SE

Hand-off views
--------------

``make handoff`` built the GDS, the LEF abstract, the netlist, the SPEF, the
SDC of ``func`` and ``shift``, the slow and the fast Liberty and the grade
script. The abstract check ran as part of it. ``make check-liberty`` was run
afterwards on the working tree's build of run ``route-s4d``, whose final DEF
and SPEF are identical to the release run's:

.. code-block:: text

   arc                        data point                        liberty     timer    diff  no derates
   res_data[0] setup to clk   rise clock 0 ps, data 0 ps         -46.76    -46.76   -0.00      -74.14
   res_data[0] setup to clk   rise clock 10 ps, data 10 ps       -45.33    -45.30   -0.03      -73.26
   res_data[0] setup to clk   fall clock 0 ps, data 0 ps         -32.44    -32.44    0.00      -62.46
   res_data[0] setup to clk   fall clock 10 ps, data 10 ps       -31.51    -31.48   -0.03      -62.03
   clk to lvl_data[0]         rise clock 0 ps, load 0.2195 fF    459.38    459.38    0.00      414.80
   clk to lvl_data[0]         rise clock 40 ps, load 23.04 fF    554.47    554.47   -0.00      500.41
   clk to lvl_data[0]         fall clock 0 ps, load 0.2195 fF    457.61    457.61   -0.00      413.21
   clk to lvl_data[0]         fall clock 40 ps, load 23.04 fF    534.62    534.62    0.00      482.57
   PASS every Liberty figure within 2.0 ps of the timer at the slow corner with the grade's derates

   die 288.036 193.32 um, notch 146.178 98.82 288.036 193.32 um
   845 obstruction and 563 pin shapes read
   35 pins ctx_* exposed on the notch's west edge
   143 pins lvl_* exposed on the notch's south edge
   abstract check passed: build/colusa_rc/handoff/colusa_rc.lef
