source flow/settings.tcl
set view $::env(VIEW)
set final $::env(FINAL_DIR)

# one corner a session, or a timing view takes the other corner's clock-to-output times
set corner [expr {$view eq "fast" ? "fast" : "slow"}]
foreach library [dict get [list slow $libraries fast $fast_libraries] $corner] {
  read_liberty $library
}
read_db $final/$top.odb
read_spef $final/$top.spef
set ::clock_tree_built 1

# the constraints in function, with the port budgets as they stand behind the tree; the timing views
# are written from a copy without the driving cells, which would count into every arc
if {$view eq "sdc"} {
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
  write_sdc $final/$top.sdc
  set channel [open $final/$top.sdc]
  set lines [split [read $channel] \n]
  close $channel
  set channel [open $final/${top}_model.sdc w]
  puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
  close $channel
  exit
}

read_sdc $final/${top}_model.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${top}_$corner $final/${top}_$corner.lib
