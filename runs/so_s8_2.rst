Whole sign-off of colusa_rc_s8 from a clean clone, with its record (run so-s8-2)
=================================================================================

Run ``so-s8-2`` built ``colusa_rc_s8`` in a clean clone of commit ``9a4fd64`` with an empty build folder
(``make layout DESIGN=colusa_rc_s8 THREADS=4``, 13 min) and ran ``make signoff DESIGN=colusa_rc_s8 THREADS=6
SIGNOFF_FLAGS=--record`` after the Makefile fix of commit ``5041db1``, which changes no input of the layout.
The final DEF is byte-identical to that of run ``so-s8-1``. The run wrote the level's 17 rows of
``runs/signoff.csv``.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 148 s
   PASS  coverage     3 of 3 items passed, 330 s
   PASS  equiv        6 of 6 items passed, 430 s
   PASS  lvs          7 of 7 items passed, 1456 s
   PASS  crossings    7 of 7 items passed, 1660 s
   PASS  gatesim      24 of 24 items passed, 2124 s
   PASS  ir           2 of 2 items passed, 3027 s
   PASS  slack        36 of 36 items passed, 2967 s
   PASS  rtl          7 of 7 items passed, 3529 s
   PASS  drc          3 of 3 items passed, 3741 s
   PASS  mutants      2 of 2 items passed, 3764 s
   PASS  clocks       16 of 16 items passed, 4700 s
   PASS  routing      6 of 6 items passed, 5006 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       3 of 3 items passed, 330 s
   FAIL  record       0 of 1 items passed, 0 s
         fail pending/*: nothing fails under the pending row colusa_rc_s8:record: remove the row
         note: 17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL colusa_rc_s8 (not signed off): 29 passed; failed: record

Every check of the design passed, the faults check with all three faults caught in the whole run. The one
failure is the pending row of ``record``, which the same run's ``--record`` left with nothing to fail. The row
is removed with the rows committed. Run again with the committed ``runs/signoff.csv`` and an empty pending
list, ``signoff run signoff/colusa_rc_s8.toml --only record,goals,bench`` passed record with 5 of 5 items. A
whole run with the committed record has not been made, so the level is not signed off.

The figures equal those of run ``so-s8-1``: setup +14.4 ps, hold +11.8 ps, power 141.3 mW, drop 0.83% and
0.87%, ``clk`` insertion 339.8 ps and skew 37.7 ps at SS, and every own check passed, the floorplan check
included. OpenROAD's checker again reported 1,970 markers, all classified, none breaking the LEF's rules.

The mutant check drew mutant 2 this time, which run ``so-s8-1`` set aside by rule, and it survived: first draw
26 of 30 (86.7%), control draw 18 of 20. Mutant 2 sets bit 6 of the table builder's ``stage_exponent`` at
reset, the mutant that ``make check-mutant-proof`` proves equivalent to the design. The table builder does not
depend on S, so that proof holds at both sizes. Why the two runs of the same netlist set aside different
mutants was not traced.

Time and memory: 5,943 s for ``make signoff`` at 6 threads (the sign-off command 5,336 s of it, faults 330 s),
after the 13-minute layout build. Memory in use peaked at 35.4 GB with the landing checks of commit ``5041db1``
running beside it for the last 20 minutes, and the largest process reached 31.1 GB.
