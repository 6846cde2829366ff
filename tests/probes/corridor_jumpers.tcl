# The trunk corridors of a top floorplan, made by the corridor procedure of
# CTS_SCRIPT (default flow/ptw_top/cts.tcl) on FLOORPLAN_DB, must leave each
# M5 jumper as one straight shape with the grid's pads that it joins: every
# M5 shape of the net that touches a jumper has to lie inside it. Fails
# otherwise, or when no jumper is found.
#
# usage (from the repository's root):
#   FLOORPLAN_DB=build/ptw_top/floorplan.odb \
#     openroad -no_init -no_splash -exit tests/probes/corridor_jumpers.tcl
set script [expr {[info exists ::env(CTS_SCRIPT)] ? $::env(CTS_SCRIPT) : "flow/ptw_top/cts.tcl"}]
read_db $::env(FLOORPLAN_DB)
set ::block [ord::get_db_block]
set ::dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# the corridor procedures alone, cut from the clock tree script
set handle [open $script]
set text [read $handle]
close $handle
set start [string first "\n# M5 rectangles of a net's grid" $text]
if {$start < 0} {
  set start [string first "\nproc clear_trunk_corridor" $text]
}
set end [string first "\nset clock_buffer " $text]
if {$start < 0 || $end < 0} {
  utl::error FLW 120 "corridor jumpers: no corridor procedure in $script"
}
eval [string range $text $start $end]

# the band's two trunk rails, as the clock tree stage places them
set band_middle 118.26
clear_trunk_corridor $band_middle 0 1000 0.54
clear_trunk_corridor [expr {$band_middle - 3.24}] 0 1000 -0.54

proc net_m5 {net} {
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
              [expr {[$layer_box xMax] + $via_x}] [expr {[$layer_box yMax] + $via_y}] via]
          }
        }
      } elseif {[[$box getTechLayer] getName] eq "M5"} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
      }
    }
  }
  return $shapes
}

set jumpers 0
set outside 0
foreach name {VDD VSS} {
  set shapes [net_m5 [$::block findNet $name]]
  foreach jumper $shapes {
    lassign $jumper jx1 jy1 jx2 jy2 kind
    # jumpers span two rails, 0.54 um apart
    if {$kind ne "STRIPE" || $jy2 - $jy1 < [dbu 0.5] || $jy2 - $jy1 > [dbu 0.7]} continue
    incr jumpers
    foreach shape $shapes {
      lassign $shape x1 y1 x2 y2
      if {$x2 < $jx1 || $x1 > $jx2 || $y2 < $jy1 || $y1 > $jy2} continue
      if {$x1 < $jx1 || $x2 > $jx2 || $y1 < $jy1 || $y2 > $jy2} {
        incr outside
        if {$outside <= 3} {
          puts "corridor jumpers: $name shape $shape reaches out of the jumper $jumper"
        }
      }
    }
  }
}
puts "corridor jumpers: $jumpers jumpers, $outside M5 shapes reaching out of them"
if {!$jumpers || $outside} {
  puts "corridor jumpers: FAIL"
  exit 1
}
puts "corridor jumpers: PASS"
