# spare-cell islands
# islands of unused cells in the base layers, so that a functional fix after the masks are made changes metal only.
# They are created after the first global placement, before the chains are stitched and the trees are built:
# every input is tied through a tie cell of the island's own, every gate output is left unloaded, places are
# legalized here and fixed, and gates and ties are held by dont_touch. Spare flops are scan flops on a clock branch
# of their island's stages, with their data tied and their scan enable on scan_en, so that stitching puts them on
# the chains and the tree builder takes them as sinks. The grid and the mix are derived in the specification,
# section Spare cells.

proc spare_um {value} {
    return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# the free spans of the sram band, west to east: the channels beside and between the sram pairs, less every
# keep-out that reaches into the band
proc spare_channels {band_bottom} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set probe [expr {$band_bottom + [spare_um 1.0]}]
    set spans {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box yMin] <= $probe && [$box yMax] > $probe} {
            lappend spans [list [$box xMin] [$box xMax]]
        }
    }
    set free {}
    set x [$core xMin]
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span left right
        if {$left > $x} {
            lappend free [list $x $left]
        }
        set x [expr {max($x, $right)}]
    }
    if {$x < [$core xMax]} {
        lappend free [list $x [$core xMax]]
    }
    return $free
}

# island sites: name, centre x and y (dbu), the stages whose gated branches its flops take, and whether it holds
# the lvt buffers (beside the tap strips and beside the sequencer) and the ring tree's flops (beside the ring node)
proc spare_island_sites {} {
    global stage_count sram_master spare_tap_clearance spare_channel_islands
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set band_bottom [$core yMax]
    foreach blockage [$block getBlockages] {
        set band_bottom [expr {min($band_bottom, [[$blockage getBBox] yMin])}]
    }
    set column_width [expr {([$core xMax] - [$core xMin]) / double($stage_count)}]
    set sites {}

    # the south band: two rows of one island a stage column, the first on the tap strip's upper edge
    set south_bottom [expr {[$core yMin] + [spare_um $spare_tap_clearance]}]
    set rows [list $south_bottom [expr {$south_bottom + 2 * ($band_bottom - $south_bottom) / 3}]]
    for {set stage 0} {$stage < $stage_count} {incr stage} {
        set x [expr {round([$core xMin] + ($stage + 0.5) * $column_width)}]
        foreach y $rows row {a b} {
            lappend sites [list s${stage}$row $x $y [list $stage] [expr {$row eq "a"}] 0]
        }
    }

    # the channels: three islands each, spaced evenly over the band's height; the channel at the centre holds
    # the sequencer, the access engine and, at its north end, the ring node
    set channels [spare_channels $band_bottom]
    set centre [expr {([$core xMin] + [$core xMax]) / 2}]
    set height [expr {[$core yMax] - $band_bottom}]
    foreach channel $channels {
        lassign $channel left right
        set x [expr {($left + $right) / 2}]
        set stages {}
        for {set stage 0} {$stage < $stage_count} {incr stage} {
            set column_left [expr {[$core xMin] + $stage * $column_width}]
            if {$column_left < $right && $column_left + $column_width > $left} {
                lappend stages $stage
            }
        }
        set at_centre [expr {$left < $centre && $right > $centre}]
        for {set i 0} {$i < $spare_channel_islands} {incr i} {
            set y [expr {round($band_bottom + ($i + 0.5) * $height / $spare_channel_islands)}]
            set ring [expr {$at_centre && $i == $spare_channel_islands - 1}]
            lappend sites [list c[join $stages ""]_$i $x $y $stages $at_centre $ring]
        }
    }
    return $sites
}

# the clock nets that spare flops take: the free core tree, each stage's two gated branches and the ring tree
proc spare_clock_branches {} {
    set block [ord::get_db_block]
    set branches [dict create core [[$block findBTerm core_clk] getNet] ring [[$block findBTerm ring_clk] getNet]]
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        if {![regexp {gen_stage\\?\[(\d+)\\?\]\.stage\..*(entry|pipeline)_gate} [$inst getName] -> stage branch]} {
            error "spares: clock gate [$inst getName] belongs to no stage branch"
        }
        dict set branches s${stage}_$branch [[$inst findITerm GCLK] getNet]
    }
    return $branches
}

# the rows of the core, by their lower edge
proc spare_rows {} {
    set rows [dict create]
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        dict set rows [$box yMin] [list [$row getOrient] [$box xMin] [$box xMax] [$box yMax]]
    }
    return $rows
}

# fixed cells and keep-outs, left right bottom top, which no spare may overlap
proc spare_obstacles {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
    return $boxes
}

