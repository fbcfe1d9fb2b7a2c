# the first detailed route stops with DRT-1231 on a pin of a net that the repair did not touch, as the
# router did at an earlier block; the stage must route that net again and finish
rename detailed_route routed_as_usual
proc detailed_route {args} {
  if {![info exists ::access_point_raised]} {
    set ::access_point_raised 1
    set inst [[ord::get_db_block] findInst u_rst_sync_clk.stage2_n\$_DFF_P_]
    utl::error DRT 1231 "Pin [$inst getName]/QN does not have access point"
  }
  routed_as_usual {*}$args
}
source flow/eco.tcl
