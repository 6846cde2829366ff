# The ECO route's trunk wires (flow/ptw_top/wire_type.tcl) on a small net:
# encoded FIXED with the same shapes, and the check that compares the wire
# before and after seen to fail on a bad encoding. Run by make
# wire-type-test with PLATFORM_DIR set.
source flow/ptw_top/wire_type.tcl
set db [ord::get_db]
odb::read_lef $db $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
set tech [$db getTech]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip wire_type_test]
set m4 [$tech findLayer M4]
set m5 [$tech findLayer M5]
set via [$tech findVia VIA45]
if {$m4 eq "NULL" || $m5 eq "NULL" || $via eq "NULL"} {
  error "test: the technology has no M4, M5 or VIA45"
}

# a trunk net: an M4 run, a via to M5, an M5 run, a branch from the first
# point, a patch rectangle and a short from the via's point
proc build_trunk {block name} {
  global m4 m5 via
  set net [odb::dbNet_create $block $name]
  set wire [odb::dbWire_create $net]
  set e [odb::dbWireEncoder]
  $e begin $wire
  $e newPath $m4 ROUTED
  set first [$e addPoint 1000 2000]
  $e addPoint 9000 2000
  $e addTechVia $via
  $e addPoint 9000 7000
  $e newPath $first ROUTED
  $e addPoint 1000 4000
  $e newPath $m5 ROUTED
  set corner [$e addPoint 9000 7000]
  $e addRect -20 -40 20 40
  $e newPathShort $corner $m5 ROUTED
  $e addPoint 9000 9000
  $e end
  return $net
}
set net [build_trunk $block clk_trunk_tap0]
set before [wire_ops [$net getWire]]
set fixed [fix_trunk_wires $block]
if {$fixed ne "clk_trunk_tap0"} {
  error "test: fix_trunk_wires returned '$fixed'"
}
set after [wire_ops [$net getWire]]
set types {}
foreach op $after {
  if {[lindex $op 0] in {PATH JUNCTION SHORT VWIRE}} {
    lappend types [lindex $op 2]
  }
}
if {$types ne {FIXED FIXED FIXED FIXED} || [$net getWireType] ne "FIXED"} {
  error "test: paths are '$types', net [$net getWireType]"
}
if {[llength $after] != [llength $before] || [llength $before] < 10} {
  error "test: [llength $before] ops before, [llength $after] after"
}
puts "wire type: 4 paths of [llength $after] ops encoded FIXED"

# a bad encoding: the wire read back after the encoding lacks its
# rectangle, which the check must see
set net2 [build_trunk $block clk_trunk_tap1]
rename wire_ops real_wire_ops
set reads 0
proc wire_ops {wire} {
  incr ::reads
  set ops [real_wire_ops $wire]
  if {$::reads == 2} {
    set ops [lsearch -all -inline -not -index 0 $ops RECT]
  }
  return $ops
}
if {![catch {set_wire_type $net2 FIXED} message]} {
  error "test: a wire that lost its rectangle passed"
}
rename wire_ops {}
rename real_wire_ops wire_ops
if {![string match "*FLW-0122*" $message]} {
  error "test: the bad encoding failed otherwise: $message"
}
puts "wire type: the check caught a wire that lost its rectangle"
