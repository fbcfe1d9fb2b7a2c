Integration notes
=================

Colusa-RC is delivered as one hardened block for the encoder's top level, at
two levels built from the same RTL: ``colusa_rc`` codes 4 samples a cycle and
``colusa_rc_s8`` codes 8 (:doc:`plan`, Eight-sample level). Release 1.5 holds
both, built from commit ``61050f9``, ``colusa_rc`` by run ``rel15-rc`` and
``colusa_rc_s8`` by run ``rel15-s8``, and each figure below names the run that
made it. ``colusa_rc`` is signed off, and ``colusa_rc_s8`` is not (section Not
signed off). These notes give
what the top needs beyond the ports and registers of :doc:`interface`, which
both levels share.

The two levels have the same ports, clocks, resets, macros, grade and
constraints. They differ in outline, in the place of ``clk``, in the number of
supply pins, in clock latency, in the length of the scan chains and in power.
Both levels' views name the cell ``colusa_rc`` and carry the same file names,
each level in its own folder, so a top takes the views of one level.

Outline
-------

The die of each level is an L, a 1.5:1 box whose north-east quarter is left to
the entropy coder. Each outline was fixed at the level's frozen netlist and is
not derived again when the netlist changes (:doc:`plan`, Floorplan).

.. list-table::
   :header-rows: 1

   * - item
     - ``colusa_rc``
     - ``colusa_rc_s8``
   * - die box
     - 288.036 x 193.32 um (55,683 um2)
     - 352.728 x 236.52 um (83,427 um2)
   * - die polygon (um)
     - (0, 0), (288.036, 0), (288.036, 98.82), (146.178, 98.82),
       (146.178, 193.32), (0, 193.32)
     - (0, 0), (352.728, 0), (352.728, 120.42), (178.524, 120.42),
       (178.524, 236.52), (0, 236.52)
   * - area of the L
     - 42,277 um2
     - 63,202 um2
   * - notch corner
     - (146.178, 98.82) um
     - (178.524, 120.42) um
   * - notch, from the notch corner to the die box's north-east corner
     - 141.858 x 94.5 um (13,406 um2)
     - 174.204 x 116.1 um (20,225 um2)
   * - core, the L inside a margin of 2.16 um
     - box (2.16, 2.16) to (285.876, 191.16) um
     - box (2.16, 2.16) to (350.568, 234.36) um

The LEF abstract describes the L. Its obstructions cover the L's two
rectangles on every layer and stop short of the notch, and the pins on the
notch's edges are open to the notch, so the entropy coder may place cells and
route up to the notch's edges.

Pins
----

Signal pins reach 0.24 um into the die from its edge. Both levels have the same
510 signal pins, on the same edges and layers except ``clk``. The ``res_*``,
APB, reset and scan pins sit on the west edge on M4, and ``pclk`` on M6. The
context port lies on the notch's west edge on M4 and the level port on the
notch's floor on M5. The cost port leaves on the south edge under the
south-east quarter on M5. ``clk`` is on M6, on the west edge in ``colusa_rc``
and on the notch's west edge in ``colusa_rc_s8`` (section Clocks). The
positions along the edges follow each level's outline, so each level has a pin
table of its own.

Each table is written from its level's final DEF by ``make pin-table``. The
final DEFs of runs ``rel15-rc`` and ``rel15-s8`` place every pin as release
1.4's did, from which both tables were last written, so no pin has moved since
release 1.2 and the first full pass of ``colusa_rc_s8``.
``make check-abstract`` builds the table again from the pins of the LEF
abstract and fails where a row or the outline differs from the one included
here, where a pin of the abstract differs from the DEF in direction, layer or
shape, or where ``clk`` is not on the edge that the level's outline settings
name. It passed on run ``rel15-s8``'s abstract with ``clk`` on the notch's west
edge.

Pins of ``colusa_rc``
~~~~~~~~~~~~~~~~~~~~~

.. include:: pins.rst

