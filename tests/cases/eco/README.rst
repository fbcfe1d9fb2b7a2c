ECO stage cases
===============

The ECO stage repairs a routed database only where setup, hold or a limit misses, and leaves a database that
meets them unchanged. These scripts try it on databases that miss, and on the ways it must fail. They are not
part of the flow and are run by hand from the repository's top folder, one layout session at a time, with the
environment that make gives the stages (FLOW_HOME, PLATFORM_DIR, FLOW_VT and LAYOUT_HOOKS)::

    STAGE_DIR=<folder> INPUT_DB=<database> $(LAYOUT) <script>

Here ``$(LAYOUT)`` stands for the layout tool's command line from the tools include, with its thread count.

Bad input
---------

``make_bad_route.tcl`` reads a routed database that meets timing and writes a routed copy that does not.
Give it a ``STAGE_DIR`` that ends in ``route``, so that the copy stands where the ECO stage expects its input.
It takes these cells to their smallest RVT drive that the flow may use, removes the buffers, and routes the
changed nets again, so that the copy is a complete routed layout:

.. list-table::
   :header-rows: 1

   * - Change
     - Miss it causes
   * - data cells of the worst clk path (up to six)
     - setup at the slow corner
   * - hold buffers on the worst early paths that have any (two paths)
     - hold at both corners
   * - the buffer with the most loads that drives no clock
     - max slew

Cases
-----

Each of the other scripts wraps one command and then sources the stage, so it takes the same inputs.

.. list-table::
   :header-rows: 1

   * - Script
     - Input
     - Expected result
   * - ``access_point.tcl``
     - the bad copy
     - the first detailed route stops with DRT-1231 on a net that the repair did not touch; that net is routed
       again, eco.rpt counts it and the stage passes
   * - ``no_constraints.tcl``
     - any routed database
     - no path is timed, so the stage stops with "no setup slack" and writes no eco.rpt
   * - ``no_repair.tcl``
     - the bad copy
     - eco.rpt ends with "misses remain", the database is set aside as colusa_rc_failed.odb and the stage fails
   * - ``new_marker.tcl``
     - the bad copy
     - the check after the route reports one marker that the input lacked; eco.rpt lists it under "new router
       markers", the database is set aside and the stage fails

The stage itself, run on the bad copy, must report the misses before, the cells and nets that it changed, and
after-figures without misses or new router markers. Run again on its own output, it must report "nothing to
change".
