# Wire type of routed nets (part of the ECO stage, top.mk).
# The detailed router takes a net whose wire is encoded FIXED as fixed: its
# reader (io::Parser::updateNetRouting) marks the net fixed when the
# wire's first path is FIXED, and its workers then route around the net
# and do not rip it up (read in the router's source). The ECO's route opened three
# ring_clk trunk nets on top run 22, and their route again after the
# ECO's hold repair moved column 3's ring_clk pins by 61.5 ps at FF
# (runs/ptw_top/route.rst). The ECO's route session therefore encodes the
# trunk nets' wires FIXED before it routes (fix_trunk_wires).

# wire_ops: a net's wire as a list of ops, read with odb's decoder (a
# rectangle's offsets from the wire's raw data, since the decoder's getRect
# takes output arguments that Tcl can't pass)
proc wire_ops {wire} {
  set d [odb::dbWireDecoder]
  $d begin $wire
  set ops {}
  while 1 {
    set op [$d next]
    switch $op {
      0 { lappend ops [list PATH [$d getLayer] [$d getWireType]] }
      1 { lappend ops [list JUNCTION [$d getLayer] [$d getWireType] [$d getJunctionValue]] }
      2 { lappend ops [list SHORT [$d getLayer] [$d getWireType] [$d getJunctionValue]] }
      3 { lappend ops [list VWIRE [$d getLayer] [$d getWireType] [$d getJunctionValue]] }
      4 { lappend ops [list POINT {*}[$d getPoint] [$d getJunctionId]] }
      5 { lappend ops [list POINT_EXT {*}[$d getPoint_ext] [$d getJunctionId]] }
      6 { lappend ops [list VIA [$d getVia] [$d getJunctionId]] }
      7 { lappend ops [list TECH_VIA [$d getTechVia] [$d getJunctionId]] }
      8 {
        set j [$d getJunctionId]
        lappend ops [list RECT [$wire getData $j] [$wire getData [expr {$j + 1}]] \
          [$wire getData [expr {$j + 2}]] [$wire getData [expr {$j + 3}]]]
      }
      9 { lappend ops [list ITERM [$d getITerm]] }
      10 { lappend ops [list BTERM [$d getBTerm]] }
      11 { lappend ops [list RULE [$d getRule]] }
      12 { break }
      default { utl::error FLW 121 "wire of [[$wire getNet] getName]: unknown op $op" }
    }
  }
  return $ops
}

# set_wire_type: encode a net's wire again, op for op, with every path of
# the given type (FIXED or ROUTED)
proc set_wire_type {net type} {
  set wire [$net getWire]
  set ops [wire_ops $wire]
  set e [odb::dbWireEncoder]
  $e begin $wire
  set ids [dict create]
  set count [llength $ops]
  # the decoder gives a branch's start point as a point of its own after
  # the branch (and its rule), which the encoder adds by itself; a short
  # path's start is not given so (the check below compares both)
  set skip_point ""
  for {set i 0} {$i < $count} {incr i} {
    set op [lindex $ops $i]
    if {$skip_point ne "" && [lindex $op 0] in {POINT POINT_EXT}} {
      dict set ids [lindex $op end] $skip_point
      set skip_point ""
      continue
    }
    set rule ""
    set next [lindex $ops [expr {$i + 1}] 0]
    if {[lindex $op 0] in {PATH JUNCTION SHORT VWIRE} && $next eq "RULE"} {
      set rule [lindex $ops [expr {$i + 1}] 1]
    }
    switch [lindex $op 0] {
      PATH {
        if {$rule ne ""} { $e newPath [lindex $op 1] $type $rule } else { $e newPath [lindex $op 1] $type }
      }
      JUNCTION {
        set id [dict get $ids [lindex $op 3]]
        set skip_point $id
        if {$rule ne ""} { $e newPath $id $type $rule } else { $e newPath $id $type }
      }
      SHORT {
        set id [dict get $ids [lindex $op 3]]
        if {$rule ne ""} { $e newPathShort $id [lindex $op 1] $type $rule } else { $e newPathShort $id [lindex $op 1] $type }
      }
      VWIRE {
        set id [dict get $ids [lindex $op 3]]
        if {$rule ne ""} { $e newPathVirtualWire $id [lindex $op 1] $type $rule } else { $e newPathVirtualWire $id [lindex $op 1] $type }
      }
      POINT { dict set ids [lindex $op 3] [$e addPoint [lindex $op 1] [lindex $op 2]] }
      POINT_EXT { dict set ids [lindex $op 4] [$e addPoint [lindex $op 1] [lindex $op 2] [lindex $op 3]] }
      VIA { dict set ids [lindex $op 2] [$e addVia [lindex $op 1]] }
      TECH_VIA { dict set ids [lindex $op 2] [$e addTechVia [lindex $op 1]] }
      RECT { $e addRect {*}[lrange $op 1 4] }
      ITERM { $e addITerm [lindex $op 1] }
      BTERM { $e addBTerm [lindex $op 1] }
      RULE {}
    }
  }
  $e end
  # the same ops again, but for the paths' type
  set again [wire_ops [$net getWire]]
  set strip {{ops} {
    set out {}
    foreach op $ops {
      switch [lindex $op 0] {
        PATH - JUNCTION - SHORT - VWIRE { lappend out [lreplace $op 2 2] }
        POINT - POINT_EXT - VIA - TECH_VIA { lappend out [lrange $op 0 end-1] }
        default { lappend out $op }
      }
    }
    return $out
  }}
  if {[apply $strip $again] ne [apply $strip $ops]} {
    utl::error FLW 122 "wire of [$net getName] changed when encoded as $type"
  }
  foreach op $again {
    if {[lindex $op 0] in {PATH JUNCTION SHORT VWIRE} && [lindex $op 2] ne $type} {
      utl::error FLW 123 "wire of [$net getName]: a path is [lindex $op 2], not $type"
    }
  }
  $net setWireType $type
}

# fix_trunk_wires: every clock trunk net (clk_trunk_* and ring_clk_trunk_*,
# clocks.tcl) that has a wire is encoded FIXED; returns their names. A
# trunk net without a wire (one whose pins the ECO changed) is left to the
# router.
proc fix_trunk_wires {block} {
  set fixed {}
  set unrouted {}
  foreach net [$block getNets] {
    if {![regexp {^(clk|ring_clk)_trunk_(root|stage[0-9]+|tap[0-9]+)$} [$net getName]]} continue
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
      continue
    }
    set_wire_type $net FIXED
    lappend fixed [$net getName]
  }
  if {![llength $fixed] && ![llength $unrouted]} {
    utl::error FLW 124 "fixed trunk wires: no clock trunk net in the design"
  }
  utl::info FLW 125 "fixed trunk wires: [llength $fixed] trunk nets encoded FIXED, [llength $unrouted] without a wire ([join $unrouted {, }])"
  return $fixed
}
