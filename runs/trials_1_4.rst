Trial layouts of the repaired RTL (runs trial-rc, trial-rc8, trial-s8, fs-s8)
=============================================================================

The RTL repairs of commit ``f0e082c`` (configuration at power-up, a parked
first beat's configuration, ``ctx_ready`` between words) change the
synthesized netlist of both levels. Each level was laid out from it on the release 1.3 flow
before the release runs, with ``make layout`` in clean clones: ``colusa_rc`` at
4 threads (``trial-rc``) and 8 threads (``trial-rc8``), whose stage reports are
identical, and ``colusa_rc_s8`` at 6 threads (``trial-s8``). Three stages
failed or missed a target, and each was mended in the flow before the release
runs. Stages after the mended one were run again on the same databases.

Leakage stage at S = 8
----------------------

The layout reached the leakage stage at +21.6 ps, under the stage's 22 ps
floor, and the stage stopped:

.. code-block:: text

   timing              before     after
     slow setup      21.6      21.1 ps
   misses 18
     u_lane_hor.u_sums._13958_ moved with 21.953110 ps of setup slack
     ...
     setup at slow 21.1370 ps, under 21.6071 ps

Cells taken back for slew after the last settling load their drivers again,
and nothing settled the paths once more. The worst path lost 0.47 ps through
stages whose own loads did not change (no master changed on any net that a
path cell drives), because the timer carries the worst slew of any input to a
cell's output, so a slower side input slows the path. The stage now settles
again after the limit take-backs, and a low endpoint's path sends back the
moved cells on the nets of its cells' other inputs too. Run again on the same
ECO database the stage passed, setup +21.6 to +21.8 ps, one cell taken back
after the limits, SLVT share 14.7% to 8.6%.

ECO stage at S = 4
------------------

Two trunk loads of the ``u_table`` context gate (``clknet_0_u_table__01169_``,
driven by a BUFx24, the largest size) read 54 to 60 ps on the routed layout,
so the ECO stage split the net. The split put the gate's whole subtree a
BUFx24 later, and the setup repair that follows a split ran only where the
estimates read negative:

.. code-block:: text

   before   slow setup     19.3 ps  hold     27.1 ps
            clock loads over 54.0 ps: 2, over the 60.0 ps limit: 0
   changes  cells inserted 1 (BUFx24_ASAP7_75t_L), nets rerouted 2
   after    slow setup     -4.6 ps  hold     27.1 ps
   misses remain: setup slow

The estimates after the split read +11.8 ps. A first mend repaired setup after
any split to the routed margin plus the estimates' optimism on the layout
before the split (14.7 ps): setup came to +23.1 ps, but the repair changed
847 cells, resized 6,078 and routed 17,470 nets again. The stage now splits a
net only where its loads stay over the 60 ps limit at the largest size, and
still sizes up the drivers of loads over 54 ps. On the layout of the next
section it changed nothing, with setup +19.7 ps and two loads between 54 and
60 ps.

Clock port at both levels
-------------------------

At both levels the wire from ``clk`` to the tree's root buffer read just over
the tree stage's 42 ps aim, so the stage gave the port a buffer of its own,
which put a BUFx4 level (38 ps) in front of every sink:

.. list-table:: ``clk`` insertion at SS, flow figures (ps)
   :header-rows: 1

   * - stage
     - S = 4, port buffer
     - S = 4, root moved
     - S = 8, port buffer
     - S = 8, root moved
   * - tree
     - 369.3
     - 341.3
     - 367.2
     - 346.3
   * - routed and extracted
     - 358.6
     - 328.5 (final)
     - 356.9
     - 340.2

Against the 350 ps target the port buffer missed at both levels. The tree
stage now moves the port's single load toward the port, a tenth of the
distance at a time, until its input reads the aim, and gives the port a
buffer only where that fails. ``clkbuf_0_clk`` moved 3.8 um at S = 4 and
3.5 um at S = 8, with its input at 39.2 and 39.1 ps.

Function checks at S = 8 (run fs-s8)
------------------------------------

``make function-signoff DESIGN=colusa_rc_s8 THREADS=4`` on the repaired RTL
with the new tests passed lock, design, bench and coverage, and failed the
mutant check's first draw:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1306 s
         survivor 2 (all): rtl/rc_table.sv:345: bit 6 of a constant inverted in 'if (reset) begin' ...
         survivor 8 (all): rtl/rc_lvl_buf.sv:368: u_lvl_buf.started[1] stuck at 1 ...
         survivor 15 (all): rtl/rc_decision_pipe.sv:26: bit 2 of a constant inverted in 'active <= '0;' ...
         survivor 25 (all): ... u_lane_ts.u_deskew.g_line[3].g_delay.entry (Yosys's $memwr_v2, pin DATA, bit 7 of 24)
         survivor 27 (all): ... u_lane_ts.u_deskew.pair_value (Yosys's $memwr_v2, pin DATA, bit 9 of 12)

The draw moved with the RTL. Mutants 25 and 27 are new: the reset value of
an entry of the TS lane's deskew line, whose descriptor the sums mask by the
entry's valid, and the reset value of the pair register, which is always
loaded before a word takes it. Mutant 15 opens stages of a decision pipe that
load only reset values, 2 is the table builder's exponent reset that ``make
check-mutant-proof`` proves equivalent, and 8 is covered by the lane and win
order proofs. No input at the ports reaches any of them, and the command's
own proofs of 15, 25 and 27 ended at their 20 s limit without an answer. With
25 of 30 against 26 the item stands in ``signoff/pending``. At S = 4 the
draws passed, 28 of 30 (survivors 1 and 5) and 19 of 20 (98).
