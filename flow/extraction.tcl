# Routed extraction in OpenROAD, whose extractor sign-off uses. The router's own extraction, from the same
# rules, read clock leaf inputs of the release 1.4 layouts 12 to 29% faster than sign-off's (53.7 ps against
# 64.0 at SS in rel14-s8, 47.6 against 61.5 in rel14-rc, over the grade's 60 ps) and data pins up to 4.9%
# faster. The layout goes over as DEF, with the kit's via resistances in ohms as this session's technology
# holds them, and the SPEF comes back.
proc extract_routed {spef} {
  global extraction_rules tech_lef cell_lefs macro_lef extractor
  set cuts {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
      lappend cuts [$layer getName] [$layer getResistance]
    }
  }
  set base [file rootname $spef]_extraction
  write_def $base.def
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
  set ::env(EXTRACT_DEF) $base.def
  set ::env(EXTRACT_SPEF) $spef
  set ::env(EXTRACT_LEFS) [concat [list $tech_lef] $cell_lefs [list $macro_lef]]
  set ::env(EXTRACT_CUTS) $cuts
  set ::env(EXTRACT_RULES) $extraction_rules
  if {[catch {exec $extractor -no_init -no_splash -threads $threads -exit flow/extract_open.tcl > $base.log 2>@1} message]} {
    error "extraction failed, see $base.log: $message"
  }
  set channel [open $base.log]
  set log [read $channel]
  close $channel
  if {![string match "*extraction written*" $log] || ![file exists $spef]} {
    error "extraction wrote no SPEF, see $base.log"
  }
  file delete $base.def
}
