set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
load_stage 4_2_repair
bar_cells
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_constraints_on_tree

# global route
# without -allow_congestion an overflow stops the run here
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
file mkdir $build_dir/reports
global_route -congestion_report_file $build_dir/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
read_constraints_on_tree

# repair on routed estimates, hold in both modes
# a miss far beyond what sizing can take stops the run, so that its cause is found at this stage
set worst [worst_slack -max]
puts [format "global route: worst setup slack %.1f ps, worst hold slack %.1f ps" $worst [worst_slack -min]]
if {$worst < $global_route_worst_slack} {
    error "setup misses by [format %.1f $worst] ps after global route"
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
unset_case_analysis [get_ports scan_en]
read_sdc $::env(SDC_SHIFT)
repair_design
repair_timing -hold -hold_margin $hold_margin
read_constraints_on_tree
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
save_stage 5_1_grt

source $flow_dir/report.tcl
report_stage 5_1_grt global
