# M7 closed at the slices' die-side edges above the core grid's strap ends
#
# In the strips between the slices and the die's north and south edges the
# core grid's M7 straps (pitch 3.38 um, pdn.tcl) end 72 nm short of the
# slice's edge, where the slice grid's straps (pitch 1.69 um, offset from
# the slice's own origin) begin. The two grids do not line up, so half of
# the M7 signal tracks between the slice's straps end right above a core
# strap. A scan crossing routed down such a track can leave M7 only inside
# that 72 nm gap, with the core strap's end below it and the slice's M6
# closure above it, and the detailed router left a short, a spacing and an
# end-of-line marker at each such place (trial x3: 28 of its 49 markers,
# on the scan ports of slices 4 to 7 and 0 to 3).
#
# Each such track is closed on M7 from the strap's end to 0.4 um inside the
# slice, between the slice's own straps, so that the router takes a track
# that reaches the strip clear of the core straps. The obstructions are
# routing blockages only: they add no shape to the layout.
#
# Sourced by route.tcl on the globally routed database, before the detailed
# route; the ECO's routes keep them.

proc edge_strip_m7_close {block} {
  set tech [ord::get_db_tech]
  set m7 [$tech findLayer M7]
  set die [$block getDieArea]
  set near [ord::microns_to_dbu 0.3]
  set edge_reach [ord::microns_to_dbu 1.0]
  set depth [ord::microns_to_dbu 0.4]

  set slice_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ptw_slice"} continue
    set box [$inst getBBox]
    lappend slice_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $slice_boxes] != 8} {
    error "edge_strip_m7: [llength $slice_boxes] slices found, expected 8"
  }

  # the supply nets' M7 shapes
  set straps {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} continue
        if {[$sbox getTechLayer] ne $m7} continue
        lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }

  set count 0
  foreach strap $straps {
    lassign $strap ax0 ay0 ax1 ay1
    # a core strap of the edge strip: it reaches the die's edge
    if {$ay0 > [$die yMin] + $edge_reach && $ay1 < [$die yMax] - $edge_reach} continue
    foreach slice $slice_boxes {
      lassign $slice sx0 sy0 sx1 sy1
      if {$ax0 < $sx0 || $ax1 > $sx1} continue
      if {$ay1 <= $sy0 && $sy0 - $ay1 <= $near} {
        # strap below the slice's south edge
        set gap [list $ay1 $sy0]
        set inside [list $sy0 [expr {$sy0 + $depth}]]
      } elseif {$ay0 >= $sy1 && $ay0 - $sy1 <= $near} {
        # strap above the slice's north edge
        set gap [list $sy1 $ay0]
        set inside [list [expr {$sy1 - $depth}] $sy1]
      } else {
        continue
      }
      lassign $inside iy0 iy1
      # the gap between the strap's end and the slice's edge, full width
      lassign $gap gy0 gy1
      if {$gy1 > $gy0} {
        odb::dbObstruction_create $block $m7 $ax0 $gy0 $ax1 $gy1
        incr count
      }
      # inside the slice, the strap's width less the slice's own straps
      set free [list [list $ax0 $ax1]]
      foreach other $straps {
        lassign $other ox0 oy0 ox1 oy1
        if {$oy1 <= $iy0 || $oy0 >= $iy1 || $ox1 <= $ax0 || $ox0 >= $ax1} continue
        set next {}
        foreach span $free {
          lassign $span fx0 fx1
          if {$ox1 <= $fx0 || $ox0 >= $fx1} {
            lappend next $span
            continue
          }
          if {$ox0 > $fx0} { lappend next [list $fx0 $ox0] }
          if {$ox1 < $fx1} { lappend next [list $ox1 $fx1] }
        }
        set free $next
      }
      foreach span $free {
        lassign $span fx0 fx1
        odb::dbObstruction_create $block $m7 $fx0 $iy0 $fx1 $iy1
        incr count
      }
    }
  }
  if {$count == 0} {
    error "edge_strip_m7: no core strap ends at a slice's die-side edge"
  }
  puts "edge_strip_m7: $count M7 obstructions at the core straps' ends beside the slices"
  return $count
}
