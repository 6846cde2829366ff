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
# slice's own tree. At the slow corner the mean of those registers and the
# mean of the top's own registers are matched by delay buffers beside the
# clock port: ahead of the register tree when the registers are early,
# ahead of the trunk when the slices are. A buffer of the other side's
# chain is taken out first.
proc imbalance {clock parasitics} {
  estimate_parasitics $parasitics
  lassign [clock_sinks $clock slow] registers slices
  lassign $::slice_insertion(slow,$clock) inside_min inside_max
  set slice_mean [expr {[mean [arrivals_of $slices]] + ($inside_min + $inside_max) / 2}]
  return [expr {$slice_mean - [mean [arrivals_of $registers]]}]
}

# the port net's load that heads the trunk (side trunk) or the register tree
proc chain_head {clock side} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $clock] getNet]
  foreach iterm [$port_net getITerms] {
    set name [[$iterm getInst] getName]
    set trunk [expr {[string match ${clock}_trunk_* $name]}]
    if {$trunk == ($side eq "trunk")} {
      return $iterm
    }
  }
  utl::error FLW 62 "no $side side on the $clock port net"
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

proc balance_clock {clock location parasitics} {
  set difference [imbalance $clock $parasitics]
  puts [format "%s: slices %.1f ps after the registers at the slow corner" $clock $difference]
  for {set index 0} {$index < 24 && abs($difference) > 10.0} {incr index} {
    set late_side [expr {$difference > 0 ? "trunk" : "register"}]
    set early_side [expr {$difference > 0 ? "register" : "trunk"}]
    set head [chain_head $clock $late_side]
    set inst [$head getInst]
    if {[string match ${clock}_${late_side}_delay* [$inst getName]]} {
      set name [$inst getName]
      remove_delay_buffer $inst
      set action removed
    } else {
      set head [chain_head $clock $early_side]
      insert_buffer -load_pins [list [get_pins [[$head getInst] getName]/[[$head getMTerm] getName]]] \
        -buffer_cell BUFx2_ASAP7_75t_L -buffer_name ${clock}_${early_side}_delay -location $location
      set name [[[[$head getNet] getFirstOutput] getInst] getName]
      set action inserted
    }
    set before $difference
    set difference [imbalance $clock $parasitics]
    puts [format "%s: %s %s, slices %.1f ps after the registers" $clock $action $name $difference]
    # a step larger than the gap (the first buffer drives the long wire to
    # the tree's root) ends the balance on the other side
    if {$before * $difference < 0} break
  }
}

