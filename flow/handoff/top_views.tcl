# one corner a session: with several loaded, the fast view would carry the
# slow corner's clock-to-output
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set process [dict get {ss SS tt TT ff FF} $corner]

foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $::env(SLICE_LIB)
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# constraints without the input driver, in the func mode
set file [open sdc/ptw_top.sdc]
set text [read $file]
close $file
regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
set sdc $out/ptw_top_views.sdc
set file [open $sdc w]
puts -nonewline $file $text
close $file
set mode func
read_sdc $sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ptw_top_$corner -cell_name ptw_top $out/ptw_top_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/ptw_top.lef
}
