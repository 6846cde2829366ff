source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/ptw_slice/settings.tcl
set build $::env(SLICE_BUILD)

read_db $build/3_place.odb
set test_inputs_free 1
read_constraints sdc/ptw_slice.sdc
source flow/common/timing.tcl

# clock wires
# The platform estimates clock wires at 51 ohm/um, and the tree's trunks
# run on M5 and M6 at about 19, so the tree is built against M5.
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder would put the eight macros on a tree of their own,
# clocked well ahead of the registers, so they join the register tree
# once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
  set pin [$inst findITerm clk]
  if {[[$pin getNet] getName] ne "clk"} {
    utl::error FLW 20 "[$inst getName]/clk is not on net clk"
  }
  $pin disconnect
  lappend sram_clock_pins $pin
}

# tree
# Root nets get their rule below, since repair_timing after a tree built
# with the builder's own rule stops with ODB-0445. The builder's own leaf
# clusters are kept: clusters of 40 sinks left the clock gates' trees as
# deep as before and raised the clock-pin slew from 32 to 110 ps at SS.
# SLVT buffers take the insertion toward the slice's 230 ps, which LVT
# missed by 76 ps.
set clock_buffer BUFx12_ASAP7_75t_SL
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none
write_db $build/4_cts_tree.odb

# SRAM clock pins on the register tree
# The builder splits clk into a tree for the clock gates (clk) and one for
# the registers (clk_regs). Each macro takes the leaf net of the register
# tree whose buffer is nearest to its clock pin.
set leaf_nets {}
foreach net [$block getNets] {
  if {![regexp {^clknet_leaf_[0-9]+_clk_regs$} [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set box [[$driver getInst] getBBox]
  lappend leaf_nets [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {![llength $leaf_nets]} {
  utl::error FLW 21 "no leaf net of the clk tree"
}
foreach pin $sram_clock_pins {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaf_nets {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  puts "[[$pin getInst] getName]/clk on [$best getName], [expr {$best_distance / 1000.0}] um from its buffer"
}

# root nets at double spacing
# Double width on M4 and M5 left the detailed router with about 500
# RECTONLY markers at the jogs of the wide wires, which no iteration
# removed, so the trunk keeps the default width.
# The trunk is every net of the clk and ring_clk trees above their leaves
# (it drives only buffers and clock gates). The short trees under each
# clock gate keep the default rule.
create_ndr -name clock_root -spacing {*2}
set root_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match {*.*} [$net getName]]} continue
  set trunk 1
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set master [[$load getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![string match ICG* [$master getName]]} {
      set trunk 0
      break
    }
  }
  if {$trunk} {
    assign_ndr -ndr clock_root -net [$net getName]
    incr root_nets
  }
}
puts "clock_root rule on $root_nets nets"

# constraints again
# Port delays now count from the register nearest the mean arrival.
set ::clock_tree_built 1
read_constraints sdc/ptw_slice.sdc
set_propagated_clock [all_clocks]

# legal positions for the tree's buffers
detailed_placement
estimate_parasitics -placement
set stage 4_cts_tree
source flow/ptw_slice/clock_report.tcl

source flow/ptw_slice/clock_balance.tcl

# The builder also delays the whole register tree behind a chain of
# delay buffers at the root (about 50 ps), to meet its own estimate of
# the gated branches. The chain goes, and the gates are delayed instead.
set root_delay {}
set net [$block findNet clk]
while {$net ne "NULL"} {
  set next "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match delaybuf_* [$inst getName]]} {
      lappend root_delay [$inst getName]
      set next [[$inst findITerm Y] getNet]
    }
  }
  set net $next
}
if {[llength $root_delay]} {
  remove_buffers {*}$root_delay
  estimate_parasitics -placement
}
puts "root delay chain removed: $root_delay"

# early leaves and gates
# The clock gates' registers still come out later than the rest, by the
# gate's own delay, and after routing the paths from the miss table and
# replay buffer into the resolve stage missed setup by that skew (up to
# 117 ps, 1,815 endpoints). The global route stage does the same again on
# its own parasitics (flow/ptw_slice/clock_balance.tcl).
balance_early_sinks $block
detailed_placement
estimate_parasitics -placement

# useful skew, ahead of timing repair
if {[useful_skew $block]} {
  detailed_placement
  estimate_parasitics -placement
}

# setup, then hold at both corners
# SRAM inputs need 50 ps of hold at every corner, and the block keeps
# 10 ps for the top's flat timing. Setup repair works on the worst
# endpoint only: over 1,700 endpoints it took about 8 s each, and the
# misses come from the clock gates' early clock, which sizing can't remove.
repair_timing -setup -skip_buffer_removal -setup_margin 10 -repair_tns 0 -max_passes 30 -skip_last_gasp -verbose
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
check_macros
global_connect
check_supplies

estimate_parasitics -placement
write_db $build/4_cts.odb
set stage 4_cts
source flow/ptw_slice/clock_report.tcl
