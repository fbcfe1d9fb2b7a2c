source flow/settings.tcl
source flow/masters.tcl
set figures_file $::env(POWER_FIGURES)
set folder [file dirname $figures_file]
file delete $figures_file

# typical corner alone, as the sign-off's power
foreach vt $::env(FLOW_VT) {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_db $::env(POWER_DB)
read_spef $::env(POWER_SPEF)
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# by group and component, at the timer's default activity
set tag [file rootname [file tail $figures_file]]
report_power -format json -digits 4 > $folder/${tag}_groups.json
set text [read_text $folder/${tag}_groups.json]
set figures {}
foreach group {Sequential Combinational Clock Macro Total} {
  set number {([-+0-9.eE]+)}
  if {![regexp "\"$group\": \\{\\s*\"internal\": $number,\\s*\"switching\": $number,\\s*\"leakage\": $number,\\s*\"total\": $number\\s*\\}" \
      $text -> internal switching leakage total]} {
    error "power: no $group figures in $folder/${tag}_groups.json"
  }
  foreach component {internal switching leakage total} {
    set value [set $component]
    if {![string is double -strict $value]} {
      error "power: $group $component is not a number ($value)"
    }
    dict set figures "$group $component" $value
  }
}

# leakage of the standard cells by threshold, summed over the cells one by one
set names {SL {} L {} R {}}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] || [is_physical $inst]} {
    continue
  }
  set threshold [lindex [threshold_of [[$inst getMaster] getName]] 1]
  if {$threshold eq ""} {
    error "power: [$inst getName] is a [[$inst getMaster] getName], of no known threshold"
  }
  dict lappend names $threshold [$inst getName]
}
dict for {threshold list} $names {
  set cells [get_cells $list]
  if {[llength $cells] != [llength $list]} {
    error "power: [llength $list] $threshold cells in the layout, [llength $cells] found by the timer"
  }
  dict set figures "cells $threshold" [llength $cells]
  if {![llength $cells]} {
    dict set figures "leakage $threshold" 0.0
    continue
  }
  report_power -instances $cells -format json -digits 4 > $folder/${tag}_$threshold.json
  set values [regexp -all -inline {"leakage": ([^,\s]+),} [read_text $folder/${tag}_$threshold.json]]
  if {[llength $values] != 2 * [llength $cells]} {
    error "power: [expr {[llength $values] / 2}] leakage values for [llength $cells] $threshold cells"
  }
  set sum 0.0
  foreach {match value} $values {
    if {![string is double -strict $value]} {
      error "power: a $threshold leakage value is not a number ($value)"
    }
    set sum [expr {$sum + $value}]
  }
  dict set figures "leakage $threshold" $sum
}

set channel [open $figures_file w]
puts $channel $figures
close $channel

# the table against the figures of the input, where they are given
if {[info exists ::env(POWER_BEFORE)]} {
  set before [read_text $::env(POWER_BEFORE)]
  if {[catch {dict size $before}] || [dict size $before] != [dict size $figures]} {
    error "power: $::env(POWER_BEFORE) does not hold the same figures"
  }
  set lines {}
  lappend lines "power at TT with the timer's default activity, not the workload"
  lappend lines "before $::env(POWER_BEFORE_DB), after $::env(POWER_DB)"
  lappend lines ""
  lappend lines "group          component      before mW   after mW   change mW"
  foreach group {Sequential Combinational Clock Macro Total} {
    foreach component {internal switching leakage total} {
      set old [expr {1e3 * [dict get $before "$group $component"]}]
      set new [expr {1e3 * [dict get $figures "$group $component"]}]
      lappend lines [format "%-14s %-10s %11.4f %10.4f %11.4f" $group $component $old $new [expr {$new - $old}]]
    }
  }
  lappend lines ""
  lappend lines "standard-cell leakage by threshold"
  lappend lines "threshold   cells before  cells after  before uW  after uW"
  set old_sum 0.0
  set new_sum 0.0
  foreach {threshold name} {SL SLVT L LVT R RVT} {
    set old [expr {1e6 * [dict get $before "leakage $threshold"]}]
    set new [expr {1e6 * [dict get $figures "leakage $threshold"]}]
    set old_sum [expr {$old_sum + $old}]
    set new_sum [expr {$new_sum + $new}]
    lappend lines [format "%-9s %13d %12d %10.2f %9.2f" $name [dict get $before "cells $threshold"] [dict get $figures "cells $threshold"] $old $new]
  }
  lappend lines [format "%-9s %13s %12s %10.2f %9.2f" all "" "" $old_sum $new_sum]
  set channel [open $::env(POWER_REPORT) w]
  puts $channel [join $lines \n]
  close $channel
}
