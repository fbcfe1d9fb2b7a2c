Surviving mutants after release 1.0
===================================

Sign-off's mutant check of run ``so-d2`` (the last whole run on the release
layout) caught 26 of 30 mutants of the first draw and 19 of 20 of the control
draw. Mutants 1, 5, 30 and 31 of the first draw and 98 of the control draw
survived. Each was traced from its place in the RTL to the port behaviour that
would show it. Two were reached by new testbench stimulus, and three change
nothing that any stimulus at S = 4 or S = 8 could show, so they stay listed.
The design and the draw are unchanged.

Results
-------

Both runs are ``signoff run signoff/colusa_rc.toml -j 4 --only ...`` on the
working tree at 4 threads, each in its own folder. Run ``mut-1-1`` (bench,
coverage and mutants, 10.4 minutes) had the new stimulus for mutants 30 and 31.
Run ``mut-1-2`` (design, bench, coverage and mutants, 10.9 minutes) had the
final testbench, with the table-build check below as well:

.. code-block:: text

   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 111 s
   PASS  coverage     3 of 3 items passed, 114 s
   PASS  mutants      2 of 2 items passed, 650 s
           pass all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
           pass control: 95 % (at least 70), 19 of 20 caught (3 others proved equivalent, 1 set aside)

.. list-table::
   :header-rows: 1

   * - figure
     - ``so-d2``
     - ``mut-1-1``
     - ``mut-1-2``
   * - mutants caught, first draw
     - 26 of 30
     - 28 of 30
     - 28 of 30
   * - mutants caught, control draw
     - 19 of 20
     - 19 of 20
     - 19 of 20
   * - survivors
     - 1, 5, 30, 31; 98
     - 1, 5; 98
     - 1, 5; 98
   * - bench runs passing with no mutant on
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - coverage, lines and branches
     - 98.9%, 97.7%
     - 98.9%, 97.7%
     - 98.9%, 97.7%

Mutant 30, a bypass step in the vertical lane
---------------------------------------------

The mutant sets bit 0 of the bypass class step found by unit 2 of the vertical
lane, in the copy that prices the coded value against the rounded-up choice of
the sample above, where the magnitude shrinks from the rounded-down to the
rounded-up choice. A step into class 1, 3, 5, 7, 9 or 11 then reads the cost of
the step into the next class. Those two steps cost the same number of bypass
bins, so the decision changes only where lambda's rounding gives the two steps
scaled costs one unit apart and the sample's two candidates tie to that unit.
Random blocks never met both conditions.

``test_lambda`` now ends with twelve 4x4 blocks on equiprobable states, each
with one sample on line 2 below a sample that takes either of its levels, at a
QP and lambda chosen so that the choice turns on that unit. The rows are written
by ``scripts/bypass_step_cases.py``, which prices the vertical lane as the
reference model does and searches for blocks that the shifted step would
flip. The three blocks that meet the mutant's copy catch it:

.. code-block:: text

   BENCH ERROR at 5610.500 ns: block 44 (tag 2c, 4x4, qp 14, lambda 50, winner TS) cost beat lane vertical: Dsum 2/5 Rsum 1024/1056 ...

Mutant 31, a parity cost bit in the vertical lane's sums
--------------------------------------------------------

The mutant clears bit 2 of the scaled parity cost that line 0 of the vertical
lane adds into its Jsum. Jsum leaves the block only through the winner, so the
error shows only where the vertical lane's Jsum is within a few units of
another lane's. ``test_lambda`` now codes six blocks that equal their
transpose, with TS disabled, on equiprobable states and at lambdas that set
bit 2 of an equiprobable bin's scaled cost. The two BDPCM lanes then tie, the
tie goes to the horizontal lane, and the mutant hands the block to the vertical
lane:

.. code-block:: text

   BENCH ERROR at 6119.500 ns: block 50 (tag 32, 4x4, qp 8, lambda 60, winner horizontal) cost beat lane vertical: ... won 0/1 ...

Mutants 5 and 98, the level buffers' early win
----------------------------------------------

