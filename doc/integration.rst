Integration notes
=================

Colusa-RC is delivered as one hardened block, ``colusa_rc``, for the encoder's
top level. This note gives what the top needs beyond the ports and registers
of :doc:`interface`.

Outline and pins
----------------

The die is an L, a 1.5:1 box with its north-east quarter left out for the
entropy coder. The outline follows the netlist's area, so its size is set again
by every run of the floorplan stage (``build/colusa_rc/floorplan/outline.rpt``).
At the placement recorded as ``place-s4`` the die was 303.0 x 203.6 um with
the notch's corner at (153.7, 104.0).

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
   * - ``res_*``, ``rst_n``, ``presetn``, ``apb_*``, ``scan_*``
     - west
     - M4
   * - ``clk``, ``pclk``
     - west
     - M6
   * - ``ctx_*``
     - west side of the notch
     - M4
   * - ``lvl_*``
     - floor of the notch
     - M5
   * - ``cost_*``
     - south, under the south-east quarter
     - M5

Supply pins are VDD and VSS on M9. The block routes signals on M1 to M7 and
uses M8 and M9 for its grid, so the top can cross it on M8 and M9 only with
its own supply straps.

Clocks and resets
-----------------

``clk`` and ``pclk`` are asynchronous to each other. Port budgets count from
the mean clock arrival at the block's registers, so the top's clock
distribution must deliver ``clk`` at the block's pin with the latency that the
block's timing view states. ``rst_n`` and ``presetn`` may be driven
asynchronously. Each must be held low for at least four rising edges of its own
clock with the clock running.

Test
----

``scan_en`` and ``scan_mode`` are both 0 in function. In test, ``scan_mode`` =
1 takes the resets straight from ``rst_n`` and ``presetn``, and ``scan_en`` = 1
shifts eight chains at 100 MHz: ``scan_in[6:0]`` to ``scan_out[6:0]`` on
``clk`` and ``scan_in[7]`` to ``scan_out[7]`` on ``pclk``. The chains contain
scan flops with an inverting output, so a chain may invert its data, and the
chains' lengths and polarity are given by the stitching report of the flow.

Hand-off views
--------------

The views (GDS, LEF abstract, Liberty at the derated slow corner, netlist,
SPEF and SDC) are built by the flow's final stage from a routed database, with
the grade script ``grade/long_life.tcl``. The routed database does not exist
yet, so no view has been built.
