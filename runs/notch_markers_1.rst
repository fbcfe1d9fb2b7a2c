Router markers at the notch's pins
==================================

Run ``notch-probe-1`` classifies the markers that the router's own checker
leaves on release 1.1's layout, as built from commit ``ab7d078``. Every marker
report of that layout, from the first detailed route through the ECO stage to
the check after fill, lists the same 356 markers. No layout stage was run
again.

Markers
-------

``make report-router-markers`` reads the report after fill with the final DEF
and puts a marker at a port's pin when one of its nets is the port's and its
box meets the pin shape.

.. list-table:: Router markers after fill
   :header-rows: 1

   * - type
     - layer
     - between
     - place
     - markers
   * - Short
     - M5
     - net and obstruction
     - level pins on the notch's floor
     - 143
   * - Lef58SpacingEndOfLine
     - M5
     - net and obstruction
     - level pins on the notch's floor
     - 143
   * - Short
     - M4
     - net and obstruction
     - context pins on the notch's west edge
     - 35
   * - Lef58SpacingEndOfLine
     - M4
     - net and obstruction
     - context pins on the notch's west edge
     - 35
   * - any
     - any
     - any
     - away from the notch's pins
     - 0

.. code-block:: text

   west edge: 0 of 235 pins with markers
   notch west edge: 35 of 35 pins with markers (35 with Lef58SpacingEndOfLine and Short)
   notch south edge: 143 of 143 pins with markers (143 with Lef58SpacingEndOfLine and Short)
   south edge: 0 of 97 pins with markers
   markers away from every port pin: 0

Each of the 178 pins on the notch's edges carries exactly one marker of each
type, and no other pin or wire carries any.

Cause
-----

The die polygon leaves the notch outside the die. The database draws an
obstruction over the notch's rectangle, (146.178, 98.82) to
(288.036, 193.32), on each of the 30 layers of the technology, with a placement
blockage of the same size. It is made from the outline when the floorplan is
initialized and again whenever the DEF is read, so the DEF holds no blockage
for it. Its west and south edges are the notch's edges.

.. list-table:: Pins on the notch's edges
   :header-rows: 1

   * - ports
     - edge
     - layer
     - pins
     - shape (um)
     - centres
     - pitch (um)
     - least gap (um)
   * - ``ctx_*``
     - notch west, x = 146.178
     - M4
     - 35
     - 0.24 x 0.024
     - on the M4 tracks, y = 0.012 + n x 0.048
     - 2.112 to 2.160
     - 2.088
   * - ``lvl_*``
     - notch south, y = 98.82
     - M5
     - 143
     - 0.024 x 0.24
     - on the M5 tracks, x = 0.012 + n x 0.048
     - 0.912 to 0.960
     - 0.888

Each pin runs across its edge in its layer's direction, so its 0.024 um end
face lies on the notch's edge, against the obstruction. The pins stand far
apart, and the rules are broken at that face alone.

.. list-table:: Rules at the end face (M4 and M5 alike)
   :header-rows: 1

   * - marker
     - rule
     - at the pin
   * - Short
     - metal of a net must not touch an obstruction
     - the end face abuts the obstruction. The marker straddles the edge,
       0.002 um deep and 0.024 um long.
   * - Lef58SpacingEndOfLine
     - a line end narrower than 0.025 um keeps 0.024 um from other metal
       ahead of it, within 0.04 um to either side
     - the end is 0.024 um wide and its spacing is 0. The marker is a line on
       the edge, 0.104 um long (``lvl_data[0]``: x 151.592 to 151.696 at
       y 98.82).

The pins on the die's outer edges have the same shapes on M4 and M5, with
nothing drawn beyond the die box, and carry no marker.

On 30 of the 35 context nets and 137 of the 143 level nets the route runs along
the pin to its outer end, 0.012 um inside the edge, as it does at the outer
edges. The other 17 pins carry the same two markers, so the markers do not
depend on the wires. The readings below confirm it.

.. list-table:: Readings of the final layout
   :header-rows: 1

   * - reading
     - at the notch's pins
     - elsewhere
   * - the router's checker, as after fill
     - 356
     - 0
   * - the same, with the notch's obstruction on M4 and M5 removed in a
       session that was not saved
     - 0
     - 0
   * - the router's checker as it reads during repair, with pairs of fixed
       shapes left out
     - 0
     - 0
   * - the router's checker with spacing between fixed shapes left out
     - 178 shorts
     - 0
   * - OpenROAD's checker, on the final DEF with the kit's LEFs
     - 0
     - 1,268

Every marker is a port's fixed pin against the fixed obstruction of the notch.
The router's repair passes leave such pairs out, which is why its rounds end
with all 356 in place. With the obstruction gone, nothing near the notch breaks
a rule.

Why no fix
----------

The short remains for every pin with a face on the notch's edge, whatever its
width or layer. Only pins moved at least 0.024 um in from the edge would clear
both markers. The notch's pins are the block's ports to the entropy coder,
which routes up to the notch's edges. The integration notes (Outline) leave
them open to the notch, the floorplan check requires each context pin's east
face on the notch's west edge and each level pin's north face on its floor, and
the abstract check requires them exposed there. Pins moved inward would make
the top's wires reach into the block's outline to meet them, for no change in
the layout's rules. The pin script was therefore left as it is.

No wire takes part in a marker, so the routing script has nothing to change,
and no setting reaches the pins' faces or the obstruction. Removing or trimming
the obstruction was not done, because it is the only thing that keeps the
router out of the notch, whose area lies inside the die box that the router
works in.

At the top level the entropy coder's wire continues each pin across the edge,
so the pin's end is no line end there, and the coder's own metal keeps the
layer's spacing from the pin shapes that the abstract shows. Sign-off's DRC of
the block's GDS is clean (runs ``release-1.1`` and ``so-tb3``).

Not checked
-----------

- No layout stage was run again, because no layout script changed. The stage
  figures are release 1.1's (after fill: setup +19.5 ps at SS, hold +12.2 ps
  at FF).
- Pins moved off the edge were judged on the conditions of the floorplan and
  abstract checks and the integration notes, and were not routed.
- The 1,268 markers of OpenROAD's checker away from the pins were not traced.
  Most are end-of-line keep-out (737) and corner spacing (195) on M2 to M6.
  They may come from rules that the two checkers read differently or from
  wires as the DEF carries them. Sign-off's DRC reports none.
- The bad input of ``make report-router-markers``, a marker without its box, is
  in ``make check-scripts-fail``. It was seen to fail there on its own
  (``not parsed``), not in a whole run of that target.

The router's checker took about 2 s a reading. OpenROAD's reading of the DEF
with its check took 3.6 minutes at 4 threads.
