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
# on M4 and M5 and the trunks on M6, so clock wires are estimated at M6's
# RC across and M5's along. On M5 alone each 180 um run of the trunk read
# 13 to 16 ps slower than OpenRCX extracted it on top run 22 (column 2's
# tap 271 ps against 224 ps), and the column balance delayed the early
# columns for delay that the routed trunk did not have. At M6 the tap
# read 225 ps.
set_wire_rc -clock -layers {M6 M5}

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
# the west end, through a repeater, to the band's centre, where it splits
# west and east to a buffer at each side's middle, which splits again to a
# tap on each slice column. A tap feeds the clock pins of the north and
# south slice of its column, which face each other across the band, and
# the register tree of the top's own sinks in that column's part of the
# band. Every tap is therefore the same distance from the port, and no
# tree of the top's registers spans more than a column.
set trunk_nets {}
proc trunk_buffer {name x y input} {
  set inst [odb::dbInst_create $::block [$::db findMaster $::trunk_buffer_cell] ${name}_buffer]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend ::trunk_nets $name
  return $net
}

# trunk corridors in the grid
# Each M7 strap of the band stacks down to every rail of its net, so M6
# holds a pad on each rail every 3.38 um, and the 0.27 um between rails
# leave no room for a 0.16 um wire at its 0.072 um spacing. Run 16's
# detailed route took the trunks around each pad on M3 to M5, in 374
# pieces for the 120 um of clk_trunk_repeater1, and its final trunk
# reached the slice pins 107 to 136 ps later than global route had
# estimated. On the trunk's rail the stacks now stop at M5, and an M5
# jumper joins each of them to the stack on the next rail of its net, away
# from the other trunk. The jumper covers both stacks' M5 pads, so that
# the three make one straight shape: top run 18's single-track jumpers met
# the 0.102 um pads in 1,220 M5.AUX.3 markers (M5 may not bend).
# M5 rectangles of a net's grid: its M5 wires and the M5 layers of its vias
proc grid_m5_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} continue
        lassign [$box getViaXY] via_x via_y
        foreach layer_box [$via getBoxes] {
          set layer [$layer_box getTechLayer]
          if {$layer ne "NULL" && [$layer getName] eq "M5"} {
            lappend shapes [list [expr {[$layer_box xMin] + $via_x}] [expr {[$layer_box yMin] + $via_y}] \
              [expr {[$layer_box xMax] + $via_x}] [expr {[$layer_box yMax] + $via_y}]]
          }
        }
      } elseif {[[$box getTechLayer] getName] eq "M5"} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

proc clear_trunk_corridor {y x_min x_max step} {
  set m5 [[ord::get_db_tech] findLayer M5]
  set rail [dbu $y]
  set doomed {}
  set jumpers {}
  foreach name {VDD VSS} {
    set m5_shapes [grid_m5_shapes [$::block findNet $name]]
    foreach swire [[$::block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {abs(([$box yMin] + [$box yMax]) / 2 - $rail) > [dbu 0.05]} continue
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$x < [dbu $x_min] || $x > [dbu $x_max]} continue
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} continue
          set bottom [[$via getBottomLayer] getName]
          if {$bottom ni {M5 M6}} continue
          # the bounding box of the M5 pads on this rail and on the next
          # rail's stack
          if {$bottom eq "M5"} {
            lassign [$box getViaXY] via_x via_y
            set next_y [expr {$via_y + [dbu $step]}]
            set xs {}
            set ys {}
            foreach shape $m5_shapes {
              lassign $shape x1 y1 x2 y2
              if {abs(($x1 + $x2) / 2 - $via_x) > [dbu 0.06]} continue
              set centre_y [expr {($y1 + $y2) / 2}]
              if {abs($centre_y - $via_y) > [dbu 0.05] && abs($centre_y - $next_y) > [dbu 0.05]} continue
              lappend xs $x1 $x2
              lappend ys $y1 $y2
            }
            if {![llength $xs]} {
              utl::error FLW 27 "trunk corridor: no M5 pad at the stack at [expr {$via_x / $::dbu}] [expr {$via_y / $::dbu}] um"
            }
            lappend jumpers [list $swire [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
              [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
          }
          lappend doomed $box
        } elseif {[[$box getTechLayer] getName] eq "M6"} {
          lappend doomed $box
        }
      }
    }
  }
  foreach box $doomed {
    odb::dbSBox_destroy $box
  }
  foreach jumper $jumpers {
    lassign $jumper swire x1 y1 x2 y2
    odb::dbSBox_create $swire $m5 $x1 $y1 $x2 $y2 STRIPE
  }
  puts [format "trunk corridor at y %.2f um: %d grid shapes off M6, %d M5 jumpers" $y [llength $doomed] [llength $jumpers]]
}

