set corners [list $::env(CORNER)]
source [file join [file dirname [info script]] ../../flow/setup.tcl]
set_thread_count 4
read_db $build_dir/5_3_fill.odb
source $platform/setRC.tcl
read_stage_parasitics 5_3_fill
read_constraints_on_tree
source $flow_dir/report.tcl
set class $::env(CLASS)

# the worst path of a closure class, selected by its ends as the class report does; the shelf is the worst
# register path of the core clock that no other class takes
proc class_paths {class args} {
    switch $class {
        tap {
            return [find_timing_paths -path_delay max -from [get_ports {tap_*}] {*}$args]
        }
        chain_end {
            return [find_timing_paths -path_delay max -to [get_ports {scan_out*}] {*}$args]
        }
        level_advance {
            set registers [get_cells {sequencer.*}]
            return [find_timing_paths -path_delay max -from $registers -to $registers {*}$args]
        }
        shelf {
            set registers [all_registers -clock core_clk]
            foreach path [find_timing_paths -path_delay max -from $registers -to $registers {*}$args \
                    -group_path_count 200 -endpoint_path_count 1] {
                set start [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
                set end [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
                if {[timing_class $start $end] eq "shelf"} {
                    return [list $path]
                }
            }
        }
    }
    error "no path of class $class"
}

proc slack_ps {paths} {
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

# a cell's centre in um
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

if {$::env(ACTION) eq "patch"} {
    # free spare inverters, as the metal-only stage finds them
    set block [ord::get_db_block]
    set inverters {}
    foreach inst [$block getInsts] {
        if {[regexp {^spare_[a-z0-9]+(_[0-9]+)?_inv[0-9]+$} [$inst getName]] &&
                [[$inst findITerm Y] getNet] eq "NULL"} {
            lappend inverters [centre $inst]
        }
    }

    # the load pin of the path nearest a spare inverter
    set path [lindex [class_paths $class] 0]
    set best ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} {
            continue
        }
        lassign [centre [$block findInst [get_full_name [get_cells -of_objects $pin]]]] x y
        foreach inverter $inverters {
            set distance [expr {abs($x - [lindex $inverter 0]) + abs($y - [lindex $inverter 1])}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]]]
            }
        }
    }
    lassign $best distance load net
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set channel [open $::env(PATCH) w]
    puts $channel [format "# %s: %s to %s, %s ps, load %.1f um from a spare inverter" $class $start $end \
        [slack_ps [list $path]] $distance]
    puts $channel [list insert_inverter_pair $net $load nearest]
    close $channel
    set channel [open $::env(PATH_FILE) w]
    puts $channel [list $start $load $end]
    close $channel
    puts "cost path: $class $start $load $end [format %.1f $distance]"
} else {
    # the same path through the patched load, and the class's worst path
    set channel [open $::env(PATH_FILE)]
    lassign [read $channel] start load end
    close $channel
    set ends {}
    foreach name [list $start $end] option {-from -to} {
        set port [get_ports -quiet $name]
        lappend ends $option [expr {[llength $port] ? $port : [get_pins $name]}]
    }
    set path [find_timing_paths -path_delay max {*}$ends -through [get_pins $load]]
    puts "cost slack: $class $::env(CORNER) path [slack_ps $path] class [slack_ps [class_paths $class]]"
}
