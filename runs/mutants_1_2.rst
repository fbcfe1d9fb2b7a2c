Proofs for the surviving mutants
================================

Sign-off's mutant check of release 1.1 caught 28 of the 30 mutants of the first
draw and 19 of the 20 of the control draw. Mutants 1 and 5 of the first draw and
98 of the control draw survived (``runs/mutants_1_1.rst``). Sign-off tries to
prove a survivor equivalent for about a minute and gave up on all three. Two
proofs of the project's own now cover them, run by ``make check-mutant-proof``
and ``make check-lane-order`` in ``make ci`` and ``make checks``. The design and
the draw are unchanged.

Run ``mutant-proof-1`` is ``make check-mutant-proof`` and run
``lane-order-1`` is ``make check-lane-order``, both at commit ``9dc78b4``. Both
proofs build a model of one unit with Yosys, in which every clock edge is
a step of its own and every register starts at 0, and hand it to ABC (see
``tools/README.rst``). ``scripts/prove.py`` passes only on ABC's own statement
that the property holds. A counterexample, a time-out or any other end fails.

Mutant 1, proved equivalent
---------------------------

The mutant resets bit 2 of the second bin's exponent stage in the table builder
to 1 (``tests/mutants/table_exponent_reset.patch``). The miter
``tb/proof/rc_table_miter.sv`` holds the table builder and a renamed copy with
the mutant, drives both from the same inputs with ``scan_en`` at 0, resets both
on the first clock edge and leaves ``reset`` free after it. Its output rises in
any cycle in which ``ctx_ready``, ``table_ready``, ``table_half`` or a bit of
either table half differs. ABC's ``dprove`` found no difference in 19 steps of
bounded search, reduced 13,846 registers of the model to 2,014 by register
correspondence and induction, and then proved the output 0 by property-directed
reachability (about 50 s):

.. code-block:: text

   Latch-corr (I= 33):   Latches =  3783. Nodes =  15159. Time =     1.85 sec
   K-step (K= 4,I= 20):  Latches =  2014. Nodes =  11925. Time =    12.60 sec
   Property UNDECIDED after interpolation.  Time =     9.47 sec
   Invariant F[21] : 1311 clauses with 0 flops (out of 2014) (cex = 0, ave = 3.98)
   Verification of invariant with 1311 clauses was successful.  Time =     0.11 sec
   Networks are equivalent.  Time =    48.04 sec
   PROVED: the mutant is equivalent to the design

The table builder is the only unit that the mutant changes, so the whole block
with the mutant is equivalent in function mode. With ``scan_en`` free the
reset value does reach a table, and the same check finds that at frame 7.
Undefined values are 0 in both copies of the miter, so that both make the same
choice. The bad input ``mutant_proof`` of ``make check-scripts-fail`` marks the
table clean at reset, so that a first block with the reset lambda and no set is
never built. The check finds the difference in frame 9 and fails.

Mutants 5 and 98, the lanes' order proved
-----------------------------------------

Mutant 5 changes the level buffers' choice of the next first-word buffer for
the horizontal lane in the cycle of its win, when that lane has not started the
block (``wins[1] && started[1]`` with ``started[1]`` held at 1). Mutant 98
never updates the cost unit's record of the lanes that took part, which the
level buffers read only to mark an enabled lane that has not started as owing
its first word. Both change nothing unless a win arrives while an enabled lane
has not yet taken the block's first word.

That never happens if each lane sends a block's first word no later than the
block's sums, and the next block's first word at least four cycles after them.
``tb/proof/rc_lane_order.sv`` states this for one lane at S = 4. The lane's
sample port is fed with every sequence that the specification allows: blocks
of at least four steps (``W * H / L`` is never less), an even number of steps
for stripes of four lines, a start flag on the first step and an end flag on
the last, and gaps of any length between steps. A pipeline stop is free in
every cycle, and the port holds its tokens while the pipeline stops, as the
quantizer's registers do. A word counts as taken and a sum as counted only in a
cycle without a stop, as in the level buffers and the cost unit. ABC's exact
reachability (``reach``, BDDs) proved the property for each lane:

.. list-table::
   :header-rows: 1

   * - lane
     - registers of the model
     - reachable states
     - steps to the fixed point
     - time alone, and in ``make check-lane-order`` beside a CI run
   * - TS
     - 122
     - 215,126,011
     - 55
     - 176 s, 110 s
   * - horizontal
     - 122
     - 215,126,011
     - 55
     - 212 s, 233 s
   * - vertical
     - 122
     - 215,126,011
     - 55
     - 202 s, 257 s

Undefined values (such as a read past the end of an array) are free in every
step of this proof. A first version held them at 0, which left 47,805,781
reachable states, and was replaced.

With blocks of two steps allowed, which no block size gives, the same check
finds a counterexample at frame 29 in about 15 s. That is the bad input ``lane_order`` of ``make check-scripts-fail``.

The rest of the argument was read from the RTL and is not proved:

- Every lane pulses its sums for every block, in the same cycle as the others,
  because the end token comes from the shared sample port whatever the lane
  enable. The cost unit raises ``win_valid`` exactly three cycles after a sum
  pulse. A block's win therefore comes at least three cycles after every
  enabled lane took its first word, and at least one cycle before any lane
  takes the next block's first word.
- The level buffers take a word only while ``holding`` is low, and the cost
  unit takes sums only while ``hold`` is low. Both flops load the same value.
- ``started`` is set in the cycle after a lane's first word is taken and is
  cleared by every win. So every enabled lane has started when its block's win
  arrives.
- The lane in the proof is enabled in every block. In a block where it is
  disabled, its sums still come at the same cycles and it sends no word, and a
  block's words depend only on its own steps, so the proof covers that case by
  this reading. A version of the proof with a free lane enable for each block
  and an ordered record of the blocks in flight was stopped unfinished: exact
  reachability had reached step 34 of the 55 that the plain proof needs after
  18 minutes, with each step slower than the last.
- The proof takes the block shapes from the specification. That the transpose
  stage and the quantizer send only such blocks, and hold their outputs
  during a stop, was not proved.

At S = 8 the proof did not finish. Exact reachability stopped at a limit of
30 minutes after 40 steps for the TS lane and 35 for the horizontal lane. Run
again with ``scripts/prove.py --samples 8``, the TS lane's proof ended without
an answer after 55 minutes at step 46, and the horizontal lane's reached its
limit of 110 minutes at step 40, both with the reachable set still growing. At
S = 8 the order rests on ``make check-early-win``, whose twelve runs at S = 8
see no winner without its first word, and on the comment in the lane's RTL
that gives the same margins.

A third model fed the TS lane from the transpose stage and the quantizer
themselves, with the residual buffers' outputs and the table state free and the
lane enabled in every block, to replace the block shapes of the specification
by the design's own. It gave no answer in 40 minutes: exact reachability had
reached step 37, property-directed reachability step 43, and bounded search
found no counterexample in 80 steps.

Also tried and not kept: the early-win property on the whole block with the
SRAMs' read data free (no answer from property-directed reachability or from
localization after about an hour), and on the lanes, the cost unit and the level
buffers with a free sample port, where a counterexample needs a block end
without any block, so the port has to be constrained as above.

Results
-------

.. list-table::
   :header-rows: 1

   * - mutant
     - sign-off's mutant check
     - own proof
   * - 1
     - survives, its proof given up after about a minute
     - equivalent to the design (``make check-mutant-proof``)
   * - 5
     - survives
     - not observable at S = 4 given the lanes' order, which is proved, and
       the reading above
   * - 98
     - survives
     - as mutant 5

Sign-off's counts do not change, because its mutant check runs its own proofs.
In the landing checks of commit ``ae4064c`` (a clean clone, 8 threads, 1,367 s
in all), with the testbench of run ``table-bound-2``, it reported:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 445 s
   all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
   control: 95 % (at least 70), 19 of 20 caught (3 others proved equivalent, 1 set aside)

Not checked
-----------

The transpose stage's and the quantizer's block shapes and their behaviour in
a stop, the cost unit's three-cycle win, the equality of ``hold`` and
``holding`` and the lane-disabled blocks rest on reading. The lanes' order at
S = 8 is not proved. Mutants 5 and 98 therefore stay listed as survivors.
