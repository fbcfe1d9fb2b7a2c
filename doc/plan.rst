Colusa-RC specification
=======================

Colusa-RC is the residual coder of a VVC screen-content encoder. It takes
residual blocks from the prediction stage, quantizes every sample once and codes
the block three ways at the same time: transform skip (TS), horizontal BDPCM
and vertical BDPCM. For every sample, each of the three lanes picks either the
rounded-down level or the next level up, whichever costs less in distortion plus
lambda-scaled rate of the transform-skip residual syntax. The rate and
distortion of all three candidates go to mode decision on the cost port, and the
coded values of the cheapest candidate go to the entropy coder on the level
port.

The block is one flat level in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with the
long-life grade's derates, built at two sizes from the same RTL: ``colusa_rc``
at four samples a cycle and ``colusa_rc_s8`` at eight. Each holds twelve
``fakeram7_128x64`` macros. Ports, beat formats and registers are in :doc:`interface`. This document
gives the arithmetic, the schedule, the reset behaviour and the floorplan.

Terms
-----

Block
   A rectangle of W x H residual samples, W and H each 4, 8, 16 or 32. Sample
   (x, y) has column x and row y. Samples outside the block count as zero
   wherever a neighbour is needed.

Level
   The signed quantized value of a sample, chosen by a lane.

Coded value
   What the entropy coder writes for a sample. In the TS lane it is the level.
   In the horizontal BDPCM lane it is ``l(x, y) - l(x - 1, y)``, and in the
   vertical BDPCM lane ``l(x, y) - l(x, y - 1)``, with ``l`` of a sample outside
   the block taken as 0.

S
   ``SAMPLES_PER_CYCLE`` in ``rc_pkg``, the number of decision units in each
   lane and of quantizer slices, 4 or 8. It is 4 unless the define
   ``RC_SAMPLES_PER_CYCLE`` sets it. ``colusa_rc`` is built at S = 4 and
   ``colusa_rc_s8`` at S = 8 (section Eight-sample level).

Quantizer
---------

Each sample r is an 11-bit two's complement value (-1024 to 1023). The block's
QP (0 to 63) gives ``per = QP / 6`` and ``rem = QP % 6``, both rounded down.

.. list-table:: Scales by ``rem``
   :header-rows: 1

   * - rem
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - quantizer scale QS
     - 26214
     - 23302
     - 20560
     - 18396
     - 16384
     - 14564
   * - level scale LS
     - 40
     - 45
     - 51
     - 57
     - 64
     - 72

The floor magnitude is ``a = (|r| * QS[rem]) >> (14 + per)``. The two candidate
magnitudes are ``m0 = a`` and ``m1 = a + 1``. A magnitude m is reconstructed as
the decoder does it, ``rec(m) = (m * LS[rem] * 2^per + 32) >> 6``, and its
distortion is ``D(m) = (|r| - rec(m))^2`` in squared sample units, the units of
lambda. D fits in 22 bits. The candidate level is ``+m`` for ``r >= 0`` and
``-m`` for ``r < 0``, so a sample of 0 has candidates 0 and +1.

At QP 4 the step is 1 and ``a = |r|``. At QP 28 the step is 16: a sample of 14
has ``a = 0``, ``D(0) = 196`` and ``D(1) = (14 - 16)^2 = 4``.

Rate model
----------

The rate of a sample is the cost of the bins that the transform-skip residual
syntax spends on its coded value c, given the coded values cL of its left
neighbour and cA of its above neighbour in the same lane. Fifteen contexts carry
the context-coded bins. The remainder is coded in bypass bins.