Pins of ``colusa_rc_s8``
~~~~~~~~~~~~~~~~~~~~~~~~

.. include:: pins_s8.rst

Supply
------

The block uses M1 to M7 for signals, M5 and M6 for its clock trunks, and M8 and
M9 for its supply grid. On M3 to M7 the grid has only the pads of its via
stacks, and M8 carries 60 nm straps over the rows. The supply pins are the M9
straps of VDD and VSS, 0.16 um wide, each running from the core's south edge to
its north edge, or to the notch's floor east of the notch corner. Each VDD
strap lies 2.16 um east of a VSS strap, and the pairs stand in three sets
(:doc:`plan`, Supply grid).

.. list-table:: M9 supply pins by the centre of the VSS strap (x in um)
   :header-rows: 1

   * - set
     - ``colusa_rc``
     - ``colusa_rc_s8``
   * - over the residual macros' columns, pairs 4.32 um apart
     - 10 pairs, 3.16 to 42.04
     - 10 pairs, 3.16 to 42.04
   * - between the macro columns, pairs 10.8 um apart
     - 13 pairs, 52.9 to 182.5
     - 19 pairs, 52.9 to 247.3
   * - over the level macros' columns, pairs 4.32 um apart
     - 22 pairs, 190.648 to 281.368
     - 22 pairs, 255.016 to 345.736
   * - pins of each net
     - 45
     - 51

The top routes nothing over the block on M1 to M9, and joins its own supply to
every one of the block's M9 straps from the layer above.

Power and drop
--------------

Sign-off's power check runs the testbench's workload at TT, and its drop check
feeds each net at the block's M9 pins from an ideal supply. The macros' share
is an estimate, their typical view's power on the workload plus 3 mW for each
macro (:doc:`plan`, Supply grid), and so is every figure that includes it.
The drop of the top's bumps and grid adds to the block's.

.. list-table:: Power on the workload at TT and static IR drop, from sign-off
   :header-rows: 1

   * - figure
     - ``colusa_rc`` (run ``rel15-rc``)
     - ``colusa_rc_s8`` (run ``rel15-s8``)
   * - power of the block
     - 110.7 mW
     - 140.6 mW
   * - of which macros (est.)
     - 70.0 mW
     - 69.9 mW
   * - of which logic
     - 40.7 mW
     - 70.7 mW
   * - internal, switching, leakage, the macros' typical view included
     - 56.8, 16.1, 1.73 mW
     - 74.9, 27.6, 2.06 mW
   * - clock tree
     - 9.6 mW
     - 15.4 mW
   * - static IR drop on VDD
     - 0.84% (5.85 mV), at a level macro
     - 0.93% (6.49 mV), at a leaf buffer of the ``clk`` tree
   * - static IR drop on VSS
     - 0.87% (6.12 mV), at a level macro
     - 0.87% (6.11 mV), at a level macro
   * - worst drop in the logic, VDD and VSS
     - 4.64 mV, 5.30 mV
     - 6.49 mV, 5.78 mV

The power figures are those of sign-off's reports. The drop figures of both levels are those of the drop
check's logs, and the logic's worst drop is read from its voltage tables. The
activity comes from a simulation without cell delays, so glitch power is left
out.

Clocks
------

``clk`` (1.0 ns) and ``pclk`` (10 ns) are asynchronous to each other. Port
budgets count from the mean clock arrival at the block's registers, not from
the clock pin.

.. list-table:: Clock pins, each 0.24 x 0.032 um on M6 (centres in um, loads of the timing views of runs ``rel15-rc`` and ``rel15-s8``)
   :header-rows: 1

   * - pin
     - ``colusa_rc``
     - ``colusa_rc_s8``
   * - ``clk``
     - west edge, (0.120, 92.176)
     - notch's west edge, (178.404, 125.392)
   * - ``pclk``
     - west edge, (0.120, 95.184)
     - west edge, (0.120, 116.752)
   * - load at ``clk``, slow to fast view
     - 7.1 to 7.6 fF
     - 8.3 to 8.8 fF
   * - load at ``pclk``, slow to fast view
     - 4.6 to 5.0 fF
     - 6.4 to 6.8 fF

