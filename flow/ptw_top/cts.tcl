source [file join [file dirname [info script]] stages.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source views/slice_slow.tcl
source views/slice_fast.tcl
set scenes {slow fast}

read_db scan.odb
top_flow_sdc
top_set_rc
set_dont_use $dont_use
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# clock wires
# The platform estimates clock wires at 51 ohm/um. The register trees run
# on M4 and M5 (19 ohm/um on M5) and the trunks on M6, so the trees are
# built against M5.
set_wire_rc -clock -layer M5

# slice clock pins off the trees
# The tree builder would put the slices on a macro tree of their own. They
# are fed by the trunks below instead.
set slice_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach clock {clk ring_clk} {
    set pin [$inst findITerm $clock]
    if {[[$pin getNet] getName] ne $clock} {
      utl::error FLW 20 "[$inst getName]/$clock is not on net $clock"
    }
    $pin disconnect
    dict lappend slice_pins $clock $pin
  }
}

# register trees of clk and ring_clk, clock gates and their registers
set clock_buffer BUFx12_ASAP7_75t_SL
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none
write_db cts_tree.odb

# band
set band_bottom 0
set band_top 1e9
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[regexp {u_slice[0-3]$} [$inst getName]]} {
    set band_top [expr {min($band_top, [um [$box yMin]])}]
  } else {
    set band_bottom [expr {max($band_bottom, [um [$box yMax]])}]
  }
}
set band_middle [expr {($band_top + $band_bottom) / 2}]

# trunks
# Each clock runs east along the band on one line: from a root buffer at
# the west end, through repeaters at most 120 um apart, to the band's
# centre, where it splits west and east. Each half splits again to a tap
# on each slice column, and each tap feeds the clock pins of the north
# and south slice of its column, which face each other across the band.
# Every slice pin is therefore the same distance from the port.
set trunk_nets {}
proc trunk_buffer {name x y input} {
  set inst [odb::dbInst_create $::block [$::db findMaster $::clock_buffer] ${name}_buffer]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend ::trunk_nets $name
  return $net
}

proc build_trunk {clock y} {
  set columns {}
  foreach pin [dict get $::slice_pins $clock] {
    set box [$pin getBBox]
    set x [expr {round(([$box xMin] + [$box xMax]) / 2.0 / $::dbu)}]
    dict lappend columns $x $pin
  }
  set xs [lsort -integer [dict keys $columns]]
  if {[llength $xs] != 4} {
    utl::error FLW 21 "$clock pins of the slices stand in [llength $xs] columns, expected 4"
  }
  set port_net [[$::block findBTerm $clock] getNet]
  set root_x 6.0
  set centre_x [expr {([lindex $xs 0] + [lindex $xs 3]) / 2.0}]
  set net [trunk_buffer ${clock}_trunk_root $root_x $y $port_net]
  set span [expr {$centre_x - $root_x}]
  set repeaters [expr {int(ceil($span / 120.0)) - 1}]
  for {set index 1} {$index <= $repeaters} {incr index} {
    set net [trunk_buffer ${clock}_trunk_repeater$index [expr {$root_x + $index * $span / ($repeaters + 1)}] $y $net]
  }
  set centre [trunk_buffer ${clock}_trunk_centre $centre_x $y $net]
  foreach side {west east} pair {{0 1} {2 3}} {
    set side_x [expr {([lindex $xs [lindex $pair 0]] + [lindex $xs [lindex $pair 1]]) / 2.0}]
    set side_net [trunk_buffer ${clock}_trunk_$side $side_x $y $centre]
    foreach column $pair {
      set x [lindex $xs $column]
      set tap [trunk_buffer ${clock}_trunk_tap$column $x $y $side_net]
      foreach pin [dict get $columns $x] {
        $pin connect $tap
      }
    }
  }
  puts [format "%s trunk at y %.2f um: root at x %.1f, %d repeaters, centre at x %.1f, taps at x %s" \
    $clock $y $root_x $repeaters $centre_x $xs]
}

build_trunk clk $band_middle
build_trunk ring_clk [expr {$band_middle - 3.0}]
detailed_placement

