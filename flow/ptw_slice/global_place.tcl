source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/ptw_slice/settings.tcl
set build $::env(SLICE_BUILD)

read_db $build/2_floorplan.odb
set test_inputs_free 1
read_constraints sdc/ptw_slice.sdc
source flow/common/timing.tcl

# first pass, for the scan order
global_placement -density $place_density -pad_left 1 -pad_right 1
source flow/ptw_slice/scan_stitch.tcl

# timing- and routability-driven pass on the stitched netlist
# Routability: the placer estimates each bin's routing demand (RUDY) on the
# routing layers below and inflates the cells where it exceeds supply. On
# slice run 17, placed for timing alone, the south edge's miss table (x 92
# to 133 um, y 2 to 24 um: the key compares, the one-hot fill match and
# its buffers to the replay probes, the key gates' clock trees) overflowed
# global route at an adjustment of 0.25, and the detailed route still held
# 289 markers there after 18 rounds (runs/ptw_slice/fill_enable.rst).
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_placement -density $place_density -pad_left 1 -pad_right 1 -timing_driven -routability_driven

# legal positions, so that keep-outs and rows can be judged
detailed_placement
check_placement -verbose

check_constrained
check_macros
global_connect
check_supplies logical

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
write_db $build/3_gpl.odb
