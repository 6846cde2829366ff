# Pins that an earlier try of a route session named in DRT-1231 (a pin
# without an access point), one a line in pins_file: the nets of their
# cells, and of every cell within 2 um, lose their wires and are routed
# again from their guides. Trunk nets keep theirs. Used by the ECO's route
# (eco_route.tcl) and the reroute of open nets (open_reroute.tcl), whose
# loops in top.mk append each named pin to the file.
proc clear_access_pins {block pins_file} {
  set handle [open $pins_file]
  set pins [split [string trim [read $handle]] "\n"]
  close $handle
  set cleared {}
  foreach pin $pins {
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      # the router's message escapes brackets
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 86 "DRT-1231 pin $pin: no cell $inst_name"
    }
    # A slice's pin (the router names the slice's own pin) is sought
    # around the pin's shapes, not the slice's outline: along the outline
    # the first tries of top run 22 took the wires off 1,897 nets and not
    # the pin's own, and stopped on the same pin four times. The pin's own
    # net loses its wires too, so that it is routed from its guide.
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      set term_name [string range $pin [expr {[string last / $pin] + 1}] end]
      set iterm [$inst findITerm [string map {\\ ""} $term_name]]
      if {$iterm eq "NULL"} {
        utl::error FLW 116 "DRT-1231 pin $pin: no pin $term_name on [$inst getName]"
      }
      set box [$iterm getBBox]
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set cleared [$net getName] 1
      }
    }
    set x1 [expr {[$box xMin] - 2000}]
    set y1 [expr {[$box yMin] - 2000}]
    set x2 [expr {[$box xMax] + 2000}]
    set y2 [expr {[$box yMax] + 2000}]
    foreach other [$block getInsts] {
      set obox [$other getBBox]
      if {[$obox xMax] < $x1 || [$obox xMin] > $x2 || [$obox yMax] < $y1 || [$obox yMin] > $y2} continue
      if {[[$other getMaster] isBlock]} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[string match *_trunk_* [$net getName]]} continue
        dict set cleared [$net getName] 1
      }
    }
  }
  set destroyed 0
  foreach name [dict keys $cleared] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  utl::info FLW 87 "route: [llength $pins] pins named by DRT-1231; $destroyed of [dict size $cleared] nets near them lose their wires"
  if {!$destroyed} {
    utl::error FLW 88 "route: no net near the pins named by DRT-1231 has wires left to clear"
  }

}
