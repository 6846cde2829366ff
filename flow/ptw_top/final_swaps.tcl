# Part of the ECO stage (top.mk), after the reroute of open nets: setup
# repair on the final database by threshold swaps alone, which keep every
# wire and so the final SPEF.
# On top run 18 the reroute of five trunk nets that the ECO's route had
# opened moved the slices' clock pins 30 ps earlier and left setup at
# -14.3 ps from the reset synchronizer into the walker, after the ECO's
# repair had met it. Nothing repairs timing after that reroute.
#
# Two sessions, as the ECO's swaps-only mode has: with FINAL_SWAPS_APPLY
# unset, the repair runs on the final database and extracted parasitics
# and writes the swaps to final_swaps.txt, then exits without writing the
# database; with FINAL_SWAPS_APPLY set, the swaps are made with a bare
# swapMaster on the final database and its views are written again. A
# cell that repair sized to another width or pin layout is left out.
source [file join [file dirname [info script]] stages.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source views/slice_slow.tcl
source views/slice_fast.tcl
set scenes {slow fast}

read_db 6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]

if {[info exists ::env(FINAL_SWAPS_APPLY)]} {
  set handle [open final_swaps.txt]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set swapped 0
  foreach line $lines {
    if {$line eq ""} continue
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      utl::error FLW 110 "final swaps: no cell $name or master $master_name"
    }
    $inst swapMaster $master
    incr swapped
  }
  utl::info FLW 111 "final swaps: $swapped cells swapped to another threshold, wires kept"
  write_db 6_final.odb
  write_def 6_final.def
  write_verilog 6_final.v
  write_verilog -include_pwr_gnd 6_final_pg.v
  exit
}

foreach scene $scenes {
  read_spef -corner $scene 6_final.spef
}
set ::clock_tree_built 1
top_flow_sdc
top_set_rc
set_dont_use $dont_use
set_propagated_clock [all_clocks]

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

set setup_before [sta::worst_slack -scene slow -max]
set hold_before [sta::worst_slack -scene fast -min]
puts [format "final swaps: before, setup %.1f ps at SS, hold %.1f ps at FF" $setup_before $hold_before]
set handle [open final_swaps.txt w]
if {$setup_before < 0} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  # The resizer stops with a segmentation fault in its first swap unless
  # the incremental global router is started. This session writes no
  # database, so the wires it loses there are never kept.
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  global_route -start_incremental
  repair_timing -setup -skip_buffering -skip_buffer_removal -skip_pin_swap -skip_gate_cloning \
    -match_cell_footprint -setup_margin 5 -repair_tns 0 -max_passes 30 -skip_last_gasp
  set swaps 0
  set left_out 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      utl::error FLW 112 "final swaps: the repair added cell $name"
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
  puts [format "final swaps: after, setup %.1f ps at SS, hold %.1f ps at FF; %d swaps written, %d sized cells left out" \
    [sta::worst_slack -scene slow -max] [sta::worst_slack -scene fast -min] $swaps $left_out]
} else {
  puts "final swaps: setup met, no swap"
}
close $handle
