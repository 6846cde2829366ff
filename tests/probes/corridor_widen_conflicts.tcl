# Whether a routed top's trunk corridors could take the wide M5 jumpers of
# design review row 40 without a new route: each single-track jumper is
# widened, in memory only, to the bounding box of the M5 pads that it
# joins, and every signal M5 segment within M5's spacing of a widened
# jumper is counted. Fails when one is found, or when no jumper is.
#
# usage, from a top build folder with the route stages' environment
# (TOP_ROOT, SLICE_LEF, SLICE_OBS, SLICE_LIB_SS, SLICE_LIB_FF):
#   openroad -no_init -no_splash -exit $TOP_ROOT/tests/probes/corridor_widen_conflicts.tcl
source $::env(TOP_ROOT)/flow/ptw_top/stages.tcl
read_db 6_final.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]
set spacing [$m5 getSpacing]

# M5 rectangles of a net's grid, each with its box when it is a wire
proc grid_m5 {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} continue
        lassign [$box getViaXY] via_x via_y
        foreach layer_box [$via getBoxes] {
          set layer [$layer_box getTechLayer]
          if {$layer ne "NULL" && [$layer getName] eq "M5"} {
            lappend shapes [list [expr {[$layer_box xMin] + $via_x}] [expr {[$layer_box yMin] + $via_y}] \
              [expr {[$layer_box xMax] + $via_x}] [expr {[$layer_box yMax] + $via_y}] NULL]
          }
        }
      } elseif {[[$box getTechLayer] getName] eq "M5"} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $box]
      }
    }
  }
  return $shapes
}

# jumpers: M5 stripes one track wide that span two rails
set replaced {}
foreach name {VDD VSS} {
  set shapes [grid_m5 [$block findNet $name]]
  foreach jumper $shapes {
    lassign $jumper jx1 jy1 jx2 jy2 box
    if {$box eq "NULL" || [$box getWireShapeType] ne "STRIPE"} continue
    if {$jx2 - $jx1 > 0.03 * $dbu || $jy2 - $jy1 < 0.5 * $dbu || $jy2 - $jy1 > 0.7 * $dbu} continue
    set xs [list $jx1 $jx2]
    set ys [list $jy1 $jy2]
    foreach shape $shapes {
      lassign $shape x1 y1 x2 y2
      if {$x2 < $jx1 || $x1 > $jx2 || $y2 < $jy1 || $y1 > $jy2} continue
      lappend xs $x1 $x2
      lappend ys $y1 $y2
    }
    lappend replaced [list $box [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  }
}
if {![llength $replaced]} {
  utl::error FLW 110 "corridor widening: no single-track jumper found"
}

# signal wires near the new jumpers
# M5 segments of every routed net, from the wire decoder's points; a
# segment's box is its centre line widened by half the layer's width.
set half_width [expr {[$m5 getWidth] / 2}]
set conflicts 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      # the path goes on from the via's point on its other layer
      set layer [[$decoder getLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne "" && $layer eq "M5"} {
        lassign $last ax ay
        lassign $point bx by
        set sx1 [expr {min($ax, $bx) - $half_width}]
        set sx2 [expr {max($ax, $bx) + $half_width}]
        set sy1 [expr {min($ay, $by) - $half_width}]
        set sy2 [expr {max($ay, $by) + $half_width}]
        foreach new $replaced {
          lassign $new - x1 y1 x2 y2
          if {$sx2 + $spacing <= $x1 || $sx1 - $spacing >= $x2 || $sy2 + $spacing <= $y1 || $sy1 - $spacing >= $y2} continue
          incr conflicts
          if {$conflicts <= 5} {
            utl::warn FLW 111 "corridor widening: [$net getName] on M5 at [expr {$sx1 / double($dbu)}] [expr {$sy1 / double($dbu)}] um is within spacing of a new jumper"
          }
        }
      }
      set last $point
    }
  }
}
utl::info FLW 113 "corridor widening: [llength $replaced] jumpers, $conflicts signal M5 segments within spacing of them"
if {$conflicts} {
  puts "corridor widening: FAIL"
  exit 1
}
puts "corridor widening: PASS"
