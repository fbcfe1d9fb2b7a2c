OpenROAD's checker on release 1.2's final layout (run checker-probe-1)
=================================================================

Run ``checker-probe-1`` runs OpenROAD's own checker (``drt::check_drc`` in
OpenROAD 26Q2) on release 1.2's final layout and classifies every marker that
it reports by the shapes at the marker's box. The layout is release 1.2's, as
built by run ``release-1.2`` at ``b83facb``. No layout stage was run again.

``make report-checker-markers`` writes a DEF from ``$(FINAL)/$(TOP).odb``,
because OpenROAD can't read the router's database, and gives it to OpenROAD
with the kit's technology, cell and macro LEFs. After the check the same
session lists, for each stored marker, every wire, via pad, supply shape, cell
pin, cell obstruction and block obstruction on the marker's layer within
0.1 um of its box. The router's patches (``RECT`` in the DEF's routes) are
read from the DEF. ``scripts/checker_markers.py`` then reads the report, pairs
each of its markers with one stored marker, and puts each in one class. A
marker that fits no class, a report line that can't be read, or a marker that
is in only one of the report and the database fails the probe.

Markers
-------

OpenROAD's checker reports 1,202 markers on release 1.2's layout (on release
1.1's layout run ``notch-probe-1`` counted 1,268). The router's own checker,
given the same DEF and LEFs, reports 356, the same report as its check after
fill, all at the notch's pins. OpenROAD's checker reports nothing at those
pins, and none of its markers lies within 2 um of the notch's edges. No marker names an
obstruction or a supply net. All name signal nets, one or two, except 5 that
name a flop (its M2 obstruction) beside one net.

.. code-block:: text

   checker markers in build/colusa_rc/reports/checker/markers.rpt: 1202, all 1202 found in build/colusa_rc/reports/checker/shapes.txt
   router patches in build/colusa_rc/reports/checker/colusa_rc.def: 191302
   inside own net: 932, keeps the LEF's rule; ...
   patch of own net: 31, keeps the LEF's rule; ...
   corner of own net: 8, keeps the LEF's rule; ...
   no corner in merged metal: 231, keeps the LEF's rule; ...
   corner below the rule: 0, breaks the LEF's rule; ...
   classified 1202 of 1202, unexplained 0, breaking the LEF's rule 0

.. list-table:: Markers by class
   :header-rows: 1

   * - class
     - marker types (layers)
     - markers
     - place
   * - inside own net
     - Lef58EolKeepOut 652 (M2 to M6), Metal Spacing 164 (M1 to M6),
       Lef58SpacingEndOfLine 116 (M2 to M6)
     - 932
     - rows 822, by an M1 or M2 rail 67, at a supply stack 38, beside a
       macro 5
   * - patch of own net
     - Min Width (M4 3, M5 24, M6 4)
     - 31
     - rows 29, beside a macro 2
   * - corner of own net
     - Metal Spacing (M1)
     - 8
     - by an M1 rail (flops' CLK pins beside the rail)
   * - no corner in merged metal
     - Corner Spacing 176 (M2 to M6), Lef58EolKeepOut 55 (M2, M3, M5, M6)
     - 231
     - rows 201, by an M2 rail 25, at a supply stack 4, beside a macro 1
   * - total
     -
     - 1,202
     -

Causes
------

Every box lies at an edge or a corner that a single piece of metal has and
the merged metal of the layer does not. The checker measured its rules on the
pieces one by one: a via's pad, a wire segment, a router patch.

*Inside own net* (932). The box lies wholly inside the merged metal of the
marker's one net, and no other net's metal reaches into it. In 288 of these a
VIA23 pad and its M2 or M3 wire meet, and in 270 two pads (VIA23 and VIA34)
sit on one wire. An example on M2: net ``net44451`` has VIA23 pads at x
9.535 to 9.563 and 9.571 to 9.599 um, and its wire runs from 9.540 to 9.594 um
at the same height. The ``Metal Spacing`` marker is the 8 nm between the two
pads, which the wire fills. Along a line end, the keep-out and end-of-line
boxes lie over the wire that continues past the pad, so the pad's end is no
line end.

*Patch of own net* (31). Each box is exactly one of the router's patches, a
rectangle narrower than the layer's width, laid over a via pad of its own net
that is as wide as the layer. On net ``clknet_leaf_56_clk`` the M5 patch is
x 37.584 to 37.608, y 89.780 to 89.793 um (24 by 13 nm) and the VIA56 pad
beneath it is 24 nm wide from y 89.781 um up. The merged metal is 24 nm wide.

*Corner of own net* (8). All are on M1 at a flop's CLK pin with a VIA12 on it.
The box is empty, but the pin's shapes and the via's pad touch and form one
polygon, so the box is a concave corner of that polygon's outline with nothing
across from it.

*No corner in merged metal* (231). The box is empty and lies between metal of
two nets (2 markers: two pieces of one net). The probe merges the metal on
either side, router patches included, and looks for convex corners within
0.04 um of the box that face each other across it. None is closer than the
rule's spacing (CORNERSPACING 0.020 um on M2 and M3, 0.040 um on M4 to M6;
EOLKEEPOUT 0.025 um on M2 to M5, 0.050 um on M6). In 219 of them no convex
corners face each other near the box at all, and in the other 12 the nearest
are 0.039 to 0.076 um apart. In 147 a router patch lies within 0.04 um of the
box: the patch or a wire carries a pad past the other net's pad, so the two
run side by side at the layer's spacing (18 nm on M2 and M3) instead of
meeting corner to corner. Example on M2: the marker box is x 12.047 to 12.055 um between
``_06151_``'s VIA23 pad (ending at 12.047) and ``_06152_``'s (starting at
12.055), a corner gap of 19.7 nm. The router's patch on ``_06151_``, x 12.038
to 12.056 um, carries the metal 1 nm past the other pad's start, so the two
nets overlap in projection and stand 18 nm apart, the layer's spacing. The
marker's box ends at the pad, not at the patch.

.. code-block:: text

   least distance between facing convex corners of the merged metal (um), against the rule
     no corner in merged metal  Corner Spacing   M2  0.0394 to 0.0757, rule 0.02
     no corner in merged metal  Corner Spacing   M3  0.0475 to 0.0697, rule 0.02
     no corner in merged metal  Lef58EolKeepOut  M3  0.0394 to 0.0394, rule 0.025
     no corner in merged metal: 147 of 231 with a router patch near the box, 219 with no facing corners near it

No class breaks the technology LEF's rule on the merged metal, so no class is
a real violation and the flow has nothing to fix. The checker's reading (rules
on single pads and wire pieces, without the router's patches) is inferred from
where its boxes lie and was not traced in its source.

Sign-off
--------

Sign-off's DRC of release 1.2 ran the kit's deck on 116 of the die's 580
windows of 10 um and found no marker of a judged rule (``drc_violations``
0). Read against those windows, 578 of the 1,202 markers lie in a window that
the deck ran on: 455 of class inside own net, 21 patch of own net, 4 corner of
own net and 98 no corner in merged metal. At none of them did the deck report
a rule that it judges. Within 0.05 um of 8 of them the deck lists stock
markers of the same layer (``M4.S.5`` and ``M5.S.5``, the parallel run on
adjacent tracks), which stock blocks break too and sign-off does not judge;
they are not the checker's rules. The other 624 markers lie in windows that
the deck did not run on, so sign-off says nothing about them, and only the
probe's evidence covers them.

Not checked
-----------

- No layout stage was run. The colusa_rc_s8 level has no final layout yet, so
  the target was only expanded there (``make -n``, notch corner 178.524,
  120.42).
- The EOLKEEPOUT rule is judged by the distance between facing corners against
  its forward value. Its sideways extension and CORNERONLY terms are not
  modelled.
- The windows of sign-off's deck were placed by the centres of their via
  shapes on a grid of 29 by 20. That reading is not part of the probe.
- ``make check-scripts-fail`` was not run whole, because it needs the placed
  database and would rebuild layout stages. Its two new cases were run alone
  through the same failure rule, and both failed for the reason named:

.. code-block:: text

   checker_truncated: checker markers could not be classified: tests/cases/checker_markers/truncated.rpt:4 not parsed: 'violation type: Metal Spacing'
   checker_unexplained: checker markers not explained

- The checker's log skips blockages on nine layers that it has no rules for,
  the implants, wells and gate (``DRT-0282``). No marker names a blockage.

``make report-checker-markers`` took 7 min 20 s at 2 threads, nearly all of
it OpenROAD's reading of the DEF and its check; the classification takes 2 s.
The target is now part of ``make reports``, so ``make signoff`` takes that
much longer.
