Clock insertion, the RTL loop and the scan_mode nets
====================================================

Three faults of run ``route-s4`` were mended here: the clock insertion delay
of 360.2 ps over its 350 ps limit, the sign-off rtl check's loops in the BDPCM
decision units, and, found on the way, one slow net behind ``scan_mode``. Two
routed runs came of it, ``route-s4b`` and ``route-s4c``; each took the flow
from synthesis to the GDS and views in one ``make layout`` at 8 threads.

Clock tree trials
-----------------

The tree of ``route-s4`` had 9 to 11 cells from the clock pin to a register:
two trunk buffers from the west edge to the middle of the L, three or four
levels down to the 273 clock gates of the RTL, all ICGx2, and two buffer
levels below each gate, which drives 62 registers on average. Its skew was
36 ps against a limit of 80, so the tree's depth, not its balance, set the
insertion delay.

Each trial rebuilt the tree alone on the scan-stitched placement of
``route-s4`` and read insertion and skew at SS on placement estimates (these
read 372 ps where the routed layout read 360).

.. list-table:: Tree trials, ``clk`` at SS, placement estimates
   :header-rows: 1

   * - trial
     - insertion (ps)
     - skew (ps)
     - path depth
   * - the tree of ``route-s4``
     - 371.5
     - 24.7
     - 8 to 11
   * - non-default rule on every level
     - 371.5
     - 24.7
     - 8 to 11
   * - clock gates copied near their registers
     - 356.6
     - 22.8
     - 8 to 11
   * - copies, BUFx24 at the root and in the trunk
     - 371.3
     - 31.9
     - 7 to 9
   * - copies, clusters of up to 64 sinks within 60 um
     - 380.5
     - 22.4
     - 9 to 12
   * - copies, buffers up to 100 um apart
     - 366.2
     - 25.9
     - 8 to 11
   * - ICGx3 to ICGx5 allowed, no copies
     - 367.9
     - 31.1
     - 8 to 10
   * - ICGx3 to ICGx5 allowed, copies
     - 340.3
     - 23.8
     - 7 to 9

The non-default rule changes nothing on estimates, which do not read it.
Copies of the gates, sized up to ICGx5, let most gates drive their registers
directly: about 1,100 gates after the tree, most paths a level shorter. The
last row was taken into the flow (commit ``68e6942``).

RTL loop
--------

The stage-4 decision bits of each BDPCM unit are written in an
``always_comb`` at an index that depends on the direction, with no default.
Each bit is written exactly once, so the function was sound and synthesis and
the equivalence check agreed, but a reader of the RTL builds a feedback through ``bits``
from the indexed writes: a structural check of the elaborated RTL found two
loops in each BDPCM unit, and the sign-off rtl check could not pair the 208
registers behind them. A default of zero ahead of the writes (commit
``e91660d``) removes the loops, and the bench's 16 items still pass. This was
the last RTL change that the sign-off runs called for; the RTL freeze moves to
that commit.

Run ``route-s4b``
-----------------

Commit ``6a59c7c``: the RTL fix and the copied gates. Flow figures on
extracted parasitics: setup +8.9 ps at SS, hold +12.3 ps at FF, ``clk``
insertion 341.3 ps and skew 47.8 ps at SS, 155,200 cells of 20,759 um2, no
overflow. A whole sign-off run (``--record``) passed 26 checks, rtl among
them, and failed electrical:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 3 pins over; worst load_slew92086/A 0.2224 ns (at most 0.09),
              u_regs._0592_/B1 0.2206 ns (at most 0.09)
         (the same pins in shift and at TT and FF)

The net is driven by an INVx1 on the buffered ``scan_mode`` input and runs
85 um to its two loads. The flow's constraints hold ``scan_mode`` at 0, and
the repair left the nets behind that constant alone, while sign-off judges
them in both modes. The flow now repairs slew, load and fanout with
``scan_mode`` free at every stage (commit ``c9ba991``).

Run ``route-s4c``
-----------------

Commit ``c9ba991``. Flow figures on extracted parasitics:

.. list-table:: Flow figures, extracted parasitics
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup WNS, ``func``
     - +12.1 ps
     - +224.4 ps
   * - worst hold, ``func`` and shift
     - +27.1 ps
     - +11.8 ps
   * - ``clk`` insertion, skew (17,729 sinks with the 12 macros)
     - 341.2 ps, 29.4 ps
     - 208.2 ps, 23.7 ps
   * - ``pclk`` insertion, skew
     - 77.3 ps, 1.7 ps
     - 47.2 ps, 1.8 ps

Global routing had no overflow; the router's own checker left the same 356
markers at the notch's pins as before (see ``tools/README.rst``), and
sign-off's routing check found no violation. A second build from the
synthesized netlist in a fresh folder, after the tree's options moved into
the tool hook, gave the same final DEF, netlist and parasitics byte for byte.

The project's own checks (``make -k checks``), all passed:

.. code-block:: text

   ok   utilization of the L 53.5% (24001 of 44878 um2), core box 299.48 x 199.80 um
   clk     17729 sinks, 12 macros   insertion 341.2 ps  skew 29.4 ps  (SS; 208.2 ps, 23.7 ps at FF)
   pclk      150 sinks              insertion  77.3 ps  skew  1.7 ps
   clock slew check passed          worst 58.0 ps at u_lvl_buf.u_sram_b3h0.u_macro/clk (SS, func and shift)
   clock wire check passed          trunk below M5: 145.9 of 16821.7 um (0.9%)
   SLVT share check passed: 19905 of 153739 cells are SLVT (12.9%)
   scan shift check passed: 8 chains flushed (7 x 2,529 or 2,530 flops on clk, 139 on pclk)
   four-state reset check passed

The worst clock-path slew, 58.0 ps at a level macro's clock pin at SS, leaves
2 ps to the 60 ps limit.

A whole sign-off run (``signoff run signoff/colusa_rc.toml -j 8 --record``,
40 minutes) on this layout, with ``signoff/pending`` empty:

.. code-block:: text

   PASS  lock, size, placement, structure, design, grid, bench (16 of 16), macros,
         crossings, coverage, equiv, lvs, power, electrical (13 of 13), parasitics,
         slack (36 of 36), corners, ir, gatesim (24 of 24), routing, drc, exceptions,
         constrained, clocks, sdc, mutants, rtl (7 of 7), goals
   N/A   frozen, rebuilt, antenna (the kit has none), levels, faults
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS colusa_rc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack (worst, ``func`` at SS: ``rst_n`` into the first reset synchronizer stage)
     - +11.1 ps
   * - hold slack (worst, ``func`` and shift at FF)
     - +11.7 ps
   * - clock latency, skew (registers only, SS)
     - 298.2 ps, 27.7 ps
   * - power (workload at TT, macros at 3 mW each counted in 70.0 mW)
     - 113.2 mW
   * - static IR drop, VDD and VSS
     - 1.45% (10.2 mV), 1.08%
   * - wire length
     - 1,050,300 um
   * - coverage, lines and branches
     - 98.9%, 97.7%
   * - mutants caught, all and control
     - 26 of 30, 18 of 20

``runs/signoff.csv`` holds this run's figures; the run wrote them, so its
record check had nothing to compare and is N/A. The next whole run compares
against them.
