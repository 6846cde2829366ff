# Procedures of the closure stage (top.mk: closure_trunk.tcl,
# closure_route.tcl), which repairs the ECO's final database.
#
# Two faults of the routed trunks are repaired there.
#
# Broken stretches. The detailed route can leave a trunk stretch off its
# rail: on top run 30 clk_trunk_stage0 and ring_clk_trunk_stage2 went into
# M2 to M5 pieces (184 and 115 vias), some 30 ps slower each at SS than
# the stretches laid whole on M6 (runs/ptw_top/run30.rst), since signal
# nets had taken the rail's tracks. closure_trunk.tcl gives a broken
# stretch the wire of a whole stretch whose pins stand as its own do.
#
# Spacing beside the 0.16 um wire. M6's spacing table asks 0.072 um
# between a wire wider than 0.033 um and any other shape, and the trunks
# are 0.16 um wide on M6 (cts.tcl). The detailed router kept signals at the
# minimum 0.032 um from the trunks: sign-off's routing check listed 301 such
# places on top run 30, and the router's own check of the same database
# listed none. Each signal net with an M6 shape closer than the table's
# spacing (plus the blockage's own spacing below) to a trunk's M6 shape
# therefore loses its wire, and M6 routing blockages close the tracks whose
# wires would stand within 0.072 um of the trunk, so that the router lays
# them elsewhere. The blockages are removed again before the database is
# written: they add no shape to the layout.

# the clock trunk nets that stand on a corridor's rail (clocks.tcl)
proc closure_corridor_net {name} {
  return [regexp {^(clk|ring_clk)_trunk_(root|stage[0-9]+)$} $name]
}
proc closure_trunk_net {name} {
  return [regexp {^(clk|ring_clk)_trunk_(root|stage[0-9]+|tap[0-9]+)$} $name]
}

# a wire's shapes on one layer: wires and the layer's pads of its vias, as
# {x1 y1 x2 y2} in database units
proc closure_wire_shapes {wire layer_name} {
  set shapes {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {$via eq "NULL"} {
          utl::error FLW 130 "closure: a via of [[$wire getNet] getName] has no definition"
        }
        set point [$path_shape cget -point]
        set origin_x [$point getX]
        set origin_y [$point getY]
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL" || [$layer getName] ne $layer_name} continue
          lappend shapes [list [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
            [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]]
        }
      } elseif {[[$shape getTechLayer] getName] eq $layer_name} {
        lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# the number of vias in a wire
proc closure_wire_vias {wire} {
  set count 0
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      if {[[$path_shape cget -shape] isVia]} {
        incr count
      }
    }
  }
  return $count
}

# true when two boxes overlap with positive area
proc closure_overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc closure_bloat {box by} {
  lassign $box x1 y1 x2 y2
  return [list [expr {$x1 - $by}] [expr {$y1 - $by}] [expr {$x2 + $by}] [expr {$y2 + $by}]]
}

# A bucketed index of boxes along x, so that a query meets only the boxes
# near it: returns a dict of bucket -> list of {box payload}.
set closure_bucket 20000
proc closure_index {entries} {
  set index {}
  foreach entry $entries {
    lassign [lindex $entry 0] x1 y1 x2 y2
    for {set b [expr {$x1 / $::closure_bucket}]} {$b <= $x2 / $::closure_bucket} {incr b} {
      dict lappend index $b $entry
    }
  }
  return $index
}
proc closure_query {index box} {
  lassign $box x1 y1 x2 y2
  set hits {}
  for {set b [expr {$x1 / $::closure_bucket}]} {$b <= $x2 / $::closure_bucket} {incr b} {
    if {![dict exists $index $b]} continue
    foreach entry [dict get $index $b] {
      if {[closure_overlap [lindex $entry 0] $box]} {
        lappend hits [lindex $entry 1]
      }
    }
  }
  return [lsort -unique $hits]
}

