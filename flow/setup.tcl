set flow_dir [file dirname [file normalize [info script]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(BUILD_DIR)
# a level's own settings file sources these and changes what differs
if {[info exists ::env(FLOW_LEVEL_SETTINGS)] && $::env(FLOW_LEVEL_SETTINGS) ne ""} {
    source $::env(FLOW_LEVEL_SETTINGS)
} else {
    source $flow_dir/settings.tcl
}
set_thread_count 8

# technology, cells and sram views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach suffix $vt_suffixes {
    read_lef $platform/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
}
read_lef $platform/lef/$sram_master.lef

# corners
# placement times the slow corner alone, and the stages from the clock tree on set corners to {slow fast} before
# this file so that hold is repaired at both, with the sram's one typical view in each
if {![info exists corners]} {
    set corners slow
}
set corner_tags {slow SS typical TT fast FF}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt $vts {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_[dict get $corner_tags $corner]_*.lib*]] {
                read_liberty {*}$corner_option $file
            }
        }
    }
    read_liberty {*}$corner_option $platform/lib/NLDM/$sram_master.lib
}

proc load_stage {name} {
    global build_dir platform
    read_db $build_dir/$name.odb
    read_sdc $::env(SDC_FUNC)
    source $platform/setRC.tcl
}

# port budgets count from the mean clock arrival once the tree stands, so the constraints are read again
# after the wires are estimated or extracted
proc read_constraints_on_tree {} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FUNC)
}

# extraction reaches the timer only through a parasitics file, so the file is written and read back
proc extract_stage {name} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::build_dir/$name.spef
    read_stage_parasitics $name
}

proc read_stage_parasitics {name} {
    global corners
    if {[llength $corners] > 1} {
        foreach corner $corners {
            read_spef -corner $corner $::build_dir/$name.spef
        }
    } else {
        read_spef $::build_dir/$name.spef
    }
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
}

# cells the flow must not add
proc bar_cells {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}
}