The top routes both clocks of ``colusa_rc`` to the west edge. In
``colusa_rc_s8``, ``clk`` enters at the notch's inner corner, 4.97 um north of
the notch's floor and south of the context port, the edge point nearest the
clock sinks (:doc:`plan`, Clock tree of the eight-sample level). The top
routes nothing over the block, so its ``clk`` wire to this level runs through
the notch, and the entropy coder's floorplan must keep a way open to the pin
on M6. ``pclk`` stays on the west edge.

The timing views carry the block's own tree as clock tree paths
(``max_clock_tree_path`` and ``min_clock_tree_path`` on ``clk`` and ``pclk``)
and count it into every arc. The table gives the latest and the earliest path
from the clock pin to a register for the rising edge at each corner, over the
tables' range of slew at the clock pin. That range runs from 0 ps to 80 ps at
``colusa_rc``'s clock pins and to 79 to 80 ps at ``colusa_rc_s8``'s. The
falling edge's tables read up to 21 ps later.

.. list-table:: Clock latency in the timing views, rising edge, from the lowest to the highest slew at the pin (ps)
   :header-rows: 1

   * - clock, view
     - ``colusa_rc`` latest (run ``rel15-rc``)
     - ``colusa_rc`` earliest
     - ``colusa_rc_s8`` latest (run ``rel15-s8``)
     - ``colusa_rc_s8`` earliest
   * - ``clk``, slow
     - 312 to 328
     - 218 to 232
     - 329 to 344
     - 222 to 235
   * - ``clk``, typical
     - 239 to 251
     - 167 to 177
     - 249 to 261
     - 172 to 181
   * - ``clk``, fast
     - 200 to 208
     - 136 to 144
     - 206 to 213
     - 139 to 146
   * - ``pclk``, slow
     - 70 to 92
     - 54 to 73
     - 70 to 90
     - 54 to 72
   * - ``pclk``, typical
     - 55 to 72
     - 42 to 57
     - 54 to 70
     - 42 to 56
   * - ``pclk``, fast
     - 46 to 59
     - 35 to 46
     - 46 to 58
     - 36 to 46

The top balances its tree to the block's clock pins with these latencies. Its
tree must reach a block's ``clk`` pin earlier than its own registers that
exchange data with the block, by the block's latency at the corner and slew at
which the top builds its tree, so that the registers on both sides see the same
edge. The same holds for ``pclk`` and the APB side's registers. OpenROAD's tree
builder, run with ``-insertion_delay``, takes this figure from the loaded view
itself: the latest path at zero slew, the mean of the rising and the falling
edge, which is 321 ps for ``colusa_rc`` and 334 ps for ``colusa_rc_s8`` in the
slow view. A tree builder that does not read the views must be given the
figure as the pin's insertion delay. The arcs of the views already count the
block's tree, so the top's timer needs no clock latency on the block's pins.
The earliest and latest paths differ by the block's own skew and by the grade's
early and late derates, so their spread is not skew that the top can balance
away.

Every Liberty already carries the grade: its delay tables are the timer's
figures with the long-life derates at its own corner. A top that sources
``long_life.tcl`` must exempt the block's arcs from it, with ``set_timing_derate
-cell_delay -late 1.0`` and ``-early 1.0`` on ``[get_lib_cells
*/colusa_rc]``, or the derates count twice.

``make check-liberty`` compares each corner's view with the timer at that
corner. It reads the setup, hold and both clock-to-output tables of
``res_data[0]`` and ``lvl_data[0]`` at their first and middle points, holds
each figure to 2 ps of the timer with the grade, and fails a figure that lies
within 2 ps of the timer without derates, which would show a view or a grade
script without the derates. The setup arc is an independent comparison. The
clock-to-output tables are written from the timer's derated delays, because the
timing model leaves the derates off its delay arcs, so those rows show that the
rewrite took effect. The table gives one arc of each kind. On run
``rel15-rc``'s and run ``rel15-s8``'s views the check passed at all three
corners.

