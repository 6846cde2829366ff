# Second session of the ECO: detailed route of the nets that the repair
# session (eco.tcl) changed, fill, and the final database, DEF, netlist
# and SPEF. It reads eco_grt.odb, which holds the repaired placement and
# the rerouted nets' global routes. A fresh session computes every cell's
# access points anew for the new placement.
source [file join [file dirname [info script]] stages.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] access_clear.tcl]
source [file join [file dirname [info script]] wire_type.tcl]
source views/slice_slow.tcl
source views/slice_fast.tcl
set scenes {slow fast}

# threshold swaps alone (TOP_ECO_REPAIR 2) are made on the routed database
if {[file exists eco_swaps.txt]} {
  read_db route.odb
} else {
  read_db eco_grt.odb
}
set ::clock_tree_built 1
top_flow_sdc
top_set_rc
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

if {[file exists eco_swaps.txt]} {
  set handle [open eco_swaps.txt]
  set swapped 0
  foreach line [split [string trim [read $handle]] "\n"] {
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      utl::error FLW 95 "ECO swap: no cell $name or master $master_name"
    }
    $inst swapMaster $master
    incr swapped
  }
  close $handle
  utl::info FLW 96 "ECO: $swapped cells swapped to another threshold on the routed database"
  set drc_count -1
  set antenna_violations -1
} elseif {[file exists eco_touched.txt]} {
  # Pins that an earlier try of this session named in DRT-1231 (a pin
  # without an access point): the nets of their cells, and of every cell
  # within 2 um, lose their wires and are routed again from their guides.
  # The Makefile's loop appends each named pin to eco_access_pins.txt.
  if {[file exists eco_access_pins.txt]} {
    clear_access_pins $block eco_access_pins.txt
  }

  # The trunk nets keep the route stage's wires (wire_type.tcl).
  fix_trunk_wires $block

  # bounded as the route stage is (TOP_ECO_DRT_ITERATIONS, top.mk); an
  # ECO that changed no net (threshold swaps only) is not routed again
  if {[file size eco_touched.txt] > 1} {
    detailed_route -output_drc reports/eco_drc.rpt -droute_end_iter $::env(TOP_ECO_DRT_ITERATIONS) -verbose 1
    set drc_count [detailed_route_num_drvs]
    puts "detailed route violations $drc_count"
  } else {
    set drc_count -1
    utl::info FLW 94 "ECO route: no net changed, so none is routed again"
  }
  set antenna_violations [check_antennas -report_file reports/eco_antennas.txt]
  puts "antenna violations $antenna_violations"

  # fill again
  # Fillers of all three thresholds: with LVT fillers alone the route stage
  # of top run 8 stopped at this step with DPL-0050 (no fillers for RVTN)
  # and lost its detailed route.
  set fillers {}
  foreach vt {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fillers ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fillers
  check_placement -verbose
  global_connect
} else {
  set drc_count -1
  set antenna_violations -1
}

# the slice as sign-off reads it
source [file join [file dirname [info script]] restore_slice_obs.tcl]
restore_slice_obstructions $block

write_db 6_final.odb
write_def 6_final.def
write_verilog 6_final.v
write_verilog -include_pwr_gnd 6_final_pg.v

top_extract 6_final.spef
foreach scene $scenes {
  read_spef -corner $scene 6_final.spef
}
set stage final
source [file join [file dirname [info script]] clock_report.tcl]
# markers left are judged by sign-off's routing and DRC checks, as after
# the route stage
if {$drc_count > 0 || $antenna_violations > 0} {
  utl::warn FLW 81 "$drc_count routing violations and $antenna_violations antenna violations remain"
}
