source [file join [file dirname [info script]] common.tcl]

read_verilog synth.v
link_design ptw_top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }
proc snap_up {value grid} { return [expr {ceil($value / $grid - 1e-9) * $grid}] }
proc snap_down {value grid} { return [expr {floor($value / $grid + 1e-9) * $grid}] }

# slices by query
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend slices $inst
  }
}
if {[llength $slices] != 8} {
  error "expected 8 slice instances, found [llength $slices]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]

# outline
# Slice origins sit on a 0.432 um grid in x (site 0.054, M5 pitch 0.048),
# and rows on 0.27 um. Channels come out at 10 um or a little over, the
# band at 12 um or a little under.
set site_width 0.054
set row_height 0.27
set column_grid 0.432
set strip 5.0
set channel 10.0
set band 12.0
set columns {}
set x [snap_up $strip $column_grid]
for {set column 0} {$column < 4} {incr column} {
  lappend columns $x
  set x [snap_up [expr {$x + $slice_width + $channel}] $column_grid]
}
set die_width [snap_up [expr {[lindex $columns 3] + $slice_width + $strip}] $column_grid]
set south_y [snap_up $strip $row_height]
set north_y [snap_down [expr {$south_y + $slice_height + $band}] $row_height]
set die_height [snap_up [expr {$north_y + $slice_height + $strip}] $row_height]

# The core stands one row and four sites in from the die, so that the
# outer rails keep their vias.
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list [expr {4 * $site_width}] $row_height \
    [expr {$die_width - 4 * $site_width}] [expr {$die_height - $row_height}]]
source $platform/openRoad/make_tracks.tcl

# slice placement
# Ring order runs east along the north row (slices 0 to 3) and back west
# along the south row (4 to 7), so the ring and scan links stay short.
# South slices are mirrored so that their quad edge faces south.
foreach inst $slices {
  if {![regexp {u_slice(\d)$} [$inst getName] -> index]} {
    error "unexpected slice instance [$inst getName]"
  }
  if {$index < 4} {
    set location [list [lindex $columns $index] $north_y]
    set orientation R0
  } else {
    set location [list [lindex $columns [expr {7 - $index}]] $south_y]
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location $location -orientation $orientation
  set slice_by_index($index) $inst
}

# slice obstructions on M5 and M6 as the top's routing obstructions
# The top reads the slice's abstract without its M5 and M6 obstructions
# (flow/ptw_top/slice_route_lef.py), since the global router takes the
# capacity of the layer above a macro's obstruction as well; the same
# rectangles go over each slice here, in the slice's orientation.
set obstruction_file [open $::env(SLICE_OBS)]
set slice_obstructions [split [string trim [read $obstruction_file]] "\n"]
close $obstruction_file
if {![llength $slice_obstructions]} {
  error "no slice obstructions in $::env(SLICE_OBS)"
}
set slice_height_dbu [$slice_master getHeight]
set obstruction_count 0
foreach inst $slices {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set orientation [$inst getOrient]
  foreach entry $slice_obstructions {
    lassign $entry layer_name x1 y1 x2 y2
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "unknown layer $layer_name in $::env(SLICE_OBS)"
    }
    set x1 [expr {$x0 + [dbu $x1]}]
    set x2 [expr {$x0 + [dbu $x2]}]
    switch $orientation {
      R0 {
        set y1d [expr {$y0 + [dbu $y1]}]
        set y2d [expr {$y0 + [dbu $y2]}]
      }
      MX {
        set y1d [expr {$y0 + $slice_height_dbu - [dbu $y2]}]
        set y2d [expr {$y0 + $slice_height_dbu - [dbu $y1]}]
      }
      default {
        error "[$inst getName]: orientation $orientation has no obstruction transform"
      }
    }
    odb::dbObstruction_create $block $layer $x1 $y1d $x2 $y2d
    incr obstruction_count
  }
}
puts "slice obstructions: $obstruction_count rectangles over [llength $slices] slices"

# measured channels, after snapping to the tracks
set box [$slice_by_index(0) getBBox]
set north_y [um [$box yMin]]
set north_top [um [$box yMax]]
set box [$slice_by_index(4) getBBox]
set south_y [um [$box yMin]]
set band_bottom [um [$box yMax]]
set band_top $north_y
puts [format "die %.3f x %.3f um, slice %.3f x %.3f um, band %.3f um" \
  $die_width $die_height $slice_width $slice_height [expr {$band_top - $band_bottom}]]

