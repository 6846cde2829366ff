# Closure stage, first session (top.mk): the broken trunk stretches of the
# ECO's final database get the wire of a whole stretch of their own trunk
# (closure_lib.tcl says why they are repaired).
#
# A corridor net (a trunk's root or stage, which runs along its rail) is
# broken when its 0.16 um M6 along the rail covers less than its pins' span
# less 4 um (the pins' own stacks), or when its wire holds more than 40
# vias: on top run 30 the whole stretches covered all but 1 um of their
# span with 12 to 15 vias, the broken ones had 115 and 184 vias.
#
# The stages of a trunk are the same buffer on the same row, one column
# apart, so a broken stretch whose pins stand as a whole stretch's do
# (the same cells, pins and orientations at the same offsets from the
# driver) takes that stretch's wire, moved along x by the distance between
# the two drivers: one 0.16 um M6 run on the rail and the pins' stacks. The
# copy is made only if none of its shapes comes within a layer's minimum
# spacing of a supply shape, which no route can move; otherwise the
# stretch keeps its wire. Signal nets with a shape within the minimum
# spacing of the copy lose their wires, for the second session's route.
#
# Routing a broken stretch again alone, with every other wire in place and
# the signal nets along the rail taken off their pins, did not give a
# whole stretch on top run 31's first try: clk_trunk_stage0 came out with
# 146 vias and ring_clk_trunk_stage2 with 227, on M6 pieces that jog
# between tracks (runs/ptw_top/run31.rst).
source [file join [file dirname [info script]] stages.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] wire_type.tcl]
source [file join [file dirname [info script]] closure_lib.tcl]

read_db eco_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set corridors [trunk_corridors $block]
set report [open reports/closure_trunk.txt w]
set broken {}
set whole {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![closure_corridor_net $name]} continue
  set clock [lindex [regexp -inline {^(clk|ring_clk)_trunk_} $name] 1]
  set rail [expr {round([lindex [dict get $corridors $clock] 0] * $dbu)}]
  lassign [closure_pin_span $net] x_min x_max
  set span [expr {$x_max - $x_min}]
  if {[$net getWire] eq "NULL"} {
    set cover 0
    set vias 0
  } else {
    set cover [closure_rail_cover $net $rail]
    set vias [closure_wire_vias [$net getWire]]
  }
  set is_broken [expr {$cover < $span - 4 * $dbu || $vias > 40}]
  puts $report [format "%s: pins' span %.1f um, 0.16 um M6 along the rail %.1f um, %d vias%s" \
    $name [expr {$span / double($dbu)}] [expr {$cover / double($dbu)}] $vias [expr {$is_broken ? ", broken" : ""}]]
  if {$is_broken} {
    lappend broken $net
  } else {
    dict lappend whole $clock $net
  }
}

set copied {}
set zones {}
foreach net $broken {
  set name [$net getName]
  set clock [lindex [regexp -inline {^(clk|ring_clk)_trunk_} $name] 1]
  lassign [closure_pin_pattern $net] pattern driver
  set template ""
  if {[dict exists $whole $clock]} {
    foreach candidate [dict get $whole $clock] {
      lassign [closure_pin_pattern $candidate] candidate_pattern candidate_driver
      if {$candidate_pattern eq $pattern} {
        set template $candidate
        break
      }
    }
  }
  if {$template eq ""} {
    puts $report "$name: no whole stretch with the same pins, its wire kept"
    continue
  }
  set dx [expr {[lindex [$driver getLocation] 0] - [lindex [$candidate_driver getLocation] 0]}]
  if {[lindex [$driver getLocation] 1] != [lindex [$candidate_driver getLocation] 1]} {
    puts $report "$name: [$template getName]'s driver stands on another row, its wire kept"
    continue
  }
  # the copy's shapes, against the supply shapes near the rail
  set shapes {}
  foreach entry [closure_wire_all_shapes [$template getWire]] {
    lassign $entry layer box
    lassign $box x1 y1 x2 y2
    lappend shapes [list $layer [list [expr {$x1 + $dx}] $y1 [expr {$x2 + $dx}] $y2]]
  }
  set ys {}
  foreach entry $shapes {
    lappend ys [lindex $entry 1 1] [lindex $entry 1 3]
  }
  set supply [closure_supply_shapes $block [expr {[tcl::mathfunc::min {*}$ys] - $dbu}] [expr {[tcl::mathfunc::max {*}$ys] + $dbu}]]
  set supply_by_layer {}
  set i 0
  foreach entry $supply {
    lassign $entry layer box
    dict lappend supply_by_layer $layer [list $box $i]
    incr i
  }
  set clashes 0
  foreach entry $shapes {
    lassign $entry layer box
    if {![dict exists $supply_by_layer $layer]} continue
    set reach [closure_spacing $layer]
    set grown [closure_bloat $box $reach]
    foreach supply_entry [dict get $supply_by_layer $layer] {
      if {[closure_overlap [lindex $supply_entry 0] $grown]} {
        incr clashes
      }
    }
  }
  if {$clashes} {
    puts $report "$name: the copy of [$template getName]'s wire comes within the minimum spacing of $clashes supply shapes, its wire kept"
    continue
  }
  # pins: each of the template's iterms to the one of the same place
  set by_key {}
  lassign [$driver getLocation] x0 y0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    dict set by_key [list [[$iterm getMTerm] getName] [expr {$x - $x0}] [expr {$y - $y0}]] $iterm
  }
  set iterm_map {}
  lassign [$candidate_driver getLocation] t0x t0y
  foreach iterm [$template getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    dict set iterm_map $iterm [dict get $by_key [list [[$iterm getMTerm] getName] [expr {$x - $t0x}] [expr {$y - $t0y}]]]
  }
  set vias_before [closure_wire_vias [$net getWire]]
  closure_copy_wire $template $net $dx $iterm_map
  lappend copied $name
  foreach entry $shapes {
    lassign $entry layer box
    lappend zones [list $layer [closure_bloat $box [closure_spacing $layer]]]
  }
  set rail [expr {round([lindex [dict get $corridors $clock] 0] * $dbu)}]
  lassign [closure_pin_span $net] x_min x_max
  puts $report [format "%s: the wire of %s moved %.3f um, 0.16 um M6 along the rail %.1f um of %.1f um, %d vias (before %d)" \
    $name [$template getName] [expr {$dx / double($dbu)}] [expr {[closure_rail_cover $net $rail] / double($dbu)}] \
    [expr {($x_max - $x_min) / double($dbu)}] [closure_wire_vias [$net getWire]] $vias_before]
}

set cleared [closure_nets_near $block $zones]
foreach name $cleared {
  odb::dbWire_destroy [[$block findNet $name] getWire]
}
puts $report "broken stretches: [llength $broken]; given a whole stretch's wire: [llength $copied] ([join $copied {, }])"
puts $report "signal nets within the minimum spacing of the copies, which lose their wires: [llength $cleared]"
close $report
utl::info FLW 132 "closure: [llength $broken] broken trunk stretches, [llength $copied] given a whole stretch's wire, [llength $cleared] signal nets cleared"

# every trunk net's wire is kept by the next session's router
fix_trunk_wires $block
write_db closure_trunk.odb
