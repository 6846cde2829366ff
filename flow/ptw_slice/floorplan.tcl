source flow/common/physical.tcl
source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/ptw_slice/settings.tcl
set build $::env(SLICE_BUILD)

read_verilog $build/1_synth.v
link_design ptw_slice
set test_inputs_free 1
read_constraints sdc/ptw_slice.sdc

# outline
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# scan flops
source flow/ptw_slice/scan_swap.tcl

# SRAM band
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth]}]
# M4 tracks run every 48 nm from 12 nm and the macro's pins sit 60 nm
# above each 144 nm step, so a macro's origin must be a multiple of 48 nm
# to put its pins on track, and on a row boundary for the halo.
set track_step [expr {round(0.048 * $dbu)}]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
  if {![regexp {(\d+)\D+(\d+)} [$inst getName] -> bank way]} {
    utl::error FLW 20 "no bank and way in the name [$inst getName]"
  }
  dict set banks $bank $way $inst
}
if {[lsort [dict keys $banks]] ne {0 1 2 3}} {
  utl::error FLW 21 "expected SRAM banks 0 to 3, found [dict keys $banks]"
}

set band_width [expr {4 * $macro_width + 2 * $channel_width + $middle_width}]
set west_strip [expr {($core_width - $band_width) / 2}]
set bank_x [list \
  $west_strip \
  [expr {$west_strip + $macro_width + $channel_width}] \
  [expr {$west_strip + 2 * $macro_width + $channel_width + $middle_width}] \
  [expr {$west_strip + 3 * $macro_width + 2 * $channel_width + $middle_width}]]
# banks 0 and 2 are mirrored so that every bank's pins face its channel
set bank_orient {MY R0 MY R0}

# the aligned position nearest the centred one, below or above
set centred [expr {round(($core_height - 2 * $macro_height - $way_gap) / 2 * $dbu)} + [$core yMin]]
set band_y ""
for {set offset 0} {$band_y eq ""} {incr offset} {
  foreach candidate [list [expr {$centred - $offset}] [expr {$centred + $offset}]] {
    if {($candidate - [$core yMin]) % $row_height == 0 && $candidate % $track_step == 0} {
      set band_y $candidate
      break
    }
  }
}
foreach bank {0 1 2 3} {
  set x [expr {round([lindex $bank_x $bank] * $dbu) + [$core xMin]}]
  set x [expr {$x - ($x - [$core xMin]) % $site_width}]
  foreach way {0 1} {
    set inst [dict get $banks $bank $way]
    set y [expr {$band_y + $way * round(($macro_height + $way_gap) * $dbu)}]
    $inst setOrient [lindex $bank_orient $bank]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}

# taps and keep-outs
# Rows are cut around each macro by the halo, which keeps cells off the
# macro edges and leaves the pin side free for the M4 escapes.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y

# pins
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {![llength $names]} {
    utl::error FLW 22 "no port matches $patterns"
  }
  return [lsort -dictionary $names]
}

# Spread the ports evenly from x0 to x1 (um) along one edge, on M5 tracks.
# A pin is 0.24 um long and placed by its centre, which sits 0.12 um in
# from the edge so that the pin stays inside the die.
proc place_edge_pins {names edge x0 x1} {
  global die_height
  set y [expr {$edge eq "north" ? $die_height - 0.12 : 0.12}]
  set count [llength $names]
  set step [expr {($x1 - $x0) / $count}]
  set index 0
  foreach name $names {
    set x [expr {$x0 + ($index + 0.5) * $step}]
    set x [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.24}
    incr index
  }
}

set edge_x0 [expr {$core_margin + 1.0}]
set edge_x1 [expr {$die_width - $core_margin - 1.0}]
set middle [expr {$die_width / 2}]

# north: quad requests west, translations east, in proportion to their
# counts
set quad [ports_matching {quad_*}]
set xlat [ports_matching {xlat_*}]
set split [expr {$edge_x0 + ($edge_x1 - $edge_x0) * [llength $quad] / ([llength $quad] + [llength $xlat])}]
place_edge_pins $quad north $edge_x0 $split
place_edge_pins $xlat north $split $edge_x1

# south: ring input at the west end and output at the east end for the
# daisy chain, links to the walker band, the clock in the middle
set south_west [concat \
  [ports_matching {ring_in_* ring_rst_n ring_clk}] \
  [ports_matching {fill_*}] \
  [ports_matching {scan_in*}] \
  [ports_matching {rst_n scan_en}]]
set south_east [concat \
  [ports_matching {test_mode}] \
  [ports_matching {scan_out*}] \
  [ports_matching {miss_*}] \
  [ports_matching {ring_out_*}]]
place_edge_pins $south_west south $edge_x0 [expr {$middle - 0.5}]
place_pin -pin_name clk -layer M5 -location [list [expr {0.012 + 0.048 * round(($middle - 0.012) / 0.048)}] 0.12] -pin_size {0.024 0.24}
place_edge_pins $south_east south [expr {$middle + 0.5}] $edge_x1

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 23 "ports without a pin: $unplaced"
}

# power grid
source flow/ptw_slice/pdn.tcl

# M6 lane for the top's band wiring
source flow/ptw_slice/top_lane.tcl
reserve_top_lane $block

check_macros
check_supplies

report_design_area
write_db $build/2_floorplan.odb
