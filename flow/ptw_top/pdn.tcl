set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
exec $::env(PYTHON_EXE) [file join [file dirname [info script]] bumps.py] \
  --die $die_width $die_height --tcl bumps.tcl
source bumps.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, straps and mesh
# M7 straps are 0.544 um: M7 is at most 0.64 um wide, may not be an even
# multiple of its 32 nm minimum (the deck's M7.W.2 and M7.W.3), and 0.544
# is on the width table of the kit's technology file. Top run 12's 0.864 um
# straps broke the first rule. Over the slices M7 carries few of the top's
# signals, so its straps there are dense (one of each net every 1.69 um):
# the slices' current reaches their M6 pins over M7, and the drop at the
# slices' centres follows M7's share of metal. Those straps belong to the
# slices' grid below. In the band and the channels, where the top's own
# cells sit, the core grid's M7 straps are sparser (M7_CORE_PITCH). Each
# of them stacks down to every rail of its net, and the stacks' M3 to M6
# shapes close the tracks that they stand on: with run 13's 1.69 um there,
# the walk cache's channel held about 300 of the global route's overflow,
# and a trial on run 13's placement with 6.76 um left none there.
# M8 and M9 carry power only. Each 1.6 um M8 strap has one of the other
# net 1 um away, the spacing that the kit asks of shapes that wide. Top
# run 13's 1.984 um M8 straps left 112 M8 to M9 cuts outside M8 or M9 (the
# deck's V8.AUX.1).
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set m7_core_pitch 3.38
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.301 -pitch $m7_core_pitch -offset 0.301
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
# The stack from the rails to M7 is two cuts wide. At the strap's full
# width (11 cuts on run 12) its M3 to M6 shapes, one on every rail of its
# net, closed some 22 vertical M3 tracks under each strap: about 29% of
# M3 over the whole top, where run 12 left 880 M3 shorts. A rail's share
# of a strap's current is a few microamperes, so two cuts carry it.
# The V6 cuts of the stack keep the deck's spacing only at this pitch.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078 -max_columns 2
add_pdn_connect -grid top -layers {M7 M8}

# slices: dense M7 straps over each slice land on its M6 supply pins and
# join the core grid's M8
define_pdn_grid -name slices -macro -cells ptw_slice -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.301 -pitch 1.69 -offset 0.301
# the V6 cuts keep the deck's spacing only at this pitch
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

pdngen

# M9 and the bump pads
# A column of bumps alternates nets, so M9 is drawn here from the shapes
# that bumps.py gives: strips of each bump's net under its pad, cut
# between the bumps, and full-height straps of both nets between the
# columns. A second pass of pdngen then joins them to M8 as an existing
# grid. Each strip under a pad is also a pin of the die's supply port, so
# that the grid's own check sees it fed; the pins keep M9's 2 um width.
set m9 [[ord::get_db_tech] findLayer M9]
foreach name {VDD VSS} {
  set supply [$block findNet $name]
  set supply_wire($name) [lindex [$supply getSWires] 0]
  set term [odb::dbBTerm_create $supply $name]
  $term setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
  $term setIoType INOUT
  set supply_term($name) $term
}
foreach shape $bump_m9_shapes {
  lassign $shape name x1 y1 x2 y2 pin_box
  odb::dbSBox_create $supply_wire($name) $m9 [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2] STRIPE
  if {[llength $pin_box]} {
    lassign $pin_box x1 y1 x2 y2
    set pin [odb::dbBPin_create $supply_term($name)]
    odb::dbBox_create $pin $m9 [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    $pin setPlacementStatus FIRM
  }
}

pdngen -reset
define_pdn_grid -name bumps -existing
# M8 to M9 arrays at the default pitch break the GDS's via rules
add_pdn_connect -grid bumps -layers {M8 M9} -cut_pitch 0.114
pdngen
