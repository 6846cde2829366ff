# The slice's clock gates, read for useful skew: how late each gate's
# enable is, and how much the registers behind it could be delayed.
#
# Reads SLICE_BUILD's 6_final.odb with its 6_final.spef at both corners
# and prints one line for each clock gate (cells named *u_icg):
#   - the number of registers behind it (through clock buffers);
#   - the worst setup slack at SS of its enable (en), of the paths that its
#     registers start (out) and of the paths into them (in);
#   - the worst hold slack into its registers at SS and FF (hold_in).
# A gate whose enable fails can take its clock later by up to out minus a
# margin: en and in gain that much, out and hold_in lose it.
#
# usage (from the repository's root):
#   SLICE_BUILD=build/ptw_slice PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
#     openroad -no_init -no_splash -threads 2 -exit tests/probes/clock_gate_skew.tcl
source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/ptw_slice/settings.tcl
set build $::env(SLICE_BUILD)
foreach file {6_final.odb 6_final.spef} {
  if {![file exists $build/$file]} {
    utl::error FLW 90 "clock gate skew: $build/$file is missing"
  }
}
read_db $build/6_final.odb
set test_inputs_free 1
set ::clock_tree_built 1
read_constraints sdc/ptw_slice.sdc
source flow/common/timing.tcl
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

proc gated_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[gated_registers [$out getNet]]
        }
      }
    } else {
      lappend found [string map {\\ ""} [$inst getName]]
    }
  }
  return $found
}
proc worst {args} {
  set worst ""
  foreach path_end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

set gates [get_cells -hierarchical *u_icg]
if {![llength $gates]} {
  utl::error FLW 91 "clock gate skew: no clock gate found"
}
foreach gate $gates {
  set name [get_full_name $gate]
  set registers [get_cells [gated_registers [[[sta::sta_to_db_inst $gate] findITerm GCLK] getNet]]]
  puts [format "gate %s registers %d en %s out %s in %s hold_in SS %s FF %s" $name [llength $registers] \
    [worst -to [get_pins $name/ENA] -path_delay max -corner slow] \
    [worst -from $registers -path_delay max -corner slow] \
    [worst -to $registers -path_delay max -corner slow] \
    [worst -to $registers -path_delay min -corner slow] \
    [worst -to $registers -path_delay min -corner fast]]
}
