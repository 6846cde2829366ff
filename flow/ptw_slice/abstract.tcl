set build $::env(SLICE_BUILD)
set source $::env(ABSTRACT_SOURCE)
set corner $::env(ABSTRACT_CORNER)
set out $build/abstract
file mkdir $out

# one corner's Liberty only
# With several corners loaded, every view gets the slow clock-to-output,
# which hides hold misses at the top. Each corner is written by a session
# of its own.
set process [dict get {ss SS tt TT ff FF} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
}
read_liberty $lib_dir/fakeram7_128x64.lib

read_db $source

# constraints without the input driver
# write_timing_model counts the driving cell of the clock port into every
# arc (about 25 ps on ASAP7), and the top adds its own drivers, so the
# views are written from a copy of the slice's SDC without that line.
set file [open sdc/ptw_slice.sdc]
set text [read $file]
close $file
set removed [regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text]
if {$removed != 1} {
  error "expected one set_driving_cell in sdc/ptw_slice.sdc, found $removed"
}
set sdc $out/ptw_slice_abstract.sdc
set file [open $sdc w]
puts -nonewline $file $text
close $file

# Scan and test inputs stay free, so that the views hold the shift paths
# for the top's test modes.
set test_inputs_free 1
set mode func
source flow/common/checks.tcl
read_constraints $sdc

# extracted wires once the slice is routed
set spef [file rootname $source].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# clocks propagate once the slice has its tree
set ideal [expr {![llength [get_cells -quiet clkbuf_*]]}]
if {!$ideal} {
  set_propagated_clock [all_clocks]
}
# the model would otherwise carry the source latency in every arc
set_clock_latency -source 0 [all_clocks]

set lib $out/ptw_slice_$corner.lib
write_timing_model -library_name ptw_slice_$corner -cell_name ptw_slice $lib.new

# Before the tree the arcs count from an ideal clock, yet this OpenSTA
# still writes clock tree paths (the unbuffered net's wire delay, about
# 210 ps at SS), which a top with ideal clocks subtracts from every arc.
# They are removed, as later OpenSTA versions do for ideal clocks.
if {$ideal} {
  set file [open $lib.new]
  set text [read $file]
  close $file
  set tree_path {\n\s*timing\(\) \{\s*timing_sense : \w+;\s*timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("[^"]*"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("[^"]*"\);\s*\}\s*\}}
  set removed [regsub -all $tree_path $text {} text]
  if {!$removed || [string first clock_tree_path $text] >= 0} {
    error "clock tree paths in $lib.new not removed as expected ($removed removed)"
  }
  set file [open $lib.new w]
  puts -nonewline $file $text
  close $file
}
file rename -force $lib.new $lib

# The LEF is the same at every corner. Supply pins are the grid's M6
# straps. M1 to M4 are blocked whole. M5 and M6 carry the slice's own
# shapes, each grown by one minimum spacing, so that the top routes its
# band's horizontal wiring on the slice's M6 lane and its vertical
# wiring on free M5 tracks; the 12 um band alone cannot carry it.
if {$corner eq "ss"} {
  set open_layers {M5 M6}
  write_abstract_lef -bloat_occupied_layers $out/ptw_slice_blocked.lef
  source flow/ptw_slice/top_lane.tcl
  if {![open_top_lane [ord::get_db_block]]} {
    utl::error FLW 31 "the slice's database has no M6 lane for the top"
  }
  write_abstract_lef -bloat_factor 1 $out/ptw_slice_shapes.lef

  # obstruction lines of each layer, from the OBS section of a LEF
  proc obstructions {path} {
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    set start [lsearch -exact $lines "  OBS"]
    set end [lsearch -exact -start $start $lines "  END"]
    set layers [dict create]
    foreach line [lrange $lines [expr {$start + 1}] [expr {$end - 1}]] {
      if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
        dict set layers $layer [list $line]
      } else {
        dict lappend layers $layer $line
      }
    }
    return [list $lines $start $end $layers]
  }
  lassign [obstructions $out/ptw_slice_blocked.lef] lines start end blocked
  lassign [obstructions $out/ptw_slice_shapes.lef] - - - shapes
  foreach layer $open_layers {
    if {![dict exists $blocked $layer] || ![dict exists $shapes $layer]} {
      error "layer $layer missing from the slice's obstructions"
    }
  }
  set body {}
  dict for {layer layer_lines} $blocked {
    if {$layer in $open_layers} {
      set layer_lines [dict get $shapes $layer]
    }
    lappend body {*}$layer_lines
  }
  set lines [concat [lrange $lines 0 $start] $body [lrange $lines $end end]]
  set file [open $out/ptw_slice.lef.new w]
  puts -nonewline $file [join $lines "\n"]
  close $file
  file delete $out/ptw_slice_blocked.lef $out/ptw_slice_shapes.lef
  file rename -force $out/ptw_slice.lef.new $out/ptw_slice.lef
}