# trunk nets at double width and spacing
# The rule goes on before the balance, since it speeds the trunk by some
# 80 ps at the slow corner. Only the trunks take it. On the register
# trees' root nets as well it cost the band's scarce horizontal tracks,
# and the global router dropped it there under congestion (GRT-0273).
create_ndr -name clock_trunk -width {*2} -spacing {*2}
set rule_nets 0
foreach net [$block getNets] {
  set name [$net getName]
  if {$name in $trunk_nets} {
    assign_ndr -ndr clock_trunk -net $name
    incr rule_nets
  }
}
puts "clock_trunk rule on $rule_nets nets"

# balance at the slow corner
set_propagated_clock [all_clocks]
foreach clock {clk ring_clk} {
  balance_clock $clock [list 8.0 [expr {$band_middle + 1.5}]] -placement
}
detailed_placement

# scan chains in clock order
# Neighbours in a chain placed by location can sit under branches of the
# tree some 150 ps apart, and each such pair is a hold miss on SI. Each
# chain is therefore walked again in bins of 30 ps of clock arrival, from
# the latest bin to the earliest and by its old order inside a bin, so
# that no flop takes SI from one clocked more than 30 ps earlier.
estimate_parasitics -placement
set arrival_of {}
foreach clock {clk ring_clk} {
  lassign [clock_sinks $clock slow] registers slices
  dict for {name entry} $registers {
    dict set arrival_of [file dirname $name] [lindex $entry 0]
  }
}

proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $iterm
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[scan_loads $output]
      }
    }
  }
  return $loads
}

set sync_second {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*_sync)/stage_q\\\[1\\\](.*)$} [$inst getName] -> prefix suffix]} {
    dict set sync_second [$block findInst "$prefix/stage_q\\\[0\\\]$suffix"] $inst
  }
}

foreach chain {64 65 66 67 68 69 70 71} {
  set head [[$block findInst scan_in${chain}_buffer] findITerm Y]
  set net [$head getNet]
  set flops {}
  while 1 {
    set loads [scan_loads $net]
    if {![llength $loads]} break
    if {[llength $loads] != 1} {
      utl::error FLW 22 "chain $chain forks after [llength $flops] flops"
    }
    set flop [[lindex $loads 0] getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  # the first and last flop keep their places, next to the chain's ports
  set keyed {}
  set index 0
  set seconds [dict values $sync_second]
  set first [lindex $flops 0]
  set last [lindex $flops end]
  foreach flop $flops {
    if {$flop ni [concat $seconds [list $first $last]]} {
      set bin [expr {int([dict get $arrival_of [$flop getName]] / 30.0)}]
      lappend keyed [list [expr {-$bin}] $index $flop]
    }
    incr index
  }
  set ordered {}
  foreach flop [concat [list $first] [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}] [list $last]] {
    if {$flop in $ordered} continue
    lappend ordered $flop
    if {[dict exists $sync_second $flop]} {
      lappend ordered [dict get $sync_second $flop]
    }
  }
  if {[llength $ordered] != [llength $flops]} {
    utl::error FLW 23 "chain $chain: [llength $ordered] flops reordered of [llength $flops]"
  }

  # restitch; buffers left without a load on the old SI nets go
  set previous [$head getNet]
  set old_nets {}
  foreach flop $ordered {
    set si [$flop findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set out_buffer [[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]
  set out_input [$out_buffer findITerm A]
  lappend old_nets [$out_input getNet]
  $out_input disconnect
  $out_input connect $previous
  foreach old $old_nets {
    while {[llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
      set driver [[lindex [$old getITerms] 0] getInst]
      if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
      set upstream [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
      set old $upstream
    }
  }
  utl::info FLW 24 "scan chain $chain restitched in clock order: [llength $ordered] flops"
}


# constraints again
# Port delays now count from the register nearest the mean arrival.
set ::clock_tree_built 1
top_flow_sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
set stage cts_tree
source [file join [file dirname [info script]] clock_report.tcl]

# setup, then hold at both corners
# repair_design first takes up the longer SI wires of the new order.
# Setup repair works on the worst endpoint only, as it takes seconds an
# endpoint at this size. The top keeps 10 ps of hold for flat timing.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 10 -repair_tns 0 -max_passes 30 -skip_last_gasp
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
write_db cts.odb
set stage cts
source [file join [file dirname [info script]] clock_report.tcl]
