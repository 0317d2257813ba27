source [file join [file dirname [info script]] setup.tcl]
# a patch reroutes a few nets, so four threads are enough
set_thread_count 4
read_db $::env(START_DATABASE)
source $platform/setRC.tcl
set block [ord::get_db_block]
file mkdir $build_dir/reports

# base layers as started, to hold the patch to them
set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
}

# names as the timer prints them or as the database holds them
proc find_object {kind name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    error "metal eco: no [string tolower $kind] $name"
}

proc find_instance {name} {
    return [find_object Inst $name]
}

proc find_net {name} {
    return [find_object Net $name]
}

# INSTANCE/PIN, or a port
proc find_pin {name} {
    set slash [string last / $name]
    if {$slash < 0} {
        set bterm [[ord::get_db_block] findBTerm $name]
        if {$bterm eq "NULL"} {
            error "metal eco: no port $name"
        }
        return $bterm
    }
    set inst [find_instance [string range $name 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        error "metal eco: no pin $name"
    }
    return $iterm
}

# places in um: a cell's centre, or a port's
proc centre {object} {
    set box [$object getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc pin_place {pin} {
    if {[string match *dbBTerm $pin]} {
        return [centre $pin]
    }
    return [centre [$pin getInst]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc signal_pins {inst direction} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq $direction} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# clock branch of a register: the clock gate or the clock port that its clock pin is traced back to through the
# tree's buffers and inverters
proc clock_branch {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            break
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} {
            return [$cell getName]
        }
        set input [$cell findITerm A]
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    error "metal eco: no clock branch for [$inst getName]"
}

# spares
# instances are named spare_ISLAND_CELL, islands s<stage><row> in the south band and c<stages>_<index> in the
# channels; a gate is free while its output is open, and a flop while its data input is on an island's tie
set spare_name {^spare_([a-z0-9]+(?:_[0-9]+)?)_}
set used_spares [dict create]

proc is_tie_net {net} {
    if {$net eq "NULL"} {
        return 0
    }
    set driver [driver_of $net]
    return [expr {$driver ne "" && [regexp "${::spare_name}tie\\d+\$" [[$driver getInst] getName]]}]
}

proc free_spare {inst kind} {
    if {[dict exists $::used_spares [$inst getName]]} {
        return 0
    }
    if {$kind eq "ff"} {
        return [expr {[regexp "${::spare_name}ff_" [$inst getName]] && [is_tie_net [[$inst findITerm D] getNet]]}]
    }
    if {![regexp "$::spare_name$kind\\d+\$" [$inst getName]]} {
        return 0
    }
    foreach output [signal_pins $inst OUTPUT] {
        if {[$output getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

proc island_of {inst} {
    regexp $::spare_name [$inst getName] -> island
    return $island
}

# the nearest free spare of a kind to a point (um), within one island or anywhere; a flop must also be on the
# given clock branch
proc take_spare {kind point {island nearest} {branch ""}} {
    set best ""
    set best_distance ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![free_spare $inst $kind]} {
            continue
        }
        if {$island ne "nearest" && [island_of $inst] ne $island} {
            continue
        }
        if {$branch ne "" && [clock_branch $inst] ne $branch} {
            continue
        }
        set d [distance $point [centre $inst]]
        if {$best eq "" || $d < $best_distance || ($d == $best_distance && [$inst getName] < [$best getName])} {
            set best $inst
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "metal eco: no free spare $kind [expr {$branch ne "" ? "on $branch " : ""}]in $island"
    }
    dict set ::used_spares [$best getName] $kind
    return $best
}

# every connection goes through here, so that the nets on both sides are rerouted and dont_touch is set again
# afterwards on what had it
set touched_nets [dict create]
set released {}

proc release {object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::released $object
    }
}

proc connect_pin {pin net} {
    set old [$pin getNet]
    if {$old eq $net} {
        return
    }
    if {[string match *dbITerm $pin]} {
        release [$pin getInst]
    }
    release $net
    dict set ::touched_nets [$net getName] $net
    if {$old ne "NULL"} {
        release $old
        dict set ::touched_nets [$old getName] $old
        $pin disconnect
    }
    $pin connect $net
}

proc is_clock_net {net} {
    if {[$net getSigType] eq "CLOCK"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# two spare inverters in series between a net and one of its loads, near the load or in a named island
proc insert_inverter_pair {net_name load_pin {island nearest}} {
    set net [find_net $net_name]
    set load [find_pin $load_pin]
    if {[$load getNet] ne $net} {
        error "metal eco: $load_pin is not on $net_name"
    }
    if {[is_clock_net $net]} {
        error "metal eco: $net_name is a clock net"
    }
    set point [pin_place $load]
    set first [take_spare inv $point $island]
    set second [take_spare inv $point $island]
    set block [ord::get_db_block]
    set inner [odb::dbNet_create $block [$first getName]_out]
    set outer [odb::dbNet_create $block [$second getName]_out]
    connect_pin [lindex [signal_pins $first INPUT] 0] $net
    connect_pin [lindex [signal_pins $first OUTPUT] 0] $inner
    connect_pin [lindex [signal_pins $second INPUT] 0] $inner
    connect_pin [lindex [signal_pins $second OUTPUT] 0] $outer
    connect_pin $load $outer
    puts [format "metal eco: %s and %s between %s and %s, %.1f um from the load" [$first getName] [$second getName] \
        $net_name $load_pin [distance $point [centre $first]]]
}

# what a load of a register's output carries on, directly or through hold buffers: the scan chain, logic, or
# both behind one buffer
proc load_kind {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
        return scan
    }
    if {![string match BUF* $master] && ![string match HB* $master]} {
        return logic
    }
    set output [lindex [signal_pins $inst OUTPUT] 0]
    set kinds {}
    foreach bterm [[$output getNet] getBTerms] {
        lappend kinds [expr {[string match scan_out* [$bterm getName]] ? "scan" : "logic"}]
    }
    foreach load [[$output getNet] getITerms] {
        if {$load ne $output} {
            lappend kinds [load_kind $load]
        }
    }
    set kinds [lsort -unique $kinds]
    return [expr {[llength $kinds] == 1 ? $kinds : "both"}]
}

# the nearest island tie with room for one more input
proc nearest_tie {point} {
    set best ""
    set best_distance ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp "${::spare_name}tie\\d+\$" [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm L] getNet]
        if {[llength [$net getITerms]] > $::spare_tie_fanout} {
            continue
        }
        set d [distance $point [centre $inst]]
        if {$best eq "" || $d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    return $best
}

# a spare flop of the register's own clock branch takes its data input and its functional loads; the register
# keeps its clock and scan links, so that every chain stays whole, and its data input goes to an island's tie
proc replace_register {register {spare nearest}} {
    set old [find_instance $register]
    set branch [clock_branch $old]
    set point [centre $old]
    if {$spare eq "nearest"} {
        set new [take_spare ff $point nearest $branch]
    } else {
        set new [find_instance $spare]
        if {![free_spare $new ff] || [clock_branch $new] ne $branch} {
            error "metal eco: $spare is not a free spare flop on $branch"
        }
        dict set ::used_spares $spare ff
    }
    set data [[$old findITerm D] getNet]
    set output [[$old findITerm QN] getNet]
    set spare_output [[$new findITerm QN] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {$iterm eq [$old findITerm QN]} {
            continue
        }
        switch [load_kind $iterm] {
            logic {
                lappend loads $iterm
            }
            both {
                error "metal eco: [[$iterm getInst] getName] carries both the scan chain and logic from $register"
            }
        }
    }
    connect_pin [$new findITerm D] $data
    connect_pin [$old findITerm D] [nearest_tie $point]
    foreach iterm $loads {
        connect_pin $iterm $spare_output
    }
    puts [format "metal eco: %s takes the place of %s on %s, %.1f um away, with %d functional loads" [$new getName] \
        $register [string map {\\ {}} $branch] [distance $point [centre $new]] [llength $loads]]
}

# the patch
source $::env(PATCH)
foreach object $released {
    $object setDoNotTouch 1
}

# routing of the touched nets
# the router routes only nets without wires, but moves the wires of others to make way, dont_touch or not, so
# every other net is flagged special while it runs, which holds its wires as they are
set rerouted 0
set channel [open $build_dir/reports/metal_eco.nets w]
foreach name [lsort [dict keys $touched_nets]] {
    set net [dict get $touched_nets $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $channel $name
    incr rerouted
}
close $channel
set held {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched_nets [$net getName]]} {
        $net setSpecial
        lappend held $net
    }
}
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
foreach net $held {
    $net clearSpecial
}

# every net as it is saved
detailed_route -check_only -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build_dir/reports/metal_eco.drc
set channel [open $build_dir/reports/metal_eco.drc]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel

# nothing of the base layers may differ
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name] || [dict get $base_cells $name] ne [list [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]} {
        lappend changed $name
    }
}
if {[llength $changed] || [llength [$block getInsts]] != [dict size $base_cells]} {
    error "metal eco: base layers changed at [llength $changed] cells ([lrange $changed 0 2]),\
        [llength [$block getInsts]] cells against [dict size $base_cells]"
}
check_placement -verbose
puts "metal eco: [dict size $used_spares] spares used, $rerouted nets rerouted, $violations router violations"
save_stage 5_3_fill
if {$violations} {
    error "metal eco: $violations router violations, listed in reports/metal_eco.drc"
}

# timing on extracted wires
extract_stage 5_3_fill
read_constraints_on_tree
source $flow_dir/report.tcl
report_stage 5_3_fill extract
