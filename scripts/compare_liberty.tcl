source flow/settings.tcl
set final $::env(FINAL_DIR)
set liberty $::env(LIBERTY)
set report_file $::env(CHECK_REPORT)
set input_port [expr {[info exists ::env(INPUT_PORT)] ? $::env(INPUT_PORT) : "res_data\[0\]"}]
set output_port [expr {[info exists ::env(OUTPUT_PORT)] ? $::env(OUTPUT_PORT) : "lvl_data\[0\]"}]
set clock_port clk
# well under what the grade moves these arcs (5 to 11% of them), and above the rounding and the model's own
# sub-picosecond difference from the timer without derates
set tolerance 2.0

# liberty tables of the two ports
set templates {}
set tables {}
set capacitance {}
set channel [open $liberty]
set lines [split [read $channel] \n]
close $channel
set pin ""
set template ""
set table ""
foreach line $lines {
  if {$template ne ""} {
    if {[regexp {^\s*(index_[12])\("([^"]*)"\)} $line -> index values]} {
      dict set templates $template $index [split $values ,]
    } elseif {[regexp {^\s*\}} $line]} {
      set template ""
    }
  } elseif {$table ne ""} {
    if {[regexp {"([^"]*)"} $line -> values]} {
      lappend rows [split $values ,]
    } elseif {[regexp {^\s*\}} $line]} {
      dict set tables $pin $group $table [list $table_template $rows]
      set table ""
    } else {
      error "$liberty: unexpected line in a table of $pin: $line"
    }
  } elseif {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
  } elseif {[regexp {^\s*pin\("(.+)"\)\s*\{} $line -> pin]} {
  } elseif {[regexp {^\s*bus\(} $line]} {
    set pin ""
  } elseif {$pin ni [list $input_port $output_port]} {
  } elseif {[regexp {^\s*capacitance : ([\d.]+);} $line -> value]} {
    if {![dict exists $capacitance $pin]} {
      dict set capacitance $pin $value
    }
  } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
    set related ""
    set type ""
    set early 0
  } elseif {[regexp {^\s*related_pin : "(.+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*sdf_cond\M} $line]} {
    set early 1
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)\s*\{} $line -> table table_template]} {
    set group $related/$type/[expr {$early ? "early" : "late"}]
    set rows {}
  }
}

proc liberty_table {pin group table} {
  global tables templates liberty
  if {![dict exists $tables $pin $group $table]} {
    error "$liberty has no $table in the $group arc of $pin"
  }
  lassign [dict get $tables $pin $group $table] template rows
  list [dict get $templates $template index_1] [dict get $templates $template index_2] $rows
}

# the timer at the slow corner, on the same layout and parasitics, with the grade read from its own file
foreach library $libraries {
  read_liberty $library
}
read_db $final/$top.odb
read_spef $final/$top.spef
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate
source grade/long_life.tcl

# the model counts neither the clock uncertainty nor the ports' own budgets
foreach candidate [all_clocks] {
  if {$clock_port in [lmap source [get_property $candidate sources] {get_full_name $source}]} {
    set clock $candidate
  }
}
set period [get_property $clock period]
set_clock_uncertainty 0 $clock
set_input_delay 0 -clock $clock [get_ports $input_port]

proc setup_constraint {edge clock_slew data_slew} {
  global input_port clock_port period
  set_input_transition $clock_slew [get_ports $clock_port]
  set_input_transition $data_slew [get_ports $input_port]
  set paths [find_timing_paths -${edge}_from [get_ports $input_port] -path_delay max]
  if {[llength $paths] == 0} {
    error "no setup path from $input_port"
  }
  expr {$period - [get_property [lindex $paths 0] slack]}
}

proc output_delay {edge clock_slew load} {
  global output_port clock_port clock capacitance
  set_input_transition $clock_slew [get_ports $clock_port]
  set_load [expr {max(0.0, $load - [dict get $capacitance $output_port])}] [get_ports $output_port]
  with_output_to_variable text [list report_arrival -digits 4 [get_ports $output_port]]
  foreach line [split $text \n] {
    set fields [regexp -inline {^\(([^ ]+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $line]
    if {[lindex $fields 1] eq [get_name $clock]} {
      return [lindex $fields [expr {$edge eq "rise" ? 3 : 5}]]
    }
  }
  error "no arrival from $clock_port at $output_port"
}

# first point of each table and one in its middle
set rows {}
foreach {kind pin group edge table} [list \
    setup $input_port $clock_port/setup_rising/late rise rise_constraint \
    setup $input_port $clock_port/setup_rising/late fall fall_constraint \
    output $output_port $clock_port/rising_edge/late rise cell_rise \
    output $output_port $clock_port/rising_edge/late fall cell_fall] {
  lassign [liberty_table $pin $group $table] index_1 index_2 values
  foreach {i j} [list 0 0 [expr {[llength $index_1] / 2}] [expr {[llength $index_2] / 2}]] {
    set first [lindex $index_1 $i]
    set second [lindex $index_2 $j]
    set model [lindex $values $i $j]
    if {$kind eq "setup"} {
      set arc "$pin setup to $clock_port"
      set point [format "clock %s ps, data %s ps" $first $second]
      set graded [setup_constraint $edge $first $second]
      unset_timing_derate
      set plain [setup_constraint $edge $first $second]
    } else {
      set arc "$clock_port to $pin"
      set point [format "clock %s ps, load %s fF" $first $second]
      set graded [output_delay $edge $first $second]
      unset_timing_derate
      set plain [output_delay $edge $first $second]
    }
    source grade/long_life.tcl
    lappend rows [list $arc $edge $point $model $graded $plain]
  }
}

set lines [list [format "%-26s %-4s %-26s %9s %9s %7s %11s" arc data point liberty timer diff "no derates"]]
set failures 0
foreach row $rows {
  lassign $row arc edge point model graded plain
  set difference [expr {$model - $graded}]
  set verdict ""
  if {abs($difference) > $tolerance} {
    incr failures
    set verdict "  over $tolerance ps"
  }
  lappend lines [format "%-26s %-4s %-26s %9.2f %9.2f %7.2f %11.2f%s" $arc $edge $point $model $graded $difference $plain $verdict]
}
if {$failures} {
  lappend lines "FAIL $failures of [llength $rows] Liberty figures differ from the derated timer by more than $tolerance ps"
} else {
  lappend lines "PASS every Liberty figure within $tolerance ps of the timer at the slow corner with the grade's derates"
}
set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {$failures} {
  exit 1
}
