source scripts/flat_load.tcl

# the specification's limits at the slow corner
set insertion_limit $::env(CLOCK_INSERTION_LIMIT_PS)
set skew_limit $::env(CLOCK_SKEW_LIMIT_PS)
set listed 20

set failures {}
if {[llength $unannotated]} {
  lappend failures "[llength $unannotated] loaded nets have no parasitics, first [lindex $unannotated 0]"
}
sta::worst_slack_cmd max

# latest arrival of the rising edge from the clock's port, in ps
proc late_arrival {pin clock} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 3] ne $clock} continue
    set arrival [expr {[$path arrival] * 1e12}]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  return $latest
}

set all_srams [get_cells -quiet -hierarchical -filter "ref_name == fakeram7_128x64"]
set report_file $reports/insertion.txt
set report [open $report_file w]
puts $report "clock insertion delay and skew of ptw_top with its eight ptw_slice copies, mode $mode, corner $corner"
puts $report "late arrival of the rising edge from the clock port, derated; limits $insertion_limit ps and $skew_limit ps"
puts $report ""
puts $report [format "%-9s %6s %6s %9s %9s %9s %9s %6s" clock sinks SRAMs "min (ps)" "max (ps)" "mean (ps)" "skew (ps)" over]
# Sinks are the clock pins of flip-flops and SRAMs in the top and in every
# slice. The timer counts no clock gate among the registers.
set details {}
foreach clock {clk ring_clk} {
  set arrivals {}
  set unclocked {}
  set srams 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    set arrival [late_arrival $pin $clock]
    if {$arrival eq ""} {
      lappend unclocked $name
      continue
    }
    lappend arrivals [list $name $arrival]
    if {[get_property [$pin instance] ref_name] eq "fakeram7_128x64"} {
      incr srams
    }
  }
  if {$clock eq "clk" && $srams != [llength $all_srams]} {
    lappend failures "clk reaches $srams of the [llength $all_srams] SRAM clock pins"
  }
  if {[llength $unclocked]} {
    lappend failures "[llength $unclocked] $clock sinks have no arrival of $clock, first [lindex $unclocked 0]"
  }
  if {![llength $arrivals]} {
    lappend failures "$clock reaches no sink"
    puts $report [format "%-9s %6d" $clock 0]
    continue
  }
  set arrivals [lsort -real -decreasing -index 1 $arrivals]
  set latest [lindex $arrivals 0 1]
  set earliest [lindex $arrivals end 1]
  set total 0.0
  set over 0
  foreach entry $arrivals {
    set total [expr {$total + [lindex $entry 1]}]
    if {[lindex $entry 1] > $insertion_limit} {
      incr over
    }
  }
  set skew [expr {$latest - $earliest}]
  puts $report [format "%-9s %6d %6d %9.1f %9.1f %9.1f %9.1f %6d" $clock [llength $arrivals] $srams \
    $earliest $latest [expr {$total / [llength $arrivals]}] $skew $over]
  if {$over} {
    lappend failures [format "%s insertion %.1f ps at %s, %d sinks over the %s ps limit" \
      $clock $latest [lindex $arrivals 0 0] $over $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s skew %.1f ps (%.1f to %.1f ps), over the %s ps limit" \
      $clock $skew $earliest $latest $skew_limit]
  }
  lappend details "latest $clock sinks"
  foreach entry [lrange $arrivals 0 [expr {$listed - 1}]] {
    lappend details [format "  %9.1f  %s" [lindex $entry 1] [lindex $entry 0]]
  }
  lappend details "earliest $clock sinks"
  foreach entry [lrange [lreverse $arrivals] 0 [expr {$listed - 1}]] {
    lappend details [format "  %9.1f  %s" [lindex $entry 1] [lindex $entry 0]]
  }
}

puts $report ""
foreach failure $failures {
  puts $report "FAIL $failure"
}
if {![llength $failures]} {
  puts $report "PASS clock insertion and skew"
}
puts $report ""
puts $report [join $details "\n"]
close $report

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS clock insertion and skew"