.. list-table:: Bins of one sample
   :header-rows: 1

   * - bin
     - value
     - present when
     - context
   * - significance
     - ``c != 0``
     - always
     - ``nsig``, where ``nsig = (cL != 0) + (cA != 0)``
   * - sign
     - ``c < 0``
     - ``c != 0``
     - ``3 + s`` in TS, ``6 + s`` in BDPCM
   * - greater than 1
     - ``m' > 1``
     - ``c != 0``
     - ``9 + nsig`` in TS, 12 in BDPCM
   * - parity
     - ``(m' - 2) & 1``
     - ``m' > 1``
     - 13
   * - greater than 3
     - ``m' > 3``
     - ``m' > 1``
     - 14
   * - remainder
     - ``e = (m' - 4) >> 1``
     - ``m' > 3``
     - bypass

The sign context s comes from the signs of the neighbours' coded values. With
``sgn`` giving -1, 0 or +1, s is 0 when both signs are 0 or when
``sgn(cL) = -sgn(cA)``; otherwise s is 1 when both signs are at least 0, and 2
in the remaining cases.

The coded magnitude m' is ``|c|`` in the BDPCM lanes. The TS lane remaps it
against ``p = max(|cL|, |cA|)``: m' is 1 when ``|c| = p``, ``|c| + 1`` when
``|c| < p``, and ``|c|`` otherwise. With p = 0 nothing changes.

The remainder e takes a Rice code of parameter 1 with an escape. For e < 10 it
takes ``(e >> 1) + 2`` bypass bins. Otherwise, with ``u = e - 10``,
``v = (u >> 2) + 1`` and ``n = floor(log2(v))``, it takes ``2n + 8`` bins. No
coded value needs more than 24 bypass bins.

Bin costs
~~~~~~~~~

A context state is the probability p1 that the bin is 1, in units of 2^-15
(1 to 32767; 0 is read as 1). The probability of a 0 is ``p0 = 32768 - p1``.
The cost of a bin whose probability is p is, in 1/32 of a bit,

``cost(p) = 32 * (15 - e) - F[f]``

where ``e = floor(log2(p))`` and ``f = ((p << 5) >> e) & 31`` are the
exponent and the five bits below the leading one, and F is the table
``round(32 * log2(1 + f / 32))``:

``0 1 3 4 5 7 8 9 10 11 13 14 15 16 17 18 19 20 21 22 22 23 24 25 26 27 27 28 29 30 31 31``

So an equiprobable bin (p1 = 16384) costs exactly 32, one bit, and every cost
lies between 1 and 480 (9 bits). A bypass bin costs 32.

Lambda (20 bits, unsigned, in units of 1/16) scales them. A context bin costs
``(lambda * cost + 256) >> 9`` and n bypass bins cost
``(lambda * n + 8) >> 4``, both in distortion units.

For a candidate level, the rate R is the sum of its bins' costs in 1/32 bit
(``32`` per bypass bin), and the scaled rate ``Lr`` is the sum of its
context bins' scaled costs plus the scaled cost of its bypass bins.

Decision
--------

Each lane decides every sample of the block. For a sample with neighbours
already decided, it forms both candidates' coded values from its own candidate
level and its neighbours' decided levels, prices each as
``J = D(m) + Lr`` and takes the rounded-up candidate m1 only when its J is
strictly lower. A lane's decisions therefore depend only on the block, its QP,
lambda and table, and are the same whatever the schedule.

The lane's sums for the block are its distortion ``Dsum`` (the D of every chosen
level), its rate ``Rsum`` (the R of every chosen level, in 1/32 bit) and its
cost ``Jsum`` (the J of every chosen level).

Note that the choice for a sample prices only that sample's own bins. The effect
of a choice on the contexts and BDPCM differences of later samples is not
looked ahead.

Candidates and winner
---------------------

The lane enables and the forced winner come from the registers and are sampled
at the block's first beat. A forced lane counts as enabled. When no lane is
enabled and none is forced, TS counts as enabled. The winner is the forced lane
if any, otherwise the enabled lane with the lowest ``Jsum``; ties go to TS, then
horizontal, then vertical. A disabled lane is not computed (its clock is gated)
and reports zero rate and distortion.

Every block gives three cost beats, TS then horizontal then vertical, on three
consecutive cycles, before its first level beat. The winner's coded values go
out on the level port.

Level order
-----------

Stripes run along the longer side of the block. A block with ``W >= H`` is cut
into stripes of rows that step along x, and a taller block into stripes of
columns that step along y. A stripe has ``L = min(S, min(W, H))`` lines.

The level port sends the block's coded values in decision order: stripe by
stripe, within a stripe by step (the position along it, from 0), and within a
step by line (from 0). Stripe s, step t, line k is sample ``(t, s*L + k)`` in a
block of stripes of rows and ``(s*L + k, t)`` in a block of stripes of columns.
Beat b carries the values numbered 8b to 8b + 7 in this order, so a block takes
``W * H / 8`` beats, and a beat holds one step of eight lines or two consecutive
steps of four.

Schedule
--------

The lanes run a wavefront. Decision unit k of each lane owns line k of the
stripe. It takes one step per cycle and runs one cycle behind unit k - 1. Its
neighbour along the stripe is its own decision of the previous cycle, and its
neighbour across the stripe is unit k - 1's decision of the previous cycle.
Unit 0 takes its neighbour across the stripe from the neighbour line, which
holds the last line of the previous stripe. Each lane maps "along" and "across"
to left and above by the block's orientation.

Every neighbour value that a context needs is known one cycle early, except
which of its two candidates each neighbour chose. Each unit therefore prices
both of its candidates for every combination of its neighbours' choices in
stages ahead of the decision, and keeps one decision bit per combination. In
the TS lane those are the left and above choices, four combinations. In a
BDPCM lane the neighbours' coded values also depend on the choices of the
samples before them (left-left and above-left in the horizontal lane,
above-left and above-above in the vertical lane), which gives sixteen
combinations. Those two older choices were made two cycles earlier, so the
sixteen bits are reduced to four one stage before the decision. The decision
itself is a register, a four-to-one select by the two newest choices and the
wire to the next unit.

Within a block, a stripe starts no earlier than S cycles after the previous one, so that the
last line of a stripe is decided before the next stripe needs it. In a block of
more than one stripe every stripe is at least 2S long, so stripes follow each
other without a gap, and blocks follow each other without a gap too. For S - 1
cycles at a block boundary the units of one lane work on two blocks, so each
sample carries its block's tag, size, orientation, QP, lambda, lane enables,
forced winner and table select.

A 32x32 block is 32/S stripes of 32 steps: 256 cycles at S = 4 and 128 at
S = 8. A block with a side under S uses only ``L = 4`` units and runs at four
samples a cycle.

Throughput
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - traffic
     - cycles per block
   * - back-to-back 32x32, ports never stalled
     - ``1024 / S``, so S samples a cycle (256 at S = 4)
   * - any block whose short side is at least S
     - ``W * H / S``
   * - blocks with a side of 4
     - ``W * H / 4``
   * - a block after a block that sends more level beats than it takes cycles
     - waits for the previous-but-one winner to drain, see below

Each lane writes its levels into its own level buffer. A block's winner buffer
then drains on the level port while the next block's three lanes write into the
other three buffers. The losing lanes keep their buffers, and the winning lane
takes the buffer whose drain has just ended. When that drain has not ended, for
example after a 32x32 block followed by an 8x8 block, the pipeline stops until
it has, so a run of blocks takes at least as long as its level beats. The
prediction stage then sees ``res_ready`` low. Levels are never dropped.

Tables and context sets
-----------------------

After ``rst_n`` every context state is equiprobable (p1 = 16384). A block whose
header asks for new contexts waits for one context set on the context port
before its samples enter the lanes. A context set is fifteen words, one for each
context in order 0 to 14, each carrying the block's tag, the context index and
p1 (:doc:`interface`). The set replaces all fifteen states, which then serve
every later block until the next set.

The table builder converts the states into bin costs in bits and in lambda
units for each block whose table differs from the previous block's: a block
that brings a new set, a block whose lambda differs from the previous block's,
and the first block after ``rst_n``. It writes the idle half of a
double-buffered table, and each sample carries the half that it reads.

The builder takes blocks one at a time and in block order. It takes a block in
the later of two cycles: the one in which the table of the block ahead is
ready, and the second cycle after the block's first beat is taken. A first beat
that waits behind a held last read of its bank moves the second one later, but
never past the cycle in which the third residual beat taken after it, of whichever block, is taken, nor past the
first cost beat of the second whole block ahead of it since ``rst_n``. That
block filled the same bank, because a block cut short leaves its bank to the
next one, and its last read of the bank comes before its last samples leave the
transpose stage, more than S + 18 cycles before its first cost beat. A build
writes the half that the table in use does not, and starts once that half is
free: no block that reads it is left in the transpose stage, and 53 cycles
without a pipeline stop have passed since, the time its last samples take to
leave the lanes. A table is ready 26 cycles after its build starts, and the
block's first read can follow in the next cycle. When the half is already free,
the times below hold exactly. Otherwise the build starts in the cycle after the
half becomes free, if that is later.

The pipeline can stop only in a cycle in which two blocks have sent their first
cost beat and the earlier of them has not yet sent its last level beat, or sent
it in the cycle before, because a stop waits for the drain of the
previous-but-one winner. Every other cycle is
called steady. A block's first cost beat comes exactly S + 18 cycles without a
stop after the cycle in which its last samples leave the transpose stage. The
half that a build writes was last read by the last block ahead of the previous
build's block, so it is free once 35 - S steady cycles have passed after that
block's first cost beat (31 at S = 4, 27 at S = 8). The 35 - S cycles count
from the edge at which mode decision takes the first cost beat, one edge after
the beat appears. A partial block reads no half. If the builder took it and it
was not waiting for its set when it was cut short, it counts below as the block
ahead of the next block: its table is built if the rows call for one, and the
next block is taken and compared with it. Otherwise it counts as no block. A
block that was waiting for its set when it was cut short holds the builder
until 3 cycles after the first beat that cut it, and the next block is taken no
earlier.

.. list-table:: Table ready, in ``clk`` cycles
   :header-rows: 1

   * - block
     - build starts
     - table ready
   * - same lambda as the block ahead, no set
     - no build
     - 3 cycles after the builder takes it
   * - new lambda, or the first block after ``rst_n``
     - 3 cycles after the builder takes it
     - 29 cycles after the builder takes it, 31 after its first beat
   * - new set
     - 3 cycles after the set's last word is taken
     - 29 cycles after the set's last word is taken

``ctx_ready`` rises for a block's set 2 cycles after the builder takes the
block, so it stays low while the table of the block ahead is being built. The
last word of a set can be taken 31 cycles after the builder takes the block at
the earliest, so a block with a new set has its table no earlier than 60
cycles after the builder takes it.

A block's table is seen at the cost port. Its first cost beat comes no later
than the later of two cycles:

- the end of ``W * H / L + S + 28`` steady cycles after the later of the cycle
  in which its table is ready by the bounds above and the one in which its last
  beat is taken, and
- the end of ``W * H / L`` steady cycles after the first cost beat of the block
  ahead of it.

When every block ahead has sent its cost and level beats before the block's
first beat is taken, every cycle up to its first cost beat is steady and the
first bound decides. The figures S + 18, 35 - S and ``W * H / L`` were read off
the design at S = 4 and S = 8 on the twelve bench runs (run ``table-bound-2``)
and carry no margin. At each setting the closest blocks and builds come exactly
on them, and every stop came at least two cycles before the earlier block's
last level beat.

The context port accepts words only while a block waits for its set. Words are
discarded until one with index 0 arrives, and a word with index 0 always starts
a new set, even inside a set. Reserved bits are ignored. A set is taken when its fifteen
words carry indices 0 to 14 in order, with ``ctx_last`` on the last one only,
and the tag of the waiting block. A set that breaks any of these rules is
discarded whole, and the builder waits for the next word with index 0.

A set taken before its block is cut short still replaces the states. When a
block that waits for its set is cut short, ``ctx_ready`` falls at the latest 3
cycles after the first beat that cut it, and words taken until then count for
the cut block. The entropy coder sends the set of every block that asks for
one, also of a block that is cut short. Words that no waiting block takes are
discarded by their tag, and a waiting block that carries the cut block's tag
takes them as its set. After a
reset of ``clk`` the entropy coder must resend every set that the reset cut,
because the block that asked for it is dropped with the reset and its set will
not be taken.

Registers and crossings
-----------------------

The APB registers live in the ``pclk`` domain. The configuration (lane
enables, forced winner, QP override and lambda override) crosses into ``clk``
as one whole word by a four-phase handshake, whose request and acknowledge each
pass a two-stage synchronizer. The word is sent again after each change and
whenever the ``clk`` side reports that it has no configuration, which it does
from its reset until the first word has arrived. The core uses the last word
that arrived, sampled at each block's first beat. The block count crosses back
into ``pclk`` the same way.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each is
synchronized on both edges by two flip-flops and then registered once, and
every other register has a synchronous reset from that registered signal. A
reset therefore takes effect at the fourth rising edge of its clock after the
reset input falls (the fifth if the first edge comes within the synchronizer's
setup time), and ends at the fourth edge after it rises. At the edge where it
takes effect, every valid and ready output of the domain clears, so no port
offers or accepts a transfer while the logic behind it is in reset. A transfer
that completes on that edge or an earlier one is accepted on the interface and
then lost in the reset. Every output of the domain is known from that edge on.

Each reset must be held for at least four rising edges of its own clock, with
that clock running. The resets may be asserted alone or together, in any order.
At power-up the registers of both domains hold random values until their reset
takes effect, so there the resets must overlap: ``presetn`` must fall at least
one ``clk`` period before ``rst_n`` rises, and ``rst_n`` at least five ``clk``
periods before ``presetn`` rises. Asserting both together meets this. The
``clk`` side then sees the registers in reset before it leaves its own, and the
``pclk`` side sees the ``clk`` domain in reset before it leaves its own, so no
word of either side's power-up state is taken. With both banks empty,
``res_ready`` rises within 8 ``pclk`` cycles after the later of the two resets
ends.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n``
     - The pipeline, the residual banks and the level buffers are emptied, and
       the partial block and any block not yet fully sent on the level port
       are dropped, with no cost or level beats. The tables return to
       equiprobable states, and the block count to 0. After the reset,
       ``res_ready`` stays low until a configuration word from the registers
       has arrived, so no block is coded with a default configuration. A
       word in flight when the reset takes effect is taken once it ends, and
       otherwise the registers send their word again.
   * - ``presetn``
     - The registers return to their reset values, and ``apb_ready`` stays low
       during the reset. The core keeps its last configuration and goes on
       coding. The ``clk`` side sees ``presetn`` through a reset synchronizer
       of its own and takes no word from the fourth ``clk`` edge after
       ``presetn`` falls to the fourth after it rises, so a word in flight
       then is dropped. After the reset the registers send their reset values
       to the core, which uses them from the next block's first beat after
       they arrive.

A status read (block count) while the ``clk`` domain is in reset completes with
``apb_slverr`` and reads 0, so no APB transfer waits on the other domain. The
``pclk`` side counts the ``clk`` domain as in reset from its reset until 64
``clk`` cycles after it ends, so that a reset of four ``clk`` cycles is always
seen in ``pclk``.

After its own reset, each side of a handshake waits before it sends (4
``pclk`` cycles for the configuration, 64 ``clk`` cycles for the block count),
so that a request cut short by the reset has drained from the far
synchronizer. This holds for ``pclk`` periods up to 15 ``clk`` periods, which
covers the ``func`` and ``shift`` modes.

Clocks and test
---------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``pclk``
     - held
   * - ``func``
     - 1.0 ns
     - 10 ns
     - ``scan_en = 0``, ``scan_mode = 0``
   * - ``shift``
     - 10 ns
     - 10 ns
     - ``scan_mode = 1`` (``scan_en`` is timed)

The two clocks are asynchronous. Clock gates are ``ICG`` cells behind the
wrapper ``rc_clock_gate``, with the test enable on ``scan_en``. Each pipeline
stage group and each lane has one, enabled by its valid or by the domain's
reset, so the synchronous reset reaches every register behind it. Valid and
handshake registers are not gated. In ``scan_mode`` the resets come straight
from ``rst_n`` and ``presetn``. There are eight scan chains, seven on ``clk``
and one on ``pclk``.

``pclk`` may stop, or change its period within 1 to 15 ``clk`` periods, while
no APB access is in progress. The BLOCK_COUNT figure does not hold for a block
whose last cost beat comes within 20 ``pclk`` cycles of such a change.

The clock tree meets the 60 ps clock limit when it is built, so that no later
stage has to split a clock net. The tree builder's slew aim holds at the
leaves, and its trunks under the clock gates routed up to 9 ps slower than
their placement estimates. Each trunk driver is therefore sized up until its
loads read 42 ps on those estimates, 12 ps under the 54 ps at which the
ECO stage sizes a driver up again on the routed layout. A trunk that a port
drives has no cell to size, so the clock buffer at its end is moved toward the
port, a tenth of the distance at a time, until its input reads the aim. Only
where that fails is the trunk given a clock buffer of its own at the port,
sized like the others, because such a buffer adds a level to every arrival of
the clock. A trunk is not split at the tree stage, because a split adds a
level to its branch and skew to the tree.

The ECO stage judges the routed tree on sign-off's extraction (section Grade).
Where a clock load stays over the 60 ps limit with its driver at the largest
size, a load that is a clock buffer is moved halfway between its net's driver
and its own loads, so that each of its two wires is about half as long, and is
then sized up from its own size until its loads read 49 ps on the estimate.
This adds no level. Only a load that is not a clock buffer is split onto a
buffer of its own, because a split puts a buffer's delay on its branch. On run
``rel15-rc`` the stage moved one leaf buffer, that of a single register of the
TS lane's unit 3, 116 um from its trunk buffer, and made it a BUFx5
(``clkbuf_leaf_0_u_lane_ts_g_ts_g_unit_3__u_unit__0235_``).

Grade
-----

The long-life grade tightens the kit at build time, and every flow step and
mode uses its output.

.. list-table::
   :header-rows: 1

   * - rule
     - value
   * - late cell derate, setup
     - 1.05 x 1.06 = 1.113 (on-chip variation times end of life)
   * - early cell derate
     - 0.95
   * - net derates
     - 1.05 late, 0.95 early
   * - macros (typical view only)
     - 1.10 x 1.06 = 1.166 late, 0.90 early
   * - maximum transition
     - 90 ps on data, 60 ps on clock paths, at every corner
   * - clock routing above the leaf buffers
     - M5 and M6

Folding aging into the late derate is conservative for hold by 6% of the
capture clock's unshared path, and is used instead of a second hold analysis.
Hold is checked at SS and FF.

From the ECO stage on, the flow extracts the routed layout with sign-off's
extractor, the kit's rules and its via resistances, so the ECO, leakage and
final stages, the hand-off and the own checks on the final layout read the
parasitics that sign-off reads. The route stage's repair still runs on the
router's own extraction, which read clock leaf inputs up to 29% and data pins
up to 4.9% faster than sign-off's (runs ``rel14-rc`` and ``rel14-s8``). On the
same parasitics sign-off's timer still reads a data transition slightly above
the flow's (90.79 against 90.65 ps at ``hold165294/Y``, run ``rel14-s8``), so
the ECO and leakage stages repair data transitions to 88 ps, 2 ps under the
limit. The stages up to routing repair to the limit itself.

After the routed layout is repaired, a cell whose every path keeps 20 ps of
setup slack at SS under these derates moves to the next threshold up (SLVT to
LVT, LVT to RVT). The kit draws each cell with the same footprint in every
threshold, so no wire changes. The stage judges at 22 ps, because fill and the
final extraction took up to 0.7 ps more from such a path. Hold and the
transition limits, with data at 88 ps, must stay met. Clock tree cells, clock
gates, synchronizer stages and the ``scan_en`` and ``scan_mode`` buffer trees
keep their threshold.
SLVT cells are at most 32% of the logic cells, the standard cells that have a
logic function. Taps, fill and decap are not counted (section Cells after
layout).

The macros have a typical timing view only, which serves every corner with the
derates above. Figures that rest on it are estimates: every path into or out of
a macro, hold at FF on the macros' pins, and the macros' share of the power.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - ``clk``
     - 1.0 ns; uncertainty 30 ps setup, 8 ps hold
   * - ``pclk``
     - 10 ns; uncertainty 300 ps setup, 8 ps hold
   * - ``res_*`` input and output delay
     - 400 ps
   * - ``ctx_*``
     - 350 ps
   * - ``lvl_*``
     - 350 ps
   * - ``cost_*`` output delay
     - 550 ps
   * - ``apb_*``
     - 4.5 ns
   * - clock skew, insertion delay
     - 80 ps, 350 ps

Port delays count from the mean clock arrival at the registers. Every output
comes from a register, and every input goes to a register before any logic,
except ``lvl_ready``, which goes to a skid buffer, and ``ctx_valid``, which
passes one gate to the ``ctx_ready`` register so that ready falls for the
cycle after a take.

In the ``shift`` mode both clocks run at 10 ns. The functional ports face the
encoder's neighbouring blocks, whose registers shift on the same clocks over
the wires of function, so they keep the budgets above. The tester reaches
``scan_in``, ``scan_en``, ``rst_n`` and ``presetn`` through the encoder's pads
and scan routing, and strobes ``scan_out`` at a pad. Their budgets are derived
from the test environment that the integration notes assume (section Test
environment). There the tester drives its inputs 5.0 ns before the shift clocks
rise at its pins and strobes 1.0 ns before, and the clocks reach the block's
registers 1.0 to 2.0 ns after the tester's clock pin.

An input's latest change adds the tester's skew, the input pad and the top's
routing at their slowest, counted from the earliest clock. Its earliest change
takes them at their fastest, counted from the latest clock. An output must
leave room for the routing, the output pad and the tester's skew ahead of the
strobe, counted from the latest clock, and it may change again as soon as the
strobe has passed. ``scan_en`` reaches the registers and clock gates of both
domains, so it is timed against each clock.

.. list-table:: Port budgets in the ``shift`` mode, from the mean clock arrival
   :header-rows: 1

   * - ports
     - delay
     - least
     - most
     - from
   * - ``scan_in[7:0]``, ``scan_en``, ``rst_n``, ``presetn``
     - input
     - 3.0 ns
     - 6.0 ns
     - 5.0 - 0.5 + 0.3 + 0.2 - 2.0 and 5.0 + 0.5 + 0.8 + 0.7 - 1.0
   * - ``scan_out[7:0]``
     - output
     - 2.5 ns
     - 6.2 ns
     - 1.0 - 0.5 + 1.0 + 0.2 + 0.8 and 1.0 + 0.5 + 2.0 + 0.7 + 2.0
   * - ``res_*``, ``ctx_*``, ``lvl_*``, ``cost_*``, ``apb_*``
     - both
     - 0
     - as in ``func``
     - the same paths as in function

This leaves the block 4.0 ns of the period from a tester input to its first
register and 3.8 ns from its last register to ``scan_out``. Chains 0 to 6 count
from ``clk`` and chain 7 from ``pclk``. In ``shift`` a crossing between the
clocks is bounded by one ``clk`` period, 10 ns, as in function.

Size
----

The block is sized by synthesis at the SS corner. At S = 4 the lanes are most
of it, and their decision units most of each lane. The figures are those of
release 1.1's RTL, which release 1.2 keeps (run ``recovery-1``).

.. list-table:: Cells and area after synthesis, by unit
   :header-rows: 1

   * - unit
     - cells, S = 4
     - area (um2), S = 4
     - cells, S = 8
     - area (um2), S = 8
   * - ``u_res_buf`` (4 macros)
     - 1,838
     - 1,645.4
     - 2,159
     - 1,680.0
   * - ``u_transpose``
     - 3,796
     - 576.7
     - 7,060
     - 1,109.0
   * - ``u_quant``
     - 7,421
     - 1,010.8
     - 14,589
     - 1,969.2
   * - ``u_lane_ts``
     - 27,980
     - 3,890.1
     - 49,276
     - 6,950.7
   * - ``u_lane_hor``
     - 24,286
     - 3,411.5
     - 43,157
     - 6,049.7
   * - ``u_lane_ver``
     - 24,379
     - 3,417.2
     - 43,273
     - 6,047.3
   * - ``u_table``
     - 10,546
     - 1,601.0
     - 10,331
     - 1,604.3
   * - ``u_lvl_buf`` (8 macros)
     - 3,270
     - 3,153.0
     - 3,091
     - 3,146.3
   * - ``u_cost``
     - 1,803
     - 292.9
     - 1,798
     - 291.6
   * - ``u_regs``
     - 938
     - 132.6
     - 926
     - 131.4
   * - top
     - 440
     - 53.2
     - 390
     - 49.7
   * - total
     - 106,697
     - 19,184.5
     - 176,050
     - 29,029.1

Each cell that synthesis leaves at the top is counted with the unit that
drives it. The S = 8 columns are the netlist of ``colusa_rc_s8``.

Parts that compute the same values are the only recovery that changes no
function. Each sample carries its table half, and every stage that reads the
table selects by that bit, because up to S + 5 columns of two blocks with
different tables are in a lane at once. A select made once a block would
misprice those columns.

.. list-table:: Exact duplicates in the lanes at S = 4, estimated
   :header-rows: 1

   * - candidate
     - cells
     - area (um2)
   * - one table copy for both BDPCM lanes
     - 3,400
     - 501.5
   * - one half-select for the three lanes' sums
     - 1,229
     - 145.0
   * - position fields once a lane
     - 93
     - 27.1
   * - clock gates of a disabled lane or the idle table half (present already)
     - 0
     - 0
   * - total
     - 4,722
     - 673.6

The total is 6.3% of the lanes' 10,718.8 um2, under the tenth below which a
rework does not pay for a new layout, so the lanes stay as they are. None of
the candidates touches the recurrence. Each would add wire to paths that are
among the block's ten worst at SS, since the shared parts would serve lanes in
two or three quarters.

Cells after layout
~~~~~~~~~~~~~~~~~~

Layout adds cells to the synthesized netlist and replaces some of its cells.
``make report-cell-classes`` sorts every instance of the final layout into the
classes of the table below, and an instance that fits none fails the report. A
synthesized cell is found by its name, which a move to another threshold, a
resize and the swap to a scan flop keep. The cells that the flow inserts are
known by the names that each step gives them and by their masters. The logic
cells are the standard cells that have a logic function, that is every class
but taps, fill and decap, and macros.

.. list-table:: Instances of the final layout by class (release 1.5)
   :header-rows: 1

   * - class
     - S = 4, cells
     - S = 4, SLVT
     - S = 8, cells
     - S = 8, SLVT
   * - synthesized cells
     - 101,343
     - 4,471
     - 170,328
     - 12,916
   * - logic rebuilt by setup repair
     - 3,015
     - 290
     - 5,751
     - 887
   * - buffers and inverters of timing and electrical repair
     - 42,683
     - 3,996
     - 81,798
     - 13,244
   * - hold buffers
     - 2,377
     - 0
     - 3,298
     - 1
   * - port buffers
     - 390
     - 1
     - 358
     - 1
   * - tie cells copied by electrical repair
     - 147
     - 0
     - 154
     - 0
   * - clock tree, the builder's buffers
     - 980
     - 0
     - 1,364
     - 0
   * - clock tree, gate copies
     - 848
     - 253
     - 1,279
     - 460
   * - clock tree, the ECO stage's trunk buffers
     - 0
     - 0
     - 0
     - 0
   * - enable buffers of the gate copies
     - 275
     - 96
     - 497
     - 234
   * - logic cells
     - 152,058
     - 9,107 (6.0%)
     - 264,827
     - 27,743 (10.5%)
   * - taps
     - 3,696
     - 0
     - 5,305
     - 0
   * - fill and decap
     - 134,760
     - 7,002
     - 227,304
     - 21,024
   * - macros
     - 12
     - 0
     - 12
     - 0

The S = 4 columns are ``colusa_rc``'s release layout (run ``rel15-rc``) and
the S = 8 columns ``colusa_rc_s8``'s (run ``rel15-s8``), both at commit
``61050f9``. Of the synthesized cells 5,223 at S = 4 and 9,887 at S = 8 are
no longer in the layout. About half of them are buffers and inverters that the
repair removed, and the rest are cells of the logic that setup repair rebuilt.

The SLVT share of section Grade is taken over the logic cells. Counted by
name instead, as every standard cell but the tap, fill and decap masters, it
gives the same count, because the kit has no other cell without a logic
function. The final netlist holds the taps, fill and decap cells too, and
both counts leave them out. ``colusa_rc``'s 152,058 logic cells are 2,058 more
than 150,000, 1.5 times the planned 100,000 cells, and ``colusa_rc_s8``'s
264,827 are 5,173 under its 270,000. Sign-off's size check applies that
ceiling to the cells after synthesis less buffers and ties, 105,422 and
178,628.

Floorplan
---------

The die is an L: a box of 1.5:1 with its north-east quarter left to the entropy
coder. Residual input and APB enter on the west edge, the context port and the
level port sit on the notch's inner edges, and the cost port leaves on the south
edge.

The 52% is the starting utilization: the synthesized netlist with its flops
counted at the size of their scan twins, its taps and the twelve macros, over
the L's core, before placement, the tree and repair add cells. The outline is
fixed at the frozen netlist (RTL freeze at commit ``e91660d``) and written as
numbers into the floorplan settings.

.. list-table:: Outline at 52% starting utilization
   :header-rows: 1

   * - item
     - value
   * - cells, flops at scan size
     - 16,359 um2
   * - taps
     - 108 um2
   * - macros
     - 12 x 361 um2 = 4,334 um2
   * - L core at 52%
     - 40,002 um2, three quarters of a 1.5:1 box of about 282.9 x 188.6 um
   * - core box, snapped to two sites and two rows
     - 283.716 x 189.0 um, from (2.16, 2.16) to (285.876, 191.16), sized with
       an estimate of 230 um2 of taps
   * - L core as built
     - 40,217 um2, starting utilization 51.7%
   * - die
     - 288.036 x 193.32 um (55,683 um2), margin 2.16 um
   * - notch corner
     - (146.178, 98.82), the north-east corner of the die being the notch's
   * - each quarter
     - 141.858 x 94.5 um

The floorplan check holds the starting utilization to 51% to 53% and reports the
placed and routed figures beside it against a cap of 70%.

The residual macros stand as two columns of two against the west edge of the
north-west quarter, with pins facing the channel between them. The eight level
macros stand in the top of the south-east quarter as four columns of two, with
pins facing west into a channel of about 8 um each. They are mirrored top to
bottom, so that each clock pin lies at the macro's foot. From the top corner,
the upper macro's clock pin was 46 um of wire from the nearest row, and that
wire into the pin's 25 fF load gave 58 ps of slew (run ``route-s4c``).

The units are placed without fences. At S = 4 the lanes come to about 4,100 um2
each after placement and the quantizer to about 1,000 um2, so no quarter can
take the three lanes' decision units with half the quantizer (82% to 98% of its
free rows after routing). The plan puts the quantizer, the transpose, the
APB registers and the table builder in the north-west quarter beside the
residual macros, two lanes in the south-west quarter and the third lane in the
south-east quarter with the level writes and the cost output, under the level
macros. The free rows by quarter, and where the placer put each unit at the
first placement on this outline (run ``place-s4d``, ``make regions``), are:

