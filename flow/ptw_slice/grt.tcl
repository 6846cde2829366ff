source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/ptw_slice/settings.tcl
set build $::env(SLICE_BUILD)
set reports $build/reports

read_db $build/4_cts.odb
set test_inputs_free 1
set ::clock_tree_built 1
read_constraints sdc/ptw_slice.sdc
source flow/common/timing.tcl
set_propagated_clock [all_clocks]

# routing layers
# Signals use M2 to M6, and M1 only inside the cells' pins. The clock
# trunks were estimated on M5 and are kept off M2 and M3.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
# At 0.25 the first route of slice runs 16 and 17 ended with 62 and 2
# gcells over, at the miss table's key clocks on the south edge, after 30
# rounds of detours that left 644,306 um of wire (run 15: 562,274 um);
# the router itself asked for 0.20 (GRT-0704).
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.20

# global route
# No pin_access here: the router then keeps access points of cells that
# timing repair removes, and the parasitics update stops with DRT-9419.
# Resistance-aware layer assignment: without it, long nets stayed on M2
# and M3 (53% and 43% used, M5 and M6 under 25%), and single wires of
# about 35 fF took 160 ps at SS, which left setup 178 ps short.
global_route -resistance_aware -congestion_iterations 30 -congestion_report_file $reports/5_grt_congestion.rpt -verbose
write_db $build/5_grt_route.odb

# clock balance on global-route parasitics
# On slice run 11 the gated branches reached the miss table's registers
# 56 ps after the resolve stage's, on routed wires, although they were
# level on placement estimates; the clock tree stage's balance is done
# again here. Its edits are made outside the incremental router (inside
# it, insert_buffer stopped with EST-0104, inconsistent parasitics), and
# the design is then routed again whole.
estimate_parasitics -global_routing
source flow/ptw_slice/clock_balance.tcl
set block [ord::get_db_block]
if {[balance_early_sinks $block]} {
  detailed_placement
  global_route -resistance_aware -congestion_iterations 30 -congestion_report_file $reports/5_grt_congestion_balance.rpt -verbose
}

# repair on global-route parasitics
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_buffer_removal -setup_margin 10 -repair_tns 0 -max_passes 30 -skip_last_gasp -verbose
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file $reports/5_grt_congestion_repair.rpt
check_placement -verbose

# slews on the final routes
# On slice run 13 the routes after timing repair left nine pins, seven of
# them scan-enable pins in u_lookup, at up to 384 ps of slew (440 ps once
# extracted) against 320 ps, since repair_design ran only ahead of timing
# repair.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file $reports/5_grt_congestion_slew.rpt
check_placement -verbose

# timing on the final routes
# On slice run 15 timing repair reached +11.3 ps at SS, and the two
# incremental routes after it took setup to -69.7 ps: they lengthened the
# miss table's hit reduction, one OR4x1, to 24.6 fF. Setup and hold are
# repaired once more on the routes as they now are.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -skip_buffer_removal -setup_margin 10 -repair_tns 0 -max_passes 30 -skip_last_gasp -verbose
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file $reports/5_grt_congestion_final.rpt
check_placement -verbose

# antennas
# ASAP7's technology LEF has no antenna rules, so this normally finds
# nothing. A violation is repaired with the kit's own diode, if it has one.
set antenna_violations [check_antennas -report_file $reports/5_grt_antennas.txt]
if {$antenna_violations} {
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose
  set antenna_violations [check_antennas -report_file $reports/5_grt_antennas.txt]
}
puts "antenna violations $antenna_violations"
global_connect
check_supplies

estimate_parasitics -global_routing
write_guides $build/5_grt.guide
write_db $build/5_grt.odb
set stage 5_grt
source flow/ptw_slice/clock_report.tcl
