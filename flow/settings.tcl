# kit
set platform $::env(PLATFORM_DIR)
set top colusa_rc
set threshold_tags {LVT L RVT R SLVT SL}
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set macro_lef $platform/lef/fakeram7_128x64.lef
set cell_lefs {}
set cell_gds {}
set libraries {}
set fast_libraries {}
foreach vt $::env(FLOW_VT) {
  set tag [dict get $threshold_tags $vt]
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  lappend cell_gds $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    # the kit has two fast SIMPLE views of RVT, and the older one matches the slow view
    lappend fast_libraries [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*]] 0]
  }
}
# the macro has a typical view only, which serves both corners
lappend libraries $platform/lib/NLDM/fakeram7_128x64.lib
lappend fast_libraries $platform/lib/NLDM/fakeram7_128x64.lib
# the tree builder may size and copy the clock gates among ICGx2 to ICGx5 (the DC variants and ICGx1 stay out)
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASRHQN* DFFL* DHL* DLL* SDFL* ICGx1_* ICGx2p67DC* ICGx4DC* ICGx5p33DC* ICGx6* ICGx8*}

# outline, fixed per level at its frozen netlist: the L's core holds the cells at scan-flop size, the taps and the
# twelve macros at 52% starting utilization (the specification, Floorplan); the core box is 1.5:1, its width a
# multiple of two sites and its height of two rows, so the notch corner sits on the site and row grid. The level
# file holds the core box, the die and notch corners and the M9 strap sets, written by scripts/outline.py
set level [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "colusa_rc"}]
set utilization 0.52
set aspect 1.5
set core_margin 2.16
set site_width 0.054
set row_height 0.27
source [file join [file dirname [info script]] levels $level.tcl]
# the floorplan check's window on the starting utilization
set utilization_window {0.51 0.53}

# macros
set macro_master fakeram7_128x64
set residual_pattern {u_res_buf.*.u_macro}
set level_pattern {u_lvl_buf.*.u_macro}
set pin_channel 8.0
# multiples of the site and the M5 pitch, and of the row and the M4 pitch, so macro pins sit on tracks
set macro_grid_x 0.432
set macro_grid_y 2.16
# wider than a snapped pin channel, so the channels hold no rows
set macro_halo_x 8.64
set macro_halo_y 1.08
# the two macros of a column stand one grid step apart: abutting, they left the router shorts at the
# pins beside their common edge
set macro_stack_gap 2.16
# half an M4 pitch: mirrored top to bottom, the level macros' pins sit on tracks only this far below the grid
set mirror_shift 0.024

# supply grid: upper (M8 and M9 straps only) or mesh (M5 to M9 straps, release 1.0's)
set supply_grid [expr {[info exists ::env(SUPPLY_GRID)] ? $::env(SUPPLY_GRID) : "upper"}]
# upper grid: VSS rails lie at the core's foot and every 0.54 um above it, VDD rails 0.27 um higher; the first M8
# strap lies midway between the rails at 2.7 and 2.97 um
set grid_m8_width 0.06
set grid_m8_pitch 11.34
set grid_m8_first 2.835
set grid_m8_pair 5.67
set grid_m9_width 0.16
# M9 pairs, VDD 2.16 um east of VSS, in sets of offset, pitch and pairs (grid_m9_sets, from the level file):
# 4.32 um over the residual columns and the level columns, so that three or four straps of each net cross every
# macro's bars, and 10.8 um between them. The middle set's first VSS strap lies just inside the rows east of
# the residual macros: a rail's free end of 7.6 um there, with two clock buffers on it, dropped 18 mV
set grid_m9_pair 2.16

# pins
set pin_depth 0.24
set edge_pin_layer M4
set floor_pin_layer M5
# the clock pins sit on a trunk layer, so nothing above the leaf buffers leaves M5 and M6
set clock_pin_layer M6
# clk enters on the west edge beside pclk, or, where the level file sets notch, at the notch's inner corner, the
# edge point nearest the sinks' centroid
if {![info exists clock_pin_edge]} {
  set clock_pin_edge west
}

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 14

# routing
# M1 is left to the cells' pins
set signal_layers M2-M7
# global routing capacity held back for the detailed router, set in the route stage only, since the placer reads
# it too; a flat 0.25 left overflow over the TS lane while M4 to M7 stayed under half full
set layer_adjustments {M2-M3 0.15 M4-M7 0.1}
set congestion_iterations 100

# placement
set place_density 0.70
# units held to quarters, as quarter and unit list pairs (REGION_PLAN, for trials); both levels are placed without
# regions, because at eight samples a cycle the plan's regions cost 300 ps or more at placement (runs place-s8-r1
# and place-s8-r2)
set unit_regions [expr {[info exists ::env(REGION_PLAN)] ? $::env(REGION_PLAN) : {}}]
set region_type INCLUSIVE

# scan: chains 0 to 6 on clk and chain 7 on pclk, ports scan_in[n] and scan_out[n]
set scan_chains {clk {0 1 2 3 4 5 6} pclk {7}}
# the synchronizers' stages keep SI on D and stay out of the chains
set scan_excluded {*.stage1$* *.stage2$* *.stage1_n$* *.stage2_n$* u_rst_sync_*.reset_q$*}
set scan_column 5.4
set port_buffer BUFx2_ASAP7_75t_L

# clock tree
# buffers of the first threshold only: left to itself the tree builder took RVT cells on one placement and
# came 140 ps later
set clock_cells {}
foreach size {2 3 4 4f 5 6f 8 10 12 12f 16f 24} {
  lappend clock_cells BUFx${size}_ASAP7_75t_[dict get $threshold_tags [lindex $::env(FLOW_VT) 0]]
}
# the tree's own share of the 80 ps skew budget, leaving room for routing
set clock_skew_target 50
# well under the 60 ps limit: sharper edges cost a few buffers and gave 15 ps less insertion at 30 ps than at 40
set clock_slew_target 30
# the tree stage sizes trunk drivers up until their loads read this on placement estimates. Trunks under the TS
# lanes' and the table's gates routed up to 9 ps slower than the estimates, so the aim lies 12 ps under the ECO
# stage's 54 ps. At 30 ps the eight-sample tree came 21.5 ps later with 21.8 ps more skew (run tree-s8-2)
set clock_load_aim 42
# the grade's limit on clock paths, at every corner
set clock_slew_limit 60
# the ECO and leakage stages, which work on sign-off's extraction, repair data transitions to 2 ps under the
# grade's 90 ps: with that extraction sign-off's timer read 90.79 ps where the flow's read 90.65 (run rel14-s8,
# hold165294/Y, at SS), and a repair aims at the limit itself. The earlier stages read the grade as it stands
set data_transition_aim 88
set clock_trunk_layer M5
set hold_margin 10
# setup repair aims past 0 on global routes and again on extracted wires, since detailed routing moved setup by up
# to 26 ps
set setup_margin 15
set routed_setup_margin 5

# finish
# fill of each threshold, since a row of one implant takes fill of the same
set fill_cells {}
foreach vt $::env(FLOW_VT) {
  foreach fill {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${fill}_ASAP7_75t_[dict get $threshold_tags $vt]
  }
}
set physical_cells {TAPCELL_ASAP7_75t_* DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
set extraction_rules $platform/rcx_patterns.rules
# the extractor of routed layouts (flow/extraction.tcl)
set extractor openroad
