proc unit_of {pin_name} {
    set parts [split [lindex [split $pin_name /] 0] .]
    if {[llength $parts] < 2} {
        return top
    }
    return [join [lrange $parts 0 end-1] .]
}

# setup endpoints within a tenth of the period, grouped by the rtl unit that holds them
proc report_units {file count} {
    set worst [dict create]
    set failing [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -slack_max 90] {
        set slack [get_property $path_end slack]
        set unit [unit_of [get_full_name [get_property $path_end endpoint]]]
        regsub -all {\[\d+\]} $unit {[*]} unit
        dict incr failing $unit
        if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
            dict set worst $unit $slack
        }
    }
    set channel [open $file w]
    puts $channel [format "%-50s %10s %10s" unit "worst ps" endpoints]
    foreach {unit slack} [lsort -stride 2 -index 1 -real $worst] {
        puts $channel [format "%-50s %10.1f %10d" $unit $slack [dict get $failing $unit]]
    }
    close $channel
}

# the closure classes of a failing setup endpoint, by the ends of its worst path: the scan chain starts and ends
# in the functional mode, the taps, trig_out, the ring ports, the sequencer's level-advance loop, and the rest,
# the shelf of internal register paths
proc timing_class {start end} {
    if {[string match {scan_out*} $end]} { return chain_end }
    if {[string match {scan_in*} $start]} { return chain_start }
    if {[string match {tap_*} $start]} { return tap }
    if {$end eq "trig_out"} { return trig_out }
    if {[string match {ring_*} $start] || [string match {ring_*} $end]} { return ring_port }
    if {[string match {sequencer.*} $start] && [string match {sequencer.*} $end]} { return level_advance }
    return shelf
}

proc report_classes {file} {
    set classes {chain_start chain_end tap trig_out ring_port level_advance shelf}
    set failing [dict create]
    set worst [dict create]
    foreach class $classes {
        dict set failing $class 0
    }
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set start [get_full_name [get_property $path_end startpoint]]
        set end [get_full_name [get_property $path_end endpoint]]
        set class [timing_class $start $end]
        set slack [get_property $path_end slack]
        dict incr failing $class
        if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
            dict set worst $class $slack
        }
    }
    # the worst slack of each class, failing or not, from the paths that its ends select
    set sequencer_registers [get_cells -quiet {sequencer.*}]
    set selections [dict create \
        chain_start [list -from [get_ports {scan_in*}]] \
        chain_end [list -to [get_ports {scan_out*}]] \
        tap [list -from [get_ports {tap_*}]] \
        trig_out [list -to [get_ports trig_out]] \
        ring_port [list -from [get_ports {ring_in_*}]] \
        level_advance [list -from $sequencer_registers -to $sequencer_registers]]
    set channel [open $file w]
    puts $channel [format "%-16s %10s %10s %12s" class failing "worst ps" "class worst"]
    foreach class $classes {
        set slack [expr {[dict exists $worst $class] ? [format %.1f [dict get $worst $class]] : "-"}]
        set class_worst "-"
        if {[dict exists $selections $class]} {
            set paths [find_timing_paths -path_delay max {*}[dict get $selections $class]]
            if {[llength $paths]} {
                set class_worst [format %.1f [get_property [lindex $paths 0] slack]]
            }
        }
        puts $channel [format "%-16s %10d %10s %12s" $class [dict get $failing $class] $slack $class_worst]
    }
    close $channel
}

# parasitics: placement or global estimates, or extract when the caller has extracted them already
proc report_stage {name {parasitics placement}} {
    global build_dir
    set reports $build_dir/reports
    file mkdir $reports
    if {$parasitics eq "placement"} {
        estimate_parasitics -placement
    } elseif {$parasitics eq "global"} {
        estimate_parasitics -global_routing
    }
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/$name.setup.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/$name.hold.rpt
    report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/$name.endpoints.rpt
    report_units $reports/$name.units.rpt 5000
    report_classes $reports/$name.classes.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$name.drv.rpt
    report_design_area > $reports/$name.area.rpt
    set wns [worst_slack -max]
    set tns [total_negative_slack -max]
    set channel [open $reports/$name.summary w]
    puts $channel [format "worst_slack_ps %.1f" $wns]
    puts $channel [format "wns_ps %.1f" [expr {min($wns, 0)}]]
    puts $channel [format "tns_ps %.1f" $tns]
    puts $channel [format "worst_hold_slack_ps %.1f" [worst_slack -min]]
    foreach group {core_clk ring_clk} {
        set path [find_timing_paths -path_delay max -path_group $group]
        if {[llength $path]} {
            puts $channel [format "worst_slack_%s_ps %.1f" $group [get_property [lindex $path 0] slack]]
        }
    }
    puts $channel "instances [llength [[ord::get_db_block] getInsts]]"
    close $channel
    puts [format "%s: worst slack %.1f ps, tns %.1f ps, worst hold slack %.1f ps" $name $wns $tns [worst_slack -min]]
}
