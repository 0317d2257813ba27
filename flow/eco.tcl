set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
read_db $::env(FROZEN_DATABASE)
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
bar_cells
set block [ord::get_db_block]
set db [ord::get_db]

# cells that the updated kit bans
set channel [open $platform/banned_cells.txt]
set banned [dict create]
foreach name [split [string trim [read $channel]] "\n"] {
    dict set banned $name 1
}
close $channel
set_dont_use [dict keys $banned]

# the frozen layout's fill and signal wiring
# every resized flop has new pin shapes, so all signal nets are routed again, while the power grid, the macros,
# the pins and the clock tree's cells stay where they are
remove_fillers
set cleared 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "signal wiring removed from $cleared nets"

# replacements
# a banned flop takes the next drive of its own family, which has the same pins; a four-input aoi or oai becomes
# its non-inverting twin and an inverter of the same threshold voltage beside it
set resized 0
set split 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $banned $master]} {
        continue
    }
    if {[regexp {^(S?DF[A-Z]+)x1_ASAP7_75t_([A-Z]+)$} $master -> family vt]} {
        set larger [$db findMaster ${family}x2_ASAP7_75t_$vt]
        if {$larger eq "NULL"} {
            error "no larger drive for $master"
        }
        $inst swapMaster $larger
        incr resized
    } elseif {[regexp {^(AOI|OAI)(\d+)x[0-9p]+_ASAP7_75t_([A-Z]+)$} $master -> kind inputs vt]} {
        set twin [$db findMaster [string range $kind 0 1]${inputs}x2_ASAP7_75t_$vt]
        set inverter_master [$db findMaster INVx1_ASAP7_75t_$vt]
        if {$twin eq "NULL" || $inverter_master eq "NULL"} {
            error "no non-inverting twin for $master"
        }
        set name [$inst getName]
        set output [$inst findITerm Y]
        set load_net [$output getNet]
        $inst swapMaster $twin
        set inner_net [odb::dbNet_create $block ${name}_eco_positive]
        $output disconnect
        $output connect $inner_net
        set inverter [odb::dbInst_create $block $inverter_master ${name}_eco_inverter]
        [$inverter findITerm A] connect $inner_net
        [$inverter findITerm Y] connect $load_net
        set location [$inst getLocation]
        $inverter setLocation [lindex $location 0] [lindex $location 1]
        $inverter setPlacementStatus PLACED
        incr split
    } else {
        error "no replacement rule for $master"
    }
}
puts "eco: $resized flops resized, $split gates split into a non-inverting gate and an inverter"

# nothing banned may remain
set left 0
foreach inst [$block getInsts] {
    if {[dict exists $banned [[$inst getMaster] getName]]} {
        incr left
    }
}
puts "banned cells left: $left"
if {$left > 0} {
    error "$left banned cells left"
}

# legalize the grown and the new cells
detailed_placement
check_placement -verbose
global_connect

# timing under the new libraries and wire capacitance, before the frozen flow's global route step repairs it
estimate_parasitics -placement
read_constraints_on_tree
report_worst_slack -max
report_worst_slack -min

# saved under the clock-tree stage's name, so that the frozen flow's global and detailed route take it unchanged
save_stage 4_2_repair

source $flow_dir/report.tcl
report_stage 4_2_repair
