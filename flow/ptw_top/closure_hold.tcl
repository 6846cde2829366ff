# Closure stage (top.mk), after the setup swaps: hold repair on the final
# database by threshold swaps alone, which keep every wire and the SPEF.
#
# A hold miss at FF is repaired by moving one cell of its data path (the
# launching flop or a gate after it) to the next slower threshold of the
# same footprint (SLVT to LVT, LVT to RVT), the cell whose output has the
# most setup slack at SS, and only while that slack stays above 20 ps.
# Each round takes at most one cell of each missing path; a cell can move
# again in a later round. The buffers that the ECO's hold
# repair adds need a route; on the final database a swap needs none. Top
# run 30's one hold miss (-6.8 ps at FF, a link's miss key into its
# queue) came from the trunk's late stretch, which moved the capture
# clock after the ECO had repaired hold.
#
# Rounds go on until hold is met at FF, no candidate is left, or 40 rounds
# have passed; the swaps are written to closure_hold.txt and the database
# and views are written again.
source [file join [file dirname [info script]] stages.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source views/slice_slow.tcl
source views/slice_fast.tcl
set scenes {slow fast}

read_db 6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]
foreach scene $scenes {
  read_spef -corner $scene 6_final.spef
}
set ::clock_tree_built 1
top_flow_sdc
top_set_rc
set_dont_use $dont_use
set_propagated_clock [all_clocks]

proc slower_master {master} {
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $name -> base vt]} {
    return NULL
  }
  set next [dict get {SL L L R} $vt]
  set other [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth]} {
    return NULL
  }
  return $other
}

# the libraries' time unit is the picosecond
set margin 20.0
set handle [open closure_hold.txt w]
set swaps 0
set hold_before [sta::worst_slack -scene fast -min]
set setup_before [sta::worst_slack -scene slow -max]
puts [format "closure hold swaps: before, hold %.1f ps at FF, setup %.1f ps at SS" \
  $hold_before $setup_before]
for {set round 1} {$round <= 40} {incr round} {
  if {[sta::worst_slack -scene fast -min] >= 0} break
  set paths [find_timing_paths -path_delay min -scenes fast -slack_max 0 -group_path_count 200 -endpoint_path_count 1]
  set swapped_round 0
  set tried {}
  foreach path $paths {
    set best ""
    set best_slack $margin
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst eq "NULL" || [$inst getName] in $tried} continue
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(ICG|DHL|DLL)} [$master getName]]} continue
      if {[slower_master $master] eq "NULL"} continue
      # clock tree cells stay: they would move every sink below them
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} continue
      set slack [get_property $pin slack_max]
      if {$slack > $best_slack} {
        set best $inst
        set best_slack $slack
      }
    }
    if {$best eq ""} continue
    lappend tried [$best getName]
    set new [slower_master [$best getMaster]]
    $best swapMaster $new
    puts $handle [list [$best getName] [$new getName]]
    incr swaps
    incr swapped_round
  }
  puts [format "closure hold swaps: round %d, %d swaps, hold %.1f ps at FF, setup %.1f ps at SS" $round $swapped_round \
    [sta::worst_slack -scene fast -min] [sta::worst_slack -scene slow -max]]
  if {!$swapped_round} break
}
close $handle
puts [format "closure hold swaps: after, %d swaps, hold %.1f ps at FF, setup %.1f ps at SS" $swaps \
  [sta::worst_slack -scene fast -min] [sta::worst_slack -scene slow -max]]
if {$swaps} {
  write_db 6_final.odb
  write_def 6_final.def
  write_verilog 6_final.v
  write_verilog -include_pwr_gnd 6_final_pg.v
}
