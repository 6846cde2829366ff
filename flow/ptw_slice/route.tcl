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
# Violations left after the last iteration are written to the report and
# stop the stage.
detailed_route \
  -output_drc $reports/6_route_drc.rpt \
  -output_maze $build/logs/6_route_maze.log \
  -drc_report_iter_step 10 \
  -verbose 1
set drc_count [detailed_route_num_drvs]
puts "detailed route violations $drc_count"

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

# fill: filler and decap cells of the primary threshold (LVT)
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L
  DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
check_placement -verbose
global_connect
check_supplies

write_db $build/6_1_fill.odb

# timing on the router's wires, extracted by OpenRCX
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_1_fill.spef
read_spef $build/6_1_fill.spef
set stage 6_1_fill
source flow/ptw_slice/clock_report.tcl
if {$drc_count > 0} {
  utl::error FLW 41 "$drc_count routing violations remain ($reports/6_route_drc.rpt)"
}
