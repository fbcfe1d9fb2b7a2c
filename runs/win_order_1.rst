Early win: the cost unit and the level buffers
==============================================

Mutants 5 and 98 of sign-off's draw act only when a block is won before a lane
that takes part in it has taken the block's first word. Run ``lane-order-1``
proved that each lane at S = 4 keeps the order that rules this out, but that
no such win then reaches the level buffers rested on reading the cost unit,
the level buffers and the top level. Run ``win-order-1`` replaces most of that
reading with two proofs, ``make check-win-order``.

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

The whole check took 93 s. Its bad inputs in ``make check-scripts-fail`` are
the level buffers with their record of first words never set
(``win_order``, the patch of the early-win check, a counterexample at step
5) and the vertical lane's sum pulse moving on in a stop (``sum_align``, at
step 46 of the clock-edge model). With the first of the three lane rules
weakened to "only lanes that take part send a first word", the win-order
proof fails at step 5, so the rules are not vacuous. That weakened copy was
run by hand and is not in the repository.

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
     - proof at S = 4 with the lane enabled in every block (``make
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
     - reading the residual buffer, the transpose stage and the cost unit
   * - the transpose stage and the quantizer send only the block shapes of
       the specification and hold their outputs in a stop
     - reading
   * - at most eight blocks are in flight between a header and its sums
     - reading the cost unit's queue and its stated bound

Not proved
----------

The lane proof covers blocks in which the lane is enabled. A version with an
enable for each block ran its exact reachability on the clock-edge model of
each lane for about 27 minutes, to step 39 or 40 of the 55 that the plain
version needs, and ended there without an answer. On the model with the clock
gates as load enables, property-directed reachability was still at step 21
after about ten minutes, with the clause count growing, and was stopped. The
lane proof at S = 8 did not finish either (run ``lane-order-1``), and the
early-win check's 24 bench runs stay the only evidence there. The links marked
as reading above were not proved, and scan mode is outside every proof.