.. list-table:: Slow Liberty against the timer at SS with the grade (ps)
   :header-rows: 1

   * - arc
     - Liberty
     - timer with the grade
     - timer without derates
   * - ``colusa_rc`` (run ``rel15-rc``), ``res_data[0]`` setup to ``clk``,
       rise, clock and data edges of 0 ps
     - -43.16
     - -43.16
     - -70.08
   * - ``colusa_rc_s8`` (run ``rel15-s8``), the same arc
     - -12.47
     - -12.47
     - -45.14
   * - ``colusa_rc`` (run ``rel15-rc``), ``clk`` to ``lvl_data[0]``, rise,
       clock edge of 0 ps, at the table's least load, 2.73 fF
     - 477.75
     - 477.75
     - 431.39
   * - ``colusa_rc_s8`` (run ``rel15-s8``), the same arc at the table's least
       load, 3.46 fF
     - 496.25
     - 496.25
     - 448.16

The timing model keeps no exception that has ``-through`` or ``-to``, so the
clock-crossing bounds between ``clk`` and ``pclk`` are not in it, and a port
path that crosses the clocks is timed tighter in the model than in the block.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each
may be asserted asynchronously, alone or with the other, and must be held low
for at least four rising edges of its own clock with that clock running. The
reset takes effect at the fourth rising edge after the input falls, and every
output is known from that edge on (:doc:`plan`, Resets).

At power-up the two resets must overlap: ``presetn`` must fall at least one
``clk`` period before ``rst_n`` rises, and ``rst_n`` at least five ``clk``
periods before ``presetn`` rises. Driving both from one power-on reset meets
this. Without the overlap the block may take a configuration word or a block
count from the other domain's power-up state.

Test
----

``scan_en`` and ``scan_mode`` are both 0 in function. In test, ``scan_mode`` =
1 takes the resets straight from ``rst_n`` and ``presetn``, and ``scan_en`` = 1
shifts eight chains at 100 MHz. Every scan flop has an inverting output, so a
chain of an odd number of flops delivers its data inverted at ``scan_out``.

.. list-table:: Scan chains (scan stage of runs ``rel15-rc`` and ``rel15-s8``)
   :header-rows: 1

   * - chain
     - clock
     - ``colusa_rc``
     - ``colusa_rc_s8``
   * - 0 to 2
     - ``clk``
     - 2,539 flops each, inverted
     - 3,865 flops each, inverted
   * - 3 to 5
     - ``clk``
     - 2,539 flops each, inverted
     - 3,866 flops each
   * - 6
     - ``clk``
     - 2,540 flops
     - 3,866 flops
   * - 7
     - ``pclk``
     - 139 flops, inverted
     - 139 flops, inverted

The synchronizers' stages stay out of the chains (23 flops in each level).
The scan shift check flushed every chain of both release 1.5 layouts (runs
``rel15-rc`` and ``rel15-s8``) with the lengths and inversions shown.

Test environment
----------------

The block's budgets in the ``shift`` mode assume the test environment below.
Each figure is an assumption of the integration, not a measurement, and the
top must be checked against it. The tester runs a cycle of 10 ns. It drives
``scan_in``, ``scan_en``, ``rst_n`` and ``presetn`` at the start of the cycle,
raises both shift clocks 5.0 ns into it, and strobes ``scan_out`` at 4.0 ns.
The top connects the tester's pins to the block's ports through its pads and
scan routing with no register between, and in test it drives ``clk`` and
``pclk`` of every block from the tester's clock pins.

.. list-table::
   :header-rows: 1

   * - item
     - least
     - most
   * - tester's drive and strobe against its clock pin
     - -0.5 ns
     - +0.5 ns
   * - shift clock from the tester's pin to the block's registers (pad, the
       top's tree, the block's own tree)
     - 1.0 ns
     - 2.0 ns
   * - input pad
     - 0.3 ns
     - 0.8 ns
   * - output pad into the tester's load
     - 0.8 ns
     - 2.0 ns
   * - the top's scan routing between a pad and the block's pin, each way
     - 0.2 ns
     - 0.7 ns

