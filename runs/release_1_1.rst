Release 1.1
===========

Release 1.1 is commit ``378cd95``. It was cloned into an empty folder, and
``make signoff THREADS=8`` ran once from the RTL to the GDS, the hand-off
views, the whole sign-off, the project's own checks and the reports. It
finished with exit status 0 in 7,739 s (129 minutes). A CI run at 4 threads
shared the machine for 18 minutes during the faults check. Synthesis gave a
netlist identical to that of run ``route-u8``, and the final DEF, SPEF, LEF
abstract and slow Liberty are identical to that run's byte for byte, so this
run checks the layout of ``route-u8`` from a clean start. The two GDS files
differ in their bytes and were not compared shape by shape.

Sign-off
--------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         (no locked copy outside the clone, nothing compared)
   PASS  size         2 of 2 items passed, 38 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 83 s
   PASS  structure    7 of 7 items passed, 89 s
   PASS  grid         7 of 7 items passed, 98 s
   PASS  design       14 of 14 items passed, 122 s
   PASS  bench        16 of 16 items passed, 150 s
   PASS  crossings    7 of 7 items passed, 257 s
   PASS  coverage     3 of 3 items passed, 300 s
   PASS  macros       7 of 7 items passed, 408 s
   PASS  equiv        6 of 6 items passed, 421 s
   PASS  lvs          7 of 7 items passed, 499 s
   PASS  electrical   13 of 13 items passed, 683 s
   PASS  parasitics   3 of 3 items passed, 686 s
   PASS  slack        36 of 36 items passed, 690 s
   PASS  corners      11 of 11 items passed, 690 s
   PASS  power        4 of 4 items passed, 936 s
   PASS  ir           2 of 2 items passed, 1242 s
   PASS  gatesim      24 of 24 items passed, 1366 s
   PASS  exceptions   3 of 3 items passed, 1592 s
   PASS  constrained  19 of 19 items passed, 1592 s
   PASS  clocks       16 of 16 items passed, 1592 s
   PASS  sdc          23 of 23 items passed, 1593 s
   PASS  routing      6 of 6 items passed, 1621 s
   PASS  drc          3 of 3 items passed, 1874 s
   PASS  mutants      2 of 2 items passed, 2025 s
   PASS  rtl          7 of 7 items passed, 2436 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 4977 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS colusa_rc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The lock check had nothing to compare in the clean clone, because the locked
copy of the limits lies outside the repository. It passed in the working tree
in run ``so-u8``, on the same limits file. The record check compared the
figures with ``runs/signoff.csv`` (written by ``so-u8``) and found each within
its tolerance. The faults check planted the block's four faults:

.. code-block:: text

   PASS  faults       4 of 4 items passed, 4977 s
   pass clock_trunk_low_layers: the command exited with 2 and printed 'lies below M5'
   pass bdpcm_floor_reference: caught by bench:run/test=workload: BENCH FAIL with 3775 errors ...
   pass clk_reset_sync_one_stage: caught by crossings:synchroniser/u_regs.u_config_crossing.request: ...
   pass res_ready_budget_dropped: caught by constrained:output_delay/func: 1 outputs have no set_output_delay: res_ready

The faults check ran last and took 83 minutes of the run's 129, most of it on
the timing fault, which times both modes at three corners for the patched copy
and again for its clean item, one session after another. The three other
faults took about five minutes.

.. list-table:: Sign-off's figures
   :header-rows: 1

   * - figure
     - value
   * - setup, worst over modes and corners
     - +29.2 ps (``func``, SS)
   * - hold
     - +11.9 ps (``func``, FF)
   * - die, core box
     - 55,683 um2, 53,622 um2
   * - cells placed, wire
     - 151,750, 976,513 um
   * - power at TT, workload
     - 111.7 mW, of which macros 70.0 mW (estimate)
   * - IR drop VDD, VSS
     - 0.84%, 0.87%
   * - coverage, lines and branches
     - 98.9%, 97.7%
   * - mutants caught, first and control draw
     - 28 of 30, 19 of 20

Paths into and out of the macros, hold at FF on their pins and their power
rest on the macro's typical view, and are estimates.

Own checks
----------