# pins
# Each slice's quad and translation ports sit on the die edge beside the
# slice's own quad edge. The clock enters at the west end of the band.
proc ports_matching {pattern} {
  set names {}
  foreach term [$::block getBTerms] {
    if {[string match $pattern [$term getName]]} {
      lappend names [$term getName]
    }
  }
  return $names
}
proc scan_ports {chains} {
  set names {}
  foreach chain $chains {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $names
}
# the M5 tracks, on which the scan ports are placed
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_step
set m5_offset [um $m5_origin]
set m5_pitch [um $m5_step]
for {set index 0} {$index < 8} {incr index} {
  set inst $slice_by_index($index)
  set box [$inst getBBox]
  set edge [expr {$index < 4 ? "top" : "bottom"}]
  set names [concat [ports_matching "quad${index}_*"] [ports_matching "xlat${index}_*"]]
  set_io_pin_constraint -pin_names $names -region $edge:[um [$box xMin]]-[um [$box xMax]]

  # A slice's scan chains reach the die edge nearest to it, over the
  # slice's own scan pins on its band edge, so each route crosses the
  # slice once on M7 instead of running along the band. Over a slice, M7
  # has one signal track between each pair of its supply straps (one every
  # 0.845 um), and top run 13's crossings, with their ports packed into
  # 24 um, found too few of them: they jogged over the slice on M5 and M6,
  # against its obstructions, for about 400 of the route's M6 shorts. The
  # ports stand 3 um apart in the order of the slice's pins, so that the
  # crossings spread over some 45 um and do not cross one another; each
  # jog is made in the edge strip or the slice's lane, where the
  # horizontal layers are free.
  set scan_pins {}
  foreach term [$inst getITerms] {
    set pin_name [[$term getMTerm] getName]
    if {![regexp {^scan_(in|out)\[(\d)\]$} $pin_name -> direction chain]} continue
    lassign [$term getAvgXY] found x y
    if {!$found} {
      error "[$inst getName]/$pin_name is not placed"
    }
    lappend scan_pins [list [um $x] "scan_$direction\[[expr {8 * $index + $chain}]\]"]
  }
  if {[llength $scan_pins] != 16} {
    error "[$inst getName] has [llength $scan_pins] scan pins, expected 16"
  }
  set scan_pins [lsort -real -index 0 $scan_pins]
  set sum 0.0
  foreach entry $scan_pins { set sum [expr {$sum + [lindex $entry 0]}] }
  set centre [expr {$sum / 16}]
  set port_y [expr {$index < 4 ? $die_height : 0}]
  for {set i 0} {$i < 16} {incr i} {
    set port_x [expr {$m5_offset + round(($centre + ($i - 7.5) * 3.0 - $m5_offset) / $m5_pitch) * $m5_pitch}]
    place_pin -pin_name [lindex $scan_pins $i 1] -layer M5 -location [list $port_x $port_y] \
      -pin_size {0.024 0.240} -force_to_die_boundary
  }
}

# east edge ports
# The east edge's ports stand six M4 tracks apart, centred on the band:
# the ports of the three east scan chains in the middle, then the AXI
# outputs, then the AXI inputs that the top reads. Left to the pin placer
# on top run 22, they were packed two tracks apart into 14 um at the band's
# end, and the read inputs' hold buffers (about five an input) filled the
# band's mouth beneath its last M7 straps, where global route overflowed
# and the route left 11 shorts. Spread out, each input's buffers stand in
# the strip beside its own pin.
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step
set m4_offset [um $m4_origin]
set m4_pitch [um $m4_step]
set axi_pins {}
set axi_unread {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {![string match axi_* $name]} continue
  if {![llength [[$term getNet] getITerms]]} {
    lappend axi_unread $name
    continue
  }
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
  if {$bit eq ""} {
    set bit 0
  }
  lappend axi_pins [list [expr {[$term getIoType] eq "OUTPUT" ? 0 : 1}] $base $bit $name]
}
set axi_pins [lsort -integer -index 0 [lsort -index 1 [lsort -integer -index 2 $axi_pins]]]
set east_pins [scan_ports {68 69 70}]
foreach entry $axi_pins {
  lappend east_pins [lindex $entry 3]
}
set band_middle [expr {($band_top + $band_bottom) / 2}]
set east_pitch [expr {6 * $m4_pitch}]
for {set i 0} {$i < [llength $east_pins]} {incr i} {
  set side [expr {$i % 2 ? -1 : 1}]
  set y [expr {$band_middle + $side * ($i / 2 + 0.5) * $east_pitch}]
  set y [expr {$m4_offset + round(($y - $m4_offset) / $m4_pitch) * $m4_pitch}]
  place_pin -pin_name [lindex $east_pins $i] -layer M4 -location [list $die_width $y] \
    -pin_size {0.240 0.024} -force_to_die_boundary
}
puts [format "east edge: %d ports %.3f um apart about y %.3f um, %d unread AXI inputs left to the pin placer" \
  [llength $east_pins] $east_pitch $band_middle [llength $axi_unread]]
if {[llength $axi_unread]} {
  set_io_pin_constraint -pin_names $axi_unread -region right:*
}

set west_names [concat [ports_matching ring_*] rst_n test_mode scan_en]
set_io_pin_constraint -pin_names $west_names -region left:*

# The top's own chains run along the band: the ring chain (71) and four
# clk chains from its west end, where the ring node and the reset
# synchronizers sit, and three clk chains from its east end, by the AXI
# interface.
set band_region "[expr {$band_bottom + 1.0}]-[expr {$band_top - 1.0}]"
set_io_pin_constraint -pin_names [scan_ports {64 65 66 67 71}] -region left:$band_region
place_pin -pin_name clk -layer M4 -location [list 0 $band_middle] -pin_size {0.240 0.024} -force_to_die_boundary
place_pin -pin_name ring_clk -layer M4 -location [list 0 [expr {$band_middle - 2.0}]] \
  -pin_size {0.240 0.024} -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5

# rows, taps and endcaps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.0 -halo_width_y 1.0

# unit placement
# Groups keep each unit of the top beside the pins that it serves, and
# leave the edge strips to the port buffers. (Soft blockages over the
# strips are counted as fixed area inside every region by the global
# placer, which then diverges.) The link register stage of each slice sits
# by that slice's link pins. The miss queues stay with the arbiter at the
# centre, since its grant pops a queue in the same cycle. Each group's rows
# are sized for half density, below the placer's target, so that buffers
# and resizing still fit.
#
# The register file and its ring node sit at the band's centre, since the
# table bases feed the walker; the ring runs to them from the west end.
# With the ring side at the west end, the bases' crossing and its load
# multiplexers drew about 220 wires along the west half of the band.
# The walk cache fills the channel between the third and fourth columns,
# beside the walker, where its compare and hit multiplexers run on the
# vertical layers, which the band's horizontal wiring leaves free.
set unit_density 0.5
set unit_paths {
  east {{^u_axi$}}
  west {{^u_reset$}}
  centre {{^u_regs$}}
  walk_cache {{^u_walker$}}
}
for {set index 0} {$index < 8} {incr index} {
  lappend unit_paths link$index [list "^g_link\\\[$index\\\]\\.u_link\$"]
}
set walk_cache_paths {{^u_walker/u_walk_cache}}
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  set head [lindex [split $name /] 0]
  foreach {unit patterns} $::unit_paths {
    foreach pattern $patterns {
      if {[regexp $pattern $head]} {
        if {$unit eq "walk_cache"} {
          foreach path $::walk_cache_paths {
            if {[regexp $path $name]} {
              return walk_cache
            }
          }
          return ""
        }
        return $unit
      }
    }
  }
  return ""
}
foreach {unit patterns} $unit_paths {
  set unit_area($unit) 0.0
  set unit_insts($unit) {}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set unit [unit_of [$inst getName]]
  if {$unit eq ""} continue
  lappend unit_insts($unit) $inst
  set master [$inst getMaster]
  set unit_area($unit) [expr {$unit_area($unit) + [um [$master getWidth]] * [um [$master getHeight]]}]
}

