set root $::env(TOP_ROOT)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)

# slow corner for setup, fast for hold
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
}
read_liberty -corner slow $::env(SLICE_LIB_SS)
read_liberty -corner fast $::env(SLICE_LIB_FF)

proc top_read_sdc {} {
  global root
  # The flow leaves scan_en and test_mode switching, so that the shift
  # paths get hold repair; sign-off holds them per mode.
  set ::test_inputs_free 1
  set ::mode func
  uplevel #0 [list read_sdc $root/sdc/ptw_top.sdc]
}

proc top_set_rc {} {
  global platform
  source $platform/setRC.tcl
  # the platform gives M8 and M9 no resistance; values of the extraction rules
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# Parasitics of the routed top by OpenRCX, written to SPEF. ASAP7 has one
# set of rules, which serves every corner. The technology LEF gives the cut
# layers no resistance, so each via would count as none: the cuts take the
# platform's via resistances (set_layer_rc -via in its setRC.tcl, in kohm),
# as sign-off's extraction sets them (its parasitics scripts), so that the
# ECO repairs on the resistances that sign-off times.
proc top_extract {spef} {
  global platform
  set handle [open $platform/setRC.tcl]
  set text [read $handle]
  close $handle
  set cuts 0
  foreach {- layer kohm} [regexp -all -inline {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL"} {
      utl::error FLW 99 "extraction: no cut layer $layer"
    }
    $tech_layer setResistance [expr {$kohm * 1000.0}]
    incr cuts
  }
  if {$cuts < 7} {
    utl::error FLW 100 "extraction: only $cuts via resistances read from the platform"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# Cells made after the floorplan (buffers, tree cells) join no group, and
# the detailed placer keeps cells without a group out of every region. One
# that the global placer or a repair left deep in the walk cache's channel
# then has no legal site within reach (DPL-0036), so each is given the
# group of the region that it stands in before every legalisation.
proc top_detailed_placement {args} {
  set block [ord::get_db_block]
  set joined 0
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    if {$group eq "" || $group eq "NULL"} continue
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr joined
        }
      }
    }
  }
  puts "cells joined to the group of their region: $joined"
  # A repair buffer left over a slice beside the walk cache's channel has
  # its nearest free site in the band, past the placer's default reach.
  if {"-max_displacement" ni $args} {
    lappend args -max_displacement {120 120}
  }
  detailed_placement {*}$args
}