.. code-block:: text

   clock   sinks macros  insertion    skew  regs only  latest sink / earliest sink
   clk     17729     12    343.6ps  65.7ps     64.0ps  u_lane_ts.g_ts.g_unit[3].u_unit.post_step0$_DFF_P_/CLK / u_res_buf.u_sram_b1h1.u_macro/clk

   func   SS       22253   55.7ps  clkbuf_3_1__f_u_lane_ts_g_ts_g_unit_2__u_unit__0234_/A
   func   TT       22253   50.1ps  clkbuf_3_1__f_u_lane_ts_g_ts_g_unit_2__u_unit__0234_/A
   func   FF       22253   47.8ps  clkbuf_3_1__f_u_lane_ts_g_ts_g_unit_2__u_unit__0234_/A
   shift  SS       22253   55.7ps  clkbuf_3_1__f_u_lane_ts_g_ts_g_unit_2__u_unit__0234_/A
   shift  TT       22253   50.1ps  clkbuf_3_1__f_u_lane_ts_g_ts_g_unit_2__u_unit__0234_/A
   shift  FF       22253   47.8ps  clkbuf_3_1__f_u_lane_ts_g_ts_g_unit_2__u_unit__0234_/A


   trunk below M5: 136.7 of 14869.8 um (0.9%)

   netlist build/colusa_rc/final/colusa_rc.v, top colusa_rc
   threshold     cells   share
   SL            14607    9.6%
   L             39344   25.9%
   R             97799   64.4%
   SRAM              0    0.0%
   all          151750
   not counted: 139036 tap, fill and decap cells, 12 macros

   SCAN CHAIN 0 length 2529 inverts 1 checked 258 errors 0
   SCAN CHAIN 1 length 2529 inverts 1 checked 258 errors 0
   SCAN CHAIN 2 length 2530 inverts 0 checked 257 errors 0
   SCAN CHAIN 3 length 2530 inverts 0 checked 257 errors 0
   SCAN CHAIN 4 length 2530 inverts 0 checked 257 errors 0
   SCAN CHAIN 5 length 2530 inverts 0 checked 257 errors 0
   SCAN CHAIN 6 length 2530 inverts 0 checked 257 errors 0
   SCAN CHAIN 7 length 139 inverts 1 checked 2648 errors 0
   SCAN PASS
   four-state reset check passed
   early-win check passed: no winner lacked its first word at S = 4, 8

Setup timing under the derate
-----------------------------

``make report-setup`` times ``func`` at SS on the flow's own extraction, with
the grade's derates and with on-chip variation alone. Its worst slack is
9.7 ps below sign-off's, which extracts the layout afresh.

.. code-block:: text

   summary with aging
   group                  endpoints    WNS ps     TNS ps  failing  near-critical
   register to register       36768      19.5        0.0        0            630
   input to register            265      33.0        0.0        0              2
   register to output           263     102.6        0.0        0              0
   into the SRAMs (est.)        796     135.2        0.0        0              0
   out of the SRAMs (est.)       960     234.9        0.0        0              0
   BDPCM recurrence            4302      24.1        0.0        0             75

   group                    WNS aged    WNS OCV     cost    failing       near
   register to register         19.5       76.3     56.8    0 -> 0      0 -> 630
   input to register            33.0       55.7     22.6    0 -> 0      0 -> 2
   register to output          102.6      127.2     24.5    0 -> 0      0 -> 0
   into the SRAMs (est.)       135.2      185.4     50.2    0 -> 0      0 -> 0
   out of the SRAMs (est.)      234.9      281.3     46.4    0 -> 0      0 -> 0
   BDPCM recurrence             24.1       79.9     55.8    0 -> 0      0 -> 75
   cost is the WNS lost to aging in ps; failing and near-critical endpoints go from on-chip variation alone to aged

Clock wire
----------

.. code-block:: text

   clock  part     nets        M2        M3        M4        M5        M6        M7      total  below M5
   clk    trunk     544      24.5      30.3      81.5    6685.9    7991.2       0.0    14813.4      0.9%
   clk    leaf     1638    4778.0    9564.7    6964.7    2170.7    1063.9     711.2    25253.1     84.4%
   clk    all      2182    4802.5    9595.1    7046.3    8856.5    9055.0     711.2    40066.6     53.5%
   pclk   trunk       2       0.0       0.1       0.2      29.6      26.5       0.0       56.4      0.5%
   pclk   leaf        5      39.7      58.8      11.0       0.0       0.0       0.0      109.5    100.0%
   pclk   all         7      39.7      58.9      11.2      29.6      26.5       0.0      165.9     66.2%
   all    trunk     546      24.5      30.4      81.7    6715.4    8017.7       0.0    14869.8      0.9%
   all    leaf     1643    4817.7    9623.6    6975.7    2170.7    1063.9     711.2    25362.7     84.4%
   all    all      2189    4842.2    9654.0    7057.5    8886.1    9081.5     711.2    40232.4     53.6%

Not checked in this run: the router's own checker still marks the 356 places
at the notch's pins that sign-off's routing, DRC and LVS checks pass.
