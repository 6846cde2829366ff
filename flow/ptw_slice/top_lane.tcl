# M6 lane for the top
# The top's wiring along its walker band needs more horizontal tracks than
# the 12 um band holds, so every slice keeps M6 free of its own signals in
# a strip along its south edge, which faces the band. The strip is a
# routing obstruction in the slice's database, and the abstract leaves it
# open. The slice's M6 supply straps stay.
set top_lane_layer M6
set top_lane_height 13.5

proc top_lane_box {block} {
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  return [list [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + round($::top_lane_height * $dbu)}]]
}

# creates the obstruction unless the database has it, and returns the
# signal nets whose guides cross the strip on its layer
proc reserve_top_lane {block} {
  set tech [[$block getDataBase] getTech]
  set layer [$tech findLayer $::top_lane_layer]
  lassign [top_lane_box $block] x0 y0 x1 y1
  set found 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box xMin] == $x0 && [$box yMin] == $y0 &&
        [$box xMax] == $x1 && [$box yMax] == $y1} {
      set found 1
    }
  }
  if {!$found} {
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
  }
  set crossing {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$guide getLayer] eq $layer && [$box xMin] < $x1 && [$box xMax] > $x0 &&
          [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend crossing $net
        break
      }
    }
  }
  return $crossing
}

# removes the obstruction again, for the abstract
proc open_top_lane {block} {
  set layer [[[$block getDataBase] getTech] findLayer $::top_lane_layer]
  lassign [top_lane_box $block] x0 y0 x1 y1
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box yMin] == $y0 && [$box yMax] == $y1} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  return $removed
}

# the signal nets whose routed wires run on the strip's layer inside it
# The global route's guides are no measure: on slice run 15, 16 nets had
# M6 guides in the strip and no M6 wire there, since the detailed router
# keeps to the obstruction; the ECO routed them again all the same, and
# its route left 11 markers where they crowded M2 to M5 at the south edge.
proc top_lane_wired_nets {block} {
  set layer [[[$block getDataBase] getTech] findLayer $::top_lane_layer]
  lassign [top_lane_box $block] x0 y0 x1 y1
  set decoder [odb::dbWireDecoder]
  set wired {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set current ""
    while 1 {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} break
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION ||
          $op == $odb::dbWireDecoder_SHORT} {
        set current [$decoder getLayer]
      } elseif {($op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT) &&
                $current eq $layer} {
        lassign [$decoder getPoint] x y
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          lappend wired $net
          break
        }
      }
    }
  }
  return $wired
}
