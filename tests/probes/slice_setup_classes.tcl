# Setup misses of a routed slice, read by register class, and how far
# threshold swaps alone reach on them.
#
# Reads SLICE_BUILD's 6_final.odb with its 6_final.spef at both corners and
# prints:
#   - every failing endpoint at SS, one per endpoint, counted by its
#     start and end register class (bit indices and cell suffixes
#     dropped), with each class pair's worst slack;
#   - for the register classes of the RESOLVE window, the clock arrival
#     range at SS and the worst setup slack into and out of the class;
#   - a trial, made in memory only (nothing is written), that swaps every
#     LVT or RVT cell on a path of a failing endpoint to its SLVT twin of
#     the same width, in up to four rounds, with setup at SS and hold at
#     both corners after each round.
#
# usage (from the repository's root):
#   SLICE_BUILD=build/ptw_slice PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
#     openroad -no_init -no_splash -threads 2 -exit tests/probes/slice_setup_classes.tcl
source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/ptw_slice/settings.tcl
set build $::env(SLICE_BUILD)
foreach file {6_final.odb 6_final.spef} {
  if {![file exists $build/$file]} {
    utl::error FLW 90 "slice setup classes: $build/$file is missing"
  }
}
read_db $build/6_final.odb
set test_inputs_free 1
set ::clock_tree_built 1
read_constraints sdc/ptw_slice.sdc
source flow/common/timing.tcl
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

proc ps {value} {
  return [format %.1f [expr {$value * 1.0}]]
}
proc slacks {} {
  return "setup SS [ps [sta::worst_slack -corner slow -max]] ps, hold FF [ps [sta::worst_slack -corner fast -min]] ps, hold SS [ps [sta::worst_slack -corner slow -min]] ps"
}
proc register_class {name} {
  regsub -all {\[[0-9]+\]} $name {} name
  regsub {/[A-Z]+$} $name {} name
  regsub {\$_.*$} $name {} name
  return $name
}
proc failing_paths {per_endpoint} {
  return [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 \
    -endpoint_path_count $per_endpoint -slack_max 0.0]
}

puts "slice setup classes: [slacks]"

# failing endpoints by class pair
set paths [failing_paths 1]
set worst [dict create]
set count [dict create]
foreach path $paths {
  set slack [get_property $path slack]
  set key "[register_class [get_full_name [get_property $path startpoint]]] -> [register_class [get_full_name [get_property $path endpoint]]]"
  if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
    dict set worst $key $slack
  }
  dict incr count $key
}
puts "failing endpoints at SS: [llength $paths]"
puts [format "%9s %6s  %s" "worst ps" count "start class -> end class"]
foreach key [lsort -command {apply {{a b} {
  expr {[dict get $::worst $a] < [dict get $::worst $b] ? -1 : 1}
}}} [dict keys $worst]] {
  puts [format "%9s %6d  %s" [ps [dict get $worst $key]] [dict get $count $key] $key]
}

# register classes of the RESOLVE window
puts [format "%-14s %6s %15s %13s %13s" class cells "clock at SS ps" "worst in ps" "worst out ps"]
foreach {class pattern} {
  miss_keys   u_miss_table.g_entry*.entry_key_q*
  xlat        u_resolve.xlat_*
  probe_state u_replay.g_entry*.g_probe*.probe_state_q*
  probe_data  u_replay.g_entry*.g_probe*.probe_data_q*
  retry_key   u_replay.retry_key*
} {
  set cells [get_cells $pattern]
  if {![llength $cells]} {
    utl::error FLW 91 "slice setup classes: no cell matches $pattern"
  }
  set into ""
  foreach pin [get_pins -of_objects $cells -filter "lib_pin_name==D"] {
    set slack [get_property $pin slack_max]
    if {$into eq "" || $slack < $into} {
      set into $slack
    }
  }
  set out [find_timing_paths -from $cells -path_delay max -corner slow -group_path_count 1]
  set out [expr {[llength $out] ? [ps [get_property [lindex $out 0] slack]] : "none"}]
  set arrivals {}
  foreach pin [get_pins -of_objects $cells -filter "lib_pin_name==CLK"] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  puts [format "%-14s %6d %15s %13s %13s" $class [llength $cells] \
    "[ps [lindex $arrivals 0]]-[ps [lindex $arrivals end]]" [ps $into] $out]
}

# threshold swap trial, in memory
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
for {set round 1} {$round <= 4} {incr round} {
  set names [dict create]
  foreach path [failing_paths 4] {
    foreach point [get_property $path points] {
      set inst [[get_property $point pin] instance]
      if {$inst ne "NULL"} {
        dict set names [get_full_name $inst] 1
      }
    }
  }
  set round_swaps 0
  foreach name [dict keys $names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set master [$inst getMaster]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base]} continue
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} continue
    $inst swapMaster $twin
    incr round_swaps
  }
  incr swapped $round_swaps
  puts "threshold swap round $round: [dict size $names] cells on failing paths, $round_swaps swapped to SLVT; [slacks]"
  if {!$round_swaps} break
}
puts "threshold swap trial: $swapped cells swapped in all; nothing written"
