# Closure stage, second session (top.mk): the trunks' spacing and the
# signal nets cleared by the first session (closure_lib.tcl says why),
# then a detailed route of what is unrouted or marked, and the final
# database and views.
#
# Every trunk net keeps its wire, encoded FIXED by the first session. For
# each of their M6 shapes wider than 0.033 um, signal nets with an M6
# shape within 0.096 um of it lose their wires (0.072 um of the table and
# the 0.032 um that the router keeps from a blockage), and M6 routing
# blockages close the two tracks beside it whose wires would stand 0.032
# um from it: 0.032 to 0.064 um off each long side, and 0.032 to 0.072 um
# past each end. A 1 um piece of blockage that would come within 0.032 um
# of another trunk shape or of a supply shape is left out, since the router
# would take it as a spacing fault there. The blockages are removed after
# the route.
source [file join [file dirname [info script]] stages.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] wire_type.tcl]
source [file join [file dirname [info script]] closure_lib.tcl]
source [file join [file dirname [info script]] access_clear.tcl]

read_db closure_trunk.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

foreach obstruction [$block getObstructions] {
  set layer [[$obstruction getBBox] getTechLayer]
  if {$layer ne "NULL" && [$layer getName] eq "M6"} {
    utl::error FLW 134 "closure: the database already holds M6 routing blockages"
  }
}

set wide [closure_wide_trunk_shapes $block]
set d032 [expr {round(0.032 * $dbu)}]
set d064 [expr {round(0.064 * $dbu)}]
set d072 [expr {round(0.072 * $dbu)}]
set d096 [expr {round(0.096 * $dbu)}]
set zones {}
set blockages {}
foreach entry $wide {
  lassign [lindex $entry 0] x1 y1 x2 y2
  lappend zones [closure_bloat [lindex $entry 0] $d096]
  if {$x2 - $x1 >= $y2 - $y1} {
    # along x: strips above and below, past the ends
    lappend blockages [list [expr {$x1 - $d072}] [expr {$y2 + $d032}] [expr {$x2 + $d072}] [expr {$y2 + $d064}]]
    lappend blockages [list [expr {$x1 - $d072}] [expr {$y1 - $d064}] [expr {$x2 + $d072}] [expr {$y1 - $d032}]]
    lappend blockages [list [expr {$x2 + $d032}] $y1 [expr {$x2 + $d072}] $y2]
    lappend blockages [list [expr {$x1 - $d072}] $y1 [expr {$x1 - $d032}] $y2]
  } else {
    lappend blockages [list [expr {$x2 + $d032}] [expr {$y1 - $d072}] [expr {$x2 + $d064}] [expr {$y2 + $d072}]]
    lappend blockages [list [expr {$x1 - $d064}] [expr {$y1 - $d072}] [expr {$x1 - $d032}] [expr {$y2 + $d072}]]
    lappend blockages [list $x1 [expr {$y2 + $d032}] $x2 [expr {$y2 + $d072}]]
    lappend blockages [list $x1 [expr {$y1 - $d072}] $x2 [expr {$y1 - $d032}]]
  }
}
# blockages clear of every trunk shape and of the supply nets' M6 near them
set keep {}
set near {}
set i 0
foreach entry $wide {
  lappend keep [list [closure_bloat [lindex $entry 0] $d032] $i]
  lappend near [list [closure_bloat [lindex $entry 0] [expr {4 * $d072}]] $i]
  incr i
}
set near_index [closure_index $near]
proc closure_keep_supply {box} {
  if {[llength [closure_query $::near_index $box]]} {
    lappend ::keep [list [closure_bloat $box $::d032] $::i]
    incr ::i
  }
}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {$via eq "NULL"} continue
        lassign [$box getViaXY] via_x via_y
        foreach layer_box [$via getBoxes] {
          set layer [$layer_box getTechLayer]
          if {$layer eq "NULL" || [$layer getName] ne "M6"} continue
          closure_keep_supply [list [expr {[$layer_box xMin] + $via_x}] [expr {[$layer_box yMin] + $via_y}] \
            [expr {[$layer_box xMax] + $via_x}] [expr {[$layer_box yMax] + $via_y}]]
        }
      } elseif {[[$box getTechLayer] getName] eq "M6"} {
        closure_keep_supply [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
# each blockage in pieces of at most 1 um along its length, so that only
# the pieces near another trunk or supply shape are left out
set keep_index [closure_index $keep]
set piece [expr {round(1.0 * $dbu)}]
set placed {}
set dropped 0
foreach box $blockages {
  lassign $box x1 y1 x2 y2
  set pieces {}
  if {$x2 - $x1 >= $y2 - $y1} {
    for {set x $x1} {$x < $x2} {incr x $piece} {
      lappend pieces [list $x $y1 [expr {min($x + $piece, $x2)}] $y2]
    }
  } else {
    for {set y $y1} {$y < $y2} {incr y $piece} {
      lappend pieces [list $x1 $y [expr {$x2}] [expr {min($y + $piece, $y2)}]]
    }
  }
  foreach part $pieces {
    if {[llength [closure_query $keep_index $part]]} {
      incr dropped
      continue
    }
    lappend placed $part
  }
}

set cleared [closure_nets_in_zones $block $zones]
foreach name $cleared {
  odb::dbWire_destroy [[$block findNet $name] getWire]
}
set made {}
foreach box $placed {
  lassign $box x1 y1 x2 y2
  lappend made [odb::dbObstruction_create $block $m6 $x1 $y1 $x2 $y2]
}
set report [open reports/closure_route.txt w]
puts $report "trunk M6 shapes wider than 0.033 um: [llength $wide]"
puts $report "signal nets within 0.096 um of them, which lose their wires: [llength $cleared]"
puts $report "M6 blockage pieces beside them: [llength $made], $dropped left out near another trunk or supply shape"
utl::info FLW 135 "closure: [llength $wide] wide trunk shapes, [llength $cleared] signal nets cleared, [llength $made] M6 blockages ($dropped left out)"

# Pins that an earlier try of this session named in DRT-1231 (a pin
# without an access point): the nets of their cells, and of every cell
# within 2 um, lose their wires too (access_clear.tcl). Top run 31's first
# try stopped so in the route's third round, on a link queue's key flop.
if {[file exists closure_access_pins.txt]} {
  clear_access_pins $block closure_access_pins.txt
}

# unrouted nets: the cleared ones and those that the first session took
# off their pins
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr unrouted
}
puts $report "nets without a wire before the route: $unrouted"

detailed_route -output_drc reports/closure_drc.rpt -droute_end_iter $::env(TOP_CLOSURE_DRT_ITERATIONS) -verbose 1
set drc_count [detailed_route_num_drvs]
puts $report "detailed route violations $drc_count"
foreach obstruction $made {
  odb::dbObstruction_destroy $obstruction
}
close $report
global_connect

write_db 6_final.odb
write_def 6_final.def
write_verilog 6_final.v
write_verilog -include_pwr_gnd 6_final_pg.v
if {$drc_count > 0} {
  utl::warn FLW 136 "closure: $drc_count routing violations remain"
}
