# times in ps, loads in fF (ASAP7 Liberty units)
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {![info exists mode]} {
  set mode func
}
if {$mode ni {func shift capture}} {
  error "ptw_slice.sdc: unknown mode $mode"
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

# test inputs
# The flow sets test_inputs_free to leave scan_en and test_mode switching,
# so that hold repair also covers the shift paths.
if {[info exists test_inputs_free] && $test_inputs_free} {
  # scan_en is static in every sign-off mode, so its setup is left out
  set_false_path -setup -from [get_ports scan_en]
  # test_mode is static in every sign-off mode, so its setup is left out
  set_false_path -setup -from [get_ports test_mode]
} else {
  switch $mode {
    func {
      # scan shift off in functional mode
      set_case_analysis 0 [get_ports scan_en]
      # macros and reset bypass in functional use
      set_case_analysis 0 [get_ports test_mode]
    }
    shift {
      # scan chains shifting data
      set_case_analysis 1 [get_ports scan_en]
      # macros held idle during test
      set_case_analysis 1 [get_ports test_mode]
    }
    capture {
      # functional paths capture
      set_case_analysis 0 [get_ports scan_en]
      # macros held idle during test
      set_case_analysis 1 [get_ports test_mode]
    }
  }
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it gets twice the cell derate;
# its setup check is lengthened and its hold check kept as it stands.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_128x64]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

if {$mode eq "func"} {
  # quad and translation ports
  # The top has no logic on these paths, so the slice sees the top's
  # budgets unchanged.
  set quad_inputs [get_ports {quad_valid quad_tag* quad_ctx* quad_base* quad_width_log2* quad_height_log2* quad_tail_level* quad_level* quad_x* quad_y*}]
  set_input_delay {*}$clk_outside -max 530 $quad_inputs
  set_input_delay {*}$clk_outside -min 0 $quad_inputs
  set_output_delay {*}$clk_outside -max 530 [get_ports quad_ready]
  set_output_delay {*}$clk_outside -min 0 [get_ports quad_ready]
  set_output_delay {*}$clk_outside -max 470 [get_ports xlat_*]
  set_output_delay {*}$clk_outside -min 0 [get_ports xlat_*]

  # miss, fill and reset links
  # These run flop to flop with the walker band, across at most 240 um of
  # buffered wire in the top (about 0.8 ps/um at SS with repeaters, 190 ps)
  # plus the top's clock-to-output and setup (about 80 ps) and margin for
  # the fill broadcast's fanout to eight slices. The top keeps 45% of the
  # period (529 ps), rounded to 530 ps, and the slice the rest.
  set link_inputs [get_ports {miss_credit fill_*}]
  set_input_delay {*}$clk_outside -max 530 $link_inputs
  set_input_delay {*}$clk_outside -min 0 $link_inputs
  # The reset's last stage is a flop in the top's link beside these pins,
  # so rst_n gets 250 ps, which leaves its gate into quad_ready, across the
  # slice to the quad edge, a share of the period.
  set_input_delay {*}$clk_outside -max 250 [get_ports rst_n]
  set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]
  set link_outputs [get_ports {miss_valid miss_ctx* miss_vpn*}]
  set_output_delay {*}$clk_outside -max 530 $link_outputs
  set_output_delay {*}$clk_outside -min 0 $link_outputs

  # register ring
  set_input_delay {*}$ring_outside -max 4000 [get_ports {ring_in_* ring_rst_n}]
  set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_* ring_rst_n}]
  set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out_*]
  set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

  # scan ports at 40% of their chain's clock
  set clk_scan_inputs {scan_en test_mode}
  set clk_scan_outputs {}
  foreach chain {0 1 2 3 4 5 6} {
    lappend clk_scan_inputs "scan_in\[$chain\]"
    lappend clk_scan_outputs "scan_out\[$chain\]"
  }
  set_input_delay {*}$clk_outside -max [expr {0.4 * $clk_period}] [get_ports $clk_scan_inputs]
  set_input_delay {*}$clk_outside -min 0 [get_ports $clk_scan_inputs]
  set_output_delay {*}$clk_outside -max [expr {0.4 * $clk_period}] [get_ports $clk_scan_outputs]
  set_output_delay {*}$clk_outside -min 0 [get_ports $clk_scan_outputs]
  set_input_delay {*}$ring_outside -max [expr {0.4 * $ring_period}] [get_ports {scan_in[7]}]
  set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[7]}]
  set_output_delay {*}$ring_outside -max [expr {0.4 * $ring_period}] [get_ports {scan_out[7]}]
  set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[7]}]
} else {
  # every port at 40% of 10 ns in the test modes
  set ring_inputs [get_ports {ring_in_* ring_rst_n scan_in[7]}]
  set ring_outputs [get_ports {ring_out_* scan_out[7]}]
  set ring_names {}
  foreach port [concat $ring_inputs $ring_outputs] {
    lappend ring_names [get_full_name $port]
  }
  set clk_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni $ring_names} {
      lappend clk_inputs $port
    }
  }
  set clk_outputs {}
  foreach port [all_outputs] {
    if {[get_full_name $port] ni $ring_names} {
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
  # rst_n comes from the top's reset flop beside the pins in every mode,
  # and its ring-side synchronizer is held to the clk-to-ring bound below
  # (1,176 ps), which 40% of the test clock would exceed on its own: it
  # keeps the functional budget of 250 ps.
  set_input_delay {*}$clk_outside -max 250 [get_ports rst_n]
}

# clock crossings
# ring_clk and clk are asynchronous. Configuration and BIST results cross
# as held data behind toggles that pass ptw_sync, so each direction is
# bounded by one clk period and has no hold check.
# ring to clk: toggles into ptw_sync and the held data behind them
set_max_delay -ignore_clock_latency 1176 -from [get_clocks ring_clk] -to [get_clocks clk]
# clk to ring: request levels and held BIST results
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk] -to [get_clocks ring_clk]
# no hold relation between the unrelated clocks, ring to clk
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# no hold relation between the unrelated clocks, clk to ring
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
