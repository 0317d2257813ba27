set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
load_stage 3_5_place
bar_cells
set block [ord::get_db_block]

# sram clock pins off the tree
# the builder would give the srams a macro tree of their own, clocked far from their entry registers, so
# their pins are left out and hung on the register tree afterwards
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        set pin [$inst findITerm clk]
        lappend sram_clock_pins $pin [$pin getNet]
        $pin disconnect
    }
}

# trees
# one call builds a separate tree for each clock, since two calls would need -clk_nets, which leaves the gated
# branches of the core tree unbalanced against its free registers
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_skew $clock_max_skew

# sram clock pins onto the tree
# each pin joins the leaf of its gated branch whose driver lies nearest to it
proc leaf_nets {net} {
    set leaves {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend leaves {*}[leaf_nets [$output getNet]]
                }
            }
        } else {
            incr registers
        }
    }
    if {$registers > 0} {
        lappend leaves $net
    }
    return $leaves
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

foreach {pin branch} $sram_clock_pins {
    set pin_box [$pin getBBox]
    set best ""
    foreach leaf [leaf_nets $branch] {
        set driver_box [[driver_of $leaf] getBBox]
        set distance [expr {abs([$driver_box xMin] - [$pin_box xMin]) + abs([$driver_box yMin] - [$pin_box yMin])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    $pin connect $best
    puts [format "sram clock: %s on %s, %.1f um from its driver" [[$pin getInst] getName] [$best getName] \
        [expr {$best_distance / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}
save_stage 4_1_cts

# port budgets from the built tree
estimate_parasitics -placement
read_constraints_on_tree
report_clock_skew

# setup, then hold at both corners
# the margin covers the difference to extracted wires, and the sram inputs take their 50 ps from the macro's view
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# scan shift
# scan_in has no minimum input delay in shift, so the first register of each chain is repaired for hold there,
# and the scan enable, which func holds at 0, is repaired for slew there too
unset_case_analysis [get_ports scan_en]
read_sdc $::env(SDC_SHIFT)
repair_design

# a level may build the shift hold delay from buffers of another threshold voltage, whose delay at the slow
# corner is a smaller multiple of that at the fast one, so that the chain starts keep their functional window
if {[info exists shift_hold_buffers]} {
    set other_buffers {}
    foreach cell [get_lib_cells {*/BUF*}] {
        if {![string match $shift_hold_buffers [get_name $cell]]} {
            lappend other_buffers $cell
        }
    }
    set_dont_use $other_buffers
}
set before_shift [dict create]
foreach inst [$block getInsts] {
    dict set before_shift [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin
if {[info exists shift_hold_buffers]} {
    unset_dont_use $other_buffers
    bar_cells
}

# the shift hold buffers stay as placed, since setup repair in the functional mode would trade their threshold
# voltage for leakage down to its margin and give back the window that they were chosen to keep
set shift_buffers {}
foreach inst [$block getInsts] {
    if {![dict exists $before_shift [$inst getName]]} {
        lappend shift_buffers [$inst getName]
    }
}
if {[llength $shift_buffers]} {
    set_dont_touch [get_cells $shift_buffers]
}
puts "shift hold buffers kept: [llength $shift_buffers]"
read_constraints_on_tree

# hold repair can take setup slack that it does not see, so the functional mode's setup is repaired once more,
# keeping every buffer that hold repair placed
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
detailed_placement
check_placement -verbose
save_stage 4_2_repair

source $flow_dir/report.tcl
report_stage 4_2_repair