proc row_area {boxes} {
  set area 0.0
  foreach row [$::block getRows] {
    set rect [$row getBBox]
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      set width [expr {min($x2, [um [$rect xMax]]) - max($x1, [um [$rect xMin]])}]
      set height [expr {min($y2, [um [$rect yMax]]) - max($y1, [um [$rect yMin]])}]
      if {$width > 0 && $height > 0} {
        set area [expr {$area + $width * $height}]
      }
    }
  }
  return $area
}

proc make_group {unit boxes} {
  if {![llength $::unit_insts($unit)]} {
    puts "group $unit has no cells"
    return
  }
  set region [odb::dbRegion_create $::block $unit]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  }
  set group [odb::dbGroup_create $region $unit]
  foreach inst $::unit_insts($unit) {
    $group addInst $inst
  }
  puts [format "group %-7s %5d cells %8.1f um2 in %s" $unit [llength $::unit_insts($unit)] \
    $::unit_area($unit) $boxes]
}

set band_height [expr {$band_top - $band_bottom}]
set band_west [lindex $columns 0]
set band_east [expr {[lindex $columns 3] + $slice_width}]

# The walker, walk cache, arbiter, miss queues and fill broadcast take no
# group. The global placer spreads a group over its region's bounding
# box, fixed slices included, so a region of band and centre channels put
# a third of its cells onto the middle slices, and a band region for the
# fill broadcast and the arbiter crowded the walker there. Left free, they
# settle between the table bases, the eight link stages and the AXI
# interface.

