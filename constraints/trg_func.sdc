# the core period is the level's, in ps: 909 for trg and trg_eco, 714 for the speed grade trg_fast
if {![info exists ::env(CORE_PERIOD)]} {
    error "CORE_PERIOD is not set: the level gives the core period in ps"
}
create_clock -name core_clk -period $::env(CORE_PERIOD) [get_ports core_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

# scan_en is low in functional operation, so the scan muxes and the clock
# gates' test enables are timed in the shift mode instead
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] trg_common.sdc]

# scan chains at the tap budget
set_input_delay {*}$core_arrival -max 455 $core_scan_in
set_input_delay {*}$core_arrival -min 50 $core_scan_in
set_output_delay {*}$core_arrival -max 410 $core_scan_out
set_output_delay {*}$core_arrival -min 0 $core_scan_out
set_input_delay {*}$ring_arrival -max 455 $ring_scan_in
set_input_delay {*}$ring_arrival -min 50 $ring_scan_in
set_output_delay {*}$ring_arrival -max 410 $ring_scan_out
set_output_delay {*}$ring_arrival -min 0 $ring_scan_out
