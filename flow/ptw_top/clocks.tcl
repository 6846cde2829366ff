# clock arrivals
# Late arrival of the rising edge at each sink, in ps, at one corner. The
# top's own registers and clock gates are told apart from the slices'
# clock pins, whose registers follow by the insertion that the slice's
# view gives.
proc clock_sinks {clock scene} {
  sta::worst_slack_cmd max
  set ::untimed_sinks($clock,$scene) 0
  set registers {}
  set slices {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [[sta::sta_to_db_inst [$pin instance]] getName]/[lindex [split [get_full_name $pin] /] end]
    set cell [[[$pin instance] cell] name]
    if {[string match ICG* $cell]} continue
    if {$cell eq "ptw_slice" && [lindex [split $name /] end] ne $clock} continue
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {[lindex $tag 1] ne $scene || [lindex $tag 3] ne $clock} continue
      set arrival [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
    $paths finish
    # OpenSTA passes no edge through a clock gate whose test enable is
    # held at 1 (shift and capture), so those registers are counted apart
    if {$latest eq ""} {
      incr ::untimed_sinks($clock,$scene)
      continue
    }
    if {$cell eq "ptw_slice"} {
      dict set slices $name [list $latest $vertex]
    } else {
      dict set registers $name [list $latest $vertex]
    }
  }
  if {[dict size $slices] != 8} {
    utl::error FLW 61 "$clock reaches [dict size $slices] slices at $scene"
  }
  return [list $registers $slices]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc arrivals_of {sinks} {
  set values {}
  dict for {name entry} $sinks {
    lappend values [lindex $entry 0]
  }
  return $values
}

# balance
# The slices' registers follow their clock pins by the insertion of the
# slice's own tree. At the slow corner each column's tree of the top's
# registers is brought to the mean of the slices' registers by delay
# buffers between the column's tap and the buffer that heads its tree.
proc column_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|ICG|HB)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend sinks {*}[column_sinks [$out getNet]]
        }
      }
    } else {
      lappend sinks [$inst getName]
    }
  }
  return $sinks
}

# A delay buffer goes in ahead of the given load pins, placed at the
# location given; legalization follows the balance.
proc insert_delay_buffer {block loads name location {cell BUFx2_ASAP7_75t_L}} {
  set index 0
  while {[$block findInst $name$index] ne "NULL"} {
    incr index
  }
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name$index]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net$index]
  $net setSigType CLOCK
  set input_net ""
  foreach load $loads {
    set inst_name [file dirname $load]
    set iterm [[$block findInst $inst_name] findITerm [file tail $load]]
    set input_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
}

# A delay buffer comes out by moving its loads to its input net.
proc remove_delay_buffer {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# trunk stretches along their corridors
# The global router lays a trunk's stretches wherever congestion leaves
# room, while the detailed router keeps them to the corridor's M6 rail. On
# run 22f's global route the clk stage nets ran on M6 up to 17 um off the
# rail, over the slices, with M7 jogs, and column 3's tap came 58 ps later
# there than along the corridor. Runs 22 and 22e differed the same way
# (134 um of clk_trunk_stage0 on M4 in one, 10 um in the other). The
# stretches' driver and wire delays and load slews are therefore taken on
# placement parasitics, which lay each stretch as one M6 wire and read run
# 22's routed taps of columns 0 to 2 within 2 ps, and assigned for the
# global route's timing. The assigned values live in the session only and
# are not written to the database.
proc pin_arrival {pin scene edge min_max} {
  set sta_pin [get_pins $pin]
  get_property $sta_pin arrival_max_rise
  set vertex [lindex [$sta_pin vertices] 0]
  set best ""
  set paths [$vertex path_iterator $edge $min_max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] ne $scene} continue
    set arrival [expr {[$path arrival] * 1e12}]
    if {$best eq "" || ($min_max eq "min" ? $arrival < $best : $arrival > $best)} {
      set best $arrival
    }
  }
  $paths finish
  return $best
}

