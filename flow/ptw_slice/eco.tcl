source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/ptw_slice/settings.tcl
set build $::env(SLICE_BUILD)
set reports $build/reports

read_db $build/6_1_fill.odb
set test_inputs_free 1
set ::clock_tree_built 1
read_constraints sdc/ptw_slice.sdc
source flow/common/timing.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
read_spef $build/6_1_fill.spef

proc slacks {} {
  return [list [sta::worst_slack -scene slow -max] [sta::worst_slack -scene fast -min] \
    [sta::worst_slack -scene slow -min]]
}
lassign [slacks] setup_before hold_fast_before hold_slow_before
puts [format "before ECO: setup %.1f ps at SS, hold %.1f ps at FF, %.1f ps at SS" \
  $setup_before $hold_fast_before $hold_slow_before]

# M6 lane for the top
# A database routed before the lane was kept gets it here, and the nets
# whose wires run on M6 inside it are routed again with the ECO's nets
# (none, when the route kept to the obstruction).
set block [ord::get_db_block]
source flow/ptw_slice/top_lane.tcl
reserve_top_lane $block
set lane_nets [top_lane_wired_nets $block]
puts "ECO: [llength $lane_nets] nets have M6 wires in the top's lane"

# repair
# Unchanged cells are locked, so legalization moves only new and resized
# ones. Fillers come out first and go back after the route.
set changed 0
if {$setup_before < 0 || $hold_fast_before < 0 || $hold_slow_before < 0 || [llength $lane_nets]} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # A cell swapped to another threshold at the same place keeps its
  # wires when the two masters have the same size and the same pin shapes.
  proc pin_shapes {master} {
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
    return [list [$master getWidth] [$master getHeight] [lsort $shapes]]
  }
  global_route -start_incremental
  # Setup repair sizes and swaps threshold only. On slice run 13 the
  # first buffering move stopped the incremental global router with
  # RSZ-0074 (a rebuffered net's route reached 1 of its 3 pins); with
  # buffering, pin swaps and cloning left out the same database repairs.
  # Sizing keeps each cell's footprint, so repair moves no cell.
  repair_timing -setup -skip_buffer_removal -skip_buffering -skip_pin_swap -skip_gate_cloning \
    -match_cell_footprint -setup_margin 5 -repair_tns 0 -max_passes 20 -skip_last_gasp -verbose
  # Only threshold swaps stay: a cell that repair sized up is given its
  # old master back. On slice run 13, with ten cells sized up, the ECO's
  # route stopped twice with DRT-1231 (a scan flop's SE pin without an
  # access point) in its third pass; the cause was not found, so the ECO
  # keeps to changes that leave every pin where it was.
  set reverted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    set old_master [lindex [dict get $before $name] 0]
    if {$old_master eq [[$inst getMaster] getName]} continue
    set master [[ord::get_db] findMaster $old_master]
    if {[pin_shapes $master] ne [pin_shapes [$inst getMaster]]} {
      $inst swapMaster $master
      incr reverted
    }
  }
  puts "ECO: $reverted sized cells given their old masters back"

  # a buffer at each slow driver on a failing path
  # On slice run 15 every worst path ran through one OR4x1 driving
  # 27.9 fF, 140 ps in the gate and 110 ps in the next at 269 ps of slew,
  # and most began at a key register whose QN drove 18.4 fF at 236 ps of
  # slew. Threshold swaps can't reach them, and the repair's own buffering
  # stopped the incremental router (above). Each output pin on the worst
  # path of a failing endpoint whose slew at SS is over
  # SLICE_ECO_DRIVER_SLEW gets one buffer beside it that takes every load.
  # A driver that is itself a buffer or an inverter gets none: on slice
  # run 20 a BUFx4 put behind place7305 (BUFx5, 21 loads) made the path
  # through it 97 ps later. With SLICE_ECO_DRIVER_SLEW = none no driver is
  # buffered, so that the ECO keeps to threshold swaps in place and every
  # wire stays as routed.
  set driver_slew $::env(SLICE_ECO_DRIVER_SLEW)
  set driver_buffer BUFx4_ASAP7_75t_SL
  set slow_drivers {}
  if {$driver_slew ne "none"} {
    foreach path_end [find_timing_paths -path_delay max -group_path_count 3000 -endpoint_path_count 1 \
        -slack_max 0 -scene slow] {
      foreach pin [[$path_end path] pins] {
        if {[get_property $pin direction] ne "output"} continue
        if {[get_property $pin is_clock]} break
        set slew [get_property $pin slew_max]
        if {$slew <= $driver_slew} continue
        set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
        if {[regexp {^(BUF|INV|HB)} [$master getName]]} continue
        dict set slow_drivers [get_full_name $pin] $slew
      }
    }
  }
  set buffered 0
  foreach pin_name [dict keys $slow_drivers] {
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    set loads [get_pins -of_objects $net -filter "direction==input"]
    if {![llength $loads] || [llength [get_ports -quiet -of_objects $net]]} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $driver_buffer -net [get_full_name $net] -load_pins $loads \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name eco_driver -net_name eco_driver_net
    incr buffered
    puts [format "ECO: buffer after %s (%.1f ps of slew before, %d loads)" $pin_name \
      [dict get $slow_drivers $pin_name] [llength $loads]]
  }
  puts "ECO: $buffered slow drivers on failing paths buffered"
  # hold repair only where hold is missed
  lassign [slacks] setup_now hold_fast_now hold_slow_now
  if {$hold_fast_now < 0 || $hold_slow_now < 0} {
    repair_timing -hold -hold_margin 5
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # a resized cell with locked neighbours can stay overlapped; a second
  # pass with every cell free moves the fewest needed
  detailed_placement

  # wires of every net on a new or resized cell are rerouted
  set touched [dict create]
  foreach net $lane_nets {
    dict set touched [$net getName] $net
  }
  set swapped 0
  set swaps {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    incr changed
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] old_master old_location
      if {$old_location eq [$inst getLocation] &&
          [pin_shapes [[ord::get_db] findMaster $old_master]] eq [pin_shapes [$inst getMaster]]} {
        incr swapped
        lappend swaps [list $name [[$inst getMaster] getName]]
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: $changed cells new, resized or moved ($swapped swapped in place with their wires kept), [dict size $touched] nets rerouted"
  global_route -end_incremental
  # the route runs in a session of its own (eco_route.tcl)
  set handle [open $build/6_eco_touched.txt w]
  puts $handle [join [lsort [dict keys $touched]] "\n"]
  close $handle
  # The swaps in place, for the route session: with no net to reroute it
  # makes them on the filled database itself. This session's incremental
  # global route takes the wires of nets near swapped cells (1,214 nets
  # on slice run 20, where none was meant to change), while a bare
  # swapMaster keeps them.
  set handle [open $build/6_eco_swaps.txt w]
  foreach swap $swaps {
    puts $handle $swap
  }
  close $handle
} else {
  file delete $build/6_eco_touched.txt $build/6_eco_swaps.txt
}
puts "ECO: $changed cells changed"
write_db $build/6_eco_grt.odb