.. list-table:: Utilization by quarter after placement (run ``place-s4d``)
   :header-rows: 1

   * - quarter
     - free rows
     - cells and taps
     - utilization
     - main units
   * - north-west
     - 11,009 um2
     - 6,382 um2
     - 58.0%
     - transpose, two thirds of the quantizer, half of the table builder, a third
       of the horizontal and vertical lanes
   * - south-west
     - 13,406 um2
     - 8,113 um2
     - 60.5%
     - most of the vertical lane, half of the horizontal lane, a third of the TS
       lane
   * - south-east
     - 8,628 um2
     - 5,071 um2
     - 58.8%
     - most of the TS lane, the level writes, part of the cost output

The placer took the TS lane for the south-east quarter, where the plan drew the
vertical lane. Both BDPCM lanes then share the south-west quarter, and the
quarters stand within 2.5 points of each other.

Routed cells fill about 63% of the free rows, and the lanes more locally, where
setup repair adds buffers. Global placement therefore aims at a density of 0.70.
On the first placement at 0.60, legalization cost 90 ps of setup (from -52 to
-142 ps before repair). At 0.70 it cost 5 ps on the same outline, and 1.5 ps
on the final floorplan with the level macros mirrored (run ``route-s4d``). One
cell site of padding on every cell cost 65 ps ahead of legalization and was
not kept.

