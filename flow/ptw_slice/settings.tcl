# outline
# Core area for 54% utilization after routing, from synthesis at
# REPLAY_DEPTH 12 (42,453 cells):
#   standard cells after synthesis          5,690 um2
#   scan (about 5,600 flops, 0.073 um2)       410 um2
#   placement repair and taps (+4%, placed)   230 um2
#   clock tree and hold repair (+8%)          490 um2
#   eight fakeram7_128x64 (16.72 x 21.6 um) 2,890 um2
#   total 9,710 um2 / 0.54 = 17,980 um2
# At 1.6:1 that is 169.6 um x 106.0 um. The core is 169.614 um (3,141
# sites) by 106.11 um (393 rows), with 0.54 um to the die edge all round.
# The placed slice is checked at 54% +/- 4, since the clock tree and hold
# repair are still to come.
set core_width 169.614
set core_height 106.11
set core_margin 0.54
set target_utilization 54
set utilization_tolerance 4

# SRAM band
# Four bank columns of two stacked ways (45.36 um with the gap between the
# ways) across the middle, with strips of about 30.4 um above and below. Banks 0 and 1 face each other over
# channel A, banks 2 and 3 over channel B. The middle column holds the
# replay buffer, the largest unit (about 1,900 flops at a depth of 12).
#   west 18.4 | bank 0 | A 16 | bank 1 | middle 34 | bank 2 | B 16 | bank 3 | east 18.4
set macro_width 16.72
set macro_height 21.6
# The upper way's pins on its lower edge sat 24 nm from the lower way's
# M4 obstruction when the ways abutted, a spacing error for the router.
# 2.16 um keeps both ways on row boundaries and their pins on M4 tracks.
set way_gap 2.16
set channel_width 16.0
set middle_width 34.0
set macro_halo_x 1.08
set macro_halo_y 0.54

# scan
set scan_chains_clk 7
set scan_chains_ring 1
set scan_chain_limit 1000

# routing
set min_routing_layer M2
set max_routing_layer M6

# placement
set place_density 0.70
