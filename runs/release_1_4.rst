Release 1.4
===========

Release 1.4 is commit ``4005e37``. For each level a clean clone of it in a
folder of its own, with ``build`` linked to an empty folder, built the layout
and ran the whole sign-off with ``--record``, the project's own checks and the
reports. ``colusa_rc_s8`` ran ``make signoff THREADS=6`` (run ``rel14-s8``).
``colusa_rc`` ran ``make layout THREADS=8`` and then ``make signoff
THREADS=8`` in the same clone (run ``rel14-rc``), so its sign-off started as
soon as its layout was done. The two sign-offs ran side by side. Memory in use
reached the machine's 47 GB within the first half hour, so 32 GB of swap was
added on the machine's disk, of which up to 7 GB was used. The trial layouts
that preceded the runs are in ``trials_1_4.rst``.

.. image:: release_1_4_s8.png
   :width: 480
   :alt: routed layout of colusa_rc_s8 at release 1.4

``colusa_rc_s8`` (run ``rel14-s8``)
-----------------------------------

Before the run, 94.6 GB of disk and 46.5 GB of memory were free
(``build/colusa_rc_s8/reports/host.rpt``). The run took 199 minutes: the
layout and views 19, the sign-off 160 (slowed by the other level's sign-off
beside it) and the own checks and reports 20. ``make signoff`` ended with
status 2, because the sign-off failed.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 116 s
   PASS  design       14 of 14 items passed, 117 s
   PASS  structure    7 of 7 items passed, 287 s
   PASS  bench        16 of 16 items passed, 387 s
   PASS  grid         7 of 7 items passed, 510 s
   PASS  coverage     3 of 3 items passed, 578 s
   PASS  equiv        6 of 6 items passed, 687 s
   PASS  placement    4 of 4 items passed, 2214 s
   PASS  macros       7 of 7 items passed, 2690 s
   PASS  lvs          7 of 7 items passed, 2774 s
   PASS  crossings    8 of 8 items passed, 3174 s
   PASS  gatesim      24 of 24 items passed, 3393 s
   FAIL  electrical   11 of 13 items passed, 4855 s
           fail slew/func/SS: 1 pins over; worst hold165294/Y 0.09079 ns (at most 0.09)
           fail slew/shift/SS: 1 pins over; worst hold165294/Y 0.09079 ns (at most 0.09)
   PASS  parasitics   3 of 3 items passed, 4871 s
   PASS  slack        36 of 36 items passed, 4883 s
   PASS  corners      11 of 11 items passed, 4889 s
   PASS  power        4 of 4 items passed, 4908 s
   PASS  ir           2 of 2 items passed, 5758 s
   OPEN  mutants      1 of 2 items passed, 6247 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent) [open: ...]
   PASS  drc          3 of 3 items passed, 6484 s
   PASS  rtl          7 of 7 items passed, 6643 s
   PASS  exceptions   3 of 3 items passed, 8623 s
   PASS  constrained  19 of 19 items passed, 8625 s
   PASS  clocks       16 of 16 items passed, 8626 s
   PASS  sdc          23 of 23 items passed, 8627 s
   PASS  routing      6 of 6 items passed, 8950 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       3 of 3 items passed, 623 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL colusa_rc_s8 (not signed off): 27 passed; failed: electrical; open: mutants; not applicable: frozen, antenna, rebuilt, levels, record

The level is not signed off. One pin breaks the 90 ps slew limit at SS by
0.79 ps: ``hold165294``, a BUFx2 of RVT that the flow's hold repair put on the
path into ``wd_in[2]`` of ``u_lvl_buf.u_sram_b3h0``. The flow's timer, read on
the final database and its own extraction, gives that pin 87.4 ps (rise), 3.9%
under sign-off's figure, and the flow's repairs aim at the limit itself, so no
stage saw a violation. The item stands in ``signoff/pending`` with the mutant
draw, whose cause is in ``trials_1_4.rst``.

A probe (run ``eco-s8-1``) gave ``hold165294`` the LVT master of its footprint
(BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_L, same width, no wire changed) in a copy
of the final database, wrote its DEF and ran ``signoff run --only electrical``
on it: 13 of 13 items passed, the worst slew at SS 88.1 ps at another hold
buffer (``hold154909/Y``). The release's layout was not changed, and no stage
of the flow makes that swap yet. The record check wrote the level's
17 rows of ``runs/signoff.csv`` and compared none.