Mutant 5 takes the spare buffer's state for the horizontal lane whenever it
wins, as though it had already taken the block's first word. Mutant 98 never
updates the cost unit's record of the lanes that took part, which goes to the
level buffers with each win, so no lane is ever marked as owing a first word. Both act only when a win arrives before a lane
has taken the block's first word. The lanes send a block's first word no later
than its sums, and a stop holds both, so the first word is always taken at or
before the cycle in which the sums are, three cycles before the win. A probe of
the lanes in the ``random``, ``stalls`` and ``mixed`` runs found no enabled
lane whose sums came ahead of its first word, at either setting of S, and the
closest came in the same cycle.

The own check ``make check-early-win`` binds an assertion into the level
buffers (``tb/rc_early_win_check.sv``) and runs every bench run of
``design.json`` on a copy of the RTL at S = 4 and at S = 8. No winner lacked its
first word in any of the 24 runs. The same 24 runs with each mutant patched
into the copy pass as well, so neither mutant can be caught at S = 8 either.
The S = 8 half of the check took 10.4 s and 11.0 s in two runs (THREADS 2
and 4) for the twelve runs, each compiled and run by the simulator in 0.5 to
1.1 s, and the S = 4 half 8.2 s. That is short enough for CI, and ``make ci``
runs the whole check. Its bad input,
``tests/cases/early_win/started_never_set.patch``, makes every win early, and
the check fails on it:

.. code-block:: text

   early-win check failed: S = 4, +test=mixed +seed=10: EARLY WIN: lane 0 won before its first word of the block was taken (49 in all, ...)

Mutant 1, a reset value of the table builder's exponent stage
--------------------------------------------------------------

The mutant resets bit 2 of the second exponent register to 1. The exponent
stage is reloaded on the first clock of every build, three stages ahead of
the first write into a table half, and the halves shift only on the fourth
stage's valid, which the reset clears. The reset value therefore never reaches
a table, so by this reading no port can show it. A proof was tried on the
table builder alone: the RTL against a synthesized netlist of the mutant,
both after a reset. The equivalence check ended without an answer when its
budget of 900 s ran out, having found no relation between the two designs'
registers, and the step before it (the mutant's RTL against its own netlist)
ended without an answer too. A second attempt put both copies of the table
builder in one design, with the outputs' equality and invariants on the build
pipeline as properties, the clock toggling on every step and a reset first,
and ran SymbiYosys on it. Induction failed on a start state that no reset
leads to, and the property-directed engine proved 32 of the
properties and had not finished the rest when its 25 minutes ran out. The
mutant stays listed, and none of these jobs is in the repository.

Table-build check
-----------------

The testbench saw a late table build only through the next block's
``ctx_ready``. With the late-build bad input of ``tests/cases/table_bound``
(every build waits 8 more cycles for its half) the ``workload``, ``random``,
``stalls`` and ``mixed`` runs passed, and only ``contexts`` and ``lambda``
failed. The specification now bounds a block's first cost beat from its table
when no other block is in the pipeline: ``W * H / L + S + 28`` cycles after the
later of the table's bound and the block's last beat. The margin was read off
the design, on the twelve bench runs at S = 4 and at S = 8, where the closest
block came exactly on the bound. The testbench holds every such block to it,
whether or not a set follows, and counts them in its last line (for example
``35 first cost beats held to the table bound`` in ``minreset`` with seed 7). On the bad
input seven of the runs now fail, among them ``random``, where the first block
after ``rst_n`` has no set after it:

.. code-block:: text

   BENCH ERROR at 364.500 ns: table bound: first cost beat of block tag 00 at cycle 365, due by 364 (table ready by 328, last beat at 298)

This is the new bad input ``table_bound_cost`` of ``make check-scripts-fail``.
``workload`` and ``mixed`` still pass on it. In them the few blocks that meet
an empty pipeline wait for their own last beat longer than for the delayed
table, and the other blocks arrive behind others.

Not checked
-----------

A build for a block that arrives behind others, with no set after it, is still
not held to its bound, and the bound on a half still draining still rests on
the cost beats of the blocks after the half's last user. ``make
check-scripts-fail`` was not run whole, because it needs the placed database,
which this build folder lacks. Its ``table_bound``, ``table_bound_cost`` and
``early_win`` cases were run from their recipe lines, and each failed for the
expected reason. Gate-level simulation of the new testbench was not run.
