# the constraints are left out, so no path is timed: the stage must stop for want of a slack, and write
# no report
rename read_sdc read_sdc_as_usual
proc read_sdc {args} {
  puts "constraints left out: $args"
}
source flow/eco.tcl
