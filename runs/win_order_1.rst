Early win: the cost unit and the level buffers
==============================================

Mutants 5 and 98 of sign-off's draw act only when a block is won before a lane
that takes part in it has taken the block's first word. Run ``lane-order-1``
proved that each lane at S = 4 keeps the order that rules this out, but that
no such win then reaches the level buffers rested on reading the cost unit,
the level buffers and the top level. Run ``win-order-1`` replaces most of that
reading with two proofs, ``make check-win-order``, and extends the lane proof
to S = 8.

Proofs
------

``tb/proof/rc_win_order.sv`` holds the cost unit and the level buffers whole,
in function mode (``scan_en`` at 0), with the macros' read data free. The lanes
are replaced by free words and one free sum request, which the top level lets
through outside a stop, as it does the lanes' sum pulses. The words and sums
are held to what the lanes are proved to do:

- a lane takes the first word of a block exactly when the cost unit counts it
  as taking part (its enable, a forced lane, or the TS lane when none is set),
  once, and no later than the block's sums;
- the next first word comes at least four cycles after the sums of the block
  ahead;
- every sum pulse has its block's header in flight, and at most eight headers
  are.

Everything else is free in every cycle: the headers, the sums' values, the
other word flags and data, and ``lvl_ready``. The property is that at every
win the level buffers have marked the block's first word as taken for the
winner and for every lane that took part. Exact reachability on the model built
with each clock edge as a step of its own (754 registers) gave no answer in
about ten minutes and was stopped. ``scripts/clock_gates.py`` therefore turns
each register behind a clock gate into a register on the clock that loads when
the gate's input is high, which is what the gate model passes at the rising
edge. It fails if any register is left on another clock. The model then has 375
registers, and property-directed reachability proves the property:

.. code-block:: text

   tb/proof/rc_win_order.sv, top rc_win_order , pdr, 91.4 s
   clock gates to enables: 10 registers moved from 1 gated clocks
   Invariant F[37] : 1409 clauses with 0 flops (out of 375) (cex = 0, ave = 88.16)
   Verification of invariant with 1409 clauses was successful.  Time =     0.02 sec
   PROVED: the property holds

``tb/proof/rc_lane_sum_align.sv`` feeds the three lanes the same samples,
tables and stops, all free in every cycle, and proves that their sum pulses
never part, at S = 4 and at S = 8 (0.1 s each), so the cost unit may take
them as one pulse.

The cost unit and the level buffers do not depend on S, and the model built
at S = 8 is the same file, byte for byte. The whole check took 93 s. Its bad inputs in ``make check-scripts-fail`` are
the level buffers with their record of first words never set
(``win_order``, the patch of the early-win check, a counterexample at step
5) and the vertical lane's sum pulse moving on in a stop (``sum_align``, at
step 46 of the clock-edge model). With the first of the three lane rules
weakened to "only lanes that take part send a first word", the win-order
proof fails at step 5, so the rules are not vacuous. That weakened copy was
run by hand and is not in the repository.

Lane order at both settings
---------------------------

The lane order proof of run ``lane-order-1`` now builds its models with the
clock gates as load enables as well. Each lane then has 56 registers at S = 4
and 89 at S = 8 (122 and more on the clock-edge model), and exact reachability
ends in 0.8 s and 9 to 13 s, after 26 and 32 steps. Before, each lane took
about 200 s at S = 4 and gave no answer at S = 8 in 110 minutes. Both models
prove the S = 4 property, and its bad input of two-step blocks fails on the new
model at both settings (step 15 at S = 4, 19 at S = 8). ``make
check-lane-order`` runs the six proofs side by side in 18 s:

.. code-block:: text

   tb/proof/rc_lane_order.sv, top rc_lane_order LANE=0, S = 8, reach, 12.7 s
   clock gates to enables: 4 registers moved from 3 gated clocks
   Reachability analysis completed after 32 frames.
   The miter is proved unreachable after 32 iterations.  Time =    15.62 sec
   PROVED: the property holds

The rules in the bench runs
---------------------------

``tb/rc_win_contract_check.sv`` states the proof's rules on the lanes and the
headers as a check bound into the top, and ``make check-early-win`` runs it in
every bench run at both settings. It counts each sum pulse, and each whose
block leaves a lane out. No rule was broken in the 24 runs:

.. list-table::
   :header-rows: 1

   * - setting
     - sum pulses checked
     - with a lane out
   * - S = 4
     - 1,067
     - 87
   * - S = 8
     - 1,060
     - 87

The blocks with a lane out come from ``random``, ``lambda``, ``registers`` and
``resets``. The check's bad input, ``win_contract`` in ``make
check-scripts-fail``, is the vertical lane's sum pulse moving on in a stop, on
``stalls`` with seed 3:

.. code-block:: text

   early-win check failed: S = 4, +test=stalls +seed=3: WIN CONTRACT: the lanes' sum pulses part (011) (523 in all, ...)

Mutants 5 and 98
----------------

Mutant 5 changes the level buffers' choice of a free buffer only when the
horizontal lane wins a block whose first word is not marked taken. Mutant 98
keeps the cost unit's record of the lanes that took part at its reset value of
0. The level buffers read that record only at a win, for a lane that took part
and has not marked the block's first word as taken. The proof shows that
neither condition is reached, so in function mode both mutants behave as the design
does, given the links below. Sign-off's own mutant check still counts them as
survivors.

.. list-table:: The chain from the lanes to the level buffers
   :header-rows: 1

   * - link
     - shown by
   * - each lane sends a block's first word no later than its sums, and the
       next at least four cycles after them
     - proof at S = 4 and S = 8 with the lane enabled in every block (``make
       check-lane-order``)
   * - the three lanes' sum pulses coincide
     - proof at S = 4 and S = 8 (``make check-win-order``)
   * - the cost unit and the level buffers, given the above, never win a
       lane before its first word is marked
     - proof (``make check-win-order``)
   * - the lanes' sums reach the cost unit only outside a stop, and their
       words the level buffers
     - reading the top level
   * - a lane takes part in exactly the blocks that the cost unit counts it
       in, since both take the enables that the residual buffer sets once per
       block, with the forced and default lanes applied
     - reading the residual buffer, the transpose stage and the cost unit,
       and the rules checked in every bench run
   * - the transpose stage and the quantizer send only the block shapes of
       the specification and hold their outputs in a stop
     - reading
   * - at most eight blocks are in flight between a header and its sums
     - reading the cost unit's queue and its stated bound, and checked in every
       bench run

Not proved
----------

The lane proof covers blocks in which the lane is enabled. For blocks that
leave a lane out, only the 174 such sum pulses of the bench runs support the
rules. A version with an
enable for each block, which keeps a record of up to eight blocks whose sums
are still to come, gave no answer. Exact reachability on the clock-edge model
of each lane ended without an answer after about 27 minutes, at step 39 or 40.
On the model with the clock gates as load enables, the solver crashed
(segmentation fault) at step 21 to 25 with each of its image options, and a
second engine crashed at step 82 while its frontier was shrinking.
Property-directed reachability was still at step 21 after about ten minutes,
with the clause count growing, and was stopped. A record of four blocks fills
at step 14, so four blocks can wait for their sums in one lane. These runs used a harness that is not in the repository. The links marked
as reading above were not proved, and scan mode is outside every proof.
