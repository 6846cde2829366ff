# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Peak current, an estimate until the workload's power is measured:
#   logic at 850 MHz, TT, every bank reading and a fill a cycle: about
#   46,000 cells switching 10 pF and 6,200 clocked flops, about 12 mW;
#   eight SRAMs at 1.5 mW, 12 mW; peak 24 mW, at 1.25 times 30 mW, 43 mA
#   at 0.7 V over 19,100 um2
# The slice may drop 0.6% (4.2 mV) per rail, fed from its M6 pins. The
# rails (M1 and M2 in parallel, about 28 ohm/um) set the drop, since a
# rail segment between two M5 straps carries its cells' current alone.
# With M5 straps every 10.8 um the bank channels, 16 um wide between the
# macros' halos and the densest logic of the slice, were fed by one strap
# per row and dropped 11.8 mV at the workload's 40 mW. Straps every 5.4 um
# give each channel row three feeds and cut the longest segment in half.
# Straps every 3.6 um would feed every row end too, but their via stacks
# took M3 and M4 tracks, and global route overflowed on slice run 14's
# first try.

# standard cell grid, with M6 pins for the top
set strap_pitch 5.4
set strap_offset 0.3
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513

# row ends beside the macros
# Rows end at the macros' halos. Where the straps above leave a row end
# more than 2 um from a pair, its rail is fed from one side only: on slice
# run 13 a clock leaf buffer at the west end of a channel B row, 5 um from
# the nearest pair, dropped 5.55 mV (0.79%). Such an end gets a pair of
# its own, 0.6 um inside the row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set strap_half 0.06
set strap_pair 0.192
set row_ends {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend row_ends [list left [expr {double([$box xMax]) / $dbu + $macro_halo_x}]]
  lappend row_ends [list right [expr {double([$box xMin]) / $dbu - $macro_halo_x}]]
}
foreach end [lsort -unique $row_ends] {
  lassign $end side x
  if {$side eq "left"} {
    set k [expr {ceil(($x + $strap_half - $core_x0 - $strap_offset) / $strap_pitch)}]
    set gap [expr {$core_x0 + $strap_offset + $k * $strap_pitch - $strap_half - $x}]
    set first [expr {$x + 0.6 + $strap_half}]
  } else {
    set k [expr {floor(($x - $strap_half - $strap_pair - $core_x0 - $strap_offset) / $strap_pitch)}]
    set gap [expr {$x - ($core_x0 + $strap_offset + $k * $strap_pitch + $strap_pair + $strap_half)}]
    set first [expr {$x - 0.6 - $strap_half - $strap_pair}]
  }
  if {$gap <= 2.0} continue
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
    -offset [expr {$first - $core_x0}] -number_of_straps 1
  puts [format "row end %s at %.3f um: nearest pair %.2f um away, a pair at %.3f um" $side $x $gap $first]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid
# The macros' supplies are M4 bars across their full width. M5 straps
# every 2 um cross them, eight pairs over each macro, and the core's M6
# straps pick those up. With four pairs the upper ways dropped 4.36 mV on
# slice run 13, most of it in the vias nearest the macro's middle.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_128x64 \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.0 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
