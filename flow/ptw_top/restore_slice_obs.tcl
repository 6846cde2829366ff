# Gives the slice's master back the M5 and M6 obstructions that the top's
# placement and routing took off it (flow/ptw_top/slice_route_lef.py), and
# removes the top's routing obstructions on M5 and M6, which stood for
# them (and closed M6 over the slices outside their lanes) while the top
# was routed, so that the final database's slice is the full abstract
# that sign-off reads. Reads SLICE_OBS (slice coordinates,
# microns).
proc restore_slice_obstructions {block} {
  set tech [[$block getDataBase] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set master [[$block getDataBase] findMaster ptw_slice]
  if {$master eq "NULL"} {
    utl::error FLW 90 "no ptw_slice master in the database"
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] in {M5 M6}} {
      utl::error FLW 91 "ptw_slice already has obstructions on M5 or M6"
    }
  }
  set handle [open $::env(SLICE_OBS)]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set added 0
  foreach entry $lines {
    lassign $entry layer_name x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    odb::dbBox_create $master $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    incr added
  }
  set removed 0
  foreach obstruction [$block getObstructions] {
    set layer [[$obstruction getBBox] getTechLayer]
    if {$layer ne "NULL" && [$layer getName] in {M5 M6}} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  if {!$added || !$removed} {
    utl::error FLW 92 "slice obstructions: $added given back to the master, $removed routing obstructions removed"
  }
  utl::info FLW 93 "slice obstructions: $added given back to the master, $removed routing obstructions removed"
}
