Release 1.5
===========

Release 1.5 is commit ``61050f9``. Its RTL and testbench are release 1.4's;
the flow extracts the routed layout with sign-off's extractor from the ECO
stage on, repairs data transitions to 88 ps in the ECO and leakage stages, and
moves a far clock leaf instead of splitting its net. The trials that led there
are in ``trials_1_5.rst``.

Each level was built in a clone of its own in ``/work``, with ``build`` linked
to an empty folder under ``/var/cache``, by ``make layout``, and signed off by
``make signoff`` with ``--record`` in the same clone after a checkout of
``61050f9``, which redid no stage. The clones were made at earlier commits of
the series and moved forward with it, so that only the stages whose inputs had
changed were redone:

.. list-table::
   :header-rows: 1

   * - run
     - clone made at
     - stages redone
     - sign-off
   * - ``rel15-rc``
     - ``7967081``
     - ECO stage onward at ``fe2d947``, ``b2fcb19`` and ``4b85377``
     - ``THREADS=9``, from 13:31
   * - ``rel15-s8``
     - ``fe2d947``
     - the tree stage onward at ``b2fcb19``, the ECO stage onward at
       ``4b85377``
     - ``THREADS=6``, from 13:44, beside ``rel15-rc``

The stages are redone when the content of their inputs changes, and the route
stage's DEF of both runs has the checksum of release 1.4's (``rel14-rc``,
``rel14-s8``), so the flow up to routing gives the same layout as before. The
commits after ``4b85377`` add the mutant proofs, the pending row and documents,
none of which a layout stage reads. After the sign-offs, a clean clone of
``61050f9`` with an empty build folder built each level's layout again by
``make layout`` at the same thread count (runs ``verify15-rc``, 8 threads, and
``verify15-s8``, 6 threads). The final DEF, the final netlist, the LEF abstract
and the Liberty views came out byte-identical to the signed-off ones, the final
SPEF differs only in its date line, and the GDS only in its date records (314
and 322 of them; every other record is the same).

.. image:: release_1_5_rc.png
   :width: 480
   :alt: routed layout of colusa_rc at release 1.5

``colusa_rc_s8`` (run ``rel15-s8``)
-----------------------------------

Before the sign-off, 38.5 GB of disk and 28.7 GB of memory were free
(``build/colusa_rc_s8/reports/host.rpt``, with ``rel15-rc``'s sign-off
running). The sign-off took 160 minutes and the own checks and reports
30, of which OpenROAD's checker probe took 15. ``make signoff`` ended with
status 0: the one open item is a pending row, which the sign-off does not
count as a failure.