# Each stretch's driver delay (its buffer's, which depends on the
# stretch's load) and its wire delays and slews to its loads, for every
# corner and edge.
# Arrivals carry the constraints' 5% derates, which an assigned delay
# takes again, so they are divided out.
proc trunk_stretch_timing {block} {
  set derates {min 0.95 max 1.05}
  set arcs {}
  foreach net [$block getNets] {
    if {![regexp {_trunk_(root|stage[0-9]+)$} [$net getName]]} continue
    set buffer [[$net getFirstOutput] getInst]
    set pairs [list cell [$buffer getName]/A [$buffer getName]/Y]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pairs net [$buffer getName]/Y [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    foreach {kind from to} $pairs {
      set vertex [lindex [[get_pins $to] vertices] 0]
      foreach scene $::scenes {
        foreach edge {rise fall} {
          foreach min_max {min max} {
            set delay [expr {([pin_arrival $to $scene $edge $min_max] - [pin_arrival $from $scene $edge $min_max]) \
              / [dict get $derates $min_max]}]
            set slew [sta::Vertex_slew_scenes_string $vertex $edge [list [sta::find_scene $scene]] $min_max 0 3]
            lappend arcs [list $kind $from $to $scene $edge $min_max $delay $slew]
          }
        }
      }
    }
  }
  return $arcs
}

proc assign_trunk_stretches {block} {
  estimate_parasitics -placement
  set arcs [trunk_stretch_timing $block]
  estimate_parasitics -global_routing
  foreach arc $arcs {
    lassign $arc kind from to scene edge min_max delay slew
    set_assigned_delay -$kind -from $from -to $to -scene $scene -$edge -$min_max $delay
    if {$kind eq "net"} {
      set_assigned_transition -scene $scene -$edge -$min_max $slew $to
    }
  }
  puts "trunk arcs assigned along their corridors: [expr {[llength $arcs] / 8}]"
}

# mean arrival at SS, in ps, of each column's own registers (group) and
# of the registers inside its slices (slices)
proc column_means {clock parasitics} {
  estimate_parasitics $parasitics
  lassign [clock_sinks $clock slow] registers slices
  lassign $::slice_insertion(slow,$clock) inside_min inside_max
  set inside [expr {($inside_min + $inside_max) / 2.0}]
  set by_inst {}
  dict for {name entry} $registers {
    dict set by_inst [file dirname $name] [lindex $entry 0]
  }
  set means {}
  set block [ord::get_db_block]
  dict for {name column} [dict get $::slice_columns $clock] {
    dict lappend slice_arrivals $column [expr {[lindex [dict get $slices $name/$clock] 0] + $inside}]
  }
  dict for {column arrivals} $slice_arrivals {
    dict set means slices$column [mean $arrivals]
  }
  foreach net [$block getNets] {
    if {![regexp "^${clock}_group(\[0-9\])\$" [$net getName] -> column]} continue
    set arrivals {}
    foreach name [column_sinks $net] {
      if {[dict exists $by_inst $name]} {
        lappend arrivals [dict get $by_inst $name]
      }
    }
    if {[llength $arrivals]} {
      dict set means group$column [mean $arrivals]
    }
  }
  return $means
}

# Every group of sinks is brought to the latest group's mean by delay
# buffers: ahead of a column's register tree, or ahead of its slices'
# clock pins. The target is the latest mean before the balance. Taken
# again after each pass, it rose with every group that a step carried past
# it (top run 10: from group 2's mean to slices 0, then slices 1).
# A group takes as many buffers as bring it nearest the target, counted
# in the delay of one buffer on its side. With one step of 18 ps for both
# sides, slices 1 to 3 of top run 16, 9 to 12 ps early, each took a BUFx12
# of some 30 ps and ended 15 to 25 ps late.
proc balance_columns {clock parasitics} {
  set block [ord::get_db_block]
  set steps {group 22.0 slices 30.0}
  for {set pass 0} {$pass < 4} {incr pass} {
    set means [column_means $clock $parasitics]
    if {!$pass} {
      set target [tcl::mathfunc::max {*}[dict values $means]]
    }
    set inserted 0
    dict for {key mean} $means {
      regexp {^(group|slices)([0-9])$} $key -> side column
      set count [expr {max(0, round(($target - $mean) / [dict get $steps $side]))}]
      puts [format "%s %s: %.1f ps before the target, %d delay buffers" $clock $key [expr {$target - $mean}] $count]
      if {!$count} continue
      for {set index 0} {$index < $count} {incr index} {
        add_column_step $block $clock $side $column
        incr inserted
      }
    }
    if {!$inserted} break
  }
  dict for {key mean} [column_means $clock $parasitics] {
    puts [format "%s %s: mean %.1f ps at SS after the balance" $clock $key $mean]
  }
}

# one delay step ahead of a column's register tree or its slices' pins
proc add_column_step {block clock side column} {
  # The slices' clock pins load a buffer with some 20 fF each, which took
  # about 100 ps through a BUFx2 at SS, so their steps use the trunk's
  # buffer. They stand at the column's tap, beside the pins. Placed at the
  # group's buffer, which legalisation had moved, run 18a's step for column
  # 0 stood 31 um from its pins and gave them 96 ps of slew on placement
  # parasitics.
  set group_inst [$block findInst ${clock}_group${column}_buffer]
  if {$side eq "group"} {
    set loads [list [$group_inst getName]/A]
    set cell BUFx2_ASAP7_75t_L
    set location [$group_inst getLocation]
  } else {
    set loads [slice_clock_pins $block $clock $column]
    set cell BUFx12_ASAP7_75t_SL
    set location [[$block findInst ${clock}_trunk_tap${column}_buffer] getLocation]
  }
  insert_delay_buffer $block $loads ${clock}_${side}${column}_delay $location $cell
}

# delay steps that a group (group0, slices2 and so on) holds
proc column_delays {block clock key} {
  set steps {}
  foreach inst [$block getInsts] {
    if {[regexp "^${clock}_${key}_delay\[0-9\]+\$" [$inst getName]]} {
      lappend steps $inst
    }
  }
  return $steps
}

# The column of each slice, read from the netlist in a later session: the
# tap above its clock pin, through any delay steps.
proc find_slice_columns {block} {
  set ::slice_columns {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach clock {clk ring_clk} {
      set net [[$inst findITerm $clock] getNet]
      while {$net ne "NULL" && ![regexp "^${clock}_trunk_tap(\[0-9\])\$" [$net getName] -> column]} {
        set net [[[$net getFirstOutput] getInst] findITerm A]
        set net [$net getNet]
      }
      if {$net eq "NULL"} {
        utl::error FLW 62 "[$inst getName]/$clock reaches no trunk tap"
      }
      dict set ::slice_columns $clock [$inst getName] $column
    }
  }
}

# The columns' steps checked again on other parasitics. A group whose
# mean lies past the latest mean of the groups without steps gives steps
# back, and one that falls short of it by more than half a step takes
# more. Run 22e could only give steps back, and its columns 2 and 3 stayed
# 75 to 90 ps ahead of columns 0 and 1. A slices' step takes some 38 ps
# at global route. Returns the steps to remove and the steps to add (side
# and column), so that both can be made after other decisions on the same
# timing.
proc column_steps {clock parasitics} {
  set block [ord::get_db_block]
  set step_delays {group 22.0 slices 38.0}
  set means [column_means $clock $parasitics]
  set fixed {}
  dict for {key mean} $means {
    if {![llength [column_delays $block $clock $key]]} {
      lappend fixed $mean
    }
  }
  if {![llength $fixed]} {
    set fixed [dict values $means]
  }
  set target [tcl::mathfunc::max {*}$fixed]
  set removals {}
  set additions {}
  dict for {key mean} $means {
    regexp {^(group|slices)([0-9])$} $key -> side column
    set delays [column_delays $block $clock $key]
    set count [expr {round(($mean - $target) / [dict get $step_delays $side])}]
    set count [expr {min($count, [llength $delays])}]
    foreach inst [lrange $delays 0 [expr {$count - 1}]] {
      lappend removals [$inst getName]
    }
    for {set index $count} {$index < 0} {incr index} {
      lappend additions $side $column
    }
    puts [format "%s %s: %.1f ps past the target, %d steps, %+d" $clock $key [expr {$mean - $target}] \
      [llength $delays] [expr {-$count}]]
  }
  return [list $removals $additions]
}

# clock pins of a column's slices, by the tap that feeds them
proc slice_clock_pins {block clock column} {
  set pins {}
  dict for {name slice_column} [dict get $::slice_columns $clock] {
    if {$slice_column == $column} {
      lappend pins $name/$clock
    }
  }
  return $pins
}

# gated and free branches of each column
# The tree builder balances a column's free leaves against the trees of
# its clock gates only coarsely, and the gated branches come out later on
# global-route parasitics than on placement estimates. At top run 15's
# global route the free registers arrived at 473 to 529 ps at SS and most
# gated ones at 520 to 582 ps, and the clock tree stage's hold repair took
# 7,815 buffers. Each free leaf and each early gate takes delay buffers up
# to its column's gated mean, one for each 20 ps. Both kinds are judged by
# their late arrival, as the clock reports and sign-off's skew read them.
# Run 16 judged the gated sinks by their early arrival, which the 5%
# derates put about 50 ps ahead of the late one, so it found no free leaf
# early while its free registers arrived 40 to 60 ps ahead of the gated
# ones at global route.
proc clock_column {net} {
  while {$net ne "NULL"} {
    if {[regexp {^clk_group([0-9])$} [$net getName] -> column]} {
      return $column
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc branch_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[string match BUF* [$master getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend sinks {*}[branch_sinks $output]
      }
    } elseif {![string match ICG* [$master getName]]} {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

proc slow_arrival_mean {pins min_max} {
  set arrivals {}
  foreach pin $pins {
    set sta_pin [get_pins $pin]
    get_property $sta_pin arrival_max_rise
    set vertex [lindex [$sta_pin vertices] 0]
    set best ""
    set paths [$vertex path_iterator rise $min_max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] ne "slow"} continue
      set arrival [expr {[$path arrival] * 1e12}]
      if {$best eq "" || ($min_max eq "min" ? $arrival < $best : $arrival > $best)} {
        set best $arrival
      }
    }
    $paths finish
    if {$best ne ""} {
      lappend arrivals $best
    }
  }
  if {![llength $arrivals]} {
    return ""
  }
  return [mean $arrivals]
}

# Every decision is made on one timing, with the given parasitics, and
# the buffers go in on placement parasitics (insert_buffer stops with
# EST-0104 on global-route ones). Returns the number of buffers.
proc balance_gated_free {block parasitics} {
  estimate_parasitics $parasitics
  set gates {}
  set gated {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set column [clock_column [[$inst findITerm CLK] getNet]]
    if {$column eq ""} continue
    set sinks [branch_sinks [[$inst findITerm GCLK] getNet]]
    if {![llength $sinks]} continue
    set arrival [slow_arrival_mean $sinks max]
    if {$arrival eq ""} continue
    lappend gates $inst $column $arrival
    dict lappend gated $column {*}[lrepeat [llength $sinks] $arrival]
  }
  set targets {}
  dict for {column arrivals} $gated {
    dict set targets $column [mean $arrivals]
  }

  set plan {}
  foreach {inst column arrival} $gates {
    set early [expr {[dict get $targets $column] - $arrival}]
    if {$early > 15} {
      lappend plan "[$inst getName]/CLK" [expr {int(($early + 5) / 20)}]
    }
  }
  set leaves 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [regexp {^(BUF|ICG)} [$master getName]]} {
        set leaf 0
        break
      }
      lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {!$leaf || ![llength $sinks]} continue
    set column [clock_column $net]
    if {$column eq "" || ![dict exists $targets $column]} continue
    incr leaves
    set arrival [slow_arrival_mean $sinks max]
    if {$arrival eq ""} continue
    set early [expr {[dict get $targets $column] - $arrival}]
    if {$early > 15} {
      lappend plan "[$buffer getName]/A" [expr {int(($early + 5) / 20)}]
    }
  }

  estimate_parasitics -placement
  set inserted 0
  foreach {pin count} $plan {
    for {set step 0} {$step < $count} {incr step} {
      set clock_net [get_full_name [get_nets -of_objects [get_pins $pin]]]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $clock_net -load_pins [list $pin] \
        -buffer_name clock_delay -net_name clock_delay_net
      incr inserted
    }
  }
  dict for {column target} $targets {
    puts [format "clk column %s: gated mean %.1f ps at SS" $column $target]
  }
  puts [format "gated and free balance: %d delay buffers ahead of %d of %d free leaves and of the early gates" \
    $inserted [expr {[llength $plan] / 2}] $leaves]
  return $inserted
}

# trunk corridors
# The clock tree stage records the rail that it cleared for each trunk
# (clk_trunk_rail, ring_clk_trunk_rail). The corridor runs along it over
# the trunk's buffers.
proc trunk_corridors {block} {
  set dbu [$block getDbUnitsPerMicron]
  set corridors {}
  foreach clock {clk ring_clk} {
    set rail [odb::dbDoubleProperty_find $block ${clock}_trunk_rail]
    if {$rail eq "NULL"} {
      utl::error FLW 115 "trunk corridors: the database records no rail for the $clock trunk"
    }
    set x_min ""
    set x_max ""
    foreach inst [$block getInsts] {
      if {![regexp "^${clock}_trunk_\[a-z0-9\]+_buffer\$" [$inst getName]]} continue
      set box [$inst getBBox]
      if {$x_min eq ""} {
        set x_min [$box xMin]
        set x_max [$box xMax]
      } else {
        set x_min [expr {min($x_min, [$box xMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
      }
    }
    dict set corridors $clock [list [$rail getValue] [expr {$x_min / double($dbu)}] [expr {$x_max / double($dbu)}]]
  }
  return $corridors
}

# The signals' global route keeps off M6 along each corridor: on run 20 the
# corridor rows held M6 guides of some 500 other nets each, and the detailed
# router gave the trunks' 0.16 um wires way to them. The reserve takes the
# trunk's wire and its spacing on either side of the rail. The global
# router leaves the first and last gcell rows of a region at full capacity
# when the adjustment is 1 (run 21's first global route kept 420 nets on
# the rail), so the region reaches one gcell (0.57 um) beyond the reserve
# each way.
set corridor_reserve 0.2
proc reserve_trunk_corridors {corridors} {
  set gcell 0.6
  set margin [expr {$::corridor_reserve + $gcell}]
  dict for {clock corridor} $corridors {
    lassign $corridor rail x_min x_max
    set_global_routing_region_adjustment \
      [list [expr {$x_min - $gcell}] [expr {$rail - $margin}] [expr {$x_max + $gcell}] [expr {$rail + $margin}]] \
      -layer M6 -adjustment 1.0
  }
}
