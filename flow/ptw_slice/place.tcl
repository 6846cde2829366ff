source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/ptw_slice/settings.tcl
set build $::env(SLICE_BUILD)

read_db $build/3_gpl.odb
set test_inputs_free 1
read_constraints sdc/ptw_slice.sdc
source flow/common/timing.tcl
estimate_parasitics -placement

# port buffers
# Every port meets a buffer of its own next to its pin. Setup repair in
# every stage skips buffer removal, which took out the buffers of 29 fill
# inputs in an earlier run.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
set port_buffers [get_cells -quiet {input* output*}]
if {![llength $port_buffers]} {
  utl::error FLW 30 "buffer_ports inserted no buffer"
}
puts "[llength $port_buffers] port buffers"
detailed_placement
estimate_parasitics -placement

# electrical repair
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
estimate_parasitics -placement

# setup repair at the slow corner
repair_timing -setup -skip_buffer_removal -setup_margin 10 -repair_tns 100 -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
global_connect
check_supplies

# reports
estimate_parasitics -placement
set reports $build/reports
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -fields {slew cap fanout} -digits 3 > $reports/3_place_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/3_place_hold.txt
utl::redirectFileBegin $reports/3_place_area.txt
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
utl::redirectFileEnd
write_db $build/3_place.odb
