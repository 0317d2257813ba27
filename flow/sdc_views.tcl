set mode $::env(MODE)
set corner $::env(CORNER)
set corners [list $corner]
source [file join [file dirname [info script]] setup.tcl]
set_thread_count 4
set views_dir $::env(VIEWS_DIR)

# the routed layout as DEF in OpenSTA, the timer that reads the views, because the flow's timer gives some
# compound cells (AO32 among them) up to 10% more delay than OpenSTA on the same tables
read_def $build_dir/$::env(STAGE).def
source $platform/setRC.tcl
read_stage_parasitics $::env(STAGE)
set design [[ord::get_db_block] getName]
set view_name ${design}_${mode}_$corner

# the mode's constraints as the flow reads them on the routed tree
set sdc $::env(SDC_[string toupper $mode])
set ::clock_tree_built 1
read_sdc $sdc

# the constraint files with each file of their own folder put in place of its source line
proc constraint_lines {path} {
    set channel [open $path]
    set lines [split [string trimright [read $channel]] \n]
    close $channel
    set result {}
    foreach line $lines {
        if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> name]} {
            lappend result {*}[constraint_lines [file join [file dirname $path] $name]]
        } else {
            lappend result $line
        }
    }
    return $result
}
set lines [constraint_lines $sdc]

# the level's core period becomes a figure, and the check that it is set goes
set core_period $::env(CORE_PERIOD)
set level_lines {}
set in_check 0
foreach line $lines {
    if {[regexp {^if \{!\[info exists ::env\(CORE_PERIOD\)\]\} \{$} $line]} {
        set in_check 1
    } elseif {$in_check} {
        set in_check [expr {$line ne "\}"}]
    } elseif {[regexp {^set core_period } $line]} {
        continue
    } else {
        lappend level_lines [string map [list {$::env(CORE_PERIOD)} $core_period {$core_period} $core_period] $line]
    }
}
set lines $level_lines

# clock arrival at each budget's reference pin
# read_sdc leaves the constraints' variables global, so the reference pin that the sign-off command's arrival
# script chose is read back from them rather than chosen again
set arrivals [dict create]
foreach line $lines {
    if {![regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
        continue
    }
    set words [set ::$variable]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "$variable has no reference pin: $words"
    }
    set pin_name [get_full_name [lindex $words $at+1]]
    with_output_to_variable text [list report_arrival -digits 6 $pin_name]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at $pin_name: $text"
    }
    dict set arrivals $variable [dict create clock $clock pin $pin_name early $early late $late]
    puts [format "%s %s: %s at %.3f ps early, %.3f ps late" $view_name $clock $pin_name $early $late]
}
if {![dict size $arrivals]} {
    error "$sdc sets no budget against the clock arrival"
}

# credit of the clock path that an output port's register shares with the reference register, as the timer's own
# report gives it; OpenSTA takes none on an output budget with a reference pin, so the figure is 0 there
proc shared_clock_credit {port side} {
    with_output_to_variable text [list report_checks -to $port -path_delay $side -format full_clock_expanded -digits 6]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism$} $text -> credit]} {
        error "no clock reconvergence figure on the $side path to [get_full_name $port]"
    }
    return $credit
}

# the view
# the arrival script's source line becomes the propagation that the script sets on a built tree, with the arrivals
# as a comment, and the branch for the timing views and its comment are left out, so the clock ports keep their driver
set view {}
set skip_comment 0
set in_branch 0
foreach line $lines {
    if {[string match "#*" $line]} {
        if {[string match "*::timing_view*" $line]} {
            set skip_comment 1
        }
        if {!$skip_comment} {
            lappend view $line
        }
        continue
    }
    set skip_comment 0
    if {[regexp {^if \{.*::timing_view.*\{$} $line]} {
        set in_branch 1
    } elseif {$in_branch && $line eq "\}"} {
        set in_branch 0
    } elseif {$in_branch} {
        lappend view [string trimleft $line]
    } elseif {[regexp {^source /\S+$} $line]} {
        lappend view "# the clocks are propagated through the unit's own trees" "set_propagated_clock \[all_clocks\]"
        dict for {variable arrival} $arrivals {
            lappend view [format "# %s reaches %s, the register nearest the mean arrival at the %s corner, at %.3f ps early and %.3f ps late" \
                [dict get $arrival clock] [dict get $arrival pin] $corner [dict get $arrival early] [dict get $arrival late]]
        }
        lappend view "# each input figure is the budget plus the late arrival for -max and the early arrival for -min" \
            "# each output figure is the budget less the late arrival for -max and the early arrival for -min, as OpenSTA reads" \
            "# an output budget against a reference pin"
    } elseif {[regexp {^set \w+ \[at_mean_arrival \w+\]$} $line]} {
        continue
    } elseif {[regexp {^set_input_delay \{\*\}\$(\w+) -(max|min) (\S+) (.+)$} $line -> variable side budget objects]} {
        set arrival [dict get $arrivals $variable]
        set figure [expr {$budget + [dict get $arrival [expr {$side eq "max" ? "late" : "early"}]]}]
        lappend view [format "set_input_delay -clock %s -%s %.3f %s" [dict get $arrival clock] $side $figure $objects]
    } elseif {[regexp {^set_output_delay \{\*\}\$(\w+) -(max|min) (\S+) (.+)$} $line -> variable side budget objects]} {
        set arrival [dict get $arrivals $variable]
        set base [dict get $arrival [expr {$side eq "max" ? "late" : "early"}]]
        set groups [dict create]
        foreach port [uplevel #0 [list subst $objects]] {
            set figure [format %.3f [expr {$budget - $base - [shared_clock_credit $port $side]}]]
            dict lappend groups $figure [get_full_name $port]
        }
        dict for {figure names} $groups {
            lappend view [format "set_output_delay -clock %s -%s %s \[get_ports {%s}\]" [dict get $arrival clock] $side $figure [join [lsort -dictionary $names]]]
        }
    } elseif {[regexp {\{\*\}|at_mean_arrival} $line]} {
        error "no rule for '$line'"
    } else {
        lappend view $line
    }
}

# port lists that the figures no longer use
set text [join $view \n]
set view [lmap line $view {
    if {[regexp {^set (\w+) \[get_ports } $line -> name] && [string first "\$$name" $text] < 0} {
        continue
    }
    set line
}]

# the view must read alone
set text [join $view \n]\n
foreach word {source at_mean_arrival timing_view "info script" "\{*\}" /opt/ constraints/ ::env core_period} {
    if {[string first $word $text] >= 0} {
        error "$view_name still holds '$word'"
    }
}
set channel [open $views_dir/$view_name.sdc w]
puts -nonewline $channel $text
close $channel

# the database's figures for the check of the view
set channel [open $::env(SLACK_DIR)/$view_name.txt w]
puts $channel [list worst setup [sta::worst_slack -max]]
puts $channel [list worst hold [sta::worst_slack -min]]
foreach port [get_ports *] {
    puts $channel [list port [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
}
close $channel
puts [format "%s: worst setup %.3f ps, worst hold %.3f ps in the routed database" $view_name [sta::worst_slack -max] [sta::worst_slack -min]]
