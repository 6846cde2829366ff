# The slice's M5 and M6 obstructions as the ECO's views give them.
# The top's floorplan puts the slice's M5 and M6 shapes over each slice as
# the top's own routing obstructions (floorplan.tcl), from the views that
# the top was placed and routed on. When the ECO runs on newer views of the
# slice (the slice's own ECO reroutes some of its nets), its shapes on M5
# and M6 move. This adds to the top's M5 and M6 routing obstructions each
# rectangle of the ECO's views (SLICE_OBS) that they lack, and returns the
# signal nets of the top whose routed M5 or M6 wires come within half a
# wire width of such a rectangle, so that the ECO routes those nets again.
# With views that are unchanged, nothing is added and no net is returned.
# The ECO's route session then gives the slice's master the views' shapes
# in place of all of these (restore_slice_obs.tcl).
#
# The transform of each rectangle into the die is the floorplan's (R0 and
# MX slices, x unchanged).

proc slice_obstruction_boxes {block} {
  set tech [[$block getDataBase] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set handle [open $::env(SLICE_OBS)]
  set entries [split [string trim [read $handle]] "\n"]
  close $handle
  if {![llength $entries]} {
    utl::error FLW 130 "no slice obstructions in $::env(SLICE_OBS)"
  }
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ptw_slice"} continue
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set height [[$inst getMaster] getHeight]
    set orientation [$inst getOrient]
    foreach entry $entries {
      lassign $entry layer x1 y1 x2 y2
      if {[$tech findLayer $layer] eq "NULL"} {
        utl::error FLW 131 "unknown layer $layer in $::env(SLICE_OBS)"
      }
      set x1 [expr {$x0 + round($x1 * $dbu)}]
      set x2 [expr {$x0 + round($x2 * $dbu)}]
      switch $orientation {
        R0 {
          set y1d [expr {$y0 + round($y1 * $dbu)}]
          set y2d [expr {$y0 + round($y2 * $dbu)}]
        }
        MX {
          set y1d [expr {$y0 + $height - round($y2 * $dbu)}]
          set y2d [expr {$y0 + $height - round($y1 * $dbu)}]
        }
        default {
          utl::error FLW 132 "[$inst getName]: orientation $orientation has no obstruction transform"
        }
      }
      lappend boxes [list $layer $x1 $y1d $x2 $y2d]
    }
  }
  if {![llength $boxes]} {
    utl::error FLW 133 "no ptw_slice instance to place obstructions over"
  }
  return $boxes
}

proc refresh_slice_obstructions {block} {
  set tech [[$block getDataBase] getTech]
  set old {}
  set count 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni {M5 M6}} continue
    dict set old [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
    incr count
  }
  if {!$count} {
    utl::error FLW 134 "the routed top has no M5 or M6 routing obstruction over its slices"
  }
  set new_boxes [slice_obstruction_boxes $block]
  set added {}
  foreach box $new_boxes {
    if {![dict exists $old $box]} {
      lappend added $box
    }
  }
  if {![llength $added]} {
    utl::info FLW 135 "slice obstructions: the ECO's views give no rectangle on M5 or M6 that the top's obstructions lack"
    close [open reports/eco_slice_obs_nets.txt w]
    return {}
  }
  # The floorplan's own M5 and M6 obstructions over the slices (M6 closed
  # outside the lanes, and others) stay, and so do the views' earlier
  # shapes, which can only keep tracks free; the new ones are added.
  foreach box $added {
    lassign $box layer x1 y1 x2 y2
    odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
  }

  # the new rectangles in buckets of 2 um, by layer
  set bucket 2000
  set index {}
  foreach box $added {
    lassign $box layer x1 y1 x2 y2
    for {set bx [expr {$x1 / $bucket}]} {$bx <= $x2 / $bucket} {incr bx} {
      for {set by [expr {$y1 / $bucket}]} {$by <= $y2 / $bucket} {incr by} {
        dict lappend index "$layer,$bx,$by" [list $x1 $y1 $x2 $y2]
      }
    }
  }

  # Each routed segment on M5 or M6, taken as its centre line grown by half
  # the layer's width, against the new rectangles near it. The rectangles
  # already hold the slice's shapes grown by one spacing (the abstract's
  # bloat), so touching one is a spacing fault at least.
  set grow [dict create M5 [expr {[[$tech findLayer M5] getWidth] / 2}] M6 [expr {[[$tech findLayer M6] getWidth] / 2}]]
  set decoder [odb::dbWireDecoder]
  set nets {}
  set segments 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set layer ""
    set last {}
    set hit 0
    while {!$hit} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} break
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION ||
          $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
        set layer [[$decoder getLayer] getName]
        set last {}
      } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
        set layer [[$decoder getLayer] getName]
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        if {[llength $last] && [dict exists $grow $layer]} {
          incr segments
          set g [dict get $grow $layer]
          lassign $last ax ay
          lassign $point bx by
          set sx1 [expr {min($ax, $bx) - $g}]
          set sy1 [expr {min($ay, $by) - $g}]
          set sx2 [expr {max($ax, $bx) + $g}]
          set sy2 [expr {max($ay, $by) + $g}]
          for {set cx [expr {$sx1 / $bucket}]} {$cx <= $sx2 / $bucket && !$hit} {incr cx} {
            for {set cy [expr {$sy1 / $bucket}]} {$cy <= $sy2 / $bucket && !$hit} {incr cy} {
              if {![dict exists $index "$layer,$cx,$cy"]} continue
              foreach rect [dict get $index "$layer,$cx,$cy"] {
                lassign $rect rx1 ry1 rx2 ry2
                if {$sx1 < $rx2 && $sx2 > $rx1 && $sy1 < $ry2 && $sy2 > $ry1} {
                  set hit 1
                  break
                }
              }
            }
          }
        }
        set last $point
      }
    }
    if {$hit} {
      lappend nets [$net getName]
    }
  }
  set handle [open reports/eco_slice_obs_nets.txt w]
  puts $handle [join [lsort $nets] "\n"]
  close $handle
  utl::info FLW 136 "slice obstructions: [llength $new_boxes] rectangles on M5 and M6 from the ECO's views, [llength $added] of them new to the top's [dict size $old]; [llength $nets] nets of the top cross a new one on $segments M5 and M6 segments, and are routed again"
  return $nets
}
