First full pass of colusa_rc_s8 (run so-s8-1)
=============================================

Run ``so-s8-1`` is the first whole sign-off of ``colusa_rc_s8``: ``make signoff DESIGN=colusa_rc_s8
THREADS=6`` in a clean clone of commit ``3e539e3``, on the layout of run ``route-s8-1`` (scan chains, tree,
routing, the ECO stage, the leakage stage, fill, GDS and hand-off views, each built from that commit). The
sign-off ended in SIGNOFF FAIL with 28 checks passed. Two checks failed:

- ``faults``: the clock-wire fault's build stopped on a full disk ("No space left on device" while the router
  wrote its netlist). The disk was cleared and the faults check run again alone on the same layout (``signoff
  run signoff/colusa_rc_s8.toml --only faults``, 331 s): 3 of 3 faults caught.
- ``record``: ``runs/signoff.csv`` held no row of the new level. It stays in ``signoff/pending`` until a whole
  run writes the level's rows with ``--record``.

Of the own checks, the floorplan check failed on ``clk`` alone, because it expected the pin on the west edge.
The check now reads the level's ``clock_pin_edge`` and passes this layout with 510 ports on their planned edges
(commit ``7be011e``). Every other own check passed.

.. image:: so_s8_1.png

Time and memory
---------------

The whole ``make signoff`` took 5,469 s (1 h 31 min) at 6 threads, the sign-off command about 4,500 s of it
with 337 s of faults. The machine's memory in use peaked at 33.1 GB (sampled every 10 s), and the largest
single process reached 31.1 GB. At 6 threads the run leaves about 14 GB of the 48 GB free, so the release run of
this level keeps 6 threads and the configuration's ``patience = 5``; no tool timed out.

Sign-off figures
----------------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 151 s
   PASS  coverage     3 of 3 items passed, 294 s   (lines 98.6%, branches 97.4%)
   PASS  equiv        6 of 6 items passed, 311 s
   PASS  gatesim      24 of 24 items passed, 1866 s
   PASS  crossings    7 of 7 items passed, 2135 s
   PASS  ir           2 of 2 items passed, 2568 s
   PASS  slack        36 of 36 items passed, 2641 s
   PASS  rtl          7 of 7 items passed, 3050 s
         note: not a full proof: 1012 of 82740 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 3098 s
   PASS  mutants      2 of 2 items passed, 3234 s
   PASS  clocks       16 of 16 items passed, 4038 s
   PASS  routing      6 of 6 items passed, 4492 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_samples_per_cycle=8 bench_block_interval_cycles=128 coded_samples_per_cycle=8

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, hold (every mode and corner)
     - +14.4 ps (SS), +11.8 ps (FF)
   * - cells after synthesis, placed
     - 176,038, 262,349 (173,958 logic cells)
   * - die, core box
     - 83,427 um2, 348.408 x 232.2 um
   * - signal wire
     - 1,681,236 um
   * - power at TT on the workload
     - 141.3 mW: macros 69.9 mW (est.), internal 75.3 mW, switching 28.0 mW,
       leakage 1.94 mW; clock tree 16.2 mW, registers 27.0 mW, logic 28.2 mW
   * - static IR drop
     - VDD 0.834% (5.84 mV at a residual macro), VSS 0.873% (6.11 mV at a
       level macro)
   * - mutants caught
     - first draw 27 of 30 (90%), control draw 18 of 20 (90%)

The mutants check passed with five survivors: 8, 15 and 26 of the first draw and 91 and 99 of the control draw
(``mutants.csv`` of the run). They are listed as open.

Own checks
----------

.. code-block:: text

   ok   starting utilization of the L 51.7% (31369 of 60675 um2), window 51% to 53%
   ok   placed utilization of the L 62.5% (37933 of 60675 um2, fill and decap aside), cap 70%
   ok   routed utilization of the L 63.7% (38643 of 60675 um2, fill and decap aside), cap 70%
   clock   sinks macros  insertion    skew  regs only   (func at SS)
   clk     27014     12    339.8ps  37.7ps     37.7ps
   pclk      150      0     89.1ps   2.9ps      2.9ps
   clock-path slew, worst: 53.3 ps (SS), 47.8 ps (TT), 45.8 ps (FF), in func and shift
   trunk below M5: 207.9 of 23274.6 um (0.9%)
   SLVT share check passed: 20935 of 262349 cells are SLVT (8.0%)
   scan shift check passed: 8 chains flushed
   four-state reset check passed (25 RTL files)
   early-win check passed, at S = 4, 8

Setup at SS by path group (``make report-setup``)
-------------------------------------------------

.. code-block:: text

   group                    WNS aged    WNS OCV     cost    failing       near
   register to register         21.2       74.3     53.1    0 -> 0      0 -> 2385
   input to register            16.6       39.2     22.6    0 -> 0      2 -> 2
   register to output           92.8      124.0     31.2    0 -> 0      0 -> 0
   into the SRAMs (est.)       132.6      184.1     51.5    0 -> 0      0 -> 0
   out of the SRAMs (est.)      207.0      252.4     45.4    0 -> 0      0 -> 0
   BDPCM recurrence             21.7       76.6     54.9    0 -> 0      0 -> 266

The worst input path is ``rst_n`` into the ``clk`` reset synchronizer under its 500 ps bound. The bound counts
from the tree's mean arrival, which puts the input's change at 323.8 ps, and the input crosses the die from the
west edge in 142 ps. At placement the clocks were ideal, so the same group read 291.2 ps there.

Clock wire (``make report-clock-wire``) and insertion by segment (``make report-clock-segments``)
-----------------------------------------------------------------------------------------------------

.. code-block:: text

   clock  part     nets        M2        M3        M4        M5        M6        M7      total  below M5
   clk    trunk     756      36.8      46.4     123.9   10384.6   12593.1       0.0    23184.8      0.9%
   clk    leaf     2603    7043.9   15099.0   10026.7    3200.4    1832.3     625.3    37827.6     85.0%
   pclk   trunk       2       0.2       0.2       0.5      66.7      22.2       0.0       89.8      0.9%
   pclk   leaf       15      40.5      53.3      15.7       3.3       0.0       0.0      112.8     97.1%

   port at (178.4, 125.4), root cell clkbuf_0_clk at (160.5, 98.4), sinks' centroid at (147.4, 97.5) um
   part         entry   trunk   gates  leaves insertion  levels
   latest        17.7   217.9    20.4    83.7     339.8   6+1+2
   earliest      17.7   179.1    42.1    63.1     302.1   5+1+2
   mean          17.7   239.7    32.9    31.5     321.8

The ECO stage found no clock load over its 54 ps aim and split no clock net.

Checkers
--------

The router's checker reports 358 markers, all at the 179 pins on the notch's edges (the 178 of release 1.2 and
``clk``), none away from a port pin (``make report-router-markers``). OpenROAD's checker reports 1,970 markers,
each classified by ``make report-checker-markers``: 1,463 inside one net's merged metal, 25 router patches of
their own net, 36 concave corners of one net and 446 where the merged metal has no facing corners. None breaks
the technology LEF's rule (classified 1970 of 1970, unexplained 0), and sign-off's DRC reports no violation.
