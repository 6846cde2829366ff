source [file join [file dirname [info script]] stages.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source views/slice_slow.tcl
source views/slice_fast.tcl
set scenes {slow fast}

read_db grt.odb
set ::clock_tree_built 1
top_flow_sdc
top_set_rc
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
if {![grt::have_routes]} {
  read_guides grt.guide
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
source [file join [file dirname [info script]] edge_strip_m7.tcl]
edge_strip_m7_close $block

# detailed route on the global router's layers
# Bounded (TOP_DRT_ITERATIONS, top.mk): a route that still has markers
# then goes on to the ECO, GDS and sign-off, which list what is left.
detailed_route \
  -output_drc reports/route_drc.rpt \
  -output_maze route_maze.log \
  -drc_report_iter_step 10 \
  -droute_end_iter $::env(TOP_DRT_ITERATIONS) \
  -verbose 1
set drc_count [detailed_route_num_drvs]
puts "detailed route violations $drc_count"
# the routed database before antennas and fill, to restart from
write_db route_unfilled.odb

# antennas: none unless the technology gains antenna rules
set antenna_violations [check_antennas -report_file reports/route_antennas.txt]
if {$antenna_violations} {
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_route -output_drc reports/route_drc.rpt -verbose 1
  set drc_count [detailed_route_num_drvs]
  set antenna_violations [check_antennas -report_file reports/route_antennas.txt]
}
puts "antenna violations $antenna_violations"

# fill: filler and decap cells of the primary threshold (LVT)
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
write_db route.odb

# parasitics of the routed top (top_extract, common.tcl)
top_extract route.spef
foreach scene $scenes {
  read_spef -corner $scene route.spef
}
set stage route
source [file join [file dirname [info script]] clock_report.tcl]
# markers left are judged by sign-off's routing check
puts "route: $drc_count routing markers left (reports/route_drc.rpt)"
