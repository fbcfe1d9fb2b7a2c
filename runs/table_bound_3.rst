Table bound of a block that ends a run
======================================

The testbench knew the builder's take of a block only through the third beat
taken from the block's first beat on, because a first beat can wait in the
residual buffer behind a held last read of its bank. A block that no third beat
follows, such as a 4x4 block of two beats at the end of a run, was left without
a table bound. Run ``table-bound-2`` counted one such block in ``random`` with
seed 2, ``stalls`` with seed 11, ``minreset`` with seed 8 and ``mixed``, at
both settings of S.

Second limit on the take
------------------------

A parked first beat waits for its bank, which the second whole block ahead of
it filled. A block cut short leaves its bank to the next block, so cut blocks
do not count. The transpose stage reads that block's last beat from the bank
before its last samples leave the stage, and its first cost beat comes S + 18
cycles without a stop after that. The specification now bounds the take by the
first cost beat of the second whole block ahead since ``rst_n`` as well (section
Tables and context sets). The limit follows from the order of the stages and
carries a large margin. A probe bound into the design, which is not in the
repository, found parked first beats only in the ``stalls`` runs at S = 4 (52
and 56 blocks), each in its bank at least 130 cycles before that cost beat.

The testbench takes the block's take from whichever limit comes first. The two
whole blocks after a reset have no second block ahead and keep the third-beat
limit alone, since their banks are empty.

Results
-------

Every bench run passed at S = 4 and at S = 8 (``make check-early-win``, 24 runs,
19.3 s). Blocks held to the table bound, and those left without one:

.. list-table::
   :header-rows: 1

   * - run
     - S = 4, before
     - S = 4, after
     - S = 8, before
     - S = 8, after
   * - ``random``, seed 2
     - 128, 1
     - 129, 0
     - 128, 1
     - 129, 0
   * - ``stalls``, seed 11
     - 197, 1
     - 198, 0
     - 197, 1
     - 198, 0
   * - ``minreset``, seed 8
     - 63, 1
     - 64, 0
     - 61, 1
     - 62, 0
   * - ``mixed``
     - 48, 1
     - 49, 0
     - 48, 1
     - 49, 0

The other eight runs and the cycle counts of every run are unchanged. In
sign-off's own bench simulator every run ends with none left without a bound,
and the check passed (``signoff run signoff/colusa_rc.toml -j 4 --only bench``,
62 s):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 61 s

The four blocks that end the runs came 0 to 39 steady cycles inside their
bounds. The closest, in ``mixed`` at S = 4, came exactly on the bound from the
block ahead.

Bad input
---------

None of the three earlier bad inputs fails a run that it passed before, so the
new limit got a bad input of its own. ``table_wait_run_end.patch`` holds a build
whose half is free for up to 8 cycles once ``res_valid`` has been low for three
cycles, as after the last block of a run. The runs that fail on it, of twelve:

.. list-table::
   :header-rows: 1

   * - testbench
     - S = 4
     - S = 8
   * - before
     - 4 (``lambda``, ``registers``, ``resets``, ``contexts``)
     - 6 (``random`` 1 and 2, ``stalls`` 11, ``lambda``, ``registers``,
       ``contexts``)
   * - after
     - 7 (``random`` 1 and 2, ``minreset`` 8 added)
     - 7 (``minreset`` 8 added)

``minreset`` with seed 8 passes with the old testbench and fails with the new
one on its last block alone. That run is case ``table_bound_run_end`` of ``make
check-scripts-fail``, which passed whole on the release layout, every check
failing on its bad input:

.. code-block:: text

   table_bound_run_end: BENCH ERROR at 18558.500 ns: table bound: first cost beat of block tag 77 at cycle 18559, late by 1 steady cycles (table ready by 18522, last beat at 18492, block ahead's first cost beat at 18441)

Not checked
-----------

The bad input also delays builds during long gaps inside a run, so only
``minreset`` with seed 8 shows the new limit alone. The take itself is not
seen at the ports, and the limit is checked only through the bounds on
``ctx_ready`` and on the first cost beat that follow from it. The gaps that
run ``table-bound-2`` lists stand: ``workload`` and ``mixed`` cannot show a
late build, the bound is loose under long level-port stalls, and its figures
rest on the bench runs. Gate-level simulation of the new testbench was not run.