With these, the block sees its tester inputs change from 3.0 to 6.0 ns after
the mean clock arrival at its registers, and must deliver ``scan_out`` within
3.8 ns of that arrival (:doc:`plan`, Timing budgets). The functional ports face
the neighbouring blocks, whose registers shift on the same clocks, so they keep
their function budgets in test. A top that registers the scan ports,
compresses the chains, or moves the drive or the strobe must derive the
budgets again.

SRAM macros
-----------

The twelve ``fakeram7_128x64`` macros come from the kit with a LEF, a typical
Liberty view and a behavioural model, and no layout. The block's GDS therefore
holds each of them as an empty reference, and the chip's GDS merge must supply
the macro's layout under the same cell name. Every timing figure that involves
a macro pin rests on the typical view, derated by 1.166 late and 0.90 early at
every corner, and is an estimate: paths into and out of the macros, hold at FF
on macro pins, and the macros' share of the power (section Power and drop).
Their clock pins are on the tree like the registers' and count in its skew.

Views
-----

``make handoff`` builds every view from the final database into
``build/colusa_rc/handoff``, and ``make handoff DESIGN=colusa_rc_s8`` into
``build/colusa_rc_s8/handoff``. Each removes any other file from its folder.
Nothing of it is committed. The timing views and the parasitics are given for
each corner that sign-off times, named by the corner's role. Sets of releases
before 1.4 lack ``long_life_routing.tcl``, and those of release 1.2 also the
DEF, the typical view and the SPEF of each corner.

.. list-table::
   :header-rows: 1

   * - role
     - corner of the kit's Liberty
   * - slow
     - SS, 0.63 V, 100 C
   * - typical
     - TT, 0.70 V, 25 C
   * - fast
     - FF, 0.77 V, 0 C

.. list-table:: Views of either level
   :header-rows: 1

   * - file
     - contents
   * - ``colusa_rc.gds``
     - the layout, the macros as empty references
   * - ``colusa_rc.lef``
     - the abstract of the L
   * - ``colusa_rc.def``
     - the final layout with its pins, wires, fill and taps
   * - ``colusa_rc.v``
     - the netlist, with the taps, fill and decap
   * - ``colusa_rc_slow.spef``, ``colusa_rc_typical.spef``,
       ``colusa_rc_fast.spef``
     - the parasitics of the final layout at each corner
   * - ``colusa_rc_func.sdc``, ``colusa_rc_shift.sdc``
     - the constraints of each mode as timed behind the tree
   * - ``colusa_rc_slow.lib``, ``colusa_rc_typical.lib``,
       ``colusa_rc_fast.lib``
     - timing views at each corner with the grade's derates
   * - ``long_life.tcl``
     - the grade's derates and transition limits
   * - ``long_life_routing.tcl``
     - the grade's clock routing layers

The grade (:doc:`plan`, Grade) is handed over as the block's own two scripts,
unchanged. The first one holds constraints and the second a setting of the
router, which every layout stage of the block sources. A top that applies the
grade must therefore source ``long_life.tcl`` with its constraints and
``long_life_routing.tcl`` in each of its layout stages, or nothing holds its
clock nets into the block to the grade's layers.

Each timing view is written in a session that reads its own corner's
libraries alone, because with several corners read the timing model takes the
clock-to-output times of another corner.

The kit has one set of extraction rules with a single RC model, and sign-off
times every corner on one extraction. The final stage extracts the layout once,
with sign-off's extractor, the kit's rules and its via resistances, so the three
SPEF files are that extraction under each corner's name, with the same content.
They are the parasitics that sign-off times. On runs ``rel15-rc`` and
``rel15-s8`` the final stage's SPEF and sign-off's parasitics differ only in
their ``*DATE`` line.