# AXI interface at the east end, ring node and reset synchronizers at the west end
# The AXI group ends at the slices' east edge, so that the strip at the
# band's mouth keeps room for the AXI ports' buffers and their hold buffers.
foreach {unit side} {east east west west} {
  set length 10.0
  while 1 {
    if {$side eq "east"} {
      set boxes [list [list [snap_down [expr {$band_east - $length}] $site_width] $band_bottom $band_east $band_top]]
    } else {
      set boxes [list [list 0 $band_bottom [snap_up [expr {$band_west + $length}] $site_width] $band_top]]
    }
    if {$unit_area($unit) <= $unit_density * [row_area $boxes]} break
    set length [expr {$length + 2.0}]
    if {$length > $die_width / 2} {
      error "group $unit does not fit the band"
    }
  }
  make_group $unit $boxes
  set end_box($side) [lindex $boxes 0]
}

# link stages in the half band beside their slice's miss and fill pins,
# each box ending at the pins' mean x on the side of the band's centre,
# where the miss queues sit. Centred on the pins, the third column's two
# boxes stand across the walker's west end (x 431 to 447 um), where the
# walker's own wires, the links' wires to their queues and the fill buses
# cross them, and the global route's horizontal overflow gathers there
# (runs/ptw_top/short_edges.rst).
for {set index 0} {$index < 8} {incr index} {
  set inst $slice_by_index($index)
  set sum 0.0
  set count 0
  foreach term [$inst getITerms] {
    if {![regexp {^(miss|fill)_} [[$term getMTerm] getName]]} continue
    lassign [$term getAvgXY] found x y
    if {$found} {
      set sum [expr {$sum + [um $x]}]
      incr count
    }
  }
  set box [$inst getBBox]
  set pins_x [expr {$count ? $sum / $count : [um [$box xMin]] + $slice_width / 2}]
  if {$index < 4} {
    set y1 [expr {$band_bottom + $band_height / 2}]
    set y2 $band_top
  } else {
    set y1 $band_bottom
    set y2 [expr {$band_bottom + $band_height / 2}]
  }
  set length 10.0
  while 1 {
    set toward [expr {$pins_x > $die_width / 2 ? -1 : 1}]
    set mid [expr {$pins_x + $toward * $length / 2}]
    set x1 [expr {$mid - $length / 2}]
    set x2 [expr {$mid + $length / 2}]
    set x1 [snap_down [expr {max($x1, [lindex $end_box(west) 2])}] $site_width]
    set x2 [snap_up [expr {min($x2, [lindex $end_box(east) 0])}] $site_width]
    set boxes [list [list $x1 $y1 $x2 $y2]]
    if {$unit_area(link$index) <= $unit_density * [row_area $boxes]} break
    set length [expr {$length + 2.0}]
    if {$length > $slice_width} {
      error "group link$index does not fit beside its slice"
    }
  }
  make_group link$index $boxes
  set link_box($index) [lindex $boxes 0]
}

# register file in the full band height, between the middle link stages
set centre_x [expr {$die_width / 2}]
set length 10.0
while 1 {
  set x1 [snap_down [expr {$centre_x - $length / 2}] $site_width]
  set x2 [snap_up [expr {$centre_x + $length / 2}] $site_width]
  set boxes [list [list $x1 $band_bottom $x2 $band_top]]
  if {$unit_area(centre) <= $unit_density * [row_area $boxes]} break
  set length [expr {$length + 2.0}]
  if {$x1 < [lindex $link_box(1) 2] || $x2 > [lindex $link_box(2) 0]} {
    error "group centre does not fit between the middle link stages"
  }
}
make_group centre $boxes

# walk cache over the full height of the channel east of the third column
set x1 [snap_up [expr {[lindex $columns 2] + $slice_width}] $site_width]
set x2 [snap_down [lindex $columns 3] $site_width]
set boxes [list [list $x1 $south_y $x2 $north_top]]
if {$unit_area(walk_cache) > $unit_density * [row_area $boxes]} {
  error "group walk_cache does not fit its channel"
}
make_group walk_cache $boxes

source [file join [file dirname [info script]] pdn.tcl]

