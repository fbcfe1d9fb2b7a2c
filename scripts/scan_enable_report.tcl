source flow/settings.tcl
set corner $::env(REPORT_CORNER)
foreach library [dict get [list SS $libraries FF $fast_libraries] $corner] {
  read_liberty $library
}
read_db $::env(REPORT_DB)
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
read_spef $::env(REPORT_SPEF)

# the enable's tree, through buffers and inverters from the port
set nets {}
set sinks {}
set front [list [get_nets scan_en]]
while {[llength $front]} {
  set next {}
  foreach net $front {
    lappend nets $net
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        lappend next [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]]
      } else {
        lappend sinks $pin
      }
    }
  }
  set front $next
}
if {[llength $sinks] == 0} {
  puts "scan enable report failed: no sink found behind scan_en"
  exit 1
}

set worst_slew 0.0
set worst_pin ""
foreach net $nets {
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}

proc worst {side args} {
  set found ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$found eq "" || $slack < [lindex $found 0]} {
      set found [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
  if {$found eq ""} {
    puts "scan enable report failed: no $side path from scan_en $args"
    exit 1
  }
  format "%8.1f ps  %s" {*}$found
}

set gates [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
set report [open $::env(REPORT_FILE) w]
puts $report "scan_en in shift at $corner, [llength $nets] nets, [expr {[llength $nets] - 1}] buffers and inverters, [llength $sinks] sinks"
puts $report [format "worst slew on the tree %.1f ps at %s (limit 90)" $worst_slew $worst_pin]
foreach {check side} {setup max hold min} {
  puts $report "$check to clk registers    [worst $side -from [get_ports scan_en] -to [get_clocks clk]]"
  puts $report "$check to pclk registers   [worst $side -from [get_ports scan_en] -to [get_clocks pclk]]"
  puts $report "$check to clock gates      [worst $side -from [get_ports scan_en] -to $gates]"
}
close $report