Supply grid
-----------

Power comes in on the block's M9 supply pins and runs down to the M1 and M2
rails and to the macros' M4 supply bars. The grid has straps on M8 and M9 only.
On M3 to M7 its only shapes are the pads of its via stacks, so those layers are
left to the signals and the clock trunks.

The rails, the macros' bars and M8 all run horizontally, so only the vertical
M9 straps can tap them. Every M9 strap stacks down to each rail and each bar of
its net that it crosses, with one cut a level from V2 to V8. A rail is 18 nm
wide and takes one V2 cut, and the kit's cut arrays at V3 to V5 need pads 0.216
to 0.288 um wide, which would cut several tracks at every stack. The drop is
therefore met by the number of stacks, and each pad is drawn to at least its
layer's minimum area (0.000666 um2 on M3, 0.002 um2 on M4 and M5, 0.0021875 um2
on M6 and M7 and 0.00752 um2 on M8). The pads stay at the rail's height. Moved
onto M6 tracks, the M6 and M7 pads saved a track at each stack but left the V7
cut 9 nm from the M7 pad's edge, under the deck's 11 nm (run ``route-u7``).

M9 straps come in pairs, each VDD strap 2.16 um east of its VSS strap, in three
sets. Over the residual columns (x 2.16 to 45 um) and the level columns (x 190.6
to 286 um) the pairs stand 4.32 um apart, so that three or four straps of each
net cross every macro. Between them the pairs stand 10.8 um apart, the coarsest
pitch that the rail drop allows with margin, and the first VSS strap of that
set lies at x 52.9 um, just inside the rows that start east of the residual
macros. A rail end that hangs 7.6 um from its nearest stack dropped 18 mV with
two clock buffers on it (run ``route-u7``). Every M9 strap is a supply pin. The
grid builder cuts core straps over a macro grid that has straps of its own, so
the dense pairs belong to the core grid, and the macro grids only stack them to
the bars. M8 does not join the macros' bars, because the pads of
an M8 strap stacked to a bar would run the bar's whole 16.6 um length on M5 to
M7. M8 straps therefore lie only over rows, each midway between two rails and
narrow enough to clear the stacks of both nets on the rails 0.135 um above and
below it. At 60 nm a strap's ends need 60 nm to the pads, which are 85 nm away,
and one V8 cut at each M9 crossing stays enclosed where a strap ends at the M9
strap's edge. A strap centred on a rail of its own net, as first planned, left
that rail and the two nearest rails of its net without stacks, and the grid
builder stopped.

