Design review
=============

The plan was reviewed twice by reading, against the requirements and the
locked limits. Each finding below came with a failing case. The table gives the fix now in the specification, or the
reason for none, and the test or run that covers it. Bench runs are named by
their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A 4x16 block cut into two stripes of 8 rows with no gap used an above
       neighbour decided three cycles too late.
     - serious
     - Stripes run along the longer side and start at least S cycles apart.
       Blocks with a side under S run at four samples a cycle.
     - ``random`` (the review's sizes back to back, both BDPCM lanes)
   * - R2
     - Distortion in level units against lambda in sample units chose level 0
       for a sample of 14 at QP 28.
     - serious
     - The quantizer reconstructs both candidates as the decoder does and
       gives squared errors in sample units.
     - ``random`` (QP 28, sample 14 takes level 1; QP 0 to 63)
   * - R3
     - The reported rate was lambda times the rate, and 0 at lambda 0.
     - serious
     - The table holds bin costs in bits too, and each unit recomputes the
       rate of its chosen level from them.
     - ``lambda`` (lambda 0 and the largest lambda)
   * - R4
     - A registered ready accepted a beat after the reset was asserted.
     - serious
     - Every valid and ready of a domain clears at the edge where its reset
       takes effect, and stays low while it lasts (see case 4 below).
     - ``resets``, ``minreset``
   * - R5
     - A clock gate enabled only by valid kept the registers behind it unknown
       through reset.
     - serious
     - Every gate's enable includes the domain's reset. Valid and handshake
       registers are not gated.
     - four-state reset check; ``minreset`` from a random start
   * - R6
     - The south-west quarter held 85% of its area before any macro.
     - serious
     - The input side and half the quantizer moved to the north-west quarter,
       and the level side to the south-east.
     - placement ``place-s4``: utilization of the L 54.9%, picture in ``runs/``
   * - R7
     - The locked size bar allows three times the estimate.
     - serious as reported
     - None. The bar is twice the estimate because synthesis settings move a
       count by half. S is set from the first synthesis's count.
     - first synthesis ``synth-s8``, counted by unit; S set to 4
   * - R8
     - Skew, insertion delay and the range of S were not bounded.
     - serious as reported
     - A goal holds S to 4 through 8. Skew and insertion over every register
       and macro clock pin are measured by the project's own script.
     - ``workload`` figures; clock script on the routed layout
   * - R9
     - The macros' early derate was 0.95 for a typical-only view.
     - minor
     - Early 0.90 on the twelve macros.
     - sign-off sdc check, both modes
   * - R10
     - Eight level macros in a row did not fit the south-east quarter.
     - minor
     - Four columns of two, R0, pins west, 8 um channels.
     - floorplan check (macro orientation and channels)
   * - R11
     - "k cycles behind unit k-1" put unit 7 28 cycles behind unit 0.
     - minor
     - One cycle behind unit k - 1.
     - ``random`` (BDPCM and context cases)
   * - R12
     - A 32x32, an 8x8 and a 32x32 back to back stall on the single drain.
     - minor
     - None in the design. The specification states the rate for mixed
       sizes.
     - ``mixed``
   * - R13
     - Zero slack at the bank turnaround and at each drain.
     - minor
     - None in the plan. The specification times both.
     - ``workload`` (block interval of exactly ``1024 / S`` cycles, 256 at
       S = 4)
   * - R14
     - A reset of one domain alone left the two sides disagreeing.
     - minor
     - The whole configuration word is resent once both domains are out of
       reset, and the table is equiprobable after ``rst_n``.
     - ``resets``
   * - R15
     - An override landing mid-block split the block.
     - minor
     - Overrides, enables and the forced winner are sampled at the block's
       first beat.
     - ``registers`` (write timed to land mid-block)
   * - R16
     - One via stack per macro supply pin takes half the drop budget.
     - minor
     - At least two straps of each net cross every macro.
     - sign-off drop check at 3 mW a macro

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - BDPCM contexts taken from decided levels price a flat row (coded
       5, 0, 0, 0) as if its zeros had two significant neighbours.
     - serious
     - Contexts use the neighbours' coded values in every lane. The BDPCM
       lanes price sixteen combinations and reduce them to four one stage
       before the decision with the two older choices, so the recurrence
       stays a four-to-one select.
     - ``random`` (every level and cost against the model, which takes
       contexts from coded values; near-flat blocks of samples at -1024 or
       1023 in both BDPCM lanes)
   * - C2
     - The order and meaning of the level beats were open, and a 32x4 block
       half-filled each word.
     - serious
     - Beats follow the decision order, eight values each (two steps of four
       lines where stripes have four), and carry coded values, so the BDPCM
       differences that the entropy coder writes.
     - ``random``, ``workload`` (every level beat against the model)
   * - C3
     - After ``rst_n`` alone the first block was coded with the default
       configuration while the registers read back the programmed one.
     - serious
     - ``res_ready`` stays low after ``rst_n`` until the configuration word
       has arrived, and waits for ``presetn`` too.
     - ``resets`` (QP override and a disabled TS lane kept across
       ``rst_n``)
   * - C4
     - Valid and ready fell asynchronously into a running neighbour.
     - serious
     - Both edges of each reset are synchronized, and the port registers are
       cleared by the same registered reset as the logic. The added cycles
       are in the minimum reset length.
     - ``resets``, ``minreset``
   * - C5
     - A context set cut by ``rst_n`` left every later set one block late.
     - serious
     - Each context word carries its index and the block's tag. Words before
       index 0, sets out of order and sets with another block's tag are
       discarded.
     - ``contexts`` (stale tail and wrong-tag set)
