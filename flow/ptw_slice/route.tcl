source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/ptw_slice/settings.tcl
set build $::env(SLICE_BUILD)
set reports $build/reports
set source_db [expr {[info exists ::env(ROUTE_SOURCE)] ? $::env(ROUTE_SOURCE) : "$build/5_grt.odb"}]

read_db $source_db
set test_inputs_free 1
set ::clock_tree_built 1
read_constraints sdc/ptw_slice.sdc
source flow/common/timing.tcl
set_propagated_clock [all_clocks]

if {![grt::have_routes]} {
  read_guides $build/5_grt.guide
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Detailed route on the global router's layers (signals M2 to M6).
# Markers left after the last iteration go to the report and the stage
# goes on, since sign-off's routing check judges them.
detailed_route \
  -output_drc $reports/6_route_drc.rpt \
  -output_maze $build/logs/6_route_maze.log \
  -drc_report_iter_step 10 \
  -verbose 1
puts "detailed route violations [detailed_route_num_drvs]"

# antennas: ASAP7's technology LEF has no antenna rules, so this reports
# nothing unless the rules change; a violation is repaired and rerouted
set antenna_violations [check_antennas -report_file $reports/6_route_antennas.txt]
if {$antenna_violations} {
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_route -output_drc $reports/6_route_drc.rpt -verbose 1
  set antenna_violations [check_antennas -report_file $reports/6_route_antennas.txt]
}
puts "antenna violations $antenna_violations"
if {![design_is_routed]} {
  utl::error FLW 40 "the slice has unrouted nets"
}
write_db $build/6_route.odb