.. list-table:: Supply grid
   :header-rows: 1

   * - layer
     - shapes
     - width, spacing, pitch
     - cuts to the layer below
   * - M1, M2
     - rails on every row edge, VSS at the core's foot
     - 18 nm, 0.27 um apart
     - V1 along the rail every 36 nm
   * - M3 to M7
     - pads of the stacks only (M3 18 x 38 nm, M4 24 x 84 nm, M5 46 x 60 nm,
       M6 54 x 54 nm, M7 32 x 70 nm)
     - none
     - one cut a level, V2 to V7
   * - M8
     - straps midway between rails, over rows
     - 0.06 um, VDD 5.67 um above VSS, pairs every 11.34 um
     - one V7 cut at each stack, 40 x 188 nm pads
   * - M9
     - straps and supply pins
     - 0.16 um, VDD 2.16 um east of VSS, pairs every 4.32 um over the macro
       columns and 10.8 um between them
     - one V8 cut at each stack and at each M8 strap

The sign-off drop check feeds each net at its M9 pins and takes the kit's
resistances: 1.268 and 0.832 ohm a square on M1 and M2, 17.2 ohm for V1 to V3,
11.8 for V4 and V5, 8.2 for V6 and V7 and 6.3 for V8. Its currents are the
workload's logic power (41 mW, 59 mA a net at 0.7 V over 61,100 um of rail of
each net, 0.97 uA/um on average) and, for each macro, its own power plus the
3 mW of the requirements (5.8 mW, 8.3 mA). The budget is 2% of 0.7 V, 14 mV on
each net.