# M6 over each slice, but its lane, is closed to the top's signals
# With the slice's M6 shapes alone, the global router counted the gaps
# between them as tracks, and top run 9's detailed route left 10,693 of
# its 16,746 markers on M6 over the slices outside the lanes, against the
# slice's shapes. The top's M6 runs in the band and the lanes only. The
# obstruction comes after the grid, so that the grid's M6 to M7 vias onto
# the slices' supply pins are made as before; the lane's height is the
# slice's own (flow/ptw_slice/top_lane.tcl).
source $root/flow/ptw_slice/top_lane.tcl
set m6 [[ord::get_db_tech] findLayer M6]
set lane_dbu [dbu $top_lane_height]
foreach inst $slices {
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 { odb::dbObstruction_create $block $m6 [$box xMin] [expr {[$box yMin] + $lane_dbu}] [$box xMax] [$box yMax] }
    MX { odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMax] - $lane_dbu}] }
    default { error "[$inst getName]: orientation [$inst getOrient] has no lane" }
  }
}
puts "M6 closed over [llength $slices] slices outside their [format %.1f $top_lane_height] um lanes"

# M5 over each slice, but the pins at its edges, is closed as well
# The slice's own M5 shapes stand over it as obstructions, and the global
# router counted the gaps between them as tracks. Top run 14's scan
# crossings, routed through those gaps, zigzagged over the slices with
# jogs on M6 against its closure (173 of the global route's reported
# overflow). The top reaches a slice's pins from outside its edge, so M5
# is closed from 1.2 um inside each edge, around the few pins that run
# deeper.
set m5 [[ord::get_db_tech] findLayer M5]
set edge_margin [dbu 1.2]
set pin_clearance [dbu 0.3]
set deep_pins {}
foreach mterm [$slice_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[[$geometry getTechLayer] getName] ne "M5"} continue
      set y1 [$geometry yMin]
      set y2 [$geometry yMax]
      if {$y1 < $edge_margin && $y2 > $edge_margin - $pin_clearance} {
        lappend deep_pins [list south [$geometry xMin] [$geometry xMax] $y2]
      } elseif {$y2 > $slice_height_dbu - $edge_margin && $y1 < $slice_height_dbu - $edge_margin + $pin_clearance} {
        lappend deep_pins [list north [$geometry xMin] [$geometry xMax] $y1]
      }
    }
  }
}
puts "slice pins deeper than the M5 margin: [llength $deep_pins]"
set slice_width_dbu [$slice_master getWidth]
set m5_rectangles 0
foreach inst $slices {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  # the closure in the slice's own coordinates: one band, with a notch
  # beside each deep pin
  set cuts {}
  foreach pin $deep_pins {
    lassign $pin side x1 x2 depth
    lappend cuts [list [expr {$x1 - $pin_clearance}] [expr {$x2 + $pin_clearance}] $side $depth]
  }
  set cuts [lsort -integer -index 0 $cuts]
  set rectangles {}
  set low $edge_margin
  set high [expr {$slice_height_dbu - $edge_margin}]
  set start 0
  foreach cut $cuts {
    lassign $cut cx1 cx2 side depth
    if {$cx1 > $start} {
      lappend rectangles [list $start $low $cx1 $high]
    }
    if {$side eq "south"} {
      lappend rectangles [list $cx1 [expr {$depth + $pin_clearance}] $cx2 $high]
    } else {
      lappend rectangles [list $cx1 $low $cx2 [expr {$depth - $pin_clearance}]]
    }
    set start [expr {max($start, $cx2)}]
  }
  lappend rectangles [list $start $low $slice_width_dbu $high]
  foreach rectangle $rectangles {
    lassign $rectangle rx1 ry1 rx2 ry2
    if {$rx2 <= $rx1 || $ry2 <= $ry1} continue
    switch [$inst getOrient] {
      R0 { odb::dbObstruction_create $block $m5 [expr {$x0 + $rx1}] [expr {$y0 + $ry1}] [expr {$x0 + $rx2}] [expr {$y0 + $ry2}] }
      MX { odb::dbObstruction_create $block $m5 [expr {$x0 + $rx1}] [expr {$y0 + $slice_height_dbu - $ry2}] \
             [expr {$x0 + $rx2}] [expr {$y0 + $slice_height_dbu - $ry1}] }
      default { error "[$inst getName]: orientation [$inst getOrient] has no M5 closure" }
    }
    incr m5_rectangles
  }
}
puts "M5 closed over [llength $slices] slices in $m5_rectangles rectangles"

write_db floorplan.odb
write_def floorplan.def