The goals read 8 samples a cycle, 8 coded samples a cycle against 7.46, 1,024
cycles x samples a block and a die of 83,427 um2 against 84,000. The faults
check caught the three faults of the level. Sign-off's setup slack is +17.0 ps
at SS (+23.2 ps at release 1.3) and its hold slack +11.7 ps at FF.

.. list-table:: Setup at SS with aging by group, ``make report-setup``
   :header-rows: 1

   * - group
     - endpoints
     - worst slack
     - near-critical (under 50 ps)
   * - register to register
     - 56,033
     - +20.6 ps
     - 2,179
   * - input to register
     - 265
     - +26.2 ps
     - 5
   * - register to output
     - 263
     - +37.4 ps
     - 1
   * - into the SRAMs (est.)
     - 796
     - +138.2 ps
     - 0
   * - out of the SRAMs (est.)
     - 1,664
     - +247.8 ps
     - 0
   * - BDPCM recurrence
     - 8,671
     - +20.6 ps
     - 244
   * - quantizer to lanes
     - 1,594
     - +23.0 ps
     - 59

.. list-table:: Clock tree, own checks on the final layout
   :header-rows: 1

   * - clock
     - sinks
     - insertion SS, FF
     - skew SS, FF
     - worst clock-path slew SS, TT, FF
   * - ``clk``
     - 27,083 (12 macro clock pins)
     - 340.2 ps, 209.7 ps
     - 53.2 ps, 37.0 ps
     - 53.7, 48.9, 46.8 ps
   * - ``pclk``
     - 150
     - 87.2 ps, 53.0 ps
     - 2.1 ps, 1.7 ps
     - (in the same figures)

The ``clk`` trunk has 0.8% of its wire below M5 (179.2 of 21,880.7 um).

.. list-table:: Other figures
   :header-rows: 1

   * - figure
     - value
   * - floorplan check: utilization of the L at start, placed, routed
     - 52.2%, 62.7%, 63.5%
   * - cells after synthesis (buffers and ties aside, and in all); logic cells in the layout
     - 178,628 and 180,215; 264,823
   * - SLVT share of the logic cells
     - 10.9% (28,803 of 264,823)
   * - power at TT on the workload
     - 140.6 mW: macros 69.9 mW (est.), internal 75.0, switching 27.6,
       leakage 2.07, clock tree 15.4 mW
   * - static IR drop
     - VDD 0.93% (6.50 mV), VSS 0.87% (6.11 mV)
   * - signal wire
     - 1,678,853 um
   * - coverage, lines and branches
     - 99.3%, 98.7%
   * - mutants caught, first and control draw
     - 25 of 30 (survivors 2, 8, 15, 25, 27), 18 of 20 (survivors 91, 99)
   * - rtl check: register next states proved, the rest on random runs
     - 25,098 of 27,221 (64 runs of 20,000 cycles, no difference)
   * - scan chains
     - 3,865 or 3,866 flops on ``clk`` (chains 0 to 6), 139 on ``pclk``

Every own check passed: the floorplan, clock skew, slew and wire, the SLVT
share, scan shift (8 chains flushed), the four-state reset check with both
sequences on the RTL and as elaborated, the early-win bound checks, the
mutant, lane order, sum alignment and win order proofs, and the hand-off set,
abstract and Liberty checks at all three corners. OpenROAD's checker probe
classified 2,015 markers, none unexplained and none breaking the LEF's rules.

``colusa_rc`` (run ``rel14-rc``)
--------------------------------

.. image:: release_1_4_rc.png
   :width: 420
   :alt: routed layout of colusa_rc at release 1.4