.. list-table:: Drop estimated before the first run, with the sign-off check's resistances
   :header-rows: 1

   * - part
     - model
     - drop
   * - rail span
     - M1 and M2 rails in parallel, 27.9 ohm/um, fed every 10.8 um at 0.97 uA/um
       (10.9 um where two sets meet)
     - 0.39 mV
   * - stack to a rail
     - V2 to V8 in series, 80.7 ohm, 10.4 uA
     - 0.84 mV
   * - worst macro feed
     - 28 bars, three straps of a net, 84 stacks of 46.3 ohm (V4 to V8) in
       parallel, 8.3 mA, and 0.2 mV along the bars between straps
     - 4.8 mV (0.69%)

Rails under the densest logic draw about three times the mean current, about
3.7 mV. The worst macro, with three straps of a net, bounds the block at about
0.7%, a third of the budget. The sign-off check measured 0.84% (5.85 mV) on VDD
and 0.87% (6.12 mV) on VSS on run ``route-u8``, both at level macros, and
5.9 mV at worst in the logic. The top's bumps and grid add to these figures.

A track counts as taken wherever a grid shape cuts it within a global routing
cell (0.57 um), since the global router then loses it there. Counted so, the
stacks take fewer tracks on every layer than release 1.0's straps did:

.. list-table:: Tracks taken by the grid over the core, counted by global routing cell (``scripts/grid_tracks.py``)
   :header-rows: 1

   * - layer
     - release 1.0 (run ``route-s4d``)
     - M8 and M9 grid, predicted on the first floorplan
     - M8 and M9 grid as routed (run ``route-u8``)
   * - M3
     - 4.4%
     - 1.6%
     - 1.6%
   * - M4
     - 4.3%
     - 3.1%
     - 3.0%
   * - M5
     - 9.0%
     - 5.4%
     - 5.7%
   * - M6
     - 15.8%
     - 7.0%
     - 7.8%
   * - M7
     - 13.5%
     - 3.4%
     - 3.5%