.. list-table:: Total wire capacitance of the two extractions, sum of the ``*D_NET`` totals
   :header-rows: 1

   * - extraction
     - ``colusa_rc`` (run ``rel15-rc``)
     - ``colusa_rc_s8`` (run ``rel15-s8``)
   * - final stage, the hand-off SPEF
     - 153.6 pF over 158,462 nets
     - 295.6 pF over 275,606 nets
   * - sign-off, its parasitics at SS, TT and FF
     - 153.6 pF over 158,462 nets
     - 295.6 pF over 275,606 nets

``make check-handoff`` runs three checks on the set:

.. list-table::
   :header-rows: 1

   * - target
     - fails where
   * - ``make check-views``
     - a file of the set is missing, empty or not of its kind (by its header),
       the folder holds any other file, two timing views have the same voltage
       and temperature, the extraction rules hold more than one RC model, the
       SPEF files of the corners differ, or the grade scripts lack one of the
       grade's rules. The check reads both scripts and asks for late derates
       above 1 and early derates below 1 on cells and nets, a transition limit
       on the design and one on clock paths, and clock routing layers M5-M6.
       A script with a command that the check does not read fails too. It
       reads the folder as it stands and builds nothing.
   * - ``make check-abstract``
     - a shape of the abstract lies in the notch or outside the die box, a
       notch pin is covered, a pin differs from the DEF, ``clk`` is off its
       level's edge, or the pin table of these notes differs from the abstract
   * - ``make check-liberty``
     - a corner's Liberty differs from the timer with the grade by more than
       2 ps, or lies within 2 ps of the timer without derates

``make handoff`` itself runs the set check, and the abstract check without the
pin table. Each check is seen to fail on its bad inputs in ``make check-
scripts-fail``, the set check also on a set whose grade is ``long_life.tcl``
alone. On the sets of runs ``rel15-rc`` and ``rel15-s8`` all three checks
passed.

Not signed off
--------------

``signoff/pending`` holds one row of ``colusa_rc_s8``,
``colusa_rc_s8:mutants:all``. The first mutant draw catches 25 of 30 mutants
against the 26 it needs, since the RTL repairs moved the draw. Of the five
survivors, 2, 25 and 27 are reset values that ``make check-mutant-proof``
proves equivalent to the design. Mutant 8 changes the level buffer only for a
win before the winner's first word, which the win order proof and the early-win
check show never comes. Mutant 15 sets a decision stage valid at reset. The
own stage valid check catches it, but the bench cannot carry that check on
sign-off's flat mutated netlist, and its proof on the vertical lane ended
without an answer after 900 s. The hand-off of release 1.5 leaves these limits
open at both levels:

- Every figure that involves a macro pin, and the macros' share of the power
  and the drop, rests on the SRAM's typical-only view and is an estimate
  (section SRAM macros).
- The timing views carry no clock-crossing exception, so a port path that
  crosses the clocks is timed tighter at the top than in the block.
- The shift budgets hold only in the test environment assumed above, which no
  top has yet confirmed.

``colusa_rc_s8`` is not signed off at release 1.5. Run ``rel15-s8`` ended in
SIGNOFF OPEN with 28 checks passed and the mutant check open on its pending
row: the first draw caught 25 of 30 (83.3% against 85%, survivors 2, 8, 15, 25
and 27), and the control draw 18 of 20. The electrical check passed, with the
worst transition at SS 88.11 ps at ``hold154909/Y``. The three faults were
caught. The record check did not apply, because the run wrote its 17 figures
as new rows instead of comparing them. Every own check of the level passed.
Its ``clk`` pin lies in the notch, where no top has yet shown a clock route
through the entropy coder's floorplan.

``colusa_rc`` is signed off again at release 1.5 by run ``rel15-rc``, which
ended in SIGNOFF PASS with 29 checks passed and its four faults caught. The
record check did not apply, because the run wrote its 16 figures as new rows
instead of comparing them with release 1.4's. Every own check of the level passed.