Before the sign-off, 88.4 GB of disk and 43.0 GB of memory were free
(``build/colusa_rc/reports/host.rpt``). ``make layout THREADS=8`` took 9
minutes, and ``make signoff THREADS=8`` started a minute later in the same
clone, found every stage up to date and ran the sign-off for 238 minutes, of
which the faults check took 165 beside the other level's sign-off. Its final
DEF differs from that of the trial layout ``trial-rc8`` after the flow changes,
whose stages were rerun from the tree stage on, and was not compared further.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 88 s
   PASS  placement    4 of 4 items passed, 107 s
   PASS  design       14 of 14 items passed, 125 s
   PASS  structure    7 of 7 items passed, 144 s
   PASS  grid         7 of 7 items passed, 157 s
   PASS  bench        16 of 16 items passed, 294 s
   PASS  equiv        6 of 6 items passed, 298 s
   PASS  crossings    8 of 8 items passed, 419 s
   PASS  coverage     3 of 3 items passed, 428 s
   PASS  lvs          7 of 7 items passed, 842 s
   PASS  macros       7 of 7 items passed, 852 s
   PASS  electrical   13 of 13 items passed, 1118 s
   PASS  parasitics   3 of 3 items passed, 1126 s
   PASS  slack        36 of 36 items passed, 1136 s
   PASS  corners      11 of 11 items passed, 1141 s
   PASS  power        4 of 4 items passed, 2173 s
   PASS  routing      6 of 6 items passed, 2590 s
   PASS  ir           2 of 2 items passed, 2786 s
   PASS  gatesim      24 of 24 items passed, 2786 s
   PASS  exceptions   3 of 3 items passed, 3274 s
   PASS  constrained  19 of 19 items passed, 3276 s
   PASS  clocks       16 of 16 items passed, 3276 s
   PASS  sdc          23 of 23 items passed, 3277 s
   PASS  drc          3 of 3 items passed, 3716 s
   PASS  mutants      2 of 2 items passed, 3857 s
   PASS  rtl          7 of 7 items passed, 4349 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 9872 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS colusa_rc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The record check wrote the level's 16 rows of ``runs/signoff.csv`` and
compared none, so the record counts as not applicable in this run. The faults
check caught the four faults of the block. Sign-off's setup slack is +23.8 ps
at SS (+26.4 ps at release 1.3) and its hold slack +11.4 ps at FF.

.. list-table:: Setup at SS with aging by group, ``make report-setup``
   :header-rows: 1

   * - group
     - endpoints
     - worst slack
     - near-critical (under 50 ps)
   * - register to register
     - 36,915
     - +18.0 ps
     - 1,230
   * - input to register
     - 264
     - +86.1 ps
     - 0
   * - register to output
     - 263
     - +142.6 ps
     - 0
   * - into the SRAMs (est.)
     - 796
     - +139.4 ps
     - 0
   * - out of the SRAMs (est.)
     - 960
     - +291.5 ps
     - 0
   * - BDPCM recurrence
     - 4,304
     - +20.8 ps
     - 109
   * - quantizer to lanes
     - 806
     - +24.8 ps
     - 25

Every own check passed: the floorplan, clock skew, slew and wire, the SLVT
share, scan shift (8 chains flushed), the four-state reset check with both
sequences on the RTL and as elaborated, the early-win bound checks, the proofs,
and the hand-off set, abstract and Liberty checks at all three corners.
OpenROAD's checker probe classified 1,208 markers, none unexplained and none
breaking the LEF's rules. ``make signoff`` ended with status 0 after 257
minutes.

.. list-table:: Clock tree, own checks on the final layout
   :header-rows: 1

   * - clock
     - sinks
     - insertion SS, FF
     - skew SS, FF
     - worst clock-path slew SS, TT, FF
   * - ``clk``
     - 17,798 (12 macro clock pins)
     - 328.5 ps, 205.8 ps
     - 47.4 ps, 33.5 ps
     - 54.9, 50.0, 48.7 ps
   * - ``pclk``
     - 150
     - 84.4 ps, 52.7 ps
     - 2.3 ps, 3.1 ps
     - (in the same figures)

The worst clock-path slew is at a trunk buffer of the ``u_table`` context
gate, one of the two loads that stay between the ECO stage's 54 ps aim and the
limit. The ``clk`` trunk has 1.0% of its wire below M5 (132.0 of 13,286.7 um).

.. list-table:: Other figures
   :header-rows: 1

   * - figure
     - value
   * - floorplan check: utilization of the L at start, placed, routed
     - 51.7%, 60.3%, 61.4%
   * - cells after synthesis (buffers and ties aside, and in all); logic cells in the layout
     - 105,422 and 106,566; 152,056
   * - SLVT share of the logic cells
     - 6.3% (9,637 of 152,056)
   * - power at TT on the workload
     - 110.7 mW: macros 70.0 mW (est.), internal 56.8, switching 16.1,
       leakage 1.74, clock tree 9.6 mW
   * - static IR drop
     - VDD 0.84% (5.85 mV), VSS 0.87% (6.12 mV)
   * - signal wire
     - 919,476 um
   * - coverage, lines and branches
     - 99.1%, 98.1%
   * - mutants caught, first and control draw
     - 28 of 30 (survivors 1 and 5), 19 of 20 (survivor 98)
   * - rtl check: register next states proved, the rest on random runs
     - 16,564 of 17,936 (64 runs of 20,000 cycles, no difference)