M2 loses 11.7% to the rails on both grids. M8 and M9 carry no signal wire. The
global router, which then finds 4% to 11% more capacity on M5 to M7, puts 20%
more wire on M6, and leaves single gcell edges one track over its adjusted
capacity beside the stack columns (29 on run ``route-u8``, against none on
release 1.0's grid). Detailed routing clears them. Release 1.0's grid, with straps on
M5 (0.12 um at 5.4 um), M6 (0.288 um at 5.4 um) and M7 (0.544 um at 10.8 um)
below 1.6 um straps on M8 and M9, is still built with ``SUPPLY_GRID=mesh``.

Eight-sample level
------------------

``colusa_rc_s8`` is ``colusa_rc`` with S = 8: the same top, RTL, testbench,
clocks, modes, ports, macros, grade and constraints, with the define
``RC_SAMPLES_PER_CYCLE=8`` in its design description. A 32x32 block takes 128
cycles, so the level codes 8 samples a cycle, 8 G samples/s at 1.0 GHz against
the 7.46 G samples/s of 4K60 4:4:4 with five candidates a block. The
testbench's goals read 128 cycles a block and 8 coded samples a cycle.

The testbench fixes the pipeline's latencies at both sizes: the transpose exit
to the first cost beat takes S + 18 cycles, the table's lock 53 cycles, the
sums' tap S + 6 and the lane's word delay 5. At S = 8 the first cost beats of
a run fall exactly on the table bound, so no stage may be added on these paths.
Timing at S = 8 uses placement, sizing, duplicated registers and logic moved
across existing stages only. The RTL at S = 8 needed none of them: both levels
share one RTL, with the define that came in at commit ``7e3cabe``, and the
RTL's repairs since then (commit ``f0e082c``) apply to both. ``make
check-netlist-kept`` holds ``colusa_rc``'s synthesized netlist to the digest of
the repaired RTL's.

Size and outline
~~~~~~~~~~~~~~~~

The S = 8 columns of the size table give the frozen netlist: 176,050 cells and
29,029.1 um2 with the macros, the lanes 135,706 cells and 19,047.7 um2 (77% of
the cells), with 27,152 flops. The outline follows the rules of section
Floorplan, written by ``scripts/outline.py`` into the level's settings.

.. list-table:: Outline of ``colusa_rc_s8`` at 52% starting utilization
   :header-rows: 1

   * - item
     - value
   * - cells, flops at scan size
     - 26,880.7 um2
   * - taps
     - 154.7 um2 (estimated at 0.575% of the L core for the sizing)
   * - macros
     - 12 x 361 um2 = 4,334 um2
   * - core box, snapped to two sites and two rows
     - 348.408 x 232.2 um, from (2.16, 2.16) to (350.568, 234.36)
   * - L core as built
     - 60,675 um2, starting utilization 51.7%
   * - die
     - 352.728 x 236.52 um (83,427 um2), margin 2.16 um
   * - notch corner
     - (178.524, 120.42)
   * - each quarter
     - 174.204 x 116.1 um

The macros keep their places against the west edge and under the notch, and
the M9 straps keep their rules, with 19 pairs at 10.8 um between the macro
columns. The ports keep their edges except ``clk``, which enters on the notch's
west edge at (178.404, 125.392) um, the edge point nearest the clock sinks'
centroid (section Clock tree of the eight-sample level).

The lanes, about 20,000 um2 after placement, no longer fit the south-west
quarter's 20,225 um2 of free rows. The plan was two lanes in the south-west
quarter and the third under the level macros, fed across about 300 um from the
quantizer's output registers. The placer's regions keep every other cell out of
a region, and both ways of drawing the plan missed setup by far: -269.8 ps with
two lanes held south-west, which filled that quarter to 86.4%, and -459.9 ps
with the third lane, the level writes and the cost output held south-east,
whose port buffers then stood outside (runs ``place-s8-r1`` and
``place-s8-r2``). The region plan is therefore refuted, and the level is
placed without regions, as ``colusa_rc`` is. The placer keeps the TS lane in the south-west quarter and
spreads the BDPCM lanes over the north-west and south-east quarters. Setup at
placement is +24.4 ps at SS, and the quantizer reaches every lane with
109.9 ps to spare (run ``place-s8-1``).

.. list-table:: Utilization by quarter after placement (run ``place-s8-1``)
   :header-rows: 1

   * - quarter
     - free rows
     - cells and taps
     - utilization
     - main units
   * - north-west
     - 17,828 um2
     - 11,108 um2
     - 62.3%
     - transpose, quantizer, vertical and horizontal lanes' halves
   * - south-west
     - 20,225 um2
     - 12,974 um2
     - 64.1%
     - TS lane, table, parts of both BDPCM lanes
   * - south-east
     - 15,404 um2
     - 9,518 um2
     - 61.8%
     - level writes, cost output, parts of all three lanes

After layout the level holds 264,827 logic cells on its release layout (run
``rel15-s8``), by class in the table of section Cells after layout, and 27,743
of them (10.5%) are SLVT, the same count by name. The first full pass had
262,349 and 20,935 (8.0%, run ``so-s8-2``). The logic cells stay 5,173 (1.9%)
under 270,000, 1.5 times the planned 180,000 cells, and the cells after
synthesis less buffers and ties, to which sign-off's size check applies that
ceiling, are 178,628.

Clock tree of the eight-sample level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk`` has 27,014 sinks at S = 8 against 17,729 at S = 4, on a box 1.23 times
larger each way. The insertion limit stays at 350 ps and the skew limit at
80 ps over every register and macro clock pin. The budget comes from release
1.2's routed tree taken apart by segment (``make report-clock-segments``).

.. list-table:: Insertion by segment at SS, latest sink (ps)
   :header-rows: 1

   * - tree
     - entry wire
     - trunk
     - gates
     - leaves
     - insertion
   * - release 1.2, routed
     - 4.5
     - 296.8
     - 25.4
     - 0.0
     - 326.6
   * - S = 8, ``clk`` on the west edge, tree stage
     - 4.8
     - 328.6
     - 0.0
     - 51.9
     - 385.3
   * - S = 8, ``clk`` at the notch corner, tree stage
     - 16.6
     - 285.5
     - 0.0
     - 55.7
     - 357.7

Each trunk level costs 24 to 38 ps of cell delay and 1 to 14 ps of wire, so the
number of levels sets the insertion, and the gates and leaves stay as at S = 4.
From the west edge the far sinks take two more trunk levels. Entering at the
notch corner, 39 um from the sinks' centroid, the far branches lose a level.
Larger trunk drivers (a load aim of 30 ps instead of 42 ps) made the tree 6 ps
later, as at S = 4 (run ``tree-s8-1``). The latest sink is an upper level
macro, whose clock pin lies 23 um from the nearest row. On the level's own
placement the 30 ps aim also gives the ``clk`` and ``pclk`` ports a buffer
each, and the tree came 21.5 ps later with 21.8 ps more skew (run
``tree-s8-2``), so the aim stays at 42 ps.

On the level's own placement with ``clk`` at the notch corner, the tree stage
reads 350.0 ps and 31.6 ps of skew on estimates. The routed tree of the
release layout has 349.2 ps of insertion and 59.8 ps of skew at SS, 214.0 ps
and 38.7 ps at FF (run ``rel15-s8``; the first full pass had 339.8 and
37.7 ps).

The tree's cells stay of the first threshold, its trunks on M5 and M6 (0.8% of
the trunk wire below M5), and its worst clock-path slew is 53.0 ps at SS (run
``rel15-s8``). The ECO stage found one clock load over the 60 ps limit, the
input of a leaf buffer of the TS lane's deskew
(``clkbuf_leaf_0_u_lane_ts_u_deskew__1051_``). It moved that buffer halfway
between its driver and its two registers and made it a BUFx5, and it split no
clock net (run ``rel15-s8``).

