Leakage recovery after the ECO stage
====================================

The leakage stage sits between the ECO and finish stages. It moves standard
cells on paths with setup slack to the next threshold up (SLVT to LVT, LVT to
RVT). The kit draws a cell of one function and size with the same footprint in
every threshold, so a swap changes the implant and no wire. This record covers
its first run (``leakage-1``) on a copy of release 1.1's complete build, with
``make leakage`` and then ``make finish`` at 4 threads on commit ``ab7d078``
with the stage's files added, and a sign-off run of the slack, electrical and
power checks on the result (``so-leak-1``).

Method
------

The stage extracts the routed wires once and reads the parasitics at both
corners under the flow's constraints, so the grade's derates apply. Each cell
is judged by the worst setup slack through any of its pins over both corners.
A cell is moved only where that slack stays at 20 ps or more after the move.

Cells are moved in bands of falling slack (300, 200, 150, 100, 70, 50, 40, 30
and 25 ps), one threshold a band, and the timer runs again after each band.
Where a moved cell then reads under 20 ps, the moves of that band on the same
path are taken back, those that cost the most delay first, until the path's
deficit is covered. A moved cell's input load can also slow a path that it is
not on, so an endpoint that falls under 20 ps, or under its slack before the
stage, has the moved loads on its path's nets taken back. A cell taken back is
not tried again. Hold at SS and FF, and slew, capacitance and fanout with
``scan_mode`` free, are then checked, and moves that break them are taken back.
The result is checked once more, and any miss stops the stage with its
database renamed.

Clock tree cells, clock gates, flops, the buffer trees of ``scan_en`` and
``scan_mode``, macros, taps and cells with no timed path are left alone. Every
flop of this block is a scan flop or a synchronizer stage, so no flop moves.

Power at TT is measured in a session of its own, with the typical Liberty
alone, on the ECO stage's database and on the stage's result, at the timer's
default activity. The workload's power comes from the sign-off run.

Stage report
------------

.. code-block:: text

   timing              before     after
     slow setup      19.6      19.7 ps
     slow hold       28.9      28.9 ps
     fast setup     234.3     232.7 ps
     fast hold       12.2      12.2 ps
     slew               0         0 violations
     capacitance         0         0 violations
     fanout             0         0 violations

   cells moved 26369 (names in moves.rpt)
     SLVT to LVT     2660
     SLVT to RVT     3218
     LVT to RVT     20491
   cells below RVT left alone
         167 no timed path
        1005 clock gates
        1842 scan and synchronizer flops
        2049 scan_en and scan_mode buffer trees
        1077 clock tree

   taken back for hold 0, for slew, capacitance and fanout 2
   routed nets 158075, wires unchanged: yes

The two moves taken back for the limits had put two nets over the 90 ps slew
limit, with 92.7 ps at ``u_lane_ver.u_sums._07884_/A`` and 91.5 ps at
``remap78781/A``. A comparison
of the ECO stage's DEF with the stage's DEF found the NETS and SPECIALNETS
sections identical, every placement unchanged and 26,369 masters changed,
each to the same base cell.

.. list-table:: Moves by band
   :header-rows: 1

   * - least slack (ps)
     - swapped
     - taken back
     - moved after the band
   * - 300
     - 736
     - 0
     - 736
   * - 200
     - 1,935
     - 1
     - 2,336
   * - 150
     - 3,017
     - 52
     - 4,848
   * - 100
     - 10,598
     - 545
     - 14,307
   * - 70
     - 11,853
     - 3,177
     - 21,883
   * - 50
     - 6,972
     - 3,559
     - 24,847
   * - 40
     - 3,733
     - 2,499
     - 25,886
   * - 30
     - 5,046
     - 4,526
     - 26,329
   * - 25
     - 3,811
     - 3,753
     - 26,369

In a trial run a last band at 20 ps took back more moves than it made, so the
bands end at 25 ps.

Results
-------

