source [file join [file dirname [info script]] common.tcl]

# constraints of the stages after placement
# scan_en and test_mode are held by case analysis in every sign-off mode.
# The flow leaves them switching only so that hold repair sees the shift
# paths, so their setup at the func period, which no mode times, is kept
# out of repair.
proc top_flow_sdc {} {
  top_read_sdc
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}

set min_routing_layer M2
set max_routing_layer M7