Setup of the eight-sample level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The leakage stage moves a cell to a higher threshold only where every path
through it keeps 22 ps at every corner, so a group whose worst path had more
than that after the ECO stage ends near 22 ps. A group below 22 ps keeps its
figure, and its worst path is what limits it. The table gives the project's
setup report at SS with aging on the layout of run ``reset-hold-s8-1``, in
which the flow's constraints no longer ask for hold on the resets.

.. list-table:: Setup by group at S = 8 (ps, SS with aging, run ``reset-hold-s8-1``)
   :header-rows: 1

   * - group
     - ECO stage
     - final
     - what limits it
   * - register to register, BDPCM recurrence
     - 16.5
     - 17.4
     - logic depth of a BDPCM unit's bit count, ``stage3_along`` to
       ``stage4_bits``: 21 cells in a 10 x 36 um patch, no long wire
   * - quantizer to lanes
     - 79.8
     - 22.0
     - the leakage stage's floor
   * - input to register
     - 71.7
     - 31.4
     - the leakage stage's floor; the 500 ps bound on ``rst_n`` starts at
       the clock's mean arrival, about 325 ps
   * - register to output
     - 173.7
     - 63.0
     - the leakage stage's floor (``scan_out`` from the transpose)
   * - into and out of the SRAMs (est.)
     - 155.5, 222.2
     - 155.0, 222.0
     - kept from the leakage stage by rule

The first full pass had two more causes. The reset synchronizer's first stage
carried a 34.5 ps hold buffer on its D and another on its SI, which the flow's
constraints asked for and no sign-off mode does, and ``rst_n`` set the level's
worst slack (+14.4 ps at sign-off, run ``so-s8-2``). With the resets' hold left
out of the flow's constraints the reset path reads 71.7 ps at the ECO stage and
global routing reads +25.5 ps after repair instead of +2.5 ps. Its worst
register path then was the horizontal BDPCM lane's table select (``turn``),
which reaches the whole width of the half multiplexer through five levels of
buffers and inverters, 140 ps from the register to the first gate, and whose
buffers crossed the south half's congested band.

Global routing leaves 80 gcell edges one track over, 72 of them on M6, at x
140 to 185 um and y 45 to 70 um in the south half. They sit in the gcells
just east of the M9 strap pairs at x = 158.74, 169.54 and 180.34 um, whose
stacks down to every rail take M6 tracks (capacities of 15 to 25 tracks
against 22 to 24 elsewhere in that band), where the traffic between the TS
lane and table in the south-west and the lanes' parts and level writes in the
south-east crosses. Detailed routing clears every edge, and no worst path of a
group runs through the band in the final layout.

The next steps, none of them taken, would be these. The BDPCM bit count could
move logic from the third stage into the fourth, which keeps the latencies.
The ``turn`` select could be a register copy for each half, a duplicated
register that the timing rules of this level allow. A partial placement
blockage over those strap columns would spread the crossing traffic. Sign-off
setup must stay at +10 ps or more at SS.

Power and drop of the eight-sample level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the workload at TT the level takes 140.6 mW, 69.9 mW of it in the macros
(estimate) and 70.7 mW in the logic, 1.7 times ``colusa_rc``'s 40.7 mW on a
die 1.5 times larger (runs ``rel15-s8`` and ``rel15-rc``). The same M8 and M9
grid feeds it, and sign-off's drop check reads 0.93% on VDD and 0.87% on VSS,
against 2% (run ``rel15-s8``). Run ``so-s8-1`` read 0.83% on VDD.