set clock_buffer BUFx12_ASAP7_75t_SL
# The trunk's stages drive long wires, or two branches from the centre and
# the sides: at BUFx12 they took 45 to 79 ps each at SS, 354 to 374 ps
# from the port to the taps (top run 10, global route).
set trunk_buffer_cell BUFx24_ASAP7_75t_SL
# The trunk is a chain along its corridor: the root drives a stage at the
# first column, each stage drives its column's tap and the run to the next
# column, and the last column's tap hangs on the run from the stage before.
# The corridor holds one 0.16 um M6 wire, and no two nets of the chain share
# any of it. Run 21's tree, a feed to a centre that drove two sides and
# their taps, laid three nets over the same 90 um west of the centre, and
# even routed alone its middle stages went to M4. The early columns are
# brought to the latest by the column balance below.
set group_nets {}
proc build_trunk {clock y border_at_channel} {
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

  # the top's own sinks, by column
  # Each sink goes to the column whose tap is nearest in x. The clk taps
  # stand at the slices' middles, so those borders would fall in the
  # middles of the channels: there top run 15 split the walk cache's clock
  # gates between two columns, and one of them took its clock from a leaf
  # of the western column 140 um away (620 ps at global route, against
  # some 550 ps for the other gated registers). With border_at_channel,
  # the border is the east edge of the western column's slices, so a
  # channel's cells join the column east of it.
  set borders {}
  foreach x [lrange $xs 0 end-1] next_x [lrange $xs 1 end] {
    if {$border_at_channel} {
      set east 0.0
      foreach pin [dict get $columns $x] {
        set east [expr {max($east, [[[$pin getInst] getBBox] xMax] / double($::dbu))}]
      }
      lappend borders $east
    } else {
      lappend borders [expr {($x + $next_x) / 2.0}]
    }
  }
  set port_net [[$::block findBTerm $clock] getNet]
  set groups {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set column 0
    foreach border $borders {
      if {$x > $border} {
        incr column
      }
    }
    dict lappend groups $column $iterm
  }

  set root_x 6.0
  set net [trunk_buffer ${clock}_trunk_root $root_x $y $port_net]
  # each buffer stands clear of the one before it, so that all keep the
  # corridor's row
  set last_x $root_x
  foreach column_x $xs column {0 1 2 3} {
    set x [expr {max($column_x, $last_x + 2.0)}]
    if {$column < 3} {
      set net [trunk_buffer ${clock}_trunk_stage$column $x $y $net]
      set x [expr {$x + 2.0}]
    }
    set tap [trunk_buffer ${clock}_trunk_tap$column $x $y $net]
    set last_x $x
    foreach pin [dict get $columns $column_x] {
      $pin connect $tap
      dict set ::slice_columns $clock [[$pin getInst] getName] $column
    }
    if {![dict exists $groups $column]} continue

    # the column's own tree hangs on a buffer of its own, so that
    # delay ahead of it moves the column's registers alone
    set group_inst [odb::dbInst_create $::block [$::db findMaster $::clock_buffer] ${clock}_group${column}_buffer]
    $group_inst setLocation [dbu [expr {$x + 2.0}]] [dbu $y]
    $group_inst setPlacementStatus PLACED
    [$group_inst findITerm A] connect $tap
    set group_net [odb::dbNet_create $::block ${clock}_group$column]
    $group_net setSigType CLOCK
    [$group_inst findITerm Y] connect $group_net
    foreach iterm [dict get $groups $column] {
      $iterm disconnect
      $iterm connect $group_net
    }
    lappend ::group_nets ${clock}_group$column
    utl::info FLW 25 "$clock column $column at x $column_x um: [llength [dict get $groups $column]] sinks of the top"
  }
  if {[llength [$port_net getITerms]] != 1} {
    utl::error FLW 26 "$clock port net keeps [llength [$port_net getITerms]] loads besides the trunk"
  }
  puts [format "%s trunk at y %.2f um: root at x %.1f, a chain of stages and taps at x %s" $clock $y $root_x $xs]
  return [list $root_x [lindex $xs end]]
}

# Both trunks run on rails of one net, 12 rows apart, so that each
# corridor costs one rail its M6 pads and the jumpers lead away from the
# other trunk.
set slice_columns {}
set ring_y [expr {$band_middle - 3.24}]
lassign [build_trunk clk $band_middle 1] west east
clear_trunk_corridor $band_middle [expr {$west - 5}] [expr {$east + 5}] 0.54
odb::dbDoubleProperty_create $block clk_trunk_rail $band_middle
lassign [build_trunk ring_clk $ring_y 0] west east
clear_trunk_corridor $ring_y [expr {$west - 5}] [expr {$east + 5}] -0.54
odb::dbDoubleProperty_create $block ring_clk_trunk_rail $ring_y
top_detailed_placement


