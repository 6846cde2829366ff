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

# standard cell grid, with M6 pins for the top
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid
# The macros' supplies are M4 bars across their full width. M5 straps
# every 4 um cross them, four pairs over each macro, and the core's M6
# straps pick those up.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_128x64 \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 4.0 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
