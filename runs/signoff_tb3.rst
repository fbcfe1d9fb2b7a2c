Whole sign-off with the new table bound
=======================================

Run ``so-tb3`` is ``make signoff THREADS=8`` in the working tree, started at
commit ``d36d655``, whose testbench holds a block that ends a run to the table
bound (run ``table-bound-3``). The layout is release 1.1's, reused from the
build folder, since no input of a layout stage changed. Commits made during the
run changed documents, the proof scripts and the early-win check, not the
design, the testbench, the constraints or the layout. The project's own checks
ran at the end of the run from the tree of ``3af7ba6``, so they include the
lane order proofs at both settings, the win order proofs and the early-win
check with the proof's rules (run ``win-order-1``). The run took 123 minutes,
77 of them in the faults check.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 129 s
   PASS  coverage     3 of 3 items passed, 382 s
   PASS  mutants      2 of 2 items passed, 1978 s
   PASS  faults       4 of 4 items passed, 4595 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS colusa_rc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every recorded figure stayed within its tolerance, so ``runs/signoff.csv`` was
not rewritten. The faults check caught each of the block's own faults:

.. code-block:: text

   pass clock_trunk_low_layers the command exited with 2 and printed 'lies below M5'
   pass bdpcm_floor_reference caught by bench:run/test=workload: BENCH FAIL with 3775 errors, ...
   pass clk_reset_sync_one_stage caught by crossings:synchroniser/u_regs.u_config_crossing.request: ...
   pass res_ready_budget_dropped caught by constrained:output_delay/func: 1 outputs have no set_output_delay: res_ready

.. list-table:: Figures against release 1.1
   :header-rows: 1

   * - figure
     - release 1.1
     - ``so-tb3``
   * - mutants caught, first and control draw
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20 (survivors 1, 5 and 98)
   * - coverage, lines and branches
     - 98.9%, 97.7%
     - 98.9%, 97.7%
   * - clk insertion and skew at SS, macros in
     - 343.6 ps, 65.7 ps
     - 343.6 ps, 65.7 ps
   * - worst clock slew, SS
     - 55.7 ps
     - 55.7 ps
   * - clock trunk below M5
     - 0.9%
     - 0.9% (136.7 of 14,869.8 um)
   * - SLVT share
     - 9.6%
     - 9.6%

Every own check passed: the utilization of the L (51.7% at the start, 61.6%
routed), clock skew, slew and wire, the SLVT share, the scan shift of all
eight chains, the four-state reset check, the early-win check in its 24 runs,
and the mutant, lane order and win order proofs.
