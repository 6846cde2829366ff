# Hold at FF of the paths from two scan inputs, in a session with the
# corners that PROBE_CORNERS lists ("slow fast", as the ECO loads them, or
# "fast"), on a database of the top and its parasitics (PROBE_DB and
# PROBE_SPEF, by default the routed top before its ECO), to show why the
# ECO's session read these paths met while sign-off did not.
#
# usage (from the top's build folder, as top.mk runs the ECO):
#   PROBE_CORNERS="slow fast" TOP_ROOT=... SLICE_LEF=... SLICE_LIB_SS=... SLICE_LIB_FF=... \
#     openroad -no_init -no_splash -threads 4 -exit $TOP_ROOT/tests/probes/hold_sessions.tcl
set root $::env(TOP_ROOT)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set scenes $::env(PROBE_CORNERS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)
define_corners {*}$scenes
foreach corner $scenes {
  set tag [dict get {slow SS fast FF} $corner]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner [expr {$corner eq "slow" ? $::env(SLICE_LIB_SS) : $::env(SLICE_LIB_FF)}]
  source views/slice_$corner.tcl
}
source $root/flow/ptw_top/clocks.tcl

set db [expr {[info exists ::env(PROBE_DB)] ? $::env(PROBE_DB) : "route.odb"}]
set spef [expr {[info exists ::env(PROBE_SPEF)] ? $::env(PROBE_SPEF) : "eco_in.spef"}]
read_db $db
foreach corner $scenes {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
set ::test_inputs_free 1
set ::mode func
read_sdc $root/sdc/ptw_top.sdc
set_propagated_clock [all_clocks]

puts "corners loaded: $scenes, database $db, parasitics $spef"
foreach port {scan_in[31] scan_in[39]} {
  report_checks -path_delay min -from [get_ports $port] -corner fast -format full_clock_expanded \
    -fields {slew cap} -digits 1
}
