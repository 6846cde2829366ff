# one mode and one corner a session, with the test inputs held as sign-off
# holds them
set root $::env(TOP_ROOT)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set mode $::env(TOP_MODE)
set corner $::env(TOP_CORNER)
set process [dict get {slow SS fast FF} $corner]
set scenes [list $corner]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)
define_corners $corner
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib.gz
  }
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty -corner $corner [expr {$corner eq "slow" ? $::env(SLICE_LIB_SS) : $::env(SLICE_LIB_FF)}]
source views/slice_$corner.tcl
source [file join [file dirname [info script]] clocks.tcl]

read_db $::env(TOP_DB)

# extracted parasitics, or placement estimates for a database not yet
# routed (TOP_SPEF empty); the SPEF is read before the constraints, as
# sign-off reads it, so that the port budgets' reference registers are
# chosen on the same clock arrivals
if {$::env(TOP_SPEF) ne ""} {
  read_spef -corner $corner $::env(TOP_SPEF)
  set source "extracted parasitics"
}
set ::test_inputs_free 0
set ::clock_tree_built 1
read_sdc $root/sdc/ptw_top.sdc
set_propagated_clock [all_clocks]
if {$::env(TOP_SPEF) eq ""} {
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  set_wire_rc -clock -layers {M6 M5}
  estimate_parasitics -placement
  set source "placement parasitics"
}

set stage $::env(TOP_STAGE)_${mode}_$corner
set report reports/$stage.rpt
utl::redirectFileBegin $report
puts "mode $mode, corner $corner, $source, propagated clocks"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
puts "\nworst setup paths"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
puts "\nworst hold paths"
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1
puts "\nslew, capacitance and fanout"
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
source [file join [file dirname [info script]] clock_report.tcl]
