# Part of the ECO stage (top.mk): the nets that the final extraction finds
# open (flow/common/spef_opens.py, listed one a line in OPEN_NETS) lose
# their wires on the final database and are routed again with every other
# net in place; the final views are then written anew.
# The detailed router has left NDR clock trunk nets open without a marker:
# on top run 16 it dropped the M6 runs between lone M6 patches of four
# trunk nets. Routed again on the final database (run 16r), all four came
# out whole (runs/ptw_top/route.rst).
source [file join [file dirname [info script]] stages.tcl]
source [file join [file dirname [info script]] access_clear.tcl]
read_db 6_final.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

set handle [open $::env(OPEN_NETS)]
set names [split [string trim [read $handle]] "\n"]
close $handle
if {![llength $names]} {
  utl::error FLW 101 "open net reroute: no net named in $::env(OPEN_NETS)"
}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    # the SPEF escapes brackets
    set net [$block findNet [string map {\\ ""} $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 98 "open net reroute: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 102 "open net reroute: [llength $names] nets lose their wires: [join $names {, }]"
# Pins that an earlier try named in DRT-1231: top run 22c's first reroute
# of three open trunk nets stopped on a flop's SE pin elsewhere.
if {[file exists open_access_pins.txt]} {
  clear_access_pins $block open_access_pins.txt
}
detailed_route -output_drc reports/open_reroute_drc.rpt -droute_end_iter $::env(TOP_ECO_DRT_ITERATIONS) -verbose 1
puts "detailed route violations [detailed_route_num_drvs]"

write_db 6_final.odb
write_def 6_final.def
write_verilog 6_final.v
write_verilog -include_pwr_gnd 6_final_pg.v
top_extract 6_final.spef
