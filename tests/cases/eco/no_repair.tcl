# the repairs are left out, so the misses of the input stay: the stage must report them, set its database
# aside and fail
foreach command {repair_design repair_timing} {
  rename $command ${command}_left_out
  proc $command {args} "puts {$command left out}"
}
source flow/eco.tcl
