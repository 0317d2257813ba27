set_clock_uncertainty -setup 30 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM has a typical view only, so it takes twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# drivers and loads
# the timing views are written with ::timing_view set to 1, which leaves the
# clock ports undriven so that no arc of the views includes a driver's delay
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_clk ring_clk}]
}
set_load 10 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set ring_arrival [at_mean_arrival ring_clk]

# taps and trigger-out
set_input_delay {*}$core_arrival -max 455 [get_ports tap_*]
set_input_delay {*}$core_arrival -min 50 [get_ports tap_*]
set_output_delay {*}$core_arrival -max 410 [get_ports trig_out]
set_output_delay {*}$core_arrival -min 0 [get_ports trig_out]

# ring
set_input_delay {*}$ring_arrival -max 1600 [get_ports ring_in_*]
set_input_delay {*}$ring_arrival -min 50 [get_ports ring_in_*]
set_output_delay {*}$ring_arrival -max 1600 [get_ports ring_out_*]
set_output_delay {*}$ring_arrival -min 0 [get_ports ring_out_*]

# scan chains
# chains 0 to 14 hold the core registers and chain 15 the ring registers
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set ring_scan_in [get_ports {scan_in[15]}]
set ring_scan_out [get_ports {scan_out[15]}]

# resets
# the reset pins are asynchronous and each feeds only its own two-flop
# synchronizer, so they carry no input delay and are bounded to one core
# period of the level (CORE_PERIOD, in ps, which the functional mode's clock
# takes too)
if {![info exists ::env(CORE_PERIOD)]} {
    error "CORE_PERIOD is not set: the level gives the core period in ps"
}
set core_period $::env(CORE_PERIOD)
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]

# crossings
# every register path between the two asynchronous clocks ends at a
# synchronizer or a handshake register, so it is bounded to one core period
# without clock latency and has no hold check (from registers rather than
# clocks, so that scan_en keeps its own budget into the ring registers)
set_max_delay $core_period -ignore_clock_latency -from [all_registers -clock core_clk] -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from [all_registers -clock ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [all_registers -clock core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [all_registers -clock ring_clk] -to [get_clocks core_clk]
