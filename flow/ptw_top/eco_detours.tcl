# Detours of the ECO's global route
# With the walker band's horizontal tracks full, the incremental global
# router takes a new net round the band rather than over it: on top run 26,
# 16 walker nets left through the column channels and ran along the die's
# south edge, 41 to 115 um outside their pins' box, and setup missed by
# 1,158.7 ps on them. Fewer congestion passes did not change those guides.
# A net whose guides leave its pins' box by more than limit um gets guides
# over that box alone, gcell-aligned, on every routing layer with the vias
# between them, and the detailed router finds its way inside it. Returns
# the names of the nets so guided.
proc bound_detours {block names limit} {
  set tech [[$block getDataBase] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set die [$block getDieArea]
  set layers {}
  foreach name {M1 M2 M3 M4 M5 M6 M7} {
    lappend layers [$tech findLayer $name]
  }
  set bounded {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set guides [$net getGuides]
    if {![llength $guides]} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        utl::error FLW 140 "detours: no shape for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs] < 2} continue
    set pin_box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    set outside 0
    foreach guide $guides {
      set box [$guide getBox]
      lassign $pin_box x1 y1 x2 y2
      set outside [expr {max($outside, $x1 - [$box xMin], [$box xMax] - $x2, $y1 - [$box yMin], [$box yMax] - $y2)}]
    }
    if {$outside <= $limit * $dbu} continue

    # the pins' gcells, widened by one gcell
    lassign $pin_box x1 y1 x2 y2
    set gx1 [expr {max(0, [lsearch -sorted -integer -bisect $grid_x $x1] - 1)}]
    set gy1 [expr {max(0, [lsearch -sorted -integer -bisect $grid_y $y1] - 1)}]
    set gx2 [expr {min([llength $grid_x] - 1, [lsearch -sorted -integer -bisect $grid_x $x2] + 1)}]
    set gy2 [expr {min([llength $grid_y] - 1, [lsearch -sorted -integer -bisect $grid_y $y2] + 1)}]
    set right [expr {$gx2 + 1 < [llength $grid_x] ? [lindex $grid_x [expr {$gx2 + 1}]] : [$die xMax]}]
    set top [expr {$gy2 + 1 < [llength $grid_y] ? [lindex $grid_y [expr {$gy2 + 1}]] : [$die yMax]}]
    set box [odb::new_Rect [lindex $grid_x $gx1] [lindex $grid_y $gy1] $right $top]
    foreach guide $guides {
      odb::dbGuide_destroy $guide
    }
    set lower ""
    foreach layer $layers {
      odb::dbGuide_create $net $layer $layer $box 0
      if {$lower ne ""} {
        odb::dbGuide_create $net $layer $lower $box 0
      }
      set lower $layer
    }
    utl::info FLW 141 [format "detours: %s left its pins' box by %.1f um, guided over the box alone" \
      $name [expr {$outside / double($dbu)}]]
    lappend bounded $name
  }
  return $bounded
}
