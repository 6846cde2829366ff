# times in ps, loads in fF (ASAP7 Liberty units)
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {![info exists mode]} {
  set mode func
}
if {$mode ni {func shift capture}} {
  error "ptw_top.sdc: unknown mode $mode"
}

# clocks
if {$mode eq "func"} {
  set clk_period 1176
  set ring_period 10000
} else {
  set clk_period 10000
  set ring_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# test inputs held per mode; the flow sets test_inputs_free to leave
# them switching, so that hold repair also covers the shift paths
if {![info exists test_inputs_free] || !$test_inputs_free} {
  switch $mode {
    func {
      set_case_analysis 0 [get_ports scan_en]
      set_case_analysis 0 [get_ports test_mode]
    }
    shift {
      set_case_analysis 1 [get_ports scan_en]
      set_case_analysis 1 [get_ports test_mode]
    }
    capture {
      set_case_analysis 0 [get_ports scan_en]
      set_case_analysis 1 [get_ports test_mode]
    }
  }
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports -filter "direction == output" axi_*]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only and gets twice the cell derate. At this
# level it sits inside the slice abstract, so the derate applies only where
# its Liberty is loaded. Its checks are only made longer: a shorter early
# check would ease hold.
set typical_only [get_lib_cells -quiet */fakeram7_128x64]
if {[llength $typical_only]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_check $typical_only
}

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# scan chains by domain: bit 8k+7 of each slice and bit 71 of the top
# shift on ring_clk, all others on clk
set clk_scan_in {}
set clk_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set bit 0} {$bit < 72} {incr bit} {
  if {$bit % 8 == 7} {
    lappend ring_scan_in "scan_in\[$bit\]"
    lappend ring_scan_out "scan_out\[$bit\]"
  } else {
    lappend clk_scan_in "scan_in\[$bit\]"
    lappend clk_scan_out "scan_out\[$bit\]"
  }
}

if {$mode eq "func"} {
  # quad and translation ports of every slice
  set quad_inputs [get_ports -filter "direction == input" quad*]
  set_input_delay {*}$clk_outside -max 530 $quad_inputs
  set_input_delay {*}$clk_outside -min 0 $quad_inputs
  set_output_delay {*}$clk_outside -max 530 [get_ports quad*_ready]
  set_output_delay {*}$clk_outside -min 0 [get_ports quad*_ready]
  set_output_delay {*}$clk_outside -max 470 [get_ports xlat*]
  set_output_delay {*}$clk_outside -min 0 [get_ports xlat*]

  # AXI4 read channels
  set axi_inputs [get_ports -filter "direction == input" axi_*]
  set axi_outputs [get_ports -filter "direction == output" axi_*]
  set_input_delay {*}$clk_outside -max 640 $axi_inputs
  set_input_delay {*}$clk_outside -min 0 $axi_inputs
  set_output_delay {*}$clk_outside -max 640 $axi_outputs
  set_output_delay {*}$clk_outside -min 0 $axi_outputs

  # register ring
  set_input_delay {*}$ring_outside -max 4000 [get_ports ring_in_*]
  set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
  set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out_*]
  set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

  # scan and test ports at 40% of their chain's clock
  set clk_test_inputs [get_ports [concat $clk_scan_in scan_en test_mode]]
  set_input_delay {*}$clk_outside -max [expr {0.4 * $clk_period}] $clk_test_inputs
  set_input_delay {*}$clk_outside -min 0 $clk_test_inputs
  set_input_delay {*}$ring_outside -max [expr {0.4 * $ring_period}] [get_ports $ring_scan_in]
  set_input_delay {*}$ring_outside -min 0 [get_ports $ring_scan_in]
  set_output_delay {*}$clk_outside -max [expr {0.4 * $clk_period}] [get_ports $clk_scan_out]
  set_output_delay {*}$clk_outside -min 0 [get_ports $clk_scan_out]
  set_output_delay {*}$ring_outside -max [expr {0.4 * $ring_period}] [get_ports $ring_scan_out]
  set_output_delay {*}$ring_outside -min 0 [get_ports $ring_scan_out]

  # asynchronous resets
  # rst_n and ring_rst_n enter only the data pins of the first ptw_sync
  # stage, so they are bounded to one clk period, with no hold check.
  set_max_delay -ignore_clock_latency 1176 -from [get_ports {rst_n ring_rst_n}]
  # hold has no meaning on an input with no clock
  # The flow (test_inputs_free) sets the test modes' hold on them instead,
  # where the tester drives both resets as data at the mean clock arrival
  # and test_mode bypasses the synchronizers, so that hold repair covers
  # those modes too. Top run 12's ECO met hold in func and missed it by
  # 59 ps at the first synchronizer stage in capture.
  if {[info exists test_inputs_free] && $test_inputs_free} {
    set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]
    set_input_delay {*}$ring_outside -min 0 [get_ports ring_rst_n]
  } else {
    set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
  }
} else {
  # every port at 40% of 10 ns in the test modes; the tester drives both
  # resets as data, since test_mode bypasses the synchronizers
  set ring_port_names [concat $ring_scan_in $ring_scan_out]
  set clk_inputs {}
  set ring_inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {clk ring_clk}} {
      continue
    } elseif {$name in $ring_port_names || [string match ring_* $name]} {
      lappend ring_inputs $port
    } else {
      lappend clk_inputs $port
    }
  }
  set clk_outputs {}
  set ring_outputs {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    if {$name in $ring_port_names || [string match ring_* $name]} {
      lappend ring_outputs $port
    } else {
      lappend clk_outputs $port
    }
  }
  set_input_delay {*}$clk_outside -max [expr {0.4 * $clk_period}] $clk_inputs
  set_input_delay {*}$clk_outside -min 0 $clk_inputs
  set_input_delay {*}$ring_outside -max [expr {0.4 * $ring_period}] $ring_inputs
  set_input_delay {*}$ring_outside -min 0 $ring_inputs
  set_output_delay {*}$clk_outside -max [expr {0.4 * $clk_period}] $clk_outputs
  set_output_delay {*}$clk_outside -min 0 $clk_outputs
  set_output_delay {*}$ring_outside -max [expr {0.4 * $ring_period}] $ring_outputs
  set_output_delay {*}$ring_outside -min 0 $ring_outputs
}

# clock crossings
# ring_clk and clk are asynchronous. Configuration, commands and status
# cross as held data behind toggles that pass ptw_sync, so every crossing
# path is bounded by one clk period, with no hold check between the clocks.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk] -to [get_clocks ring_clk]
# hold has no meaning between unrelated clocks; setup stays bounded above
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
