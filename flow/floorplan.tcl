source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/port_registers.tcl

read_verilog $::env(NETLIST)
link_design trg
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

# cell area after the scan swap
set cell_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $sram_master} {
        lappend srams $inst
        continue
    }
    set scan_master [scan_twin_of $master]
    if {$scan_master ne ""} {
        set master $scan_master
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
if {[llength $srams] != $stage_count} {
    error "expected $stage_count instances of $sram_master, found [llength $srams]"
}

# sram keep-outs
# the pin side carries a row-free halo and then a strip kept for hold buffers
set sram_master_object [$db findMaster $sram_master]
set sram_width [expr {[$sram_master_object getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master_object getHeight] / double($dbu)}]
set hold_room_area [expr {$sram_inputs * $hold_buffers_per_input * $hold_buffer_area / $hold_room_density}]
set hold_room_width [expr {ceil($hold_room_area / $sram_height / 0.054) * 0.054}]
set keepout_area [expr {$stage_count * ($sram_width + $sram_halo_pin + $hold_room_width) * ($sram_height + $sram_halo_south)}]

# outline
# taps are counted as end caps on both ends of every row, one more tap in each row beside an sram pair,
# and one tap every two tap distances in each row
# a level that takes another's outline gives the die in its settings, and the core follows from the margin
set tap_area [expr {0.108 * 0.27}]
set core_area [expr {$cell_area / $target_utilization + $keepout_area}]
for {set pass 0} {$pass < 4} {incr pass} {
    set core_height [expr {sqrt($core_area / $aspect_ratio)}]
    set core_width [expr {$core_height * $aspect_ratio}]
    set rows [expr {$core_height / 0.27}]
    set taps [expr {$rows * (2 + $core_width / (2 * $tap_distance)) + $stage_count / 2 * $sram_height / 0.27}]
    set core_area [expr {($cell_area + $taps * $tap_area) / $target_utilization + $keepout_area}]
}
if {[info exists die_size]} {
    lassign $die_size die_width die_height
    set core_width [expr {$die_width - 2 * $core_margin}]
    set core_height [expr {$die_height - 2 * $core_margin}]
    set utilization [expr {($cell_area + $taps * $tap_area) / ($core_width * $core_height - $keepout_area)}]
    puts [format "outline: given, utilization %.1f%% against the %.0f%% that sizes the derived outline" \
        [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
} else {
    set core_height [expr {round(sqrt($core_area / $aspect_ratio) / 2.16) * 2.16}]
    set core_width [expr {round($core_area / $core_height / 0.432) * 0.432}]
    set die_width [expr {$core_width + 2 * $core_margin}]
    set die_height [expr {$core_height + 2 * $core_margin}]
}
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, cell area %.1f um2, taps about %.0f" \
    $die_width $die_height $core_width $core_height $cell_area $taps]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# srams
# pairs stand back to back on the column boundaries 1, 3, 5 and 7, each pin edge facing its own column
set column_width [expr {$core_width / $stage_count}]
set sram_y [expr {$core_margin + floor(($core_height - $sram_height) / 2.16) * 2.16}]
foreach inst $srams {
    regexp {(\d+)} [$inst getName] -> stage
    set boundary [expr {$core_margin + round((($stage | 1) * $column_width) / 0.054) * 0.054}]
    if {$stage % 2 == 0} {
        place_macro -macro_name [$inst getName] -location [list [expr {$boundary - $sram_width}] $sram_y] -orientation R0
    } else {
        place_macro -macro_name [$inst getName] -location [list $boundary $sram_y] -orientation MY
    }
    set hold_room_x [expr {$stage % 2 == 0 ? $boundary - $sram_width - $sram_halo_pin - $hold_room_width : $boundary + $sram_width + $sram_halo_pin}]
    set blockage [odb::dbBlockage_create $block [um $hold_room_x] [um [expr {$sram_y - $sram_halo_south}]] \
        [um [expr {$hold_room_x + $hold_room_width}]] [um [expr {$core_margin + $core_height}]]]
    $blockage setSoft

    # the halo also binds global placement, which does not see the cut rows
    set halo_x [expr {$stage % 2 == 0 ? $boundary - $sram_width - $sram_halo_pin : $boundary}]
    odb::dbBlockage_create $block [um $halo_x] [um [expr {$sram_y - $sram_halo_south}]] \
        [um [expr {$halo_x + $sram_width + $sram_halo_pin}]] [um [expr {$core_margin + $core_height}]]
}

# taps
# the halo cuts the rows beside the pin edge and under each sram
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $sram_halo_pin -halo_width_y $sram_halo_south

source $flow_dir/pins.tcl
swap_scan_flops
if {[info exists tap_strip_height]} {
    hold_tap_registers
}

# clock gates
# a level may give the gates the threshold voltage of the tree's buffers, so that gated and free branches
# scale alike between corners
if {[info exists clock_gate_master]} {
    set gate_master [$db findMaster $clock_gate_master]
    set gates 0
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            $inst swapMaster $gate_master
            incr gates
        }
    }
    puts "clock gates: $gates on $clock_gate_master"
}
source $flow_dir/pdn.tcl
foreach net {VDD VSS} {
    check_power_grid -net $net
}

puts [format "hold room beside each sram: %.3f um" $hold_room_width]
save_stage 2_floorplan
