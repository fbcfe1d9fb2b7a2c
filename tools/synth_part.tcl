# one module alone, for the size table's estimates: PART_TOP, PART_FILES, PART_PARAMETERS (name=value words) and
# PART_SDC, with the block's libraries and rules
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
set_thread_count $::env(THREADS)

set libraries {}
foreach vt $::env(SYNTH_VT) {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend libraries {*}[glob $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty {*}$libraries
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASRHQN* DFFL* DHL* DLL* SDF* ICGx1_* ICGx2p67DC* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set options {}
foreach parameter $::env(PART_PARAMETERS) {
  lappend options -parameter $parameter
}
read_rtl -top $::env(PART_TOP) {*}$options {*}$::env(PART_FILES)
read_sdc $::env(PART_SDC)
synthesize -effort $::env(SYNTH_EFFORT)

set area 0.0
set count 0
foreach cell [get_cells *] {
  incr count
  set area [expr {$area + [get_property $cell area]}]
}
puts [format "part %s %s cells %d area_um2 %.1f" $::env(PART_TOP) $::env(PART_PARAMETERS) $count $area]
