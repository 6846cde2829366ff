# The technology LEF gives the cut layers no resistance, so OpenRCX would
# extract every via as a short. Each cut layer first takes the platform's
# via resistance (set_layer_rc -via in setRC.tcl, given in kohm), as
# sign-off's extraction sets them, so that fill and ECO time the slice on
# the resistances that sign-off times.
proc slice_extract {spef} {
  global platform_dir
  set handle [open $platform_dir/setRC.tcl]
  set text [read $handle]
  close $handle
  set cuts 0
  foreach {- layer kohm} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL" || [$tech_layer getType] ne "CUT"} {
      utl::error FLW 110 "extraction: $layer is not a cut layer of the technology"
    }
    $tech_layer setResistance [expr {$kohm * 1000.0}]
    incr cuts
  }
  if {$cuts < 7} {
    utl::error FLW 111 "extraction: $cuts via resistances read from $platform_dir/setRC.tcl, at least 7 expected"
  }
  utl::info FLW 112 "extraction: $cuts cut layers take the platform's via resistance"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
