Survivors of colusa_rc_s8's mutant check (run mut-s8-1)
========================================================

Sign-off's whole run of colusa_rc_s8 passed its mutant check but left five
survivors: mutants 8, 15 and 26 of the first draw and 91 and 99 of the control
draw. Each was traced from its line in the RTL, simulated at S = 8 on a copy
of the RTL through tools/simulate.sh, and, for 26 and 91, also run in
sign-off's own compiled bench with its mutated netlist (+signoff_mutant=N). Two are
covered by the existing proofs, two are now caught at S = 8 by the bound
checks of ``make check-early-win``, and one (15) changes no port and is caught
only by a new bound check, its equivalence not proved. The RTL, the locked
testbench and the draw are unchanged.

Results
-------

The bound checks are the five checks that ``make check-early-win`` binds into
the design. Runs at S = 8 are the twelve runs of design.json plus
``+test=stalls +seed=154``.

::

  mutant  change                                  cause of survival                   test now                       RTL                  mutant
  8       lvl_buf started[1] at 1 in free_next    = mutant 5 at S = 4, condition      proofs (win order, lane order   proved               n/a (equivalent given
                                                  never reached                       at S = 8)                                            the proved chain)
  99      cost win_enabled never loads            = mutant 98 at S = 4, as 8          as 8                           proved               as 8
  26      park[0] bit 108 (lambda bit 8) at 1     no first beat parks at S = 8        stalls seed 154 + park check    13 of 13 pass        stalls 154 fails: 9
                                                  in the twelve runs                                                                       BENCH ERRORs and PARK
  91      half_busy: bank 1 term inverted         1-cycle build delay, inside the     table half check               13 of 13 pass        stalls 11, contexts 9
                                                  table bound's slack                                                                      fail (HALF)
  15      vertical unit 4 active[3] resets to 1   phantom stage loads only reset      stage valid check              13 of 13 pass        13 of 13 fail (STAGE),
                                                  values; no port changes                                                                  no BENCH ERROR

``make check-early-win DESIGN=colusa_rc_s8``: 26 runs (13 at each setting),
all BENCH PASS, 18.7 s. At S = 8, stalls seed 154:

::

  S = 8, +test=stalls +seed=154: BENCH PASS, early wins: 0, ..., park: 4721 beats checked (1 from the park,
  1 of them first beats), 0 broken, table halves: 189 builds checked, 11531 cycles waiting on a half in use,
  0 broken, stage valids: 24 units, 552816 unit cycles checked, 0 broken, 0.8 s

Mutants 8 and 99
----------------

Their text in mutants.csv is word for word that of mutants 5 and 98 of
colusa_rc's draw. Mutant 8 differs from the design only when lane 1 wins a
block without started[1]; mutant 99 only when a lane marked as taking part is
won without started. rc_win_order proves neither happens given the lane rules
(the cost unit and level buffers do not depend on S), and the lane order proof
at S = 8 and the sum alignment at S = 8 give those rules. Re-run at a6ed8c5
with prove.py, one proof at a time:

::

  tb/proof/rc_lane_order.sv LANE=0, S = 8, reach, 14.8 s   PROVED (32 frames)
  tb/proof/rc_lane_order.sv LANE=1, S = 8, reach,  9.3 s   PROVED
  tb/proof/rc_lane_order.sv LANE=2, S = 8, reach,  8.9 s   PROVED
  tb/proof/rc_lane_sum_align.sv, S = 8, dprove,  0.1 s     PROVED
  tb/proof/rc_win_order.sv, pdr, 72.1 s                    PROVED (invariant F[37], 1409 clauses)

Nothing new was added for these two. The chain keeps the caveats of run
win-order-1 (top-level wiring, lane-disabled blocks and block shapes rest on
reading), so sign-off still counts both.

Mutant 26
---------

Bit 108 of a beat is bit 20 of its header, bit 8 of lambda. The park holds a
beat only when a first beat is taken for a bank whose last read a stop then
delays. The ``stalls`` run ends with a section written to park first beats at
S = 4 (52 and 56 parked first beats in seeds 3 and 11). At S = 8 its 8x16
blocks stream in half the cycles and no beat is parked in any of the twelve
runs, so the mutant is never exercised. A probe over stalls seeds 12 to 200,
mixed 1 to 60 and random 3 to 40 at S = 8 (287 runs besides the twelve) found
five runs that park one first beat: stalls 23 (lambda 194174), 88 (9339), 123
(1048575, bit 8 already set), 154 (lambda 0, 32x32) and 163 (18678).
Sign-off's own bench with mutant 26 fails only on seed 154, where lambda goes
from 0 to 256:

::

  BENCH ERROR at 6179.500 ns: block 48 (tag 32, 32x32, qp 26, lambda 0, winner TS) cost beat lane TS:
  Dsum 15427/45054 Rsum 366002/180314 ...
  BENCH ERROR at 6179.500 ns: table bound: first cost beat of block tag 32 at cycle 6180, late by 10 steady cycles

