source [file join [file dirname [info script]] setup.tcl]
load_stage 3_3_global
bar_cells

# port buffers
# every port meets a buffer, so that its drive and load do not depend on the logic behind it
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# scan_en is held by case analysis, which buffer_ports passes by
insert_buffer -net scan_en -buffer_cell BUFx2_ASAP7_75t_R

# timing repair would merge some port buffers into the gates behind them, so they are kept
set port_buffers {}
foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend port_buffers [[$iterm getInst] getName]
        }
    }
}
set_dont_touch [get_cells $port_buffers]
puts "port buffers kept: [llength $port_buffers]"

# design rules
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_design
save_stage 3_4_repair

detailed_placement
optimize_mirroring
check_placement -verbose
save_stage 3_5_place

source $flow_dir/report.tcl
report_stage 3_5_place
