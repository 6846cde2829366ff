source [file join [file dirname [info script]] stages.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source views/slice_slow.tcl
source views/slice_fast.tcl
set scenes {slow fast}

read_db route.odb
# parasitics of the routed top at each corner (extract.tcl, top.mk), read
# before the constraints: the port budgets' reference registers
# (at_mean_arrival) are chosen on the clock arrivals as they stand when the
# SDC is read, as sign-off reads them. On top run 16, whose sessions read
# them after, the final report took another register for scan_out[71]
# than sign-off did, and the ECO left the port's hold miss (11 ps in the
# final report, 7.6 ps in sign-off).
foreach scene $scenes {
  read_spef -corner $scene eco_in.spef
}
set ::clock_tree_built 1
top_flow_sdc
top_set_rc
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set ::eco_db [ord::get_db]
if {$::eco_db eq "" || $::eco_db eq "NULL"} {
  utl::error FLW 85 "no database handle"
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

set stage eco_before
source [file join [file dirname [info script]] clock_report.tcl]

# cells and connections before the repair
proc snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    dict set nets [$net getName] [llength [$net getITerms]]
  }
  return [list $cells $nets]
}

# size and pin shapes of a master, to tell a threshold swap in place
proc pin_shapes {master} {
  set key [$master getName]
  if {[dict exists $::pin_shape_cache $key]} {
    return [dict get $::pin_shape_cache $key]
  }
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        lappend shapes [list [$mterm getName] [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set result [list [$master getWidth] [$master getHeight] [lsort $shapes]]
  dict set ::pin_shape_cache $key $result
  return $result
}
set pin_shape_cache [dict create]

# TOP_ECO_REPAIR (top.mk) set to 0 writes the routed database out as the
# final one, with no repair, reroute or new fill: a first pass to GDS and
# sign-off when the time for repair is not there. Set to 2, the ECO only
# swaps cells to other thresholds of the same size and pins, which keep
# their wires, so that nothing is routed again: on top run 13 the full
# ECO's rerouted nets detoured through the congested band (a 50 um net
# routed over 544 um) and setup fell from -60.1 ps to -579.0 ps.
set swaps_only [expr {$::env(TOP_ECO_REPAIR) == 2}]
if {$::env(TOP_ECO_REPAIR)} {
  # repair on the extracted parasitics
  # Filler comes out so that new and resized cells find room. Unchanged
  # cells are locked, so that only new and resized cells move.
  remove_fillers
  lassign [snapshot] cells_before nets_before
  # the ECO's nets keep off the trunk corridors too
  reserve_trunk_corridors [trunk_corridors $block]
  global_route -start_incremental
  if {!$swaps_only} {
    repair_design -slew_margin 20 -cap_margin 20
  }
  # Setup repair keeps each cell's footprint and adds no buffer: on slice
  # run 13 a buffering move stopped the incremental global router with
  # RSZ-0074, and cells that move take their neighbours' wires with them.
  repair_timing -setup -skip_buffering -skip_pin_swap -skip_gate_cloning -match_cell_footprint \
    -setup_margin 10 -repair_tns 0 -max_passes 30 -skip_last_gasp
  if {$swaps_only} {
    # The swaps are written out, and the route session makes them on the
    # routed database itself: this session loses the wires of some nets
    # near them (260 nets on run 13c's first try, where no net was meant
    # to change), though a bare swapMaster keeps them. A cell sized to
    # another width or pin layout is left out.
    set swaps {}
    set left_out 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $cells_before $name]} continue
      set old_master [$::eco_db findMaster [lindex [dict get $cells_before $name] 0]]
      if {$old_master eq [$inst getMaster]} continue
      if {[pin_shapes $old_master] ne [pin_shapes [$inst getMaster]]} {
        incr left_out
        continue
      }
      lappend swaps [list $name [[$inst getMaster] getName]]
    }
    set handle [open eco_swaps.txt w]
    foreach swap $swaps {
      puts $handle $swap
    }
    close $handle
    utl::info FLW 89 "ECO: [llength $swaps] threshold swaps written to eco_swaps.txt, $left_out sized cells left out"
    exit
  } else {
    # The slice's Liberty view shows more hold slack at its inputs than the
    # flat timing of both levels does: on top run 16 the flat run missed
    # hold by about 6 ps at 202 slice intake registers that this level saw
    # met. Captures at the slices' clk pins get 12 ps more hold uncertainty,
    # in this session only. The margin is 12 ps: with 10 ps, run 16 kept a
    # miss of 1 ps at a scan input after its route; with 20 ps, 4,316
    # endpoints fall short, mostly scan inputs, too many to buffer and
    # route again on the routed top.
    set_clock_uncertainty -hold 20 [get_pins u_slice*/clk]
    repair_timing -hold -hold_margin 12
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
        [pin_shapes [$::eco_db findMaster [lindex [dict get $cells_before $name] 0]]] eq [pin_shapes [$inst getMaster]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # Top run 12's first ECO stopped in detailed route with DRT-1231 on a
  # flop's SI pin beside new cells, twice, with its nets routed again. The
  # router picks each cell's access points by row, with its neighbours, so
  # new and resized cells are legalised with two free sites on each side:
  # no new cell abuts an old one.
  set padded {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getType] eq "CORE"} {
      lappend padded $inst
      dpl::set_padding_inst $inst 2 2
    }
  }
  # Where a region has no room for the padding (DPL-0017 in a link stage's
  # region on top run 15), the padding shrinks to one site, then none.
  set padding 2
  while {[catch {top_detailed_placement} message]} {
    if {!$padding} {
      error $message
    }
    incr padding -1
    utl::warn FLW 97 "ECO legalisation failed ($message), padding now $padding sites"
    foreach inst $padded {
      dpl::set_padding_inst $inst $padding $padding
    }
  }
  utl::info FLW 84 "ECO: [llength $padded] new or resized cells legalised with $padding sites of padding"
  foreach inst $padded {
    dpl::set_padding_inst $inst 0 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # rip up every net whose pins changed or moved
  # A cell swapped to another threshold in place keeps its wires when the
  # two masters have the same size and pin shapes (every ASAP7 cell and its
  # other thresholds do).
  lassign [snapshot] cells_after nets_after
  set touched {}
  set swapped 0
  dict for {name cell} $cells_after {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $cell} continue
    if {[dict exists $cells_before $name]} {
      set old [dict get $cells_before $name]
      if {[lrange $old 1 end] eq [lrange $cell 1 end] &&
          [pin_shapes [$::eco_db findMaster [lindex $old 0]]] eq [pin_shapes [$::eco_db findMaster [lindex $cell 0]]]} {
        incr swapped
        continue
      }
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  dict for {name count} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] != $count} {
      dict set touched $name 1
    }
  }

  # the slice's M5 and M6 shapes as the ECO's views give them
  # (slice_obs_refresh.tcl): top nets that cross a new one are routed again
  source [file join [file dirname [info script]] slice_obs_refresh.tcl]
  foreach name [refresh_slice_obstructions $block] {
    dict set touched $name 1
  }

  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set changed_cells [expr {[dict size $cells_after] - [dict size $cells_before]}]
  utl::info FLW 80 "ECO: [dict size $touched] nets rerouted, $changed_cells cells added, $swapped swapped in place with their wires kept"
  # bounded as the global route stage is: without the bound, top run 13's
  # ECO spent more than 15 minutes in the maze router's 50 default passes
  # over the top's remaining overflow
  # The incremental global router's end takes the wires off every net of
  # a resized cell, a threshold swap included, so the swaps alone never
  # end it (the resizer crashes in it if it is not started): on run 13c's
  # first try 260 nets were left with no wires.
  if {!$swaps_only} {
    global_route -end_incremental -resistance_aware -congestion_iterations $::env(TOP_GRT_ITERATIONS) \
      -allow_congestion -congestion_report_file reports/eco_congestion.rpt
    source [file join [file dirname [info script]] eco_detours.tcl]
    set bounded [bound_detours $block [dict keys $touched] 10]
    utl::info FLW 142 "ECO: [llength $bounded] rerouted nets guided over their pins' box alone"
  }

  # The detailed route runs in a session of its own (eco_route.tcl), which
  # reads this database with the rerouted nets' guides.
  set handle [open eco_touched.txt w]
  puts $handle [join [lsort [dict keys $touched]] "\n"]
  close $handle
} else {
  utl::warn FLW 82 "ECO repair skipped (TOP_ECO_REPAIR 0): the route stage's database is written as the final one"
  file delete eco_touched.txt
}
file delete eco_swaps.txt
write_db eco_grt.odb
