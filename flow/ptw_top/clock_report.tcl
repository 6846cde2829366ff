# insertion and skew of both clocks at every loaded corner
# Slice sinks are the slice's clock pin plus the insertion that its view
# gives at that corner (slice_insertion, from flow/ptw_top/slice_views.py).
file mkdir reports
set report [open reports/${stage}_clock.txt w]
puts $report [format "%-6s %-6s %10s %12s" corner check "WNS (ps)" "TNS (ps)"]
foreach scene $scenes {
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    puts $report [format "%-6s %-6s %10.1f %12.1f" $scene $check \
      [sta::worst_slack -scene $scene -$side] [sta::total_negative_slack -scene $scene -$side]]
  }
}

puts $report ""
puts $report [format "%-9s %-6s %5s %7s %7s %7s %7s %7s %7s %7s %7s %6s %6s" \
  clock corner regs "reg min" "reg max" "reg mean" "pin min" "pin max" "all min" "all max" "all mean" skew slew]
foreach clock {clk ring_clk} {
  foreach scene $scenes {
    lassign [clock_sinks $clock $scene] registers slices
    lassign $slice_insertion($scene,$clock) inside_min inside_max
    set register_times [arrivals_of $registers]
    set pin_times [arrivals_of $slices]
    set low [expr {min([tcl::mathfunc::min {*}$register_times], [tcl::mathfunc::min {*}$pin_times] + $inside_min)}]
    set high [expr {max([tcl::mathfunc::max {*}$register_times], [tcl::mathfunc::max {*}$pin_times] + $inside_max)}]
    set inside_mean [expr {($inside_min + $inside_max) / 2}]
    set all_mean [expr {([tcl::mathop::+ {*}$register_times] + [tcl::mathop::+ {*}$pin_times] + 8 * $inside_mean) \
      / ([llength $register_times] + 8)}]
    set slew 0
    dict for {name entry} [dict merge $registers $slices] {
      set vertex [lindex $entry 1]
      set pin_slew [sta::Vertex_slew_scenes_string $vertex rise [list [sta::find_scene $scene]] max 0 3]
      set slew [expr {max($slew, $pin_slew)}]
    }
    puts $report [format "%-9s %-6s %5d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %6.1f %6.1f" \
      $clock $scene [llength $register_times] \
      [tcl::mathfunc::min {*}$register_times] [tcl::mathfunc::max {*}$register_times] [mean $register_times] \
      [tcl::mathfunc::min {*}$pin_times] [tcl::mathfunc::max {*}$pin_times] \
      $low $high $all_mean [expr {$high - $low}] $slew]
  }
}
# trunk by column, at the slow corner when it is loaded
if {"slow" in $scenes} {
  find_slice_columns [ord::get_db_block]
  puts $report ""
  puts $report [format "%-9s %-10s %13s %13s %13s %13s" clock "at SS" "column 0" "column 1" "column 2" "column 3"]
  foreach clock {clk ring_clk} {
    set taps {}
    set pins {}
    foreach column {0 1 2 3} {
      lappend taps [format %13.1f [slow_arrival_mean [list ${clock}_trunk_tap${column}_buffer/A] max]]
      set arrivals {}
      foreach name [lsort [slice_clock_pins [ord::get_db_block] $clock $column]] {
        lappend arrivals [format %.1f [slow_arrival_mean [list $name] max]]
      }
      lappend pins [format %13s [join $arrivals " "]]
    }
    puts $report [format "%-9s %-10s %s" $clock "tap input" [join $taps " "]]
    puts $report [format "%-9s %-10s %s" $clock "slice pins" [join $pins " "]]
  }
}

puts $report ""
puts $report "Arrivals are late arrivals of the rising edge from the clock port, in ps."
puts $report "regs: the top's own registers. pin: the slices' clock pins. all: every"
puts $report "register, those inside the slices at their pin plus the slice's own"
puts $report "insertion ([array get slice_insertion])."
puts $report "Registers without an arrival (behind a clock gate held open by test_mode): [array get untimed_sinks]."
close $report
puts [exec cat reports/${stage}_clock.txt]

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -fields {slew cap fanout} -digits 1 > reports/${stage}_setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -digits 1 > reports/${stage}_hold.txt
utl::redirectFileBegin reports/${stage}_area.txt
report_design_area
report_cell_usage
utl::redirectFileEnd
