proc scan_twin_of {master} {
    global scan_twins
    foreach {plain scan} $scan_twins {
        if {[regexp "^${plain}_(ASAP7_75t_.)\$" [$master getName] -> library_suffix]} {
            return [[ord::get_db] findMaster ${scan}_$library_suffix]
        }
    }
    return ""
}

proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set scan_enable [$block findNet scan_en]
    set count 0
    foreach inst [$block getInsts] {
        set scan_master [scan_twin_of [$inst getMaster]]
        if {$scan_master eq ""} {
            continue
        }
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $connections {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SE] connect $scan_enable
        incr count
    }
    puts "scan: $count flops swapped to scan flops"
}

# registers reached from a clock port through buffers, inverters and clock gates
proc clock_domain_flops {port} {
    set block [ord::get_db_block]
    set flops {}
    set pending [list [[$block findBTerm $port] getNet]]
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* [$master getName]] && $pin eq "CLK"} {
                lappend flops $inst
            } elseif {[regexp {^(ICG|BUF|INV|CKINV)} [$master getName]] && $pin in {CLK A}} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $flops
}

# a register whose data comes from another domain or from a port, through buffers and inverters at most,
# is a synchronizer's first stage
proc first_sync_stage {inst domain_of} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set name [$driver getName]
        if {[dict exists $domain_of $name]} {
            return [expr {[dict get $domain_of $name] ne [dict get $domain_of [$inst getName]]}]
        }
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc inst_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# down the west half of a slice and back up its east half, so that both ends are at the north edge
proc chain_order {flops} {
    set located {}
    foreach inst $flops {
        lappend located [concat [list $inst] [inst_location $inst]]
    }
    set by_x [lsort -integer -index 1 $located]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -integer -index 2 [lrange $by_x $half end]]
    set order {}
    foreach entry [concat $west $east] {
        lappend order [lindex $entry 0]
    }
    return $order
}

proc connect_chain {chain flops domain_of} {
    set block [ord::get_db_block]

    # a chain must not end on a synchronizer's first stage
    set last [expr {[llength $flops] - 1}]
    for {set i $last} {$i > 0 && [first_sync_stage [lindex $flops $i] $domain_of]} {incr i -1} {}
    if {$i != $last} {
        set tail [lindex $flops end]
        set flops [lreplace $flops end end [lindex $flops $i]]
        set flops [lreplace $flops $i $i $tail]
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$tie_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tie_net
        }
    }
    $scan_out connect $previous
    return [lindex $flops end]
}

proc stitch_scan_chains {} {
    global core_chains ring_chain
    set block [ord::get_db_block]
    set core_flops [clock_domain_flops core_clk]
    set ring_flops [clock_domain_flops ring_clk]
    set domain_of [dict create]
    foreach inst $core_flops {
        dict set domain_of [$inst getName] core
    }
    foreach inst $ring_flops {
        dict set domain_of [$inst getName] ring
    }
    set all_scan 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr all_scan
        }
    }
    if {[dict size $domain_of] != $all_scan} {
        error "scan: [dict size $domain_of] of $all_scan scan flops traced to a clock port"
    }

    # chain ends
    # where the level asks for it, each chain starts and ends on the free register nearest its scan port, held
    # beside the port, and the slices share out the rest
    set ends [dict create]
    if {[info exists ::scan_end_box]} {
        set taken [dict create]
        for {set chain 0} {$chain <= $ring_chain} {incr chain} {
            set flops [expr {$chain == $ring_chain ? $ring_flops : $core_flops}]
            set first [nearest_free_flop $flops "scan_in\[$chain\]" $taken {}]
            dict set taken [$first getName] 1
            set last [nearest_free_flop $flops "scan_out\[$chain\]" $taken $domain_of]
            dict set taken [$last getName] 1
            dict set ends $chain [list $first $last]
        }
        set core_flops [free_flops $core_flops $taken]
        set ring_flops [free_flops $ring_flops $taken]
    }

    # core chains by slices from west to east
    set located {}
    foreach inst $core_flops {
        lappend located [list $inst [lindex [inst_location $inst] 0]]
    }
    set located [lsort -integer -index 1 $located]
    set count [expr {[llength $located] + ([dict size $ends] ? 2 * $core_chains : 0)}]
    set start 0
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set length [expr {$count / $core_chains + ($chain < $count % $core_chains)}]
        set body_length [expr {[dict exists $ends $chain] ? $length - 2 : $length}]
        set slice {}
        foreach entry [lrange $located $start [expr {$start + $body_length - 1}]] {
            lappend slice [lindex $entry 0]
        }
        set start [expr {$start + $body_length}]
        connect_chain $chain [with_ends $chain [chain_order $slice] $ends] $domain_of
        puts "scan: chain $chain holds $length core flops"
    }
    set ring_order [with_ends $ring_chain [chain_order $ring_flops] $ends]
    connect_chain $ring_chain $ring_order $domain_of
    puts "scan: chain $ring_chain holds [llength $ring_order] ring flops"
    if {[dict size $ends]} {
        hold_chain_ends $ends
    }
}

