Runs
====

Each row is one run of the flow at the slow corner (SS, 0.63 V, 100 C) in
``func``, with the grade's derates and the clock uncertainty. Placement runs
have scan flops and the RTL's clock gates in, and ideal clocks. Hold, overflow
and DRC are not measured before the tree and routing exist. Setup and hold of
the routed run are the flow's own figures with extracted parasitics, in
picoseconds.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cells
     - area (um2)
   * - ``synth-s8``
     - ``bbe5c18``
     - synthesis, S = 8
     - -85 (estimate)
     - -13.1
     - not run
     - not run
     - not run
     - 216,266
     - 34,309
   * - ``place-s8``
     - ``5700c1a`` with the lanes of that hour
     - detailed placement, S = 8
     - -96.6
     - -26.3
     - not run
     - not run
     - not run
     - 184,385
     - 29,831
   * - ``place-s4-lvt``
     - ``2c150b1``
     - detailed placement, S = 4, LVT and RVT
     - -211.1
     - -10.6
     - not run
     - not run
     - not run
     - 108,584
     - 19,442
   * - ``place-s4-slvt``
     - ``2c150b1``, SLVT allowed
     - detailed placement, no setup repair
     - -52.1
     - -1.36
     - not run
     - not run
     - not run
     - 106,173
     - 19,092
   * - ``place-s4``
     - ``96f530e``
     - detailed placement with setup repair
     - +24.1
     - 0.0
     - not run
     - not run
     - not run
     - 106,173
     - 19,092
   * - ``route-s4``
     - ``5c018b8``
     - detailed routing, fill, GDS and views
     - +17.0 (SS), +220.8 (FF)
     - 0.0
     - +29.6 (SS), +12.4 (FF)
     - none
     - 356 router markers
     - 106,667 synthesized, 155,273 placed
     - 20,265 (cells)

   * - ``route-s4b``
     - ``6a59c7c``
     - detailed routing, fill, GDS and views; clock gates copied
     - +8.9 (SS), +221.7 (FF)
     - 0.0
     - +26.8 (SS), +12.3 (FF)
     - none
     - 356 router markers
     - 106,685 synthesized, 155,200 placed
     - 20,759 (cells)
   * - ``route-s4c``
     - ``c9ba991``
     - detailed routing, fill, GDS and views; electrical repair with
       ``scan_mode`` free
     - +12.1 (SS), +224.4 (FF)
     - 0.0
     - +27.1 (SS), +11.8 (FF)
     - none
     - 356 router markers
     - 106,685 synthesized, 153,739 placed
     - 20,583 (cells)
   * - ``place-s4d``
     - ahead of ``8917104``, level macros not mirrored, density 0.60
     - detailed placement on the outline at 52% starting utilization
     - -142.5 legalized, +37.6 after repair
     - 0.0
     - not run
     - not run
     - not run
     - 106,685 synthesized
     - 19,681 (cells and taps)
   * - ``place-s4d-pad``
     - ahead of ``8917104``, density 0.70 with one site of padding
     - detailed placement
     - -120.2 legalized, +31.9 after repair
     - 0.0
     - not run
     - not run
     - not run
     - 106,685 synthesized
     - 20,176 (cells and taps)
   * - ``place-s4d-70``
     - ahead of ``8917104``, density 0.70
     - detailed placement
     - -39.7 legalized, +30.2 after repair
     - 0.0
     - not run
     - not run
     - not run
     - 106,685 synthesized
     - 19,977 (cells and taps)
   * - ``route-s4d-mx``
     - ``8917104``, level macros mirrored on the row grid
     - failed at detailed routing: no access point for 1,104 macro pins
     - +22.7 (SS) at global route
     - 0.0
     - +22.6 (SS), +10.1 (FF) at global route
     - 1 track on 1 gcell edge
     - not run
     - 106,685 synthesized, 152,592 at global route
     - 20,286 (cells)
   * - ``route-s4d``
     - ``c140951``
     - detailed routing, ECO stage, fill, GDS and views
     - +19.0 (SS), +241.9 (FF)
     - 0.0
     - +26.3 (SS), +11.9 (FF)
     - none
     - 356 router markers
     - 106,685 synthesized, 151,484 placed
     - 20,078 (cells)
   * - ``release-1.0``
     - ``5038d85``, clean checkout, empty build folder
     - ``make signoff``: every stage, sign-off, own checks and reports
     - +19.0 (SS), +241.9 (FF); sign-off +27.9
     - 0.0
     - +26.3 (SS), +11.9 (FF); sign-off +11.7
     - none
     - 356 router markers; sign-off DRC clean
     - 106,685 synthesized, 151,484 placed
     - 20,078 (cells)
   * - ``route-u7``
     - ``82fcfaf``, supply grid on M8 and M9, first attempt
     - detailed routing, ECO stage and GDS; sign-off's drc and ir failed
     - +16.9 (SS), +227.4 (FF)
     - 0.0
     - +28.5 (SS), +12.3 (FF)
     - 11 tracks on 11 gcell edges
     - 356 router markers; sign-off DRC 3,522 markers (V7 enclosure, M8 spacing)
     - 106,685 synthesized, 152,578 placed
     - 20,324 (cells)
   * - ``cts-distance-50``
     - ``d95950c`` with the tree's buffers at most 50 um apart, not kept
     - ECO stage stopped on hold
     - +6.2 (SS)
     - 0.0
     - -6.6 (SS), -13.0 (FF)
     - 12 tracks on 12 gcell edges
     - 356 router markers
     - 106,685 synthesized
     - clk insertion 385.5 ps after routing
   * - ``cts-slew-25``
     - ``d95950c`` with a tree slew aim of 25 ps, not kept
     - GDS
     - +1.6 (SS)
     - 0.0
     - +25.8 (SS)
     - 21 tracks on 21 gcell edges
     - 356 router markers
     - 106,685 synthesized
     - clk insertion 354.9 ps after routing
   * - ``route-u8``
     - ``4accb19``, supply grid on M8 and M9
     - detailed routing, ECO stage, fill, GDS and views
     - +19.5 (SS), +234.2 (FF)
     - 0.0
     - +28.9 (SS), +12.2 (FF)
     - 29 tracks on 29 gcell edges, one track each
     - 356 router markers; sign-off DRC clean
     - 106,685 synthesized, 151,750 placed
     - 20,323 (cells)
   * - ``release-1.1``
     - ``378cd95``, clean checkout, empty build folder
     - ``make signoff``: every stage, sign-off with the block's faults, own
       checks and reports
     - +19.5 (SS), +234.2 (FF); sign-off +29.2
     - 0.0
     - +28.9 (SS), +12.2 (FF); sign-off +11.9
     - 29 tracks on 29 gcell edges, one track each
     - 356 router markers; sign-off DRC clean
     - 106,685 synthesized, 151,750 placed
     - 20,323 (cells)
   * - ``recovery-1``
     - ``ab7d078``, S = 8 copy of the RTL
     - synthesis, S = 8, for the size table (release 1.1's RTL)
     - -169.0 (estimate)
     - -45.6
     - not run
     - not run
     - not run
     - 176,050
     - 29,029
   * - ``leakage-1``
     - ``ab7d078`` with the leakage stage, on a copy of release 1.1's build
     - ``make leakage``, ``make finish``; sign-off's slack, electrical and
       power checks (``so-leak-1``)
     - +19.7 (SS), +232.7 (FF); sign-off +23.7
     - 0.0
     - +28.9 (SS), +12.2 (FF); sign-off +11.9
     - not run (no wire changed)
     - 356 router markers; sign-off DRC not run
     - 151,750 placed, 26,369 of them moved to a higher threshold
     - 20,323 (cells)
   * - ``notch-probe-1``
     - ``ab7d078``, release 1.1's layout
     - readings of the router's checker on the final database, no stage run
     - not run
     - not run
     - not run
     - not run
     - 356 router markers, all at the notch's pins
     - 151,750 placed
     - 20,323 (cells)
   * - ``so-r12a``
     - ``c973b4c``, release 1.1's build from the scan stage on
     - ``make layout`` with the tree-stage sizing and the leakage stage, the
       whole sign-off with ``--record``, own checks
     - +21.3 (SS), +233.5 (FF); sign-off +25.6
     - 0.0
     - +26.1 (SS), +11.5 (FF); sign-off +11.2
     - 28 tracks on 28 gcell edges, cleared by detailed routing
     - 356 router markers; sign-off DRC clean
     - 106,685 synthesized, 151,816 placed
     - 20,317 (cells)
   * - ``release-1.2``
     - ``b83facb``, clean checkout, empty build folder
     - ``make signoff``: every stage, sign-off with the block's faults, own
       checks and reports
     - +21.3 (SS), +233.5 (FF); sign-off +25.6
     - 0.0
     - +26.1 (SS), +11.5 (FF); sign-off +11.2
     - 28 tracks on 28 gcell edges, cleared by detailed routing
     - 356 router markers; sign-off DRC clean
     - 106,685 synthesized, 151,816 placed
     - 20,317 (cells)
   * - ``leakage-2``
     - ``7e3cabe`` with the stage's change
     - ``colusa_rc``: release 1.2's ECO database through the leakage stage
       that keeps the SRAM paths, and finish
     - +21.3 (SS); into the SRAMs +172.9
     - 0.0
     - +11.5 (FF)
     - not run
     - not run
     - 151,816 placed
     - 20,317 (cells)
   * - ``place-s8-r1``, ``place-s8-r2``
     - ``e5b3e19`` with ``REGION_PLAN``
     - ``colusa_rc_s8``: detailed placement with the lanes held to quarters
     - -269.8, -459.9
     - -155.7, -136.3
     - not run
     - not run
     - not run
     - 176,050 synthesized
     - 29,029 (synthesis)
   * - ``tree-s8-1``
     - ``e5b3e19`` with the tree trials
     - ``colusa_rc_s8``: tree stage on the first placement, four trees
     - insertion 385.3 (west edge) and 357.7 (notch corner), tree stage
     - 0.0
     - not run
     - not run
     - not run
     - 176,050 synthesized
     - 29,029 (synthesis)
   * - ``place-s8-1``
     - ``3e539e3``
     - ``colusa_rc_s8``: detailed placement, ``clk`` at the notch corner
     - +24.4; quantizer to lanes +109.9
     - 0.0
     - not run
     - not run
     - not run
     - 176,050 synthesized
     - 29,029 (synthesis)
   * - ``route-s8-1``, ``so-s8-1``
     - ``3e539e3``
     - ``colusa_rc_s8``: routed, ECO and leakage stages, fill, GDS, views,
       whole sign-off
     - +16.9 (SS); sign-off +14.4
     - 0.0
     - +23.4 (SS), +11.5 (FF); sign-off +11.8
     - 80 tracks on 80 gcell edges, cleared by detailed routing
     - 358 router markers at the notch's pins; sign-off DRC clean
     - 176,038 synthesized, 262,349 placed
     - 34,154 (cells)
   * - ``so-s8-2``
     - ``9a4fd64``, clean clone, empty build folder; sign-off at ``5041db1``
     - ``colusa_rc_s8``: every stage, whole sign-off with its three faults and
       ``--record``, own checks and reports
     - +16.9 (SS); sign-off +14.4
     - 0.0
     - sign-off +11.8
     - 80 tracks on 80 gcell edges, cleared by detailed routing
     - 358 router markers at the notch's pins; sign-off DRC clean
     - 176,038 synthesized, 262,349 placed
     - 34,154 (cells)
   * - ``tree-s8-2``
     - ``cebbffb`` with the port buffers of the trunk sizing
     - ``colusa_rc_s8``: tree stage at trunk load aims 42 and 30 ps
     - +7.4 (42 ps) and +2.4 (30 ps), tree stage; insertion 350.0 and 371.5
     - 0.0
     - +2.4 and +2.8 (FF), tree stage
     - not run
     - not run
     - 259,272 and 260,011 after the tree stage
     - 33,583.0 and 33,721.1 (cells)
   * - ``reset-hold-s8-1``
     - ``5443c04`` with the resets' hold left out of the flow's constraints
     - ``colusa_rc_s8``: every stage to the views, THREADS=4
     - +17.4 (SS); reset path +31.4, global route +25.5 after repair
     - 0.0
     - +24.2 (SS), +12.0 (FF)
     - 80 tracks on 80 gcell edges, cleared by detailed routing
     - not run
     - 176,038 synthesized, 264,216 placed
     - 34,113 (cells)
   * - ``rc13a``
     - ``5dce1a5``, clean clone, empty build folder
     - ``colusa_rc``: every stage, whole sign-off with ``--record``, stopped
       in its faults check to free memory; layout byte-identical to
       ``rel13-rc``'s
     - +17.5 (SS)
     - 0.0
     - +25.4 (SS), +11.2 (FF)
     - not read
     - 356 router markers at the notch's pins
     - 106,685 synthesized, 151,611 placed
     - 20,340 (cells)
   * - ``rel13-s8``
     - ``f77feb0`` (release 1.3), clean clone, empty build folder
     - ``colusa_rc_s8``: every stage, whole sign-off with its three faults,
       own checks and reports; SIGNOFF PASS
     - +17.4 (SS); sign-off +23.2
     - 0.0
     - +24.2 (SS), +12.0 (FF); sign-off +11.7
     - 80 tracks on 80 gcell edges, cleared by detailed routing
     - 358 router markers at the notch's pins; sign-off DRC clean
     - 176,038 synthesized, 264,216 placed
     - 34,113 (cells)
   * - ``rel13-rc``
     - ``f77feb0`` (release 1.3), clean clone, empty build folder
     - ``colusa_rc``: every stage, whole sign-off with its four faults, own
       checks and reports; SIGNOFF PASS
     - +17.5 (SS); sign-off +26.4
     - 0.0
     - +25.4 (SS), +11.2 (FF); sign-off +10.6
     - 28 tracks on 28 gcell edges, cleared by detailed routing
     - 356 router markers at the notch's pins; sign-off DRC clean
     - 106,685 synthesized, 151,611 placed
     - 20,340 (cells)
   * - ``trial-rc8``
     - ``f0e082c`` (the RTL repairs on release 1.3's flow), clean clone
     - ``colusa_rc``: every stage to the views, THREADS=8 (``trial-rc`` at 4
       threads gave the same stage reports); stopped in the ECO stage
     - +19.3 (SS) before the ECO stage, -4.6 after its clock split
     - 0.0
     - +27.1 (SS), +12.2 (FF)
     - not read
     - 356 router markers at the notch's pins
     - 106,578 synthesized
     - 19,794 (cells, tree stage)
   * - ``trial-s8``
     - ``f0e082c``, clean clone
     - ``colusa_rc_s8``: every stage to the views, THREADS=6; stopped in the
       leakage stage (+21.6 to +21.1 ps, 18 moved cells under its floor)
     - +21.6 (SS) at the ECO stage
     - 0.0
     - +27.9 (SS), +12.1 (FF)
     - not read
     - 358 router markers at the notch's pins
     - 180,215 synthesized
     - not read
   * - ``rel14-s8``
     - ``4005e37`` (release 1.4), clean clone, empty build folder
     - ``colusa_rc_s8``: every stage, whole sign-off with ``--record``, own
       checks and reports; SIGNOFF FAIL (electrical, one pin 0.79 ps over the
       slew limit), mutants open
     - +20.6 (SS); sign-off +17.0
     - 0.0
     - +27.0 (SS), +11.8 (FF); sign-off +11.7
     - 82 tracks on 82 gcell edges, cleared by detailed routing
     - 358 router markers at the notch's pins; sign-off DRC clean
     - 180,215 synthesized, 264,823 placed
     - 34,053 (cells)
   * - ``eco-s8-1``
     - ``rel14-s8``'s final database, a copy
     - ``hold165294`` given the LVT master of its footprint; sign-off's
       electrical check alone: 13 of 13 passed, worst slew at SS 88.1 ps
     - not run
     - not run
     - not run
     - not run
     - not run
     - 264,823
     - not read
   * - ``rel14-rc``
     - ``4005e37`` (release 1.4), clean clone, empty build folder
     - ``colusa_rc``: ``make layout`` then ``make signoff`` with ``--record``
       in the same clone, own checks and reports; SIGNOFF PASS
     - +18.0 (SS); sign-off +23.8
     - 0.0
     - +29.7 (SS), +11.9 (FF); sign-off +11.4
     - 9 tracks on 9 gcell edges, cleared by detailed routing
     - 356 router markers at the notch's pins; sign-off DRC clean
     - 106,566 synthesized, 152,056 placed
     - 20,240 (cells)
   * - ``extract-probe-1``
     - ``rel14-rc``'s and ``rel14-s8``'s final databases
     - the flow's timer on the router's SPEF and on sign-off's, and
       OpenROAD's extraction of ``rel14-rc``'s DEF: clock leaf inputs 47.6
       against 61.5 ps and 53.7 against 64.0 ps at SS
     - not run
     - not run
     - not run
     - not run
     - not run
     - 152,056 and 264,823
     - not read
   * - ``rel15-rc``
     - clone made at ``7967081``, the ECO stage onward redone at
       ``fe2d947``, ``b2fcb19`` and ``4b85377`` (``runs/trials_1_5.rst``),
       sign-off at ``61050f9`` (release 1.5)
     - ``colusa_rc``: every stage, whole sign-off with ``--record``, own
       checks and reports; SIGNOFF PASS
     - +20.2 (SS); sign-off +22.1
     - 0.0
     - +29.0 (SS), +11.5 (FF); sign-off +11.5
     - as ``rel14-rc``: the same route DEF
     - 356 router markers at the notch's pins; sign-off DRC clean
     - 106,566 synthesized, 152,058 placed
     - 20,240 (cells)
   * - ``rel15-s8``
     - clone made at ``fe2d947``, the tree stage onward redone at
       ``b2fcb19`` and the ECO stage onward at ``4b85377``, sign-off at
       ``61050f9`` (release 1.5)
     - ``colusa_rc_s8``: every stage, whole sign-off with ``--record``, own
       checks and reports; SIGNOFF OPEN (the mutant draw, pending)
     - +22.0 (SS); sign-off +22.0
     - 0.0
     - +26.3 (SS), +11.4 (FF); sign-off +11.3
     - as ``rel14-s8``: the same route DEF
     - 358 router markers at the notch's pins; sign-off DRC clean
     - 180,215 synthesized, 264,827 placed
     - 34,053 (cells)
   * - ``verify15-rc``, ``verify15-s8``
     - ``61050f9``, clean clones, empty build folders
     - ``make layout`` at 8 and 6 threads: final DEF, netlist, abstract and
       Liberty byte-identical to ``rel15-rc``'s and ``rel15-s8``'s; SPEF and
       GDS differ only in their dates
     - as ``rel15-rc``, ``rel15-s8``
     - 0.0
     - as ``rel15-rc``, ``rel15-s8``
     - as ``rel15-rc``, ``rel15-s8``
     - as ``rel15-rc``, ``rel15-s8``
     - 152,058 and 264,827 placed
     - not read

Records: :doc:`synth_first` (the choice of S), :doc:`place_s4` (placement
timing at S = 4), :doc:`route_s4` (the first routed layout and its sign-off
run), :doc:`route_s4c` (the clock tree trials, the RTL loop, runs
``route-s4b`` and ``route-s4c`` and their sign-off runs), :doc:`route_s4d`
(the outline at 52% starting utilization, the placement density, the level
macros' clock pins, the ECO stage and its sign-off runs) and
:doc:`release_1_0` (the release run from a clean checkout, with the setup
report and the clock wire table) and :doc:`route_u8` (the supply grid on M8 and
M9, its two attempts, the ECO stage's clock repair and the comparison with
release 1.0's grid), :doc:`mutants_1_1` (the surviving mutants and the
table-build check, runs ``mut-1-1`` and ``mut-1-2``), :doc:`faults_1` (the
block's own faults, runs ``faults-1`` and ``faults-2``), :doc:`release_1_1`
(the release run of release 1.1), :doc:`table_bound_2` (the table-build
bound behind other blocks, run ``table-bound-2``), :doc:`mutants_1_2` (the
proofs for the surviving mutants, runs ``mutant-proof-1`` and
``lane-order-1``), :doc:`table_bound_3` (the table bound of a block that
ends a run, run ``table-bound-3``), :doc:`win_order_1` (the proofs that the
cost unit and the level buffers never win a lane before its first word, run
``win-order-1``), :doc:`signoff_tb3` (the whole sign-off with that
testbench, run ``so-tb3``), :doc:`recovery_1` (release 1.1 measured by unit,
lane part and power, and the recovery estimates, run ``recovery-1``),
:doc:`notch_markers_1` (the router's markers at the notch's pins, run
``notch-probe-1``), :doc:`leakage_1` (the leakage stage on release 1.1's
build, runs ``leakage-1`` and ``so-leak-1``) and :doc:`release_1_2` (the
release run of release 1.2 and its record run ``so-r12a``), :doc:`leakage_2` (the leakage stage that keeps the
SRAM paths, run ``leakage-2``), :doc:`checker_probe_1` (OpenROAD's checker on release 1.2's layout, run
``checker-probe-1``), :doc:`tree_s8_1` (the clock tree trials of ``colusa_rc_s8``, run ``tree-s8-1``),
:doc:`place_s8_1` (its first placement and the region trials, runs ``place-s8-1``, ``place-s8-r1`` and
``place-s8-r2``) and :doc:`so_s8_1` (its first full pass and whole sign-off, runs ``route-s8-1`` and
``so-s8-1``) and :doc:`mutants_s8_1` (the mutants that survive at S = 8 and their
tests, run ``mut-s8-1``) and :doc:`so_s8_2` (the whole sign-off of ``colusa_rc_s8``
from a clean clone, which wrote its record, run ``so-s8-2``) and :doc:`tree_s8_2` (the
trunk sizing of port-driven clock nets and the 30 ps load aim, run ``tree-s8-2``), :doc:`reset_hold_s8_1`
(the resets' hold in the flow's constraints, run ``reset-hold-s8-1``), :doc:`release_1_3` (the release
runs of release 1.3, runs ``rel13-rc`` and ``rel13-s8``), :doc:`trials_1_4` (the trial layouts of the
repaired RTL and the mutant draw at S = 8, runs ``trial-rc``, ``trial-rc8``, ``trial-s8`` and ``fs-s8``)
and :doc:`release_1_4` (the release runs of release 1.4 and the slew probe, runs ``rel14-rc``,
``rel14-s8`` and ``eco-s8-1``), :doc:`trials_1_5` (the extraction probe and the ECO stage's trials, run
``extract-probe-1``) and :doc:`release_1_5` (the release runs of release 1.5 and their rebuilds, runs
``rel15-rc``, ``rel15-s8``, ``verify15-rc`` and ``verify15-s8``).


``runs/signoff.csv`` is generated: ``make signoff SIGNOFF_FLAGS=--record`` wrote its ``colusa_rc``
rows in run ``rel15-rc`` and ``make signoff DESIGN=colusa_rc_s8 SIGNOFF_FLAGS=--record`` its
``colusa_rc_s8`` rows in run ``rel15-s8``, both at commit ``61050f9``. The record check of later runs
compares against it.
