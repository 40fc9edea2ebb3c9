source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_CONES)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
source $::env(DCE_FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}
puts "eco: release database"
report_worst_slack -max
report_worst_slack -min
write_def $::env(RESULTS_DIR)/eco_before.def

# Yosys names a function's result after the source file as it was read, so some net
# names carry the path of the checkout that built the release. They lose it here, so
# that every checkout writes the same netlist.
if {[info exists ::env(ECO_RENAME)]} {
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[regsub {\$func\$[^:]*?(rtl\\?/)} $name {$func$\1} short]} {
            $net rename $short
            incr renamed
        }
    }
    puts "eco: $renamed nets renamed without the checkout path"
}

# every net whose pins change loses its wires
set touched [dict create]
proc attach {inst pin net} {
    set term [$inst findITerm $pin]
    set old [$term getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
        $term disconnect
    }
    $term connect $net
    dict set ::touched [$net getName] 1
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# A signal that the database buffers is taken from the copy whose driver lies
# nearest to the target, so that the new gates add no long wire.
proc buffer_copies {net} {
    set root $net
    while {1} {
        set driver [$root getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set root [[[$driver getInst] findITerm A] getNet]
    }
    set copies [list $root]
    set pending [list $root]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach term [$current getITerms] {
            set inst [$term getInst]
            if {[$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                lappend copies $output
                lappend pending $output
            }
        }
    }
    return $copies
}

proc nearest_copy {net} {
    set best $net
    set best_distance -1
    foreach copy [buffer_copies $net] {
        set driver [$copy getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set gap [distance [center [$driver getInst]] $::target]
        if {$best_distance < 0 || $gap < $best_distance} {
            set best $copy
            set best_distance $gap
        }
    }
    return $best
}

# the pin that a chain link feeds next: a scan input or the scan_out gate
proc chain_successor {net} {
    foreach copy [buffer_copies $net] {
        foreach term [$copy getITerms] {
            if {[[$term getMTerm] getName] eq "SI" || [string match scan_out_gate_* [[$term getInst] getName]]} {
                return $term
            }
        }
    }
    return "NULL"
}

# a chain in shift order, from its scan_in port to its scan_out gate
proc chain {index} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
    set members {}
    while {1} {
        set term [chain_successor $net]
        if {$term eq "NULL" || [[$term getMTerm] getName] ne "SI"} {
            return $members
        }
        lappend members [$term getInst]
        set net [[[$term getInst] findITerm QN] getNet]
    }
}
# the clock branch of a flip-flop: the clock gate or clock port above its leaf buffers
proc branch {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set driver_inst [$driver getInst]
        if {![string match BUF* [[$driver_inst getMaster] getName]]} {
            return [$driver_inst getName]
        }
        set net [[$driver_inst findITerm A] getNet]
    }
}

set chain_members {}
for {set index 0} {$index < 16} {incr index} {
    foreach inst [chain $index] {
        lappend chain_members [list $inst [center $inst] $index]
    }
}
set chain_length_before [dict create]
foreach entry $chain_members {
    dict incr chain_length_before [lindex $entry 2]
}

# Per unit, the area of its changed registers, and the chain members on their clock
# branches, which new flip-flops join.
set targets [dict create]
set partners [dict create]
foreach module $eco_modules {
    set sum_x 0
    set sum_y 0
    set count 0
    set branches {}
    foreach flop $eco_flops($module) {
        set inst [$block findInst [lindex $flop 0]]
        if {$inst ne "NULL"} {
            lassign [center $inst] x y
            incr sum_x $x
            incr sum_y $y
            incr count
            lappend branches [branch $inst]
        }
    }
    # a unit that only gains registers is placed by the registers its cones read
    if {$count == 0} {
        set unit [lindex [split [lindex $eco_flops($module) 0 0] /] 0]
        foreach leaf $eco_leaves($module) {
            lassign $leaf name kind what
            if {$kind ne "register" || ![string match "$unit/*" $what]} {
                continue
            }
            set inst [$block findInst $what]
            if {$inst ne "NULL"} {
                lassign [center $inst] x y
                incr sum_x $x
                incr sum_y $y
                incr count
                lappend branches [branch $inst]
            }
        }
    }
    set target [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    dict set targets $module $target
    set branches [lsort -unique $branches]
    dict set partners $module [lmap entry $chain_members {
        if {[branch [lindex $entry 0]] ni $branches} continue
        set entry
    }]
    puts "eco: $module target ([expr {[lindex $target 0] / double($dbu)}], [expr {[lindex $target 1] / double($dbu)}]) um, clock branches $branches, [llength [dict get $partners $module]] chain members on them"
}

# old cones: cells behind the D pins of the changed registers
set old_cones [dict create]
foreach module $eco_modules {
    foreach flop $eco_flops($module) {
        lassign $flop name master state
        if {$state ne "changed"} {
            continue
        }
        set pending [list [[[$block findInst $name] findITerm D] getNet]]
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set inst [$driver getInst]
            set cell [[$inst getMaster] getName]
            if {[string match *DFF* $cell] || [string match SDF* $cell] || [dict exists $old_cones [$inst getName]]} {
                continue
            }
            dict set old_cones [$inst getName] $inst
            foreach term [$inst getITerms] {
                if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                    lappend pending [$term getNet]
                }
            }
        }
    }
}
puts "eco: old cones hold [dict size $old_cones] cells"

