Table-build bound behind other blocks
=====================================

The table builder writes the idle half of the double-buffered table once no
block that reads that half is left in the transpose stage and 53 cycles without
a pipeline stop have passed. Until this run the testbench held a build to its
bound at the cost port only for a block that met an empty pipeline. A build for
a block behind others, with no set after it, was held to no bound, and the
bound on a half still draining came from the cost beats of the blocks after the
half's last reader, which could include the block's own beat.

Derivation
----------

A probe bound into the testbench logged the last drain of each block from the
transpose stage, the half locks, the builder's states and every pipeline stop,
on the twelve bench runs at S = 4 and at S = 8 (run ``table-bound-2``). The
probe is not in the repository.

.. list-table:: Read off the design
   :header-rows: 1

   * - figure
     - S = 4
     - S = 8
   * - cycles without a stop from a block's last drain to its first cost beat
     - 22 on each of 1,064 blocks
     - 26 on each of 1,057 blocks
   * - cycles without a stop that a half stays locked after its last reader
       leaves
     - 53 on each of 887 locks
     - 53 on each of 896 locks
   * - stop cycles
     - 17,510
     - 20,972
   * - least distance from a stop to the earlier block's last level beat
     - 2 cycles
     - 2 cycles

A block's first cost beat therefore comes S + 18 cycles without a stop after
its last samples leave the transpose stage, and the half that it read is free
53 - (S + 18) = 35 - S such cycles after that beat. A stop waits for the drain
of the previous-but-one winner, so in every stop cycle two blocks have sent
their first cost beat and the earlier one still has level beats to send. The
specification calls every other cycle steady (section Tables and context
sets). A steady cycle is never a stop, so a count of steady cycles never runs
ahead of the design's count of cycles without one.

The transpose stage drains a block right behind the one ahead, and the latency
from the last drain to the first cost beat is the same for every block size.
The first cost beat of a block that waits only for the block ahead therefore
comes ``W * H / L`` cycles without a stop after the first cost beat of the
block ahead. The bound at the cost port is now the later of that and the table
bound, ``W * H / L + S + 28`` after the later of the table-ready bound and the
block's last beat, both counted in steady cycles. For a block that meets an
empty pipeline every cycle is steady, so its bound is the one of run
``mut-1-2``. None of the three figures has a margin.

.. list-table:: Tightness on the twelve bench runs
   :header-rows: 1

   * - figure
     - S = 4
     - S = 8
   * - first cost beats held to the bound, before and after
     - 137, 1,060
     - 145, 1,053
   * - first cost beats exactly on the bound from the table
     - 21
     - 130
   * - first cost beats exactly on the bound from the block ahead
     - 159
     - 52
   * - table-ready bounds compared with the builder, none late
     - 1,143
     - 1,147
   * - builds that waited for their half, and those exactly on the bound
     - 463, 183
     - 423, 146

Testbench
---------

The testbench counts steady cycles from the cost and level ports. It takes a
build's half as last read by the last whole block ahead of the previous block
that may have had a build, and that half as free 35 - S steady cycles after the
first cost beat of that block. It holds the first cost beat of every whole
block to the bound as soon as the bound is known, with other blocks ahead or
not, and a block cut by a reset is skipped as before. The last line of a run
now also counts the blocks left without a bound:

.. code-block:: text

   198 blocks coded, 25050 clk cycles, 16 set waits and 197 first cost beats held to the table bound, 1 without one

A block has no bound when no third beat is taken from its first beat on,
since the builder's take of a block is bounded only through that beat (section
Tables and context sets). A 4x4 block of two beats that ends the run is such a
block in ``random`` with seed 2, ``stalls`` with seed 11, ``minreset`` with
seed 8 and ``mixed``, at both settings. In sign-off's bench simulator (at
S = 4) the ``stalls`` run with seed 3 has it instead of seed 11. The stimulus
and the cycle counts of every run are unchanged.

Results
-------

The twelve runs passed at S = 4 and at S = 8 in the simulator, each in 0.7 to
1.3 s. ``make check-early-win`` passed its 24 runs in 14.1 s. Sign-off's bench
check passed in its own simulator (``signoff run signoff/colusa_rc.toml -j 4
--only bench``, 55 s in all):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 54 s

``tests/cases/table_bound/table_wait_late.patch`` makes every build start 8
cycles late. The new bad input ``table_wait_draining.patch`` beside it delays
only a build that had to wait for its half, by 8 cycles after the half becomes
free. The runs that fail on them, of twelve:

.. list-table::
   :header-rows: 1

   * - bad input
     - S = 4, before
     - S = 4, after
     - S = 8, before
     - S = 8, after
   * - every build late
     - 10
     - 10
     - 10
     - 10
   * - a build late after its half drained
     - 0
     - 8
     - 0
     - 8

On the first the same ten runs fail as before, now with 10 to 93 errors each
against 1 to 14. On the second the testbench before this run passed all 24
runs, and the new one fails ``random``, ``stalls``, ``lambda``,
``registers``, ``resets`` and ``contexts`` at both settings. The failures
include blocks behind others whose half was still draining:

.. code-block:: text

   BENCH ERROR at 465.500 ns: table bound: first cost beat of block tag 02 at cycle 466, late by 3 steady cycles (table ready by 415, last beat at 337, block ahead's first cost beat at 392)
   BENCH ERROR at 628.500 ns: table bound: ctx_ready for the set of block tag 07 not high by cycle 628 (first beat at 585, table ahead ready by 625, ctx_ready at -1)

These are ``random`` with seed 1 at S = 4. The second line comes from the
``ctx_ready`` check, which the tighter bound on the half reaches as well. The
second bad input is ``table_bound_draining`` of ``make check-scripts-fail``,
on ``lambda`` with seed 4. That target was not run whole, because it needs the
placed database, which this build folder lacks. Its ``table_bound``,
``table_bound_cost`` and ``table_bound_draining`` cases were run from their
recipe lines, and each failed for the expected reason:

.. code-block:: text

   table_bound: BENCH ERROR at 1052.500 ns: table bound: ctx_ready for the set of block tag 06 not high by cycle 1052 (first beat at 1019, table ahead ready by 1049, ctx_ready at -1)
   table_bound_cost: BENCH ERROR at 364.500 ns: table bound: first cost beat of block tag 00 at cycle 365, late by 1 steady cycles (table ready by 328, last beat at 298, block ahead's first cost beat at -1)
   table_bound_draining: BENCH ERROR at 5442.500 ns: table bound: first cost beat of block tag 28 at cycle 5443, late by 1 steady cycles (table ready by 5406, last beat at 5322, block ahead's first cost beat at 5377)

Not checked
-----------

``workload`` and ``mixed`` still pass on both bad inputs, and both
``minreset`` runs pass on the second. With the bad input in, each of these runs
gives the same value on every port in every cycle as the design does, at both
settings, so no check at the ports can fail them. In them the delayed tables
are still ready before their blocks can be read. Catching a late build there
would need new stimulus, which would change the runs' figures, and was not
tried.

Where the level port stalls for long, few cycles are steady and the bound is
loose. In the ``stalls`` runs the first cost beats came up to 106 steady
cycles ahead of their bound. Blocks left without a bound are counted, not
checked. The three figures rest on these 24 runs and on the reading of the
level buffers above, not on a proof. Gate-level simulation of the new
testbench was not run.