# Signal nets (not special, not trunk nets) with an M6 shape that overlaps
# one of the zones; returns their names.
proc closure_nets_in_zones {block zones} {
  if {![llength $zones]} {
    return {}
  }
  set entries {}
  set i 0
  foreach zone $zones {
    lappend entries [list $zone $i]
    incr i
  }
  set index [closure_index $entries]
  set hits {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [closure_trunk_net [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [closure_wire_shapes $wire M6] {
      if {[llength [closure_query $index $shape]]} {
        lappend hits [$net getName]
        break
      }
    }
  }
  return $hits
}

# the M6 shapes of the trunk nets that are wider than the table's first
# width (0.033 um), as {box net}
proc closure_wide_trunk_shapes {block} {
  set wide [ord::microns_to_dbu 0.033]
  set result {}
  foreach net [$block getNets] {
    if {![closure_trunk_net [$net getName]] || [$net getWire] eq "NULL"} continue
    foreach shape [closure_wire_shapes [$net getWire] M6] {
      lassign $shape x1 y1 x2 y2
      if {min($x2 - $x1, $y2 - $y1) > $wide} {
        lappend result [list $shape [$net getName]]
      }
    }
  }
  return $result
}

# the x span of a net's pins, in database units
proc closure_pin_span {net} {
  set xs {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      utl::error FLW 131 "closure: no shape for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lappend xs $x
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

# M6 of a corridor net laid along its rail: the length of the x span
# that the net's wide M6 shapes centred within 0.04 um of the rail cover,
# in dbu (the rail is the cell row's line, 28 nm from the M6 track that
# the trunk takes)
proc closure_rail_cover {net rail_dbu} {
  set wide [ord::microns_to_dbu 0.033]
  set intervals {}
  foreach shape [closure_wire_shapes [$net getWire] M6] {
    lassign $shape x1 y1 x2 y2
    if {min($x2 - $x1, $y2 - $y1) <= $wide} continue
    if {abs(($y1 + $y2) / 2 - $rail_dbu) > 40} continue
    lappend intervals [list $x1 $x2]
  }
  set covered 0
  set end ""
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval x1 x2
    if {$end eq "" || $x1 > $end} {
      incr covered [expr {$x2 - $x1}]
      set end $x2
    } elseif {$x2 > $end} {
      incr covered [expr {$x2 - $end}]
      set end $x2
    }
  }
  return $covered
}

# the pins of a net relative to its driver: a sorted list of {role master
# mterm orientation dx dy}, and the driver's instance
proc closure_pin_pattern {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  lassign [[$driver getInst] getLocation] x0 y0
  set pattern {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend pattern [list [expr {$iterm eq $driver ? "driver" : "load"}] [[$inst getMaster] getName] \
      [[$iterm getMTerm] getName] [$inst getOrient] [expr {$x - $x0}] [expr {$y - $y0}]]
  }
  return [list [lsort $pattern] [$driver getInst]]
}

# closure_copy_wire: the wire of net src, moved by dx along x, becomes the
# wire of net dst, whose pins stand as src's do relative to its driver;
# every path is encoded FIXED. iterm_map maps src's iterms to dst's.
proc closure_copy_wire {src dst dx iterm_map} {
  set ops [wire_ops [$src getWire]]
  if {[$dst getWire] ne "NULL"} {
    odb::dbWire_destroy [$dst getWire]
  }
  set wire [odb::dbWire_create $dst]
  set e [odb::dbWireEncoder]
  $e begin $wire
  set ids [dict create]
  set count [llength $ops]
  set skip_point ""
  for {set i 0} {$i < $count} {incr i} {
    set op [lindex $ops $i]
    if {$skip_point ne "" && [lindex $op 0] in {POINT POINT_EXT}} {
      dict set ids [lindex $op end] $skip_point
      set skip_point ""
      continue
    }
    set rule ""
    set next [lindex $ops [expr {$i + 1}] 0]
    if {[lindex $op 0] in {PATH JUNCTION SHORT VWIRE} && $next eq "RULE"} {
      set rule [lindex $ops [expr {$i + 1}] 1]
    }
    switch [lindex $op 0] {
      PATH {
        if {$rule ne ""} { $e newPath [lindex $op 1] FIXED $rule } else { $e newPath [lindex $op 1] FIXED }
      }
      JUNCTION {
        set id [dict get $ids [lindex $op 3]]
        set skip_point $id
        if {$rule ne ""} { $e newPath $id FIXED $rule } else { $e newPath $id FIXED }
      }
      SHORT {
        set id [dict get $ids [lindex $op 3]]
        if {$rule ne ""} { $e newPathShort $id [lindex $op 1] FIXED $rule } else { $e newPathShort $id [lindex $op 1] FIXED }
      }
      VWIRE {
        set id [dict get $ids [lindex $op 3]]
        if {$rule ne ""} { $e newPathVirtualWire $id [lindex $op 1] FIXED $rule } else { $e newPathVirtualWire $id [lindex $op 1] FIXED }
      }
      POINT { dict set ids [lindex $op 3] [$e addPoint [expr {[lindex $op 1] + $dx}] [lindex $op 2]] }
      POINT_EXT { dict set ids [lindex $op 4] [$e addPoint [expr {[lindex $op 1] + $dx}] [lindex $op 2] [lindex $op 3]] }
      VIA { dict set ids [lindex $op 2] [$e addVia [lindex $op 1]] }
      TECH_VIA { dict set ids [lindex $op 2] [$e addTechVia [lindex $op 1]] }
      RECT { $e addRect {*}[lrange $op 1 4] }
      ITERM { $e addITerm [dict get $iterm_map [lindex $op 1]] }
      BTERM { utl::error FLW 137 "closure: trunk net [$src getName] has a port in its wire" }
      RULE {}
    }
  }
  $e end
  $dst setWireType FIXED
}

# the shapes of a wire on every routing layer, as {layer box}
proc closure_wire_all_shapes {wire} {
  set shapes {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    foreach box [closure_wire_shapes $wire $layer] {
      lappend shapes [list $layer $box]
    }
  }
  return $shapes
}

# the supply nets' shapes on the routing layers within a y window, as
# {layer box}
proc closure_supply_shapes {block y_min y_max} {
  set shapes {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox yMax] < $y_min || [$sbox yMin] > $y_max} continue
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} { set via [$sbox getBlockVia] }
          if {$via eq "NULL"} continue
          lassign [$sbox getViaXY] via_x via_y
          foreach layer_box [$via getBoxes] {
            set layer [$layer_box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
            lappend shapes [list [$layer getName] [list [expr {[$layer_box xMin] + $via_x}] [expr {[$layer_box yMin] + $via_y}] \
              [expr {[$layer_box xMax] + $via_x}] [expr {[$layer_box yMax] + $via_y}]]]
          }
        } else {
          set layer [$sbox getTechLayer]
          if {[$layer getType] ne "ROUTING"} continue
          lappend shapes [list [$layer getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
        }
      }
    }
  }
  return $shapes
}

# the minimum spacing of each routing layer, in dbu
proc closure_spacing {layer_name} {
  return [expr {round([dict get {M1 0.018 M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032} $layer_name] \
    * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# signal nets (not special, not trunk nets) with a shape on the same layer
# that overlaps one of the {layer box} zones; returns their names
proc closure_nets_near {block zones} {
  set by_layer {}
  set i 0
  foreach zone $zones {
    lassign $zone layer box
    dict lappend by_layer $layer [list $box $i]
    incr i
  }
  set indexes {}
  dict for {layer entries} $by_layer {
    dict set indexes $layer [closure_index $entries]
  }
  set hits {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [closure_trunk_net [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set found 0
    dict for {layer index} $indexes {
      foreach shape [closure_wire_shapes $wire $layer] {
        if {[llength [closure_query $index $shape]]} {
          set found 1
          break
        }
      }
      if {$found} break
    }
    if {$found} {
      lappend hits [$net getName]
    }
  }
  return $hits
}
