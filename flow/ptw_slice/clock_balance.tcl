# Clock balance of the slice's gated and free branches, sourced by the
# clock tree stage (placement parasitics) and again by the global route
# stage (global-route parasitics), where the gated branches come out
# later than on placement estimates.

# Useful skew
# Each group of registers below is clocked later than the registers' mean
# at SS by its offset in ps.
# - Translation registers: on slice run 13 all but 34 of the 1,948
#   failing paths (-139.7 ps after extraction) started at a miss-table key
#   register, clocked about 250 ps, and the worst of them ended at a
#   translation register clocked near 186 ps, 53 to 62 ps earlier. They
#   drive only the xlat ports (376 ps of slack there), so they are delayed
#   toward 20 ps, inside the 30 ps that the port budgets allow.
# - Miss-table sent bits: on slice run 15 after its ECO, paths into them
#   missed by up to 98.0 ps, and paths out of them had 169.3 ps of slack.
# The replay probes' group (80 ps ahead of their clock gates, run 16) is
# gone: its 445 buffers came with run 16's global-route overflow, and the
# probes' gate enables now take the fill's one-hot entry match, without
# the index encode and compare that made those paths long.
# Free registers take delay buffers ahead of their leaf, and gated ones
# ahead of their clock gate, when every register of the gate is in the
# group; the gate's enable then has as much more time. The balance below
# leaves every such gate and register alone.
set skew_late_groups {
  {u_resolve.xlat_*} 20
  {u_miss_table.sent_q*} 60
}

# the offset of the group that a register belongs to, or ""
proc skew_offset {inst_name} {
  foreach {pattern offset} $::skew_late_groups {
    if {[string match $pattern $inst_name]} {
      return $offset
    }
  }
  return ""
}

# the offset of a clock gate whose every register is in one group, or ""
proc skew_gate_offset {sinks} {
  set offsets {}
  foreach sink $sinks {
    set inst_name [string range $sink 0 [expr {[string last / $sink] - 1}]]
    lappend offsets [skew_offset [string map {\\ ""} $inst_name]]
  }
  set offsets [lsort -unique $offsets]
  if {[llength $offsets] == 1} {
    return [lindex $offsets 0]
  }
  return ""
}

proc balance_mean {values} {
  set values [lsearch -all -inline -not -exact $values ""]
  if {![llength $values]} {
    utl::error FLW 30 "clock balance: no arrival to average"
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# sinks of a clock gate, through the buffers of its tree
proc gated_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend sinks {*}[gated_sinks [$out getNet]]
        }
      }
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}
# Late arrivals at SS, gated and free registers alike
# Early arrivals run about 30 ps ahead of late ones at every register (the
# OCV derates). Gated registers were once balanced on their early arrival
# against the free registers' late one, which left them that much later:
# on slice run 19 the miss table's entry keys arrived 275 to 301 ps against
# a mean of 247 ps and set the slice's skew (91.6 ps).
proc slow_arrivals {pins min_max} {
  set arrivals {}
  foreach pin $pins {
    # the property query brings the pin's arrivals up to date first
    get_property [get_pins $pin] arrival_max_rise
    set vertex [lindex [[get_pins $pin] vertices] 0]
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
    lappend arrivals $best
  }
  return $arrivals
}
# Late clock gates
# A gate whose registers arrive later than the gated mean by more than
# 15 ps takes its clock from a net nearer the root, one buffer for each
# 30 ps, which brings its registers earlier by about one buffer's delay
# each. Moved up to the registers' mean instead, on slice run 19's tree,
# 51 gates came out later still, since their new nets lie farther away.
# Returns each late gate's clock pin and the net it moves to.
proc late_gates {block target} {
  set late_pins {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set sinks [gated_sinks [[$inst findITerm GCLK] getNet]]
    if {![llength $sinks] || [skew_gate_offset $sinks] ne ""} continue
    set late [expr {[balance_mean [slow_arrivals $sinks max]] - $target}]
    if {$late < 15} continue
    set clock_pin [$inst findITerm CLK]
    set upper [$clock_pin getNet]
    set levels 0
    while {$levels < int(($late + 15) / 30)} {
      set driver [$upper getFirstOutput]
      if {$driver eq "NULL"} break
      set buffer [$driver getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} break
      set next [[$buffer findITerm A] getNet]
      if {$next eq "NULL"} break
      set upper $next
      incr levels
    }
    if {!$levels} continue
    lappend late_pins $clock_pin $upper
    puts [format "clock balance: %s %.1f ps late, clock from %s, %d buffers nearer the root" \
      [$inst getName] $late [$upper getName] $levels]
  }
  return $late_pins
}

