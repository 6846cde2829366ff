# Route session of the slice's ECO: reads 6_eco_grt.odb from the repair
# session (eco.tcl), routes the changed nets, fills, and writes the final
# database, DEF, netlist and SPEF.
source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/ptw_slice/settings.tcl
set build $::env(SLICE_BUILD)
set reports $build/reports

# With no net to reroute and no pin named by DRT-1231, the swaps in
# place are made on the filled database, whose wires all stay.
set swaps_only 0
if {[file exists $build/6_eco_touched.txt] && ![file exists $build/6_eco_access_pins.txt]} {
  set handle [open $build/6_eco_touched.txt]
  set swaps_only [expr {[string trim [read $handle]] eq ""}]
  close $handle
}
if {$swaps_only} {
  read_db $build/6_1_fill.odb
  set handle [open $build/6_eco_swaps.txt]
  set swap_lines [split [string trim [read $handle]] "\n"]
  close $handle
  set swap_block [ord::get_db_block]
  foreach line $swap_lines {
    lassign $line inst_name master_name
    set inst [$swap_block findInst $inst_name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      utl::error FLW 89 "ECO swap $line: no such cell or master"
    }
    if {[[$inst getMaster] getWidth] != [$master getWidth]} {
      utl::error FLW 90 "ECO swap $line: the masters differ in width"
    }
    $inst swapMaster $master
  }
  puts "ECO: [llength $swap_lines] threshold swaps made on the filled database"
} else {
  read_db $build/6_eco_grt.odb
}
set test_inputs_free 1
set ::clock_tree_built 1
read_constraints sdc/ptw_slice.sdc
source flow/common/timing.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]

proc slacks {} {
  return [list [sta::worst_slack -scene slow -max] [sta::worst_slack -scene fast -min] \
    [sta::worst_slack -scene slow -min]]
}

if {[file exists $build/6_eco_touched.txt]} {
  # Pins that an earlier try named in DRT-1231 (a pin without an access
  # point): the nets of their cells, and of every cell within 2 um, lose
  # their wires and are routed again from their guides. On slice run 13
  # the router stopped so four times on one untouched flop's SE pin.
  set pins_file $build/6_eco_access_pins.txt
  if {[file exists $pins_file]} {
    set handle [open $pins_file]
    set pins [split [string trim [read $handle]] "\n"]
    close $handle
    set cleared {}
    foreach pin $pins {
      set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $inst_name]]
      }
      if {$inst eq "NULL"} {
        utl::error FLW 86 "DRT-1231 pin $pin: no cell $inst_name"
      }
      set box [$inst getBBox]
      set x1 [expr {[$box xMin] - 2000}]
      set y1 [expr {[$box yMin] - 2000}]
      set x2 [expr {[$box xMax] + 2000}]
      set y2 [expr {[$box yMax] + 2000}]
      foreach other [$block getInsts] {
        set obox [$other getBBox]
        if {[$obox xMax] < $x1 || [$obox xMin] > $x2 || [$obox yMax] < $y1 || [$obox yMin] > $y2} continue
        if {[[$other getMaster] isBlock]} continue
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial]} continue
          dict set cleared [$net getName] 1
        }
      }
    }
    set destroyed 0
    foreach name [dict keys $cleared] {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
      }
    }
    utl::info FLW 87 "ECO route: [llength $pins] pins named by DRT-1231; $destroyed of [dict size $cleared] nets near them lose their wires"
    if {!$destroyed} {
      utl::error FLW 88 "ECO route: no net near the pins named by DRT-1231 has wires left to clear"
    }
  }

  # The ECO changes few nets, so the route stops after 15 iterations to
  # bound its time. With no net rerouted (threshold swaps in place only)
  # and no pin named by DRT-1231, every wire is as routed and checked
  # before the ECO, and the router is not run.
  if {$swaps_only} {
    puts "ECO: no net rerouted; the detailed route is not run and the fill stays"
    set drc_count "no new"
  } else {
    detailed_route -output_drc $reports/6_eco_drc.rpt -droute_end_iter 15 -verbose 1
    set drc_count [detailed_route_num_drvs]
    set fillers {}
    foreach vt {L R SL} {
      foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$vt
      }
    }
    filler_placement $fillers
  }
  check_placement -verbose
  global_connect
  check_supplies
  # markers left are judged by sign-off's routing check
  puts "ECO: $drc_count routing markers left ($reports/6_eco_drc.rpt)"
  if {![design_is_routed]} {
    utl::error FLW 43 "unrouted nets after the ECO"
  }
}

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v

source flow/ptw_slice/extract.tcl
slice_extract $build/6_final.spef
read_spef $build/6_final.spef
lassign [slacks] setup_after hold_fast_after hold_slow_after
puts [format "after ECO: setup %.1f ps at SS, hold %.1f ps at FF, %.1f ps at SS" \
  $setup_after $hold_fast_after $hold_slow_after]
set stage 6_final
source flow/ptw_slice/clock_report.tcl
