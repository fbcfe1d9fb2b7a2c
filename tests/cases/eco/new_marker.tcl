# the check after the ECO's route finds one marker more than the input had: the stage must name it, set its
# database aside and fail
rename drt::check_drc check_drc_as_usual
proc drt::check_drc {args} {
  check_drc_as_usual {*}$args
  if {[info exists ::input_checked]} {
    set report [open [lindex $args [expr {[lsearch $args -output_file] + 1}]] a]
    puts $report "violation type: Short\n\tsrcs: net:u_rst_sync_clk._01_ net:rst_n\n\tbbox = (100.0000, 100.0000) - (100.0200, 100.0200) on Layer M2"
    close $report
  }
  set ::input_checked 1
}
source flow/eco.tcl