# Buffers ahead of each early leaf of the register tree, and ahead of each
# early clock gate, bring every group of sinks to the gated registers'
# mean at SS, one buffer for each 20 ps. Returns the number of edits.
proc balance_early_sinks {block} {
  set gated_pins {}
  set gates {}
  set free_pins {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set sinks [gated_sinks [[$inst findITerm GCLK] getNet]]
    if {![llength $sinks] || [skew_gate_offset $sinks] ne ""} continue
    lappend gates $inst $sinks
    lappend gated_pins {*}$sinks
  }
  set target [balance_mean [slow_arrivals $gated_pins max]]
  set late_pins [late_gates $block $target]

  set delay_buffer BUFx2_ASAP7_75t_L
  set plan {}
  foreach {inst sinks} $gates {
    set early [expr {$target - [balance_mean [slow_arrivals $sinks max]]}]
    if {$early >= 15} {
      lappend plan [$inst getName]/CLK [expr {int(($early + 5) / 20)}]
    }
  }
  foreach net [$block getNets] {
    if {![regexp {^clknet_leaf_[0-9]+_clk_regs$} [$net getName]]} continue
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]] &&
          [skew_offset [[$iterm getInst] getName]] eq ""} {
        lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {![llength $sinks]} continue
    lappend free_pins {*}$sinks
    set early [expr {$target - [balance_mean [slow_arrivals $sinks max]]}]
    if {$early >= 15} {
      lappend plan "[[$driver getInst] getName]/A" [expr {int(($early + 5) / 20)}]
    }
  }
  set free_mean [balance_mean [slow_arrivals $free_pins max]]
  # Every decision above is made on one timing; the edits follow. The
  # buffers go in on placement parasitics estimated after the gates have
  # moved: insert_buffer stopped with EST-0104 (inconsistent parasitics)
  # on global-route parasitics in the incremental router, and on
  # parasitics estimated before the moves.
  set left_nets {}
  foreach {clock_pin upper} $late_pins {
    lappend left_nets [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $upper
  }
  # A leaf whose every gate moved up is left driving nothing, and the
  # detailed router stops on its output pin with DRT-0222 (no guide), as
  # the RESOLVE restructure's global route did with two leaves. Such a
  # leaf buffer and its net go.
  set emptied 0
  foreach net [lsort -unique $left_nets] {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $net
    incr emptied
  }
  estimate_parasitics -placement
  set inserted 0
  foreach {pin count} $plan {
    for {set step 0} {$step < $count} {incr step} {
      set clock_net [get_full_name [get_nets -of_objects [get_pins $pin]]]
      insert_buffer -buffer_cell $delay_buffer -net $clock_net -load_pins [list $pin] \
        -buffer_name clock_delay -net_name clock_delay_net
      incr inserted
    }
  }
  puts [format "clock balance: %.1f ps gated mean at SS, %.1f ps free mean, %d gates moved up, %d emptied leaves removed, %d delay buffers ahead of %d leaves and gates" \
    $target $free_mean [expr {[llength $late_pins] / 2}] $emptied $inserted [expr {[llength $plan] / 2}]]
  return [expr {$inserted + [llength $late_pins] / 2}]
}

# Useful skew edits, made once on the balanced tree at the clock tree
# stage: each leaf's registers of a group, and each clock gate whose
# registers are all of one group, get a chain of delay buffers, one for
# each 27 ps (a BUFx2 at SS on placement parasitics), that ends at most
# 8 ps past the group's target. Returns the number of buffers.
proc useful_skew {block} {
  set registers {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set name [get_full_name $pin]
    if {![string match */clk $name]} {
      lappend registers [string map {[ \\[ ] \\]} $name]
    }
  }
  set mean [balance_mean [slow_arrivals $registers max]]
  set plan {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set groups {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} continue
      set offset [skew_offset [$inst getName]]
      if {$offset ne ""} {
        dict lappend groups $offset "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    dict for {offset pins} $groups {
      set early [expr {$mean + $offset - [balance_mean [slow_arrivals $pins max]]}]
      set count [expr {int(($early + 8) / 27)}]
      if {$count > 0} {
        lappend plan $pins $count
      }
    }
  }
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set sinks [gated_sinks [[$inst findITerm GCLK] getNet]]
    if {![llength $sinks]} continue
    set offset [skew_gate_offset $sinks]
    if {$offset eq ""} continue
    set early [expr {$mean + $offset - [balance_mean [slow_arrivals $sinks max]]}]
    set count [expr {int(($early + 8) / 27)}]
    if {$count > 0} {
      lappend plan [list "[$inst getName]/CLK"] $count
      incr gates
    }
  }
  set delay_buffer BUFx2_ASAP7_75t_L
  set inserted 0
  foreach {pins count} $plan {
    for {set step 0} {$step < $count} {incr step} {
      set clock_net [get_full_name [get_nets -of_objects [get_pins [lindex $pins 0]]]]
      insert_buffer -buffer_cell $delay_buffer -net $clock_net -load_pins $pins \
        -buffer_name skew_delay -net_name skew_delay_net
      incr inserted
    }
  }
  puts [format "useful skew: %d delay buffers ahead of %d groups of registers, %d of them clock gates, register mean %.1f ps at SS" \
    $inserted [expr {[llength $plan] / 2}] $gates $mean]
  return $inserted
}
