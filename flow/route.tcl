set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
load_stage 5_1_grt

# detailed route
# wires run on M2 to M7 and reach the cell pins on M1, since a wire on M1 beside a cell's contact breaks the
# deck's contact width rule, and M8 and M9 belong to the grid
file mkdir $build_dir/reports
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build_dir/reports/5_2_route.drc -verbose 1
save_stage 5_2_route

# fill and supplies
# each threshold voltage takes fill of its own flavour, so that the implant layers stay continuous
set fill_cells {}
foreach suffix $vt_suffixes {
    foreach master $fill_masters {
        lappend fill_cells ${master}_ASAP7_75t_$suffix
    }
}
proc fill_stage {} {
    filler_placement $::fill_cells
    global_connect
    check_placement -verbose
    save_stage 5_3_fill
}
fill_stage

# timing on extracted wires
# the database and DEF are written first, because extraction drops the router's patches
extract_stage 5_3_fill
read_constraints_on_tree

# chain starts
# shift hold on each chain start is repaired on estimated wires, and a level may find more delay there once the
# layout is extracted than its functional window can spare; the hold buffers nearest the register are then
# taken out again while hold at the fast corner keeps its margin, and their nets are routed anew
if {[info exists chain_start_hold_trim] && $chain_start_hold_trim} {
    set block [ord::get_db_block]
    unset_case_analysis [get_ports scan_en]
    read_sdc $::env(SDC_SHIFT)
    set removed {}
    set touched {}
    foreach port [get_ports scan_in*] {
        set path [find_timing_paths -from $port -path_delay min -corner fast]
        set spare [expr {[get_property $path slack] - $hold_margin}]
        set buffers {}
        set input_arrival ""
        foreach point [get_property $path points] {
            if {![regexp {^(.*)/([^/]+)$} [get_full_name [get_property $point pin]] -> inst_name pin_name]} {
                continue
            }
            if {[string match hold* $inst_name] && $pin_name eq "A"} {
                set input_arrival [get_property $point arrival]
            } elseif {$input_arrival ne "" && $pin_name eq "Y"} {
                lappend buffers [list $inst_name [expr {[get_property $point arrival] - $input_arrival}]]
                set input_arrival ""
            }
        }
        set saved 0.0
        foreach entry [lreverse $buffers] {
            lassign $entry inst_name delay
            if {$saved + $delay > $spare} {
                break
            }
            set saved [expr {$saved + $delay}]
            set inst [$block findInst $inst_name]
            set input_net [[$inst findITerm A] getNet]
            set output_net [[$inst findITerm Y] getNet]
            foreach iterm [$output_net getITerms] {
                if {[$iterm getInst] ne $inst} {
                    $iterm disconnect
                    $iterm connect $input_net
                }
            }
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output_net
            lappend touched [$input_net getName]
            lappend removed $inst_name
        }
        puts [format "chain start %s: hold slack %.1f ps at the fast corner, %d hold buffers taken out (%.1f ps)" \
            [get_full_name $port] [expr {$spare + $hold_margin}] [llength $removed] $saved]
        set removed {}
    }
    foreach name [lsort -unique $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    fill_stage
    extract_stage 5_3_fill
    read_constraints_on_tree
}
source $flow_dir/report.tcl
report_stage 5_3_fill extract