.. list-table:: Before and after the stage
   :header-rows: 1

   * - figure
     - before (ECO stage)
     - after (stage and finish)
   * - standard cells SLVT, LVT, RVT
     - 14,607, 39,344, 97,799
     - 8,729, 21,513, 121,508
   * - SLVT share
     - 9.6%
     - 5.8%
   * - standard-cell leakage at TT, default activity
     - 212.1 uW
     - 145.2 uW
   * - of which SLVT, LVT, RVT
     - 157.4, 42.5, 12.2 uW
     - 103.4, 27.5, 14.4 uW
   * - total at TT, default activity (internal, switching, leakage)
     - 215.56 mW (125.14, 88.67, 1.76)
     - 213.67 mW (123.74, 88.24, 1.69)
   * - clock tree at TT, default activity
     - 12.39 mW
     - 12.39 mW
   * - setup, hold at SS (flow)
     - +19.6 ps, +28.9 ps
     - +19.7 ps, +28.9 ps
   * - setup, hold at FF (flow)
     - +234.3 ps, +12.2 ps
     - +232.7 ps, +12.2 ps
   * - setup, hold (sign-off, every mode and corner)
     - +29.2 ps, +11.9 ps (release 1.1)
     - +23.7 ps, +11.9 ps (``so-leak-1``)
   * - power on the workload at TT (sign-off)
     - 111.7 mW, leakage 1.81 mW, macros 70.0 mW (release 1.1)
     - 111.4 mW, leakage 1.73 mW, macros 70.0 mW (``so-leak-1``)

The macros hold 1.55 mW of the 1.69 mW of leakage at TT, and the stage does not
touch them. Most of the saving at the default activity is internal power (1.40
of 1.89 mW).

The sign-off run passed its three checks:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 736 s
   PASS  slack        36 of 36 items passed, 738 s
   PASS  power        4 of 4 items passed, 842 s
   figures: power_mw=111.36 period_ns=1 setup_slack_ns=0.023692 hold_slack_ns=0.011918

Its worst setup path runs from ``u_lane_hor.token_half[9]`` to
``u_lane_hor.u_sums.sample_scaled[91]`` at SS in ``func``, at 23.7 ps, 5.5 ps
less than at release 1.1. It stays over the stage's 20 ps floor, while the
flow's worst setup (19.7 ps) lies on a path that the stage left alone. The
worst slew at sign-off is 86.5 ps at ``rebuffer17312/A`` (limit 90 ps).

Run time
--------

The stage took 37 s in its own session and 53 s with the two power
sessions, the finish stage 18 s, and the sign-off run 844 s. The ECO stage ran
again first, because its script now reads the master procedures from a shared
file, and its DEF came out byte for byte as the release's.

Checks
------

A copy of the stage with the take-back of the bands removed was run on the same
database as a bad input. It moved 33,058 cells, left setup at SS at
-206.9 ps, listed 20,082 moved cells under the floor and the fall of setup
under 19.65 ps, stopped with an error and renamed its database. The limit
take-back ran for real in ``leakage-1``. The power script, given a figures file
of the input with its last figure cut off, stopped with ``does not hold the
same figures``. Neither bad input is part of ``make check-scripts-fail``,
since each needs a routed database.

Not run or not met
------------------

- No whole sign-off has run on this layout. DRC, LVS, the routing, antenna,
  IR drop and record checks and the faults check were not run, and the GDS was
  not streamed again (``make gds``), so the final folder's GDS is still
  release 1.1's.
- The record check compares against ``runs/signoff.csv``, which holds release
  1.1's setup slack of 29.2 ps. At 23.7 ps this layout is 19% off, so a whole
  sign-off will fail that check until the record is written again from a
  whole run.
- ``make equivalence-final`` ended without an answer on the stage's final
  netlist (``INCONCLUSIVE (exit 2): unmatched-registers``, 837 registers
  without partner, the tree's cloned clock gates first), and the same on
  release 1.1's repaired netlist, which the stage starts from. The swaps'
  function therefore rests on the stage's naming and footprint rule, the DEF
  comparison above, and a probe of the slow Liberty that found the same pin
  functions in both masters of each of the 205 pairs used.
- The stage moves no flop. The LVT and SLVT flops hold 15.1 uW of the 145.2 uW
  of standard-cell leakage after the stage, so moving those with slack would
  save part of that.
- The stage's own power figures use the timer's default activity and are not
  the workload's.
- Cells timed only in the ``shift`` mode (``scan_mode`` at 1) have no timed
  path under the flow's constraints and stay as they are (167 cells).
