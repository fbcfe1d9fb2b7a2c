Trials of release 1.5
=====================

Release 1.4 left ``colusa_rc_s8`` one pin over the 90 ps slew limit at SS,
which the flow's timer had read at 87.4 ps. These runs found the cause in the
flow's extraction, moved the routed extraction to the extractor that sign-off
uses, and changed the ECO stage for the clock loads that the new extraction
shows. The RTL, the testbench and the stages up to routing did not change.

Extraction (run ``extract-probe-1``)
------------------------------------

The final databases of ``rel14-rc`` and ``rel14-s8`` were timed at SS in the
flow's timer twice: once on the final stage's SPEF, which the router's own
extraction wrote, and once on sign-off's ``parasitics/SS.spef`` of the same
layout. The clock tables are ``scripts/measure_clocks.tcl``'s, and
``make check-clock-slew``'s script judged them.

.. list-table:: Slew at SS on the two extractions of the release 1.4 layouts
   :header-rows: 1

   * - pin
     - level
     - router's extraction
     - sign-off's extraction
   * - ``clkbuf_leaf_0_u_lane_ts_g_ts_g_unit_3__u_unit__0235_/A``
     - ``colusa_rc``
     - 47.6 ps
     - 61.5 ps
   * - ``clkbuf_leaf_0_u_lane_ts_u_deskew__1051_/A``
     - ``colusa_rc_s8``
     - 53.7 ps
     - 64.0 ps
   * - ``hold165294/Y`` (data)
     - ``colusa_rc_s8``
     - 87.45 ps
     - 90.65 ps

On sign-off's extraction the clock slew check failed at both levels, one pin
each over the grade's 60 ps, which release 1.4's own checks had passed on the
flow's SPEF. Over the clock pins, the TS lanes' gated branches read 10 to 29%
slower on sign-off's extraction and the table builder's trunks within 4%. Over
the 1,775 data pins above 60 ps at ``colusa_rc_s8`` the ratio ran from 0.91 to
1.049 (median 0.977). Sign-off's timer read ``hold165294/Y`` at 90.79 ps, 0.15%
over the flow's timer on the same SPEF.

Setting the metal layers' resistance to 0 before the router's extraction
changed none of these slews. OpenROAD's extraction of ``rel14-rc``'s final
layout, written as DEF, with the kit's via resistances in ohms, read the two
clock pins of ``colusa_rc`` at 61.53 and 55.81 ps, as sign-off's SPEF does, and
its total wire capacitance equalled sign-off's (153.6 pF over 158,460 nets)
against the router's 167.2 pF. It took 130 s. The ECO, leakage and finish
stages now extract so (commit ``d7bd2ea``), and the ECO and leakage stages
repair data transitions to 88 ps.

ECO stage trials
----------------

With sign-off's extraction the ECO stage sees one clock load over the limit at
each level. At ``colusa_rc`` it is the leaf buffer of one register,
``u_lane_ts.g_ts.g_unit[3].u_unit.decided_below``, 116 um from its trunk
buffer (a BUFx24 behind the unit's clock gate). At ``colusa_rc_s8`` it is a leaf
under the TS deskew's gate ``_1051_``. The trials ran in the clones
``rel15-rc`` and ``rel15-s8``, THREADS=8 and 6, each commit redoing only the
stages whose inputs changed.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - ``colusa_rc``
   * - ``d7bd2ea``
     - OpenROAD extraction; 88 ps aim in every stage from scan stitching on;
       the stage's split with the driver's BUFx24
     - tree and repairs changed by the aim; two nets split; insertion 362.0 ps
       and skew 72.5 ps at SS
   * - ``6466e66``
     - copy of the trunk buffer (BUFx24) halfway toward the slow loads, on the
       same input net
     - ECO stage failed: the clock gate's output read 95.4 and 97.8 ps
   * - ``121b059``
     - the copy kept only where its input net reads 54 ps on the estimate,
       the gate sized up (ICGx4)
     - ECO stage failed: the copy's input read 65.1 ps routed against 52.5 on
       the estimate; the register at 358.0 ps
   * - ``7967081``
     - aim in the ECO and leakage stages only (route DEF identical to
       ``rel14``'s at both levels); the copy at its smallest size
     - copy BUFx3 at 57.6 ps on its input; insertion 351.2 ps, skew 66.8 ps
   * - ``fe2d947``
     - the copy beside the trunk buffer
     - ECO stage failed: the leaf read 62.3 ps behind a BUFx12f copy (47.4 ps
       on the estimate)
   * - ``b2fcb19``
     - no copy; the split buffer at its smallest size
     - split BUFx3, 34.2 ps through it; insertion 360.9 ps, skew 76.5 ps
   * - ``4b85377``
     - the slow leaf moved halfway between the trunk buffer and its register,
       and sized for its register
     - leaf as a BUFx5, its input at 25.9 ps and its load at 47.0 ps on the
       estimate; insertion 331.1 ps, skew 46.6 ps

The wire sets the far edge: a copy of the driver at any place and size left
the long wire on one net, and a split added a level of 30 to 34 ps to a
register that already lay within 20 ps of the 350 ps insertion target.
Moving the leaf splits the wire between the trunk buffer and the leaf with no
level added. At ``colusa_rc_s8`` the split of ``b2fcb19`` passed the ECO stage
(BUFx3), and ``4b85377`` moved the leaf as a BUFx5 (input 28.5 ps, load 47.4 ps
on the estimate); that level's final insertion is 349.2 ps at SS, 0.8 ps under
the target, at the moved leaf's registers (``u_lane_ts.u_deskew.g_line[5]``),
against 344.9 ps on sign-off's extraction of ``rel14-s8``.

Not done: the trials are single runs, and the leaf's size is chosen on the
estimate, which read the long wires 5 to 15 ps fast. No trial changed the tree
stage, which builds the long leaf wire in the first place.
