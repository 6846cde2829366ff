source [file join [file dirname [info script]] stages.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source views/slice_slow.tcl
source views/slice_fast.tcl
set scenes {slow fast}

read_db cts.odb
set ::clock_tree_built 1
top_flow_sdc
top_set_rc
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The trunk's stretches are timed on placement parasitics with the clock
# tree stage's wires (assign_trunk_stretches, clocks.tcl).
set_wire_rc -clock -layers {M6 M5}

# trunk rule off for the global route
# The global route's parasitics divide the resistance of an M6 segment under
# the trunk's rule by the rule's width, five times, while OpenRCX and
# sign-off extract the 0.16 um wire at M6's 11.9 ohm/um. The trunk nets are
# routed and timed here without the rule, which goes back on before the
# guides are written for the detailed router.
set trunk_rules {}
foreach net [$block getNets] {
  if {[string match *_trunk_* [$net getName]] && [$net getNonDefaultRule] ne "NULL"} {
    dict set trunk_rules [$net getName] [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}
puts "trunk rule off on [dict size $trunk_rules] nets"

# routing layers
# Signals use M2 to M7, and M1 only inside the cells' pins. M8 and M9
# carry the grid alone. Clock nets are kept off M2 and M3.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# trunk corridors
set corridors [trunk_corridors $block]
dict for {clock corridor} $corridors {
  puts [format "%s corridor on the rail at y %.3f um, x %.2f to %.2f um" $clock {*}$corridor]
}
reserve_trunk_corridors $corridors

# global route
# Resistance-aware layer assignment takes the long runs of the band (fill
# broadcast, miss links, scan chains) to the upper layers. A route left
# with overflow goes on to detailed routing, which sees the real tracks
# of the slices' lanes; the overflow stands in the log and the report.
# The congestion iterations are bounded (TOP_GRT_ITERATIONS, top.mk): at
# 50, iterations of the clock-tree database took up to 6 minutes each
# from the 20th on.
global_route -resistance_aware -congestion_iterations $::env(TOP_GRT_ITERATIONS) -allow_congestion \
  -congestion_report_file reports/grt_congestion.rpt -verbose
write_db grt_route.odb
assign_trunk_stretches $block

# clock balance on global-route parasitics
# The gated branches come out later here than on placement estimates, so
# the clock tree stage's balance of gated and free branches is done again.
# The columns' steps are checked again too: on run 18b's placement
# estimates column 0, whose gates' tree hangs 110 um east of its column
# buffer, was the latest and column 2 took a step to reach it, while here
# column 2 came out 12 ps after the next latest column. Both are decided
# on this timing before either changes the netlist. The buffers go in and
# out outside the incremental router, and the design is then routed again
# whole.
find_slice_columns $block
set removals {}
set additions {}
foreach clock {clk ring_clk} {
  lassign [column_steps $clock -global_routing] remove add
  lappend removals {*}$remove
  foreach {side column} $add {
    lappend additions $clock $side $column
  }
}
set balance_buffers [balance_gated_free $block -global_routing]
foreach name $removals {
  remove_delay_buffer [$block findInst $name]
}
foreach {clock side column} $additions {
  add_column_step $block $clock $side $column
}
incr balance_buffers [expr {[llength $removals] + [llength $additions] / 3}]
if {$balance_buffers} {
  top_detailed_placement
  global_route -resistance_aware -congestion_iterations $::env(TOP_GRT_ITERATIONS) -allow_congestion \
    -congestion_report_file reports/grt_congestion_balance.rpt -verbose
  write_db grt_route.odb
}

# repair on global-route parasitics
estimate_parasitics -global_routing
set stage grt_route
source [file join [file dirname [info script]] clock_report.tcl]
# Detailed routing lengthens the band's nets: on run 13 the walker's and
# the register node's inputs read up to 55% more slew after the route than
# here, and 181 pins broke the limit (worst 496 ps against 320). Their
# drivers are sized here for a slew a third under the limit.
repair_design -slew_margin 35 -cap_margin 20
# Setup is repaired here to 60 ps over the clock, since the route takes
# it back: on run 26 the worst path (the walker's stage-1 key compare to
# a link queue's count) read +40.0 ps here and -44.8 ps extracted after
# the detailed route, its data 86 ps later, with its nets' load 12 to 37%
# over this estimate. After the route the ECO can only swap cells of the
# same footprint.
repair_timing -setup -setup_margin 60 -repair_tns 0 -max_passes 30 -skip_last_gasp
repair_timing -hold -hold_margin 10
global_route -start_incremental
top_detailed_placement
global_route -end_incremental -resistance_aware -allow_congestion -congestion_report_file reports/grt_congestion_repair.rpt
check_placement -verbose

# antennas
# ASAP7's technology LEF has no antenna rules, so this normally finds
# nothing. A violation is repaired with the kit's own diode, if it has one.
set antenna_violations [check_antennas -report_file reports/grt_antennas.txt]
if {$antenna_violations} {
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose
  set antenna_violations [check_antennas -report_file reports/grt_antennas.txt]
}
puts "antenna violations $antenna_violations"
global_connect

# trunk layers as the global router laid them
set report [open reports/grt_trunk_layers.txt w]
foreach net [$block getNets] {
  if {![regexp {_trunk_} [$net getName]]} continue
  set lengths {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set length [expr {max([$box dx], [$box dy]) / double([$block getDbUnitsPerMicron])}]
    dict incr lengths [[$guide getLayer] getName] [expr {round($length)}]
  }
  puts $report "[$net getName] $lengths"
}

# trunk guides in the corridors
# The global router leaves the trunks' corridors on M6 for rows beside
# them: on run 19 clk_trunk_root ran on M6 in the gcell row 2.3 um south,
# with M7 jogs at both ends, and the detailed router, unable to lay the
# 0.16 um wire among that row's signals, made it of M2 and M4 pieces. The
# slices' clock pins then came 391 to 475 ps after the port, against 257
# to 275 ps here. Each trunk net whose buffers all stand in one gcell row
# (all but the taps, which run to the slices) gets guides of its own: a
# stack from M1 to M6 over each pin's gcell and one M6 run along the row
# from the first pin to the last.
proc corridor_trunk_guides {block corridors} {
  set tech [[$block getDataBase] getTech]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set m6 [$tech findLayer M6]
  set stack {}
  foreach name {M1 M2 M3 M4 M5} {
    lappend stack [$tech findLayer $name]
  }
  set guided 0
  foreach net [$block getNets] {
    if {![regexp {^(clk|ring_clk)_trunk_(root|stage[0-9]+)$} [$net getName]]} continue
    set cells {}
    set rows {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        utl::error FLW 113 "trunk guides: no shape for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      set gx [expr {[lsearch -sorted -integer -bisect $grid_x $x]}]
      set gy [expr {[lsearch -sorted -integer -bisect $grid_y $y]}]
      lappend cells [list $gx $gy]
      dict set rows $gy 1
    }
    # the run along the corridor takes the rows of the rail and its reserve
    # as well as the pins' rows
    set clock [lindex [regexp -inline {^(clk|ring_clk)_trunk_} [$net getName]] 1]
    set rail [lindex [dict get $corridors $clock] 0]
    foreach y [list [expr {$rail - $::corridor_reserve}] [expr {$rail + $::corridor_reserve}]] {
      dict set rows [expr {[lsearch -sorted -integer -bisect $grid_y [expr {round($y * [$block getDbUnitsPerMicron])}]]}] 1
    }
    set gy_min [tcl::mathfunc::min {*}[dict keys $rows]]
    set gy_max [tcl::mathfunc::max {*}[dict keys $rows]]
    if {$gy_max - $gy_min > 1} {
      utl::warn FLW 114 "trunk guides: [$net getName] spans [expr {$gy_max - $gy_min + 1}] gcell rows, its global route kept"
      continue
    }
    set y1 [lindex $grid_y $gy_min]
    set y2 [expr {$gy_max + 1 < [llength $grid_y] ? [lindex $grid_y [expr {$gy_max + 1}]] : [[$block getDieArea] yMax]}]
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    set first ""
    set last ""
    foreach cell $cells {
      set gx [lindex $cell 0]
      set x1 [lindex $grid_x $gx]
      set x2 [expr {$gx + 1 < [llength $grid_x] ? [lindex $grid_x [expr {$gx + 1}]] : [[$block getDieArea] xMax]}]
      set box [odb::new_Rect $x1 $y1 $x2 $y2]
      foreach layer $stack {
        odb::dbGuide_create $net $layer $layer $box 0
      }
      odb::dbGuide_create $net $m6 [lindex $stack end] $box 0
      if {$first eq "" || $x1 < $first} { set first $x1 }
      if {$last eq "" || $x2 > $last} { set last $x2 }
    }
    odb::dbGuide_create $net $m6 $m6 [odb::new_Rect $first $y1 $last $y2] 0
    incr guided
  }
  return $guided
}
puts "trunk guides: [corridor_trunk_guides $block $corridors] trunk nets guided along their corridors"

# other nets guided on M6 along the corridors
set m6 [[ord::get_db_tech] findLayer M6]
set dbu [$block getDbUnitsPerMicron]
dict for {clock corridor} $corridors {
  lassign $corridor rail x_min x_max
  set others 0
  foreach net [$block getNets] {
    if {[regexp {_trunk_} [$net getName]]} continue
    foreach guide [$net getGuides] {
      if {[$guide getLayer] ne $m6} continue
      set box [$guide getBox]
      if {[$box yMax] <= round($rail * $dbu) || [$box yMin] >= round($rail * $dbu)} continue
      if {[$box xMax] <= round($x_min * $dbu) || [$box xMin] >= round($x_max * $dbu)} continue
      incr others
      break
    }
  }
  puts $report "$clock corridor at y $rail um: $others other nets with M6 guides across the rail"
}
close $report

estimate_parasitics -global_routing
set stage grt
source [file join [file dirname [info script]] clock_report.tcl]

dict for {name rule} $trunk_rules {
  [$block findNet $name] setNonDefaultRule $rule
}
write_guides grt.guide
write_db grt.odb
