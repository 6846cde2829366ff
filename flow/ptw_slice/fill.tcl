source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/ptw_slice/settings.tcl
set build $::env(SLICE_BUILD)
set reports $build/reports

read_db $build/6_route.odb
set test_inputs_free 1
set ::clock_tree_built 1
read_constraints sdc/ptw_slice.sdc
source flow/common/timing.tcl
set_propagated_clock [all_clocks]

# fill
# Rows carry the threshold of their cells, so each flavour needs its own
# filler and decap cells.
set fillers {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies
write_db $build/6_1_fill.odb

# timing on the router's wires, extracted by OpenRCX
source flow/ptw_slice/extract.tcl
slice_extract $build/6_1_fill.spef
read_spef $build/6_1_fill.spef
set stage 6_1_fill
source flow/ptw_slice/clock_report.tcl
