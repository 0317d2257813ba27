set design $::env(DESIGN)
set mode $::env(MODE)
set corner $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
set view_name ${design}_${mode}_$corner
set row [format "%-8s %-6s %-8s" $::env(VIEW_SET) $mode $corner]
set tolerance 1.0

proc refuse {message} {
    puts "$::row FAIL  $message"
    exit 1
}

proc slack_figure {text} {
    if {$text ne "INF" && ![string is double -strict $text]} {
        refuse "slack '$text' is not a number"
    }
    return $text
}

# figures of the routed database
# a missing file, an unknown line or a figure that is not a number fails the row
if {[catch {
    set channel [open $::env(SLACK_DIR)/$view_name.txt]
    set database_ports [dict create]
    while {[gets $channel line] >= 0} {
        if {[llength $line] == 3 && [lindex $line 0] eq "worst"} {
            set database_worst([lindex $line 1]) [slack_figure [lindex $line 2]]
        } elseif {[llength $line] == 4 && [lindex $line 0] eq "port"} {
            dict set database_ports [lindex $line 1] [list [slack_figure [lindex $line 2]] [slack_figure [lindex $line 3]]]
        } else {
            error "unknown line '$line'"
        }
    }
    close $channel
    foreach check {setup hold} {
        if {![info exists database_worst($check)]} {
            error "no worst $check slack"
        }
    }
    if {![dict size $database_ports]} {
        error "no port slacks"
    }
} message]} {
    refuse "database figures: $message"
}

# the views alone with the kit's libraries of the corner
source [file join [file dirname [info script]] .. flow settings.tcl]
set corner_tags {slow SS typical TT fast FF}
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
if {[catch {
    sta::set_thread_count 4
    foreach vt $vts {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            set files [lsort [glob $library_dir/asap7sc7p5t_${group}_${vt}_[dict get $corner_tags $corner]_*.lib*]]
            foreach file $files {
                read_liberty $file
            }
        }
    }
    read_liberty $library_dir/$sram_master.lib
    read_verilog $views_dir/$design.v
    link_design $design
    read_spef $views_dir/${design}_$corner.spef
    read_sdc $views_dir/$view_name.sdc
    set view_worst(setup) [slack_figure [sta::worst_slack -max]]
    set view_worst(hold) [slack_figure [sta::worst_slack -min]]
} message]} {
    refuse "views: $message"
}

# worst slacks, then every port against its own figures
set failures 0
set figures {}
foreach check {setup hold} {
    set database $database_worst($check)
    set view $view_worst($check)
    if {$database eq "INF" || $view eq "INF"} {
        refuse "worst $check slack is infinite in the routed database or the view"
    }
    set difference [expr {abs($view - $database)}]
    if {$difference > $tolerance} {
        incr failures
    }
    append figures [format "  %s %9.3f %9.3f %7.3f" $check $database $view $difference]
}

# the clock ports carry no budget, and the two timers give them different slacks on the crossings that ignore
# clock latency, so they are left to the worst slacks above
# a port that the database leaves unconstrained, as it does a port held by case analysis, must carry no constrained
# path in the view, because the timers give such a port different slacks too
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set worst_port ""
set worst_difference 0.0
set one_sided {}
dict for {name slacks} $database_ports {
    if {$name in $clock_ports} {
        continue
    }
    set port [get_ports -quiet $name]
    if {$port eq ""} {
        if {$slacks ne {INF INF}} {
            lappend one_sided $name
        }
        continue
    }
    if {$slacks eq {INF INF}} {
        if {[llength [find_timing_paths -through $port -path_delay min_max]]} {
            lappend one_sided $name
        }
        continue
    }
    foreach database $slacks view [list [get_property $port slack_max] [get_property $port slack_min]] {
        set view [slack_figure $view]
        if {$database eq "INF" && $view eq "INF"} {
            continue
        }
        if {$database eq "INF" || $view eq "INF"} {
            lappend one_sided $name
            continue
        }
        set difference [expr {abs($view - $database)}]
        if {$difference > $worst_difference} {
            set worst_difference $difference
            set worst_port $name
        }
    }
}
if {$worst_difference > $tolerance} {
    incr failures
}
append figures [format "  ports %7.3f %s" $worst_difference $worst_port]
if {[llength $one_sided]} {
    incr failures
    append figures "  constrained on one side only: [lrange [lsort -unique $one_sided] 0 4]"
}

puts "$row [expr {$failures ? "FAIL" : "pass"}] $figures"
if {$failures} {
    exit 1
}
