
# test input: the clock of one SRAM in slice 3 arrives 400 ps late
set late_sink [get_pins u_slice3/u_lookup.u_bank0_way0.u_ram/clk]
set late_driver [get_pins -of_objects [get_nets -of_objects $late_sink] -filter "direction == output"]
set_assigned_delay -net -from $late_driver -to $late_sink 400