The same errors (9 in all) come from tests/mutants/park_lambda_bit.patch in
the simulator. ``make check-early-win`` now adds that run at both settings,
and tb/rc_park_check.sv (bound into rc_res_buf) checks that every beat leaves
the input registers or the park as it was taken, header included for first
beats:

::

  bound checks failed: S = 8, +test=stalls +seed=154: PARK: beat 1439 left as 2320010069f031fc3fd802021fbffa00a,
  taken as 2320000069f031fc3fd802021fbffa00a

This is the bad input ``park`` of check-scripts-fail. Sign-off's bench runs
only the twelve runs, so its mutant check will still count 26 as a survivor.

Mutant 91
---------

The mutant marks half h busy when bank 1 has a ready table on the other half,
instead of on h. The unsafe side (a build over bank 1's ready table) needs two
builds while bank 1's block waits to start, and was never reached in any of
the 299 runs probed at S = 8. The other side delays a build while bank 1's
block has not yet started. In the twelve runs at S = 8 this happens for
exactly one cycle in stalls seed 11 and in contexts, and in eight more of the
scanned runs (stalls 64, 80, 128, 133, 139, 164, random 10, 16), and the wait
always ended after one cycle. Sign-off's bench with mutant 91 passes all ten
of those runs: the table bound has slack wherever another block is in the
pipeline. A port-visible case would need a longer wait: a level-port stop
while a small block of bank 1 waits with its table ready and the next block
brings a new lambda onto a half already free, after which its first cost beat
misses the table bound by the rest of the stop. No run of the locked bench was
found that does this.

tb/rc_half_check.sv (bound into rc_table) keeps its own lock count per half
(53 cycles without a stop after the half leaves the transpose stage) and
checks that a build starts in the cycle after its half is free, and never on a
half in use. On the mutant:

::

  bound checks failed: S = 8, +test=stalls +seed=11: HALF: the builder still waits on half 1, which was free
  (contexts seed 9 fails the same way)

Bad inputs: ``table_half`` (mutant 91, stalls 11) and ``table_lock`` (the lock
term dropped from half_busy, tests/cases/table_half/lock_ignored.patch: "HALF:
a build of half 1 started while the half was in use", 179 times, with 41 BENCH
ERRORs).

Mutant 15
---------

Bit 2 of the 7-bit reset value of active[7:1] is active[3] (Yosys counts from
the vector's low end, as for mutant 1's 8'h40). After every reset a token with
no sample runs from stage 3 to 7 of the vertical lane's unit 4 on the first
non-stop cycles. The stages it opens load from stages that hold their reset
values, since every real sample is at least three stages behind it:
stage4_bits gets 0 (stage3_zero0/1 are 0, so bits = stage3_growth = 0), so the
decision stays 0; decided_coded gets 0 - level[3], and unit 3's decided level
is still 0; the descriptor gets context_pair(0,0,0,0) = 0 and bypass_class(0)
= 0. Its described_active shifts zeros through the deskew line, whose entries
are zero after reset, and aligned_active[4] is read only under a column token
at tap S + 5, which no sample reaches within 13 cycles of reset.
post_active[4] is not read (only unit S - 1's is). So the mutant's state
equals the design's once the token has left, and no port can differ. A probe
in the twelve runs at S = 8 saw 4 phantom stage loads per reset (164 in
minreset), none of which changed a register. The bench passes all twelve on
it.

Proof attempts (not kept): a miter of the vertical lane at S = 8 beside a copy
with only unit 4 mutated (9,301 registers, 270,616 AND nodes, clock gates as
enables, undefined values 0):

::

  dprove, 900 s: no failure in 16 frames of bounded search (under its conflict
  limit), then no answer
  pdr, 590 s: stopped at frame 17 with 4,766 clauses on 2,863 registers
  &scorr -F 8 (89 s) then pdr (600 s): register correspondence kept 8,532 of
  the 9,301 registers, so most pairs of the two copies were not merged;
  pdr stopped at frame 17 with 4,405 clauses on 2,689 registers

The proof harness was not kept in the project, since none of the three attempts ended in an answer.

tb/rc_stage_check.sv (bound into every rc_decision_pipe) checks that the stage
valids equal the record of samples that entered the unit, at every cycle out
of reset. It fails on the mutant in every run (5 cycles after each reset) and passes on
the RTL (24 units, 552,816 unit cycles in stalls 154 at S = 8). It is a
white-box check of the mutated register, not a port test, and is the bad
input ``stage_valid`` (workload).

Not checked
-----------

``make check-scripts-fail`` was not run whole (it needs a placed database).
Its new cases park, table_half, table_lock and stage_valid, and the changed
early_win and win_contract cases, were run from their recipe lines and each
failed for its expected reason. Mutant 15's equivalence is argued from the RTL
and the probe, not proved, and mutant 91 was not shown at a port. Seeds were
chosen by a probe; stalls seed 154 parks one first beat at S = 8, so the park
path at S = 8 still rests on one block. The bound checks were not run in
Verilator, and no sign-off run was made, so sign-off's counts are unchanged.