# the island's cells in rows from its lower left corner, left to right, each on a free stretch of its row
proc spare_pack {masters x y rows obstacles_name} {
    upvar $obstacles_name obstacles
    global spare_island_width
    set width [spare_um $spare_island_width]
    set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set row_bottoms [lsort -integer [dict keys $rows]]

    # the row whose lower edge lies nearest the island's
    set row_index 0
    foreach bottom $row_bottoms {
        if {$bottom <= $y} {
            incr row_index
        }
    }
    set row_index [expr {max(0, $row_index - 1)}]
    set places {}
    set cursor ""
    foreach master $masters {
        set cell_width [$master getWidth]
        while 1 {
            if {$row_index >= [llength $row_bottoms]} {
                error "spares: no room for an island at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
            }
            set bottom [lindex $row_bottoms $row_index]
            lassign [dict get $rows $bottom] orient row_left row_right
            set left [expr {$row_left + (($x - $width / 2 - $row_left) / $site_width) * $site_width}]
            if {$cursor eq ""} {
                set cursor $left
            }
            set placed 0
            while {$cursor + $cell_width <= min($left + $width, $row_right)} {
                if {[box_clear $obstacles $cursor [expr {$cursor + $cell_width}] $bottom [expr {$bottom + $row_height}]]} {
                    set placed 1
                    break
                }
                incr cursor $site_width
            }
            if {$placed} {
                break
            }
            incr row_index
            set cursor ""
        }
        lappend places [list $cursor $bottom $orient]
        lappend obstacles [list $cursor [expr {$cursor + $cell_width}] $bottom [expr {$bottom + $row_height}]]
        incr cursor $cell_width
    }
    return $places
}

proc spare_input_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc create_spare_islands {} {
    global spare_gates spare_buffers spare_flop spare_ring_flops spare_tie spare_tie_fanout
    set block [ord::get_db_block]
    set db [ord::get_db]
    set branches [spare_clock_branches]
    set scan_enable [$block findNet scan_en]
    set rows [spare_rows]
    set obstacles [spare_obstacles]
    set totals [dict create]
    set flop_count 0
    set island_count 0

    foreach site [spare_island_sites] {
        lassign $site island x y stages buffers ring
        set prefix spare_$island

        # the island's cells: flops first, since they are the widest, then the gates
        set cells {}
        foreach stage $stages {
            foreach branch {entry pipeline} {
                lappend cells ff_s${stage}_$branch $spare_flop s${stage}_$branch
            }
        }
        lappend cells ff_core $spare_flop core
        if {$ring} {
            for {set i 0} {$i < $spare_ring_flops} {incr i} {
                lappend cells ff_ring$i $spare_flop ring
            }
        }
        set gate_kinds $spare_gates
        if {$buffers} {
            lappend gate_kinds {*}$spare_buffers
        }
        foreach {kind master count} $gate_kinds {
            for {set i 0} {$i < $count} {incr i} {
                lappend cells $kind$i $master ""
            }
        }

        # one tie for each run of inputs up to the fanout bound, among the cells that it ties
        set inputs 0
        foreach {name master_name branch} $cells {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spares: no master $master_name"
            }
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" &&
                        [$mterm getName] ni {CLK SE SI}} {
                    incr inputs
                }
            }
        }
        set ties [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
        set ordered {}
        set cell_count [expr {[llength $cells] / 3}]
        set placed_ties 0
        set index 0
        foreach {name master_name branch} $cells {
            if {$placed_ties < $ties && $index >= $placed_ties * $cell_count / $ties} {
                lappend ordered tie$placed_ties $spare_tie ""
                incr placed_ties
            }
            lappend ordered $name $master_name $branch
            incr index
        }

        set masters {}
        foreach {name master_name branch} $ordered {
            lappend masters [$db findMaster $master_name]
        }
        set places [spare_pack $masters $x $y $rows obstacles]

        set tie_nets {}
        set tie_loads {}
        set insts {}
        foreach {name master_name branch} $ordered place $places master $masters {
            set inst [odb::dbInst_create $block $master ${prefix}_$name]
            lassign $place px py orient
            $inst setOrient $orient
            $inst setLocation $px $py
            $inst setPlacementStatus LOCKED
            if {[string match tie* $name]} {
                set net [odb::dbNet_create $block ${prefix}_${name}_lo]
                [$inst findITerm L] connect $net
                lappend tie_nets $net
                lappend tie_loads 0
            }
            lappend insts [list $inst $branch]
            dict incr totals [expr {$branch eq "" ? [$master getName] : "[$master getName] [regsub {^s\d+_} $branch {}]"}]
        }

        # inputs onto the ties in turn, each tie up to its bound; flops take their clock branch and scan enable
        set tie_index 0
        foreach entry $insts {
            lassign $entry inst branch
            if {[string match *_tie* [$inst getName]]} {
                $inst setDoNotTouch 1
                continue
            }
            foreach iterm [spare_input_pins $inst] {
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "CLK"} {
                    $iterm connect [dict get $branches $branch]
                } elseif {$pin eq "SE"} {
                    $iterm connect $scan_enable
                } elseif {$pin ne "SI"} {
                    while {[lindex $tie_loads $tie_index] >= $spare_tie_fanout} {
                        incr tie_index
                    }
                    $iterm connect [lindex $tie_nets $tie_index]
                    lset tie_loads $tie_index [expr {[lindex $tie_loads $tie_index] + 1}]
                }
            }
            if {$branch eq ""} {
                $inst setDoNotTouch 1
            } else {
                # the output net that stitching carries on to the next register's scan input
                [$inst findITerm QN] connect [odb::dbNet_create $block [$inst getName]_qn]
                incr flop_count
            }
        }
        foreach net $tie_nets {
            $net setDoNotTouch 1
        }
        incr island_count
    }
    global_connect
    puts "spares: $island_count islands, $flop_count spare flops"
    dict for {kind count} $totals {
        puts "spares: $count $kind"
    }
}
