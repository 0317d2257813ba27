source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/port_registers.tcl
source $flow_dir/spares.tcl
load_stage 2_floorplan
bar_cells

# first placement, for the chain order
global_placement -density $place_density -pad_left 1 -pad_right 1
save_stage 3_1_global

# spare-cell islands, fixed in place, with their flops among the registers that the chains take
create_spare_islands

stitch_scan_chains
save_stage 3_2_scan

# placement with the chains in
global_placement -density $place_density -pad_left 1 -pad_right 1 -timing_driven -routability_driven
save_stage 3_3_global
