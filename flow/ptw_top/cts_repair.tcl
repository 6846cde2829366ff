source [file join [file dirname [info script]] stages.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source views/slice_slow.tcl
source views/slice_fast.tcl
set scenes {slow fast}

read_db cts_balanced.odb
top_set_rc
# The platform's setRC.tcl sets clock wires to 51 ohm/um, and this session
# took them so until run 16, where the tree had been built and balanced
# against M5: the slices' pins read 534 to 569 ps here against 376 to
# 410 ps on M5, and hold repair took 5,057 buffers against the skews of
# that estimate. The wires are estimated as the tree was built (cts.tcl).
set_wire_rc -clock -layers {M6 M5}
set_dont_use $dont_use

# constraints again
# Port delays now count from the register nearest the mean arrival.
set ::clock_tree_built 1
top_flow_sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
set stage cts_tree
source [file join [file dirname [info script]] clock_report.tcl]

# setup, then hold at both corners
# repair_design first takes up the longer SI wires of the new order.
# Setup repair works on the worst endpoint only, as it takes seconds an
# endpoint at this size. The top keeps 10 ps of hold for flat timing.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 10 -repair_tns 0 -max_passes 30 -skip_last_gasp
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
top_detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
write_db cts.odb
set stage cts
source [file join [file dirname [info script]] clock_report.tcl]
