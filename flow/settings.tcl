# kit
set platform $::env(PLATFORM_DIR)
set top colusa_rc
set threshold_tags {LVT L RVT R SLVT SL}
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set macro_lef $platform/lef/fakeram7_128x64.lef
set cell_lefs {}
set libraries {}
foreach vt $::env(FLOW_VT) {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_[dict get $threshold_tags $vt]_1x_220121a.lef
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
lappend libraries $platform/lib/NLDM/fakeram7_128x64.lib
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASRHQN* DFFL* DHL* DLL* SDFL* ICGx1_* ICGx2p67DC* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# outline
set utilization 0.52
# the tree, repair and scan grow the synthesized cells as 50,000 instances grow to 58,000
set cell_growth 1.16
set aspect 1.5
set core_margin 2.16
set site_width 0.054
set row_height 0.27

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

# pins
set pin_depth 0.24
set edge_pin_layer M4
set floor_pin_layer M5
# the clock pins sit on a trunk layer, so nothing above the leaf buffers leaves M5 and M6
set clock_pin_layer M6

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 14

# routing
# M1 is left to the cells' pins
set signal_layers M2-M7

# placement
set place_density 0.60