# register trees of each column, clock gates and their registers
# Clock gates count as macro sinks, which the builder clusters over up to
# 341 um by default; their tree then had 929 ps of slew at SS.
# The gates' own nets are named as roots too: with only the column nets
# named, the builder left some gates driving 52 registers unbuffered.
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL"} {
    lappend gated_nets [$net getName]
  }
}

# The builder's repair of long clock wires is left out: on run 16 it found
# none in the register trees, and here it would buffer the trunk's longer
# segments (it stops with RSZ-3006 on the trunk nets, which are kept from
# repair below).
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -clk_nets [join [concat $group_nets $gated_nets]] \
  -sink_clustering_enable -macro_clustering_size 4 -macro_clustering_max_diameter 40 \
  -apply_ndr none
write_db cts_tree.odb

# tree roots
# Under each column's buffer the builder puts a root buffer for the tree
# of the clock gates and a fanout-1 buffer ahead of the register tree's
# own root, mostly beside the column's buffer. Each is a stage of some 25
# to 30 ps that only delays the column's registers, which the balance then
# matched by a BUFx12 ahead of every column's slices (run 18a). They come
# out, and the column's buffer drives their loads.
foreach name $group_nets {
  set roots {}
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend roots $inst
    }
  }
  foreach inst $roots {
    remove_delay_buffer $inst
  }
  puts "$name: [llength $roots] root buffers of the tree builder removed"
}

# wide leaves split
# Run 16's worst clock slews were at leaves whose registers spread far in
# x: the 13 leaves spanning 80 um or more read up to 85 ps at SS on its
# extracted parasitics, and sign-off read 79.8 ps at TT against 60 ps at
# one of them. A leaf whose registers span more than 40 um keeps its
# western half, and a copy of its buffer on the same input net takes the
# eastern half, so that both halves keep their depth in the tree.
set wide_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(BUF|ICG|HB)} [$master getName]]} {
      set sinks {}
      break
    }
    lappend sinks [list {*}[[$iterm getInst] getLocation] $iterm]
  }
  if {[llength $sinks] < 4} continue
  set sinks [lsort -integer -index 0 $sinks]
  if {[lindex $sinks end 0] - [lindex $sinks 0 0] > [dbu 40]} {
    lappend wide_leaves [list $net [$driver getInst] $sinks]
  }
}
proc centroid {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 0]}]
    set y [expr {$y + [lindex $sink 1]}]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}
foreach leaf $wide_leaves {
  lassign $leaf net buffer sinks
  set half [expr {[llength $sinks] / 2}]
  set west [lrange $sinks 0 [expr {$half - 1}]]
  set east [lrange $sinks $half end]
  set copy [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]_east]
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  set east_net [odb::dbNet_create $block [$net getName]_east]
  $east_net setSigType CLOCK
  [$copy findITerm Y] connect $east_net
  foreach sink $east {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $east_net
  }
  $copy setLocation {*}[centroid $east]
  $copy setPlacementStatus PLACED
  $buffer setLocation {*}[centroid $west]
}
puts "wide clock leaves split: [llength $wide_leaves]"

# The trunk is balanced by its shape, nets that split evenly about the
# centre, so no later repair may buffer one side alone.
foreach name $trunk_nets {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    if {![string match *_trunk_* $inst_name] && ![string match *_group*_buffer $inst_name] &&
        ![[[$iterm getInst] getMaster] isBlock]} {
      utl::error FLW 27 "trunk net $name drives $inst_name, which the tree builder added"
    }
  }
  # the taps' nets take the balance's delay buffers
  if {![string match *_trunk_tap* $name]} {
    set_dont_touch [get_nets $name]
  }
}

# trunk nets at 0.16 um on M6
# The rule goes on before the balance. Only the trunks take it. On the
# register trees' root nets as well it cost the band's scarce horizontal
# tracks, and the global router dropped it there under congestion
# (GRT-0273). The plan's double width is not a width that the kit allows:
# twice the minimum is an even multiple (the deck's M5.W.3, M6.W.3 and
# M7.W.3) and is not on the technology file's width tables, so top run
# 12's trunks left 537 M5 Rect Only markers and most of those rules' DRC
# markers. 0.16 um is the next width on the M6 table, and 0.072 um the
# spacing that the kit asks of wires that wide. The short pieces of a
# trunk on other layers keep the minimum width at double spacing, since
# a 0.16 um M7 wire with its spacing does not fit between the M7 straps.
create_ndr -name clock_trunk -spacing {M1:M5 *2 M6 0.072 M7 *2} -width {M6 0.16}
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
balance_gated_free $block -placement
top_detailed_placement
foreach clock {clk ring_clk} {
  balance_columns $clock -placement
}
top_detailed_placement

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


# The tree, its balance and the new chain order are saved here, and the
# repair runs in a session of its own: repair_design crashed on a pin of
# the netlist edited above (signal 11 in findFlatDbNet).
top_detailed_placement
global_connect
write_db cts_balanced.odb