# before: cells and their places
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# A changed register that synthesis now maps to another type takes the name that
# the new netlist gives it, and keeps its cell and place.
foreach module $eco_modules {
    foreach flop $eco_flops($module) {
        if {[llength $flop] > 5} {
            [$block findInst [lindex $flop 0]] rename [lindex $flop 5]
            puts "eco: [lindex $flop 0] renamed [lindex $flop 5]"
        }
    }
}

global_route -start_incremental

# cone inputs: the database's own nets
set leaf_nets [dict create]
set new_flop_names [dict create]
foreach module $eco_modules {
    foreach flop $eco_flops($module) {
        dict set new_flop_names [lindex $flop 0] 1
    }
}
set added {}
set unit_of [dict create]
foreach module $eco_modules {
    set target [dict get $targets $module]
    foreach leaf $eco_leaves($module) {
        lassign $leaf name kind what where
        switch $kind {
            register {
                set inst [$block findInst $what]
                if {$inst eq "NULL"} {
                    if {![dict exists $new_flop_names $what]} {
                        error "eco: no register $what in the database"
                    }
                    continue
                }
                dict set leaf_nets $name [nearest_copy [[$inst findITerm $where] getNet]]
            }
            port {
                set net "NULL"
                foreach candidate $where {
                    lassign $candidate kind object pin
                    if {$kind eq "bterm"} {
                        set port [$block findBTerm $object]
                        if {$port ne "NULL"} {
                            set net [$port getNet]
                            break
                        }
                    } else {
                        set inst [$block findInst $object]
                        if {$inst ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
                            set net [[$inst findITerm $pin] getNet]
                            break
                        }
                    }
                }
                if {$net eq "NULL"} {
                    error "eco: input $what of the cones is on no net of the database"
                }
                dict set leaf_nets $name [nearest_copy $net]
            }
            const {
                set cell [expr {$what ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
                set tie [odb::dbInst_create $block [$db findMaster $cell] "${name}_tie"]
                set net [odb::dbNet_create $block $name]
                [$tie findITerm [expr {$what ? "H" : "L"}]] connect $net
                lappend added $tie
                dict set unit_of [$tie getName] $module
                dict set leaf_nets $name $net
            }
        }
    }
}
puts "eco: [dict size $leaf_nets] cone inputs found in the database"
dict for {name net} $leaf_nets {
    puts "  [format %-28s $name] [$net getName]"
}

proc cone_net {name} {
    if {[dict exists $::leaf_nets $name]} {
        return [dict get $::leaf_nets $name]
    }
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

# New registers become scan flip-flops of the same drive and flavour, apart from the
# first stage of a synchronizer, which stays out of the chains as the flow leaves it.
set new_flops {}
foreach module $eco_modules {
    foreach flop $eco_flops($module) {
        lassign $flop name master state d_net q_net
        if {$state ne "added"} {
            continue
        }
        if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
            error "eco: no scan twin for $master"
        }
        if {[regexp {/stage1(\\\[[0-9]+\\\])?[^/]*$} $name]} {
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        } else {
            set inst [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$flavour] $name]
        }
        attach $inst D [cone_net $d_net]
        attach $inst QN [cone_net $q_net]
        lappend new_flops $inst
        lappend added $inst
        dict set unit_of $name $module
    }
}

# copied gates
foreach module $eco_modules {
    foreach gate $eco_gates($module) {
        lassign $gate name master pins
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        foreach {pin net} $pins {
            attach $inst $pin [cone_net $net]
        }
        lappend added $inst
        dict set unit_of $name $module
    }
}

# changed registers move to their new cones
foreach module $eco_modules {
    foreach flop $eco_flops($module) {
        lassign $flop name master state d_net q_net new_name
        if {$state eq "changed"} {
            if {$new_name ne ""} {
                set name $new_name
            }
            attach [$block findInst $name] D [cone_net $d_net]
        }
    }
}

# gates of the old cones left without a load
set removed {}
set sweeping 1
while {$sweeping} {
    set sweeping 0
    dict for {name inst} $old_cones {
        set loaded 0
        foreach term [$inst getITerms] {
            if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
                continue
            }
            set net [$term getNet]
            if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
                set loaded 1
            }
        }
        if {$loaded} {
            continue
        }
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
                dict set touched [[$term getNet] getName] 1
            }
        }
        lappend removed [list $name [[$inst getMaster] getName] {*}[$inst getLocation]]
        odb::dbInst_destroy $inst
        dict unset old_cones $name
        set sweeping 1
    }
}
puts "eco: [llength $removed] cells of the old cones removed"
foreach cell $removed {
    puts "  [lindex $cell 0] [lindex $cell 1]"
}