proc free_flops {flops taken} {
    set free {}
    foreach inst $flops {
        if {![dict exists $taken [$inst getName]]} {
            lappend free $inst
        }
    }
    return $free
}

proc with_ends {chain order ends} {
    if {![dict exists $ends $chain]} {
        return $order
    }
    lassign [dict get $ends $chain] first last
    return [concat [list $first] $order [list $last]]
}

# the free register nearest a port, never a synchronizer's first stage where it ends a chain
proc nearest_free_flop {flops port taken domain_of} {
    lassign [pin_centre [[ord::get_db_block] findBTerm $port]] x y
    set best ""
    foreach inst $flops {
        if {[dict exists $taken [$inst getName]]} {
            continue
        }
        if {[dict size $domain_of] && [first_sync_stage $inst $domain_of]} {
            continue
        }
        lassign [inst_location $inst] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

proc box_clear {obstacles left right bottom top} {
    foreach box $obstacles {
        lassign $box box_left box_right box_bottom box_top
        if {$box_left < $right && $box_right > $left && $box_bottom < $top && $box_top > $bottom} {
            return 0
        }
    }
    return 1
}

proc box_span {box} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box yMax] / double($dbu)}]]
}

# each end register in a box under its port on the north edge
proc hold_chain_ends {ends} {
    global scan_end_box
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign $scan_end_box width height
    set top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
    set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
    set core_right [expr {[[$block getCoreArea] xMax] / double($dbu)}]

    # the srams and their keep-outs reach the north edge, so a box over one moves aside, and the boxes
    # already given out count as obstacles too
    set obstacles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend obstacles [box_span [$inst getBBox]]
        }
    }
    foreach blockage [$block getBlockages] {
        lappend obstacles [box_span [$blockage getBBox]]
    }

    set moved {}
    set offsets {}
    dict for {chain pair} $ends {
        foreach inst $pair port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
            set x [expr {[lindex [pin_centre [$block findBTerm $port]] 0] / double($dbu)}]

            # the nearest clear place in the top rows, counting a row lower as far as a step aside
            set best ""
            for {set level 0} {$level < 8} {incr level} {
                set box_top [expr {$top - $level * $height}]
                for {set step 0} {$step < 400} {incr step} {
                    set found ""
                    foreach left [list [expr {$x - $width / 2 - $step * 0.216}] [expr {$x - $width / 2 + $step * 0.216}]] {
                        if {$left >= $core_left && $left + $width <= $core_right && \
                                [box_clear $obstacles $left [expr {$left + $width}] [expr {$box_top - $height}] $box_top]} {
                            set found $left
                            break
                        }
                    }
                    if {$found ne ""} {
                        break
                    }
                }
                if {$found eq ""} {
                    continue
                }
                set cost [expr {abs($found + $width / 2 - $x) + $level * $height}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $found $box_top]
                }
            }
            lassign $best cost left box_top
            lassign [inst_location $inst] inst_x inst_y
            lappend moved [expr {abs($inst_x / double($dbu) - $x) + abs($top - $inst_y / double($dbu))}]
            lappend offsets [expr {abs($left + $width / 2 - $x) + $top - $box_top}]
            lappend obstacles [list $left [expr {$left + $width}] [expr {$box_top - $height}] $box_top]
            hold_in_region [string map {[ _ ] {}} $port] [list $inst] $left [expr {$box_top - $height}] \
                [expr {$left + $width}] $box_top
        }
    }
    puts [format "scan: chain ends held beside their ports, %.1f um from them at most before, boxes %.1f um away at most" \
        [tcl::mathfunc::max {*}$moved] [tcl::mathfunc::max {*}$offsets]]
}
