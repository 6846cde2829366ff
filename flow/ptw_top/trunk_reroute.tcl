# Trial, not yet a stage of the flow: the clock trunk nets named in
# TRUNK_NETS lose their wires on the final database TRUNK_DB and are routed
# again with every other net in place; the result is written as the final
# views in the current folder. On top run 16 the four trunk nets that
# sign-off found open came out whole (runs/ptw_top/route.rst).
source [file join [file dirname [info script]] stages.tcl]
read_db $::env(TRUNK_DB)
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

foreach name $::env(TRUNK_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    utl::error FLW 98 "trunk reroute: no routed net $name"
  }
  odb::dbWire_destroy [$net getWire]
}
detailed_route -output_drc reports/trunk_reroute_drc.rpt -droute_end_iter 5 -verbose 1
puts "detailed route violations [detailed_route_num_drvs]"

write_db 6_final.odb
write_def 6_final.def
write_verilog 6_final.v
write_verilog -include_pwr_gnd 6_final_pg.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef 6_final.spef