.. code-block:: text

   PASS  size         2 of 2 items passed, 143 s
   PASS  bench        16 of 16 items passed, 356 s
   PASS  equiv        6 of 6 items passed, 718 s
   PASS  crossings    8 of 8 items passed, 1760 s
   PASS  lvs          7 of 7 items passed, 3116 s
   PASS  gatesim      24 of 24 items passed, 3432 s
   PASS  power        4 of 4 items passed, 4040 s
   PASS  electrical   13 of 13 items passed, 5068 s
   PASS  slack        36 of 36 items passed, 5105 s
   PASS  ir           2 of 2 items passed, 5361 s
   PASS  drc          3 of 3 items passed, 6696 s
   OPEN  mutants      1 of 2 items passed, 6712 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent) [open: ...]
   PASS  rtl          7 of 7 items passed, 6790 s
   PASS  clocks       16 of 16 items passed, 8464 s
   PASS  routing      6 of 6 items passed, 9098 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       3 of 3 items passed, 744 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN colusa_rc_s8 (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, record

The electrical check passed at every corner and mode; the worst slew at SS is
88.11 ps at ``hold154909/Y``, where release 1.4 had 90.79 ps at
``hold165294/Y``. The level is not signed off only because its first mutant
draw catches 25 of 30 against 26, the pending row. The record check wrote the
level's 17 rows of ``runs/signoff.csv`` and compared none.

.. list-table:: ``colusa_rc_s8`` against release 1.4
   :header-rows: 1

   * - figure
     - ``rel14-s8``
     - ``rel15-s8``
   * - setup, hold at sign-off (worst over modes and corners)
     - +17.0 ps, +11.7 ps
     - +22.0 ps, +11.3 ps
   * - worst data slew at SS
     - 90.79 ps (over)
     - 88.11 ps
   * - clk insertion, skew at SS (own check)
     - 340.2 ps, 53.2 ps (router's extraction); 344.9, 55.5 on sign-off's
     - 349.2 ps, 59.8 ps
   * - worst clock-path slew (own check)
     - 53.7 ps (router's extraction); 64.0 on sign-off's
     - 53.0 ps
   * - SLVT share of the logic cells
     - 10.9% (28,803 of 264,823)
     - 10.5% (27,743 of 264,827)
   * - power at TT (workload), macros (est.)
     - 140.6 mW, 69.9 mW
     - 140.6 mW, 69.9 mW
   * - IR drop VDD, VSS
     - 0.93%, 0.87%
     - 0.93%, 0.87%
   * - hand-off SPEF against sign-off's, total wire capacitance
     - 319.8 against 295.6 pF
     - 295.6 pF both

The worst setup path at SS runs from ``u_rst_sync_clk.reset_q`` to
``u_cost.stage1_block[2]`` (+22.0 ps), and the worst hold, +11.3 ps, is at FF.
The latest clock arrival, 349.2 ps at SS, is at the registers of the leaf
buffer that the ECO stage moved (``u_lane_ts.u_deskew.g_line[5]``), 0.8 ps
under the target; their clock pins read 48.9 ps of slew.


``colusa_rc`` (run ``rel15-rc``)
--------------------------------

Before the sign-off, 18.8 GB of disk and 44.5 GB of memory were free
(``build/colusa_rc/reports/host.rpt``); old build folders were removed to
free 27 GB more while it ran. The sign-off took 260 minutes, of which the
faults check took 185 (11,070 s), most of it in the clean run of the
constrained check for the timing fault. The own checks and reports took 16
minutes more, and ``make signoff`` ended with status 0 after 276 minutes.

.. code-block:: text

   PASS  size         2 of 2 items passed, 94 s
   PASS  placement    4 of 4 items passed, 120 s
   PASS  bench        16 of 16 items passed, 347 s
   PASS  equiv        6 of 6 items passed, 370 s
   PASS  crossings    8 of 8 items passed, 457 s
   PASS  coverage     3 of 3 items passed, 469 s
   PASS  lvs          7 of 7 items passed, 898 s
   PASS  parasitics   3 of 3 items passed, 1808 s
   PASS  electrical   13 of 13 items passed, 1809 s
   PASS  slack        36 of 36 items passed, 1833 s
   PASS  power        4 of 4 items passed, 1865 s
   PASS  gatesim      24 of 24 items passed, 2096 s
   PASS  ir           2 of 2 items passed, 2215 s
   PASS  routing      6 of 6 items passed, 2605 s
   PASS  drc          3 of 3 items passed, 3235 s
   PASS  mutants      2 of 2 items passed, 3397 s
   PASS  clocks       16 of 16 items passed, 3708 s
   PASS  rtl          7 of 7 items passed, 4428 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 11070 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS colusa_rc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The record check wrote the level's 16 rows of ``runs/signoff.csv`` and
compared none. The faults check caught the four faults of the block, and the
mutant check 28 of 30 in the first draw (survivors 1 and 5) and 19 of 20 in
the control draw (98).

.. list-table:: ``colusa_rc`` against release 1.4
   :header-rows: 1

   * - figure
     - ``rel14-rc``
     - ``rel15-rc``
   * - setup, hold at sign-off (worst over modes and corners)
     - +23.8 ps, +11.4 ps
     - +22.1 ps, +11.5 ps
   * - worst data slew at SS
     - 87.7 ps
     - 87.72 ps (``rebuffer52351/A``)
   * - clk insertion, skew at SS (own check)
     - 328.5 ps, 47.4 ps (router's extraction); 331.1, 46.6 on sign-off's
     - 331.1 ps, 46.6 ps
   * - worst clock-path slew (own check)
     - 54.9 ps (router's extraction); 61.5 on sign-off's
     - 55.8 ps (``clkbuf_2_2__f_u_table__01169_/A``)
   * - logic cells, SLVT share
     - 152,056, 6.3% (9,637)
     - 152,058, 6.0% (9,107)
   * - power at TT (workload), macros (est.)
     - 110.7 mW, 70.0 mW
     - 110.7 mW, 70.0 mW
   * - IR drop VDD, VSS
     - 0.84%, 0.87%
     - 0.84%, 0.87%
   * - hand-off SPEF against sign-off's, total wire capacitance
     - 167.2 against 153.6 pF
     - 153.6 pF both

Sign-off's worst setup path at SS runs inside the TS lane's unit 2, from
``input_magnitude[5]`` to ``stage2_bypass[11]`` (+22.1 ps). The final stage's
own figure is +20.2 ps against the leakage stage's +22.1 ps, where the leakage
stage allows 0.7 ps for fill and the final extraction; which path the final
stage read, and why it differs from sign-off's, was not traced. The ECO stage
moved one leaf buffer, ``clkbuf_leaf_0_u_lane_ts_g_ts_g_unit_3__u_unit__0235_``,
halfway toward its trunk buffer as a BUFx5, and the register behind it no
longer sets the insertion. The two trunk loads under the table builder's gate
stay at 55.8 and 55.7 ps behind a BUFx24, over the ECO stage's 54 ps aim and
under the limit.


Own checks
----------

Every own check passed at both levels, the bad-input cases aside, which
``make signoff`` does not run:

.. list-table::
   :header-rows: 1

   * - check
     - ``rel15-rc``
     - ``rel15-s8``
   * - utilization of the L: starting, placed, routed
     - 51.7%, 60.3%, 61.4%
     - 52.2%, 62.7%, 63.5%
   * - clk insertion and skew at SS, at FF
     - 331.1 and 46.6 ps, 208.1 and 34.3 ps
     - 349.2 and 59.8 ps, 214.0 and 38.7 ps
   * - worst clock-path slew, any corner and mode
     - 55.8 ps (SS)
     - 53.0 ps (SS)
   * - clock trunk wire below M5
     - 1.0%
     - 0.8%
   * - SLVT share of the logic cells
     - 6.0% (9,107 of 152,058)
     - 10.5% (27,743 of 264,827)
   * - scan shift
     - 8 chains flushed
     - 8 chains flushed
   * - four-state reset check, both sequences, RTL and elaborated
     - passed
     - passed
   * - mutant proofs (three), lane order, win order, early win
     - proved, passed
     - proved, passed
   * - hand-off set, abstract with the pin table, Liberty at three corners
     - passed
     - passed

OpenROAD's checker probe classified every marker of the final DEF and found
none that breaks the LEF's rules (1,208 markers at ``colusa_rc``, 2,015 at
``colusa_rc_s8``).


Mutant 8 at S = 8
-----------------

With the mutant, lane 1's hold in the cycle of its win is judged from the spare
buffer whenever lane 1 wins, where the design does so only when lane 1 has
already taken its next block's first word. The two differ only for a win that
comes before the winner's first word, which the win order proof rules out and
the early-win check asserts absent in every bench run (13 runs at S = 8,
"early wins: 0"). A directed run, ``forced`` chained after ``random,setwait``,
forced the horizontal lane to win with the level port stalled. It reached lane
1's win with the spare buffer still busy 8 times, against once in the twelve
bench runs, and passed with the mutant on and off (166 blocks, 15,578 cycles
at S = 8, and 17,718 cycles at S = 4). It catches nothing that the bench does
not, so it was not kept.

Mutants 25 and 27 were proved equivalent (``make check-mutant-proof``: the
deskew pair word in 1.2 s, the line 3 entry with the sums in 95 s). Mutant 15
was tried on the whole vertical lane with pdr and dprove, and both ended
without an answer after 900 s.
