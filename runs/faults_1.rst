Faults of the block on the release layout
=========================================

The four faults of the sign-off configuration were planted by sign-off's
faults check in copies of the project and of the release 1.0 build, with
``signoff run --only faults -j 4``. The check splits its jobs among the faults,
so with all four entries the timing fault's runs get one job each and time
their six mode and corner sessions and two audits one after the other. A
first try of all four spent 28 minutes before the timing fault's first audit
began, and was stopped there. The timing fault was then run alone
(``faults-2``) and the other three together (``faults-1``), each from a copy
of the configuration that holds only those entries.

.. list-table::
   :header-rows: 1

   * - fault
     - patch
     - build in the copy
     - caught by
   * - ``bdpcm_floor_reference``
     - ``rtl/rc_decision_bdpcm.sv``: the decided stage takes the previous
       sample's floor level as the reference along the stripe
     - none
     - testbench, all twelve runs
   * - ``clk_reset_sync_one_stage``
     - ``rtl/rc_regs.sv``: the stretched ``clk`` reset enters ``pclk``
       through one flip-flop
     - synthesis and ``make netlist-def``, 26 s; the linked netlist stands in
       for the final DEF
     - crossings, the synchronizer entry
   * - ``res_ready_budget_dropped``
     - ``constraints/interface.tcl``: no output delay on ``res_ready``
     - none
     - constrained, ``output_delay/func``
   * - ``clock_trunk_low_layers``
     - ``grade/long_life_routing.tcl``: clock trunks held to M3 and M4
     - global and detailed routing from the release's tree, 111 s
     - the clock wire check (``make check-clock-wire``)

Run ``faults-1``
----------------

The three faults and their clean items took 272 s (4 min 32 s of wall time):

.. code-block:: text

   PASS  faults       3 of 3 items passed, 272 s
           pass clock_trunk_low_layers: the command exited with 2 and printed 'lies below M5'
           pass bdpcm_floor_reference: caught by bench:run/test=workload: BENCH FAIL with 3775 errors, after: BENCH ERROR at 708.500 ns: block 0 (tag 00, 32x32, qp 27, lambda 284, winner TS) cost beat lane horizontal: Dsum 11247/11275 Rsum 259101/250862 ...
           pass clk_reset_sync_one_stage: caught by crossings:synchroniser/u_regs.u_config_crossing.request: u_regs.clk_restarting to u_regs.clk_in_reset: stage 1 of 2 (u_regs.clk_in_reset) must feed one flip-flop of its own clock and nothing else, and feeds u_regs.apb_rdata[0], u_regs.apb_rdata[10], u_regs.apb_rdata[11] and 63 more
           note: the project is over 3 GB, so its copies lack 69 built files of over 1 MB; a fault's needs = [paths] adds some

Without the patches the testbench passed 16 of 16 items and the crossings
check 7 of 7, and the clock wire check on the release's final database read:

.. code-block:: text

   trunk below M5: 139.5 of 15018.2 um (0.9%)

With the patch the routed database has every trunk below M5:

.. code-block:: text

   FAIL 100.0% of the clock trunk (14885.3 of 14885.8 um) lies below M5, limit 10%

The ECO stage on that route left a hold miss of -6.7 ps at FF ("misses
remain: hold fast"), so the fault's build stops after routing and removes the
ECO and final databases and the final SPEF. The clock check then measures the
routed database with its own extraction. The command keeps make from
remaking the routed database (``-o``): on the first try it remade every stage
from the floorplan in the copy, because the copy lacks the placed and scanned
databases.

The crossings fault is judged on the synthesized netlist of the patched RTL
(105,878 cells, no scan chains), linked with no outline. Its clean item is
judged on the release's final layout.

Run ``faults-2``
----------------

The timing fault first named the sdc check, which passed all 23 of its items
on the patched constraints (1,464 s). It compares the budgets that the
constraints set with the specification's, and ``res_ready`` had none to
compare. The constrained check lists every output without an output delay, so
the fault names that check:

.. code-block:: text

   FAIL  constrained  18 of 19 items passed, 1612 s
           fail output_delay/func: 1 outputs have no set_output_delay: res_ready

The faults check then timed the clean copy the same way, where the item
passed (19 of 19), and took 3,232 s (54 minutes) for this one fault:

.. code-block:: text

   PASS  faults       1 of 1 items passed, 3232 s
           pass res_ready_budget_dropped: caught by constrained:output_delay/func: 1 outputs have no set_output_delay: res_ready

What was not run
----------------

All four faults together in one faults check, and the faults check inside a
whole ``make signoff``, were not run to the end. With the four entries at
``-j 4`` the timing fault gets one job per run, as in the first try, so its
two runs take longer than the 54 minutes of ``faults-2``.