# first places: each new cell at the mean of what it connects to
set places [dict create]
foreach inst $added {
    dict set places [$inst getName] [dict get $targets [dict get $unit_of [$inst getName]]]
}
for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $added {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 24} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[dict exists $places [$neighbour getName]]} {
                    lassign [dict get $places [$neighbour getName]] x y
                } else {
                    lassign [center $neighbour] x y
                }
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} {
            dict set places [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}

# A new flip-flop takes its clock from the nearest leaf of its unit's clock branch.
# A scan flip-flop joins the chain after the member of that branch nearest to it and
# takes that member's scan enable.
foreach inst $new_flops {
    set name [$inst getName]
    set module [dict get $unit_of $name]
    set place [dict get $places $name]
    set candidates [dict get $partners $module]
    set nearest ""
    set chain_index ""
    set best -1
    foreach entry $candidates {
        set gap [distance [lindex $entry 1] $place]
        if {$best < 0 || $gap < $best} {
            lassign $entry nearest - chain_index
            set best $gap
        }
    }
    set leaf ""
    set best -1
    foreach entry $candidates {
        set net [[[lindex $entry 0] findITerm CLK] getNet]
        set gap [distance [center [[$net getFirstOutput] getInst]] $place]
        if {$best < 0 || $gap < $best} {
            set leaf $net
            set best $gap
        }
    }
    attach $inst CLK $leaf
    if {[$inst findITerm SI] eq "NULL"} {
        puts "eco: $name outside the chains, clock [$leaf getName]"
        continue
    }
    attach $inst SE [[$nearest findITerm SE] getNet]

    set link [[$nearest findITerm QN] getNet]
    set successor [chain_successor $link]
    if {$successor eq "NULL"} {
        error "eco: no chain successor after [$nearest getName]"
    }
    attach $inst SI $link
    attach [$successor getInst] [[$successor getMTerm] getName] [[$inst findITerm QN] getNet]
    dict lappend partners $module [list $inst $place $chain_index]
    puts "eco: $name after [$nearest getName] in chain $chain_index, clock [$leaf getName]"
}

# Fillers give way only around each unit's new cells, and every other cell is locked
# while the new ones are legalized.
proc overlaps {box x_min y_min x_max y_max} {
    expr {$x_min < [$box xMax] && [$box xMin] < $x_max && $y_min < [$box yMax] && [$box yMin] < $y_max}
}
set margin [expr {4 * $dbu}]
set windows {}
foreach module $eco_modules {
    lassign [dict get $targets $module] x_low y_low
    set x_high $x_low
    set y_high $y_low
    dict for {name place} $places {
        if {[dict get $unit_of $name] ne $module} {
            continue
        }
        lassign $place x y
        set x_low [expr {min($x_low, $x)}]
        set y_low [expr {min($y_low, $y)}]
        set x_high [expr {max($x_high, $x)}]
        set y_high [expr {max($y_high, $y)}]
    }
    lappend windows [list [expr {$x_low - $margin}] [expr {$y_low - $margin}] [expr {$x_high + $margin}] [expr {$y_high + $margin}]]
}
set fillers {}
foreach window $windows {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER" && [overlaps [$inst getBBox] {*}$window]} {
            lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
            odb::dbInst_destroy $inst
        }
    }
    puts "eco: [llength $fillers] fillers lifted in ([join [lmap value $window { expr {$value / double($dbu)} }] {, }]) um"
}

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach inst $added {
    set master [$inst getMaster]
    lassign [dict get $places [$inst getName]] x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
# new cells keep 4 um from the core edges, where the pin wires run
set core [$block getCoreArea]
set band [expr {4 * $dbu}]
lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] left bottom right top
set edge_blockages [lmap box [list \
        [list $left $bottom [expr {$left + $band}] $top] \
        [list [expr {$right - $band}] $bottom $right $top] \
        [list $left $bottom $right [expr {$bottom + $band}]] \
        [list $left [expr {$top - $band}] $right $top]] {
    odb::dbBlockage_create $block {*}$box
}]
detailed_placement
foreach blockage $edge_blockages {
    odb::dbBlockage_destroy $blockage
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        incr moved
        puts "eco: moved $name"
    }
}
if {$moved} {
    error "eco: $moved cells of the release database moved"
}
foreach inst $added {
    lassign [$inst getLocation] x y
    puts [format "eco: added %-44s %-24s (%.3f, %.3f) um" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# only the nets whose pins changed are routed again
global_route -end_incremental
set rerouted {}
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted $name
}
set handle [open $::env(RESULTS_DIR)/eco_nets.txt w]
puts $handle [join $rerouted \n]
close $handle
puts "eco: [llength $rerouted] nets to route"

# The detailed router can stop on a pin without access point (DRT-1231), also on a
# net that the ECO did not touch. That net is routed again too, and the router runs
# once more.
proc route_nets {} {
    for {set round 1} {$round <= 5} {incr round} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_[file tail $::env(RESULTS_DIR)]_drc.rpt -verbose 1} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
        if {![llength $pins]} {
            error "eco: detailed routing stopped: $message"
        }
        global_route -start_incremental
        foreach {line pin} $pins {
            set split [string last / $pin]
            set net [[[$::block findInst [string range $pin 0 [expr {$split - 1}]]] findITerm [string range $pin [expr {$split + 1}] end]] getNet]
            odb::dbWire_destroy [$net getWire]
            puts "eco: [$net getName] routed again for $pin"
        }
        global_route -end_incremental
    }
    error "eco: detailed routing still stops after 5 rounds"
}
route_nets
if {[repair_antennas]} {
    route_nets
}
check_antennas

global_connect
if {![design_is_routed]} {
    error "eco: unrouted nets remain"
}

set handle [open $::env(RESULTS_DIR)/eco_cells.txt w]
foreach inst $added {
    puts $handle "added [$inst getName] [[$inst getMaster] getName]"
}
foreach cell $removed {
    puts $handle "removed [lindex $cell 0] [lindex $cell 1]"
}
foreach filler $fillers {
    puts $handle "lifted [lindex $filler 0] [lindex $filler 1] [lindex $filler 2] [lindex $filler 3] [lindex $filler 4]"
}
close $handle
dict for {index length} $chain_length_before {
    set length_after [llength [chain $index]]
    if {$length_after != $length} {
        puts "eco: chain $index holds $length_after flip-flops, $length before"
    }
}

write_db $::env(RESULTS_DIR)/6_0_eco.odb
