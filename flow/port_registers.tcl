# port registers held beside their pins by placement regions, which both placers keep their members inside

proc pin_centre {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the registers that an input port drives, and the gates before them that drive registers alone
proc input_registers {bterm} {
    set cone {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
            lappend cone $inst
            continue
        }
        set registers {}
        set others 0
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach load [[$output getNet] getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                if {[[[$load getInst] getMaster] isSequential]} {
                    lappend registers [$load getInst]
                } else {
                    incr others
                }
            }
        }
        if {$others == 0 && [llength $registers]} {
            lappend cone $inst {*}$registers
        }
    }
    return [lsort -unique $cone]
}

proc hold_in_region {name insts x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
}

# tap registers
# each stage's tap registers stand in a strip along the south edge under its column, where its pins are
proc hold_tap_registers {} {
    global stage_count tap_bits core_margin column_width tap_strip_height
    set block [ord::get_db_block]
    set total 0
    for {set stage 0} {$stage < $stage_count} {incr stage} {
        set insts {}
        foreach {bus width} $tap_bits {
            foreach name [bus_bits $bus [expr {$stage * $width}] $width] {
                lappend insts {*}[input_registers [$block findBTerm $name]]
            }
        }
        set insts [lsort -unique $insts]
        set left [expr {$core_margin + $stage * $column_width}]
        hold_in_region tap_registers_$stage $insts $left $core_margin \
            [expr {$left + $column_width}] [expr {$core_margin + $tap_strip_height}]
        incr total [llength $insts]
    }
    puts "port registers: $total tap registers and gates held in the south strips"
}
