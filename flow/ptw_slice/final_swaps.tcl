# Part of the slice's ECO stage (flow.mk), after the route session:
# setup repair on the final database and its extracted parasitics by
# threshold swaps alone, which keep every wire and so the final SPEF.
# On slice run 20 the ECO's own repair, whose session loses the wires of
# nets near the swapped cells, estimated -43.3 ps at SS, and the final
# extraction read -53.3 ps through cells that it had left alone.
#
# Two sessions: with SLICE_FINAL_SWAPS_APPLY unset, the repair runs on
# the final database and writes the swaps to 6_final_swaps.txt, then
# exits without writing the database; with it set, the swaps are made
# with a bare swapMaster on the final database, its views are written
# again and the final timing is reported. A cell that repair sized to
# another width or pin layout is left out.
source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/ptw_slice/settings.tcl
set build $::env(SLICE_BUILD)
set reports $build/reports
set swaps_file $build/6_final_swaps.txt

read_db $build/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]

proc slacks {} {
  return [list [sta::worst_slack -scene slow -max] [sta::worst_slack -scene fast -min] \
    [sta::worst_slack -scene slow -min]]
}
proc read_timing {} {
  global build
  set ::test_inputs_free 1
  set ::clock_tree_built 1
  read_constraints sdc/ptw_slice.sdc
  uplevel #0 source flow/common/timing.tcl
  set_propagated_clock [all_clocks]
  read_spef $build/6_final.spef
}

if {[info exists ::env(SLICE_FINAL_SWAPS_APPLY)]} {
  set handle [open $swaps_file]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set swapped 0
  foreach line $lines {
    if {$line eq ""} continue
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      utl::error FLW 91 "final swaps: no cell $name or master $master_name"
    }
    $inst swapMaster $master
    incr swapped
  }
  puts "final swaps: $swapped cells swapped to another threshold, wires kept"
  write_db $build/6_final.odb
  write_def $build/6_final.def
  write_verilog $build/6_final.v
  write_verilog -include_pwr_gnd $build/6_final_pg.v
  read_timing
  lassign [slacks] setup_after hold_fast_after hold_slow_after
  puts [format "after final swaps: setup %.1f ps at SS, hold %.1f ps at FF, %.1f ps at SS" \
    $setup_after $hold_fast_after $hold_slow_after]
  set stage 6_final
  source flow/ptw_slice/clock_report.tcl
  exit
}

read_timing
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
proc master_key {master} {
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

lassign [slacks] setup_before hold_fast_before hold_slow_before
puts [format "final swaps: before, setup %.1f ps at SS, hold %.1f ps at FF" $setup_before $hold_fast_before]
set handle [open $swaps_file w]
if {$setup_before < 0} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  # The resizer needs the incremental global router started. This
  # session writes no database, so the wires it loses there are never kept.
  global_route -start_incremental
  repair_timing -setup -skip_buffering -skip_buffer_removal -skip_pin_swap -skip_gate_cloning \
    -match_cell_footprint -setup_margin 5 -repair_tns 0 -max_passes 30 -skip_last_gasp
  set swaps 0
  set left_out 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      utl::error FLW 92 "final swaps: the repair added cell $name"
    }
    set old [$db findMaster [dict get $masters $name]]
    if {$old eq [$inst getMaster]} continue
    if {[master_key $old] ne [master_key [$inst getMaster]]} {
      incr left_out
      continue
    }
    puts $handle [list $name [[$inst getMaster] getName]]
    incr swaps
  }
  puts [format "final swaps: after, setup %.1f ps at SS, hold %.1f ps at FF (estimates); %d swaps written, %d sized cells left out" \
    [sta::worst_slack -scene slow -max] [sta::worst_slack -scene fast -min] $swaps $left_out]
} else {
  puts "final swaps: setup met, no swap"
}
close $handle
