Release 1.2
===========

Release 1.2 is commit ``b83facb``. It was cloned into an empty folder beside
the working tree, with ``build`` linked to an empty folder, and ``make signoff
THREADS=8`` ran once from the RTL to the GDS, the hand-off views, the whole
sign-off, the project's own checks and the reports (run ``release-1.2``). It
finished with exit status 0 in 7,503 s (125 minutes), alone on the
machine. Its synthesized netlist, final DEF, SPEF, LEF abstract and slow
Liberty are identical byte for byte to those of run ``so-r12a``, the whole
sign-off of the working build at commit ``c973b4c`` that wrote
``runs/signoff.csv`` with ``--record``. The commits between the two change
documents only.

The RTL and the synthesized netlist are release 1.1's, because the recovery
estimates came to 6.3% of the lanes' cell area (run ``recovery-1``). The
layout differs from release 1.1's from the tree stage on.

Sign-off
--------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 39 s
   PASS  placement    4 of 4 items passed, 65 s
   PASS  structure    7 of 7 items passed, 75 s
   PASS  grid         7 of 7 items passed, 80 s
   PASS  design       14 of 14 items passed, 98 s
   PASS  bench        16 of 16 items passed, 139 s
   PASS  crossings    7 of 7 items passed, 182 s
   PASS  macros       7 of 7 items passed, 214 s
   PASS  equiv        6 of 6 items passed, 214 s
   PASS  coverage     3 of 3 items passed, 257 s
   PASS  lvs          7 of 7 items passed, 409 s
   PASS  electrical   13 of 13 items passed, 759 s
   PASS  parasitics   3 of 3 items passed, 764 s
   PASS  slack        36 of 36 items passed, 769 s
   PASS  corners      11 of 11 items passed, 769 s
   PASS  gatesim      24 of 24 items passed, 1106 s
   PASS  routing      6 of 6 items passed, 1242 s
   PASS  power        4 of 4 items passed, 1360 s
   PASS  ir           2 of 2 items passed, 1592 s
   PASS  drc          3 of 3 items passed, 1702 s
   PASS  exceptions   3 of 3 items passed, 1746 s
   PASS  constrained  19 of 19 items passed, 1747 s
   PASS  clocks       16 of 16 items passed, 1747 s
   PASS  sdc          23 of 23 items passed, 1747 s
   PASS  mutants      2 of 2 items passed, 1904 s
   PASS  rtl          7 of 7 items passed, 2403 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 4662 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS colusa_rc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The lock check compared the locked testbench files and limits with their
copies and found them equal. The record check compared every figure with
``runs/signoff.csv`` and found each within its tolerance. The faults check
planted the block's four faults, whose patches apply to the unchanged RTL as
they did in release 1.1:

.. code-block:: text

   PASS  faults       4 of 4 items passed, 4662 s
   pass clock_trunk_low_layers: the command exited with 2 and printed 'lies below M5'
   pass bdpcm_floor_reference: caught by bench:run/test=workload: BENCH FAIL with 3775 errors, after: BENCH ERROR at 708.500 ns: block 0 (tag ...
   pass clk_reset_sync_one_stage: caught by crossings:synchroniser/u_regs.u_config_crossing.request: u_regs.clk_restarting to u_regs.clk_in_rese ...
   pass res_ready_budget_dropped: caught by constrained:output_delay/func: 1 outputs have no set_output_delay: res_ready

.. list-table:: Sign-off's figures
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup, worst over modes and corners
     - +29.2 ps (``func``, SS)
     - +25.6 ps (``func``, SS)
   * - hold
     - +11.9 ps (``func``, FF)
     - +11.2 ps (``func``, FF)
   * - die, core box
     - 55,683 um2, 53,622 um2
     - 55,683 um2, 53,622 um2
   * - cells placed, cell area, wire
     - 151,750, 20,322.5 um2, 976,513 um
     - 151,816, 20,316.7 um2, 977,413 um
   * - power at TT, workload
     - 111.7 mW
     - 111.5 mW
   * - of which internal, switching, leakage
     - 57.2, 16.7, 1.81 mW
     - 57.1, 16.6, 1.77 mW
   * - of which clock tree, macros (est.)
     - 9.7, 70.0 mW
     - 9.8, 70.0 mW
   * - IR drop VDD, VSS
     - 0.84%, 0.87%
     - 0.84%, 0.87%
   * - coverage, lines and branches
     - 98.9%, 97.7%
     - 98.9%, 97.7%
   * - mutants caught, first and control draw
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

Paths into and out of the macros, hold at FF on their pins and their power
rest on the macro's typical view, and are estimates. The macros' 70.0 mW is
sign-off's 3 mW a macro of the limits on top of their Liberty power.

Clock tree
----------

The tree stage now sizes up the trunk drivers under the clock gates, on
placement estimates, until their loads read 42 ps or the driver has no larger
size. Its report (``build/colusa_rc/cts/clock_loads.rpt``):

.. code-block:: text

   trunk loads over 42 ps after the tree: 185 on 42 nets
   after sizing their drivers: 16 on 9 nets
     clknet_leaf_37_clk                                           BUFx24_ASAP7_75t_L     51.4 ps
     clknet_0_u_lane_hor_g_bdpcm_u_table__0003_                   BUFx24_ASAP7_75t_L     50.2 ps
     (seven more at 42.7 to 44.3 ps)

The ECO stage then found every clock load under its 54 ps aim on the routed
and extracted layout, and changed nothing:

.. code-block:: text

   before (input build/colusa_rc/route/colusa_rc.odb, extracted; scan_en free, scan_mode free for the limits)
     slow setup     30.6 ps  hold     26.0 ps
     fast setup    233.8 ps  hold     12.4 ps
     violations: slew 0, capacitance 0, fanout 0
     clock loads over 54.0 ps: 0, over the 60.0 ps limit: 0
     router markers 356

   changes
     nothing to change

.. list-table:: The tree, release 1.1 against release 1.2 (final layout, own checks)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - clk insertion, skew at SS
     - 343.6 ps, 65.7 ps
     - 326.6 ps, 52.3 ps
   * - clk insertion, skew at FF
     - 210.5 ps, 45.8 ps
     - 207.3 ps, 41.6 ps
   * - worst clock pin slew SS, TT, FF
     - 55.7, 50.1, 47.8 ps
     - 53.2, 50.8, 51.2 ps
   * - clock trunk below M5
     - 0.9%
     - 0.9%
   * - clock nets split by the ECO stage
     - 3, and 4 drivers sized
     - none

The worst routed clock load is 53.2 ps, at the leaf buffer behind the
horizontal lane's table gate, 0.8 ps under the ECO stage's aim. Its driver is
a BUFx24 already, and the sizing could not take it lower. The tree stage's own
figures still read 64.6 ps at a residual macro's clock pin on placement
estimates, where the routed layout gives 36.3 ps. Macro clock pins read 46 to
65 ps on those estimates and 32 to 38 ps routed. Leaves are not sized, so
that figure does not change.

Splitting was tried at the tree stage and not kept. Splitting the 13 nets that
no size mended took the stage's skew at SS from 43 to 87 ps, and splitting
the two left over 45 ps took the routed skew from 52 to 67 ps. A tree builder
setting of 50 um between buffers and a transition limit of 45 ps on the clock
paths ahead of the tree each made the insertion longer (398 and 374 ps at the
tree stage).

Leakage stage
-------------

The leakage stage ran on the ECO stage's database, judging each cell at 22 ps
of setup slack over both corners (20 ps of the specification and 2 ps for the
finish stage's fill and extraction). Its report:

.. code-block:: text

   timing              before     after
     slow setup      30.6      22.0 ps
     slow hold       26.0      26.0 ps
     fast setup     233.8     233.8 ps
     fast hold       12.4      11.5 ps
     slew               0         0 violations

   standard cells      before     after
     SLVT           22154     11953
     LVT            37381     20816
     RVT            92281    119047
     SLVT share      14.6%      7.9%

   cells moved 32632
     SLVT to LVT     5866
     SLVT to RVT     4335
     LVT to RVT     22431
   taken back for hold 0, for slew, capacitance and fanout 3
   routed nets 158128, wires unchanged: yes

.. code-block:: text

   power at TT with the timer's default activity, not the workload
   group          component      before mW   after mW   change mW
   Sequential     total          35.5730    35.4120     -0.1610
   Combinational  total         134.0800   131.6500     -2.4300
   Clock          total          12.4510    12.4450     -0.0060
   Macro          total          34.0940    34.0940      0.0000
   Total          leakage         1.8406     1.7258     -0.1148

   standard-cell leakage by threshold
   threshold   cells before  cells after  before uW  after uW
   SLVT              22154        11953     242.09    140.46
   LVT               37381        20816      40.14     24.21
   RVT               92281       119047      11.59     14.29

Before the stage the layout held 22,154 SLVT cells, against release 1.1's
14,607 at the same point, because setup repair after the resized tree took
more of them. On the workload (sign-off's power table, ``make report-units``)
the logic's leakage at TT is 0.225 mW against release 1.1's 0.264 mW, of which
SLVT 0.180, LVT 0.029 and RVT 0.016 mW. The macros' own leakage, 1.547 mW, is
most of the block's. The final worst setup of the flow at SS is 21.3 ps and
sign-off's 25.6 ps. The paths into the SRAMs (est.) went from 135.2 to 32.1 ps
and those to the outputs from 102.6 to 56.1 ps, since cells on them had the
most slack to give.

Own checks
----------

.. code-block:: text

   clock   sinks macros  insertion    skew  regs only  latest sink / earliest sink
   clk     17729     12    326.6ps  52.3ps     52.2ps  u_lane_ts.g_ts.g_unit[3].u_unit.descriptor[3]$_DFF_P_/CLK / u_res_buf.u_sram_b1h1.u_macro/clk
   pclk      150      0     76.7ps   3.3ps      3.3ps

   func   SS       22247   53.2ps  clkbuf_leaf_2_u_lane_hor_g_bdpcm_u_table__0003_/A
   func   TT       22247   50.8ps  clkbuf_leaf_2_u_lane_hor_g_bdpcm_u_table__0003_/A
   func   FF       22247   51.2ps  clkbuf_leaf_2_u_lane_hor_g_bdpcm_u_table__0003_/A
   shift  SS       22247   53.2ps  clkbuf_leaf_2_u_lane_hor_g_bdpcm_u_table__0003_/A
   shift  TT       22247   50.8ps  clkbuf_leaf_2_u_lane_hor_g_bdpcm_u_table__0003_/A
   shift  FF       22247   51.2ps  clkbuf_leaf_2_u_lane_hor_g_bdpcm_u_table__0003_/A

   trunk below M5: 136.0 of 14816.3 um (0.9%)
   SLVT share check passed: 11953 of 151816 cells are SLVT (7.9%)
   ok   starting utilization of the L 51.7% (20801 of 40217 um2), window 51% to 53%
   ok   routed utilization of the L 61.6% (24758 of 40217 um2, fill and decap aside), cap 70%
   SCAN PASS (8 chains flushed, 17,847 of 17,867 scan flops in chains, the 20 synchronizer stages outside)
   four-state reset check passed
   early-win check passed: no winner lacked its first word, and the lanes kept the win order proof's rules, at S = 4, 8
   PROVED: the mutant is equivalent to the design
   PROVED: the property holds (lane order, six proofs; win order and sum alignment)

Setup timing under the derate
-----------------------------

.. code-block:: text

   group                    WNS aged    WNS OCV     cost    failing       near
   register to register         21.3       72.5     51.2    0 -> 0      0 -> 1264
   input to register            32.2       54.6     22.3    0 -> 0      0 -> 2
   register to output           56.1       84.8     28.7    0 -> 0      0 -> 0
   into the SRAMs (est.)        32.1       86.7     54.6    0 -> 0      0 -> 5
   out of the SRAMs (est.)     238.4      284.5     46.1    0 -> 0      0 -> 0
   BDPCM recurrence             22.0       74.6     52.6    0 -> 0      0 -> 119
   cost is the WNS lost to aging in ps; failing and near-critical endpoints go from on-chip variation alone to aged

The near-critical endpoints (within 20 ps of failing) of the register to
register group went from 630 to 1,264, because the leakage stage used the
slack above 22 ps.

Clock wire
----------

.. code-block:: text

   clock  part     nets        M2        M3        M4        M5        M6        M7      total  below M5
   clk    trunk     541      24.3      30.2      81.2    6650.3    7974.0       0.0    14760.0      0.9%
   clk    leaf     1638    4736.6    9492.9    6992.1    2245.0    1085.8     699.1    25251.5     84.0%
   pclk   trunk       2       0.0       0.1       0.2      29.5      26.5       0.0       56.3      0.5%
   all    all      2186    4802.5    9583.9    7084.6    8924.7    9086.4     699.1    40181.1     53.4%

Router markers
--------------

The router's checker leaves the 356 markers at the notch's pins, one short and
one end-of-line marker at each of the 178 pins, and none elsewhere (``make
report-router-markers``). Their cause and why the pins stay are in run
``notch-probe-1``. Sign-off's routing, DRC and LVS checks pass.

Views
-----

In run ``so-r12a``, whose views equal the release run's byte for byte, ``make
check-abstract`` passed on the abstract of the L with the notch of 141.858 x
94.5 um, and ``make check-liberty`` held every figure of the slow Liberty
within 2 ps of the timer with the grade's derates. In the slow view
the latest ``clk`` path to a register takes 317 to 359 ps and the latest
``pclk`` path 62 to 88 ps. The pins are unchanged, so ``make pin-table``
rewrote ``doc/pins.rst`` unchanged.

Not checked
-----------

- The final netlist's equivalence with the RTL by the project's own
  equivalence run (``make equivalence-final``) was not run on this layout. On
  release 1.1's repaired netlist, and on the leakage stage's output of run
  ``leakage-1``, it ended without an answer. Sign-off's own equivalence check
  passed.
- The two GDS files of ``so-r12a`` and ``release-1.2`` were not compared shape
  by shape.
