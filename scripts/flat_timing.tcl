source scripts/flat_load.tcl

set failures {}
set report_file $reports/${mode}_${corner}.txt
set report [open $report_file w]
puts $report "flat timing of ptw_top with its eight ptw_slice copies, mode $mode, corner $corner"
puts $report ""
foreach {label path} [list "top netlist" $top_netlist "slice netlist" $slice_netlist \
    "top SPEF" $top_spef "slice SPEF" $slice_spef constraints $sdc] {
  puts $report [format "%-14s %s" $label $path]
}
puts $report ""

# parasitics
puts $report [format "%-40s %d" "loaded nets without parasitics" [llength $unannotated]]
if {[llength $unannotated]} {
  lappend failures "[llength $unannotated] loaded nets have no parasitics, first [lindex $unannotated 0]"
}

# constraints: every endpoint and register pin reached by the top's clocks
# An endpoint that check_setup lists but that a set_max_delay bounds (the
# reset synchronizers' first stages) has a finite setup slack and counts
# as constrained.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_text [sta::redirect_string_end]
set problems {}
set kind ""
foreach line [split $setup_text "\n"] {
  if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> kind]} {
    continue
  }
  if {[regexp {^  (\S+)$} $line -> name]} {
    if {[string match "unconstrained endpoint*" $kind]} {
      set bounded 0
      set target [get_pins -quiet $name]
      if {![llength $target]} {
        set target [get_ports -quiet $name]
      }
      foreach end [find_timing_paths -to $target -path_delay max] {
        if {![$end is_unconstrained] && abs([$end slack]) < 1.0} {
          set bounded 1
        }
      }
      if {$bounded} continue
    }
    dict lappend problems $kind $name
  } elseif {[string trim $line] ne "" && ![regexp {^Warning \d+:} $line]} {
    dict lappend problems "unread check_setup lines" $line
  }
}
foreach kind {"unconstrained endpoints" "register/latch pins with no clock" "unclocked register/latch pins"} {
  set count [expr {[dict exists $problems $kind] ? [llength [dict get $problems $kind]] : 0}]
  puts $report [format "%-40s %d" $kind $count]
}
dict for {kind names} $problems {
  lappend failures "[llength $names] $kind: [lrange $names 0 9]"
}

# test inputs as the mode holds them, at the pins inside every slice
set held [dict get {func {scan_en 0 test_mode 0} shift {scan_en 1 test_mode 1} capture {scan_en 0 test_mode 1}} $mode]
set wrong {}
foreach slice $slices {
  dict for {name value} $held {
    set pins [get_pins -quiet -of_objects [get_nets -quiet $slice/$name]]
    if {![llength $pins]} {
      lappend wrong "$slice/$name (no net)"
    }
    foreach pin $pins {
      if {[sta::pin_sim_logic_value $pin] ne $value} {
        lappend wrong "[get_full_name $pin] is [sta::pin_sim_logic_value $pin]"
      }
    }
  }
}
puts $report [format "%-40s %s" "slice test inputs not held as in $mode" [llength $wrong]]
if {[llength $wrong]} {
  lappend failures "scan_en and test_mode do not reach the slices held as in $mode: [lrange $wrong 0 4]"
}

# slack
puts $report ""
puts $report [format "%-6s %10s %12s %18s" check "WNS (ps)" "TNS (ps)" "failing endpoints"]
foreach {check side} {setup max hold min} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  set count [sta::endpoint_violation_count $side]
  puts $report [format "%-6s %10.1f %12.1f %18d" $check $wns $tns $count]
  if {$wns < 0 || $count > 0} {
    lappend failures [format "%s WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $check $wns $tns $count]
  }
}

# pulse width and period
sta::redirect_string_begin
report_check_types -min_pulse_width -min_period -violators
set pulse_text [sta::redirect_string_end]
set pulse_count [regexp -all {VIOLATED} $pulse_text]
puts $report [format "%-40s %d" "pulse width and period violations" $pulse_count]
if {$pulse_count} {
  lappend failures "$pulse_count pulse width or period violations"
}

puts $report ""
if {[llength $failures]} {
  foreach failure $failures {
    puts $report "FAIL $mode $corner: $failure"
  }
} else {
  puts $report "PASS $mode $corner"
}
puts $report ""
close $report

# worst paths and what failed in full
sta::redirect_file_append_begin $report_file
puts "worst setup paths"
report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1
puts "worst hold paths"
report_checks -path_delay min -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1
if {$pulse_count} {
  puts $pulse_text
}
dict for {kind names} $problems {
  puts "$kind"
  foreach name $names {
    puts "  $name"
  }
}
foreach name $unannotated {
  puts "no parasitics: $name"
}
foreach pin $wrong {
  puts "not held: $pin"
}
sta::redirect_file_end

foreach failure $failures {
  puts "FAIL $mode $corner: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS $mode $corner"
