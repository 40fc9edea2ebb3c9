# timing ECO on the routed database
# Repair works on the extracted parasitics of the final database. Only cells that repair
# adds or resizes move, and only their nets are routed again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(DCE_FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}

puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max

# cells and their places before repair
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}
set nets_before [dict create]
foreach net [$block getNets] {
    dict set nets_before [$net getName] 1
}

remove_fillers
global_route -start_incremental
repair_design_helper

# Repair works on extracted parasitics here, so a hold margin of 4 ps is enough. With
# the flow's 10 ps, route-04 put 240 hold buffers into the ECO, 163 of them at the
# west pins, and detailed routing kept 256 shorts and spacing errors there.
repair_timing_helper -setup_margin 5 -hold_margin 4

# only new and changed cells may move in legalization
set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getMaster]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
    }
}
# new cells keep 4 um from the core edges, where the pin wires run
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band [expr {4 * $dbu}]
set edge_blockages [list \
    [odb::dbBlockage_create $block [$core xMin] [$core yMin] [expr {[$core xMin] + $band}] [$core yMax]] \
    [odb::dbBlockage_create $block [expr {[$core xMax] - $band}] [$core yMin] [$core xMax] [$core yMax]] \
    [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $band}]] \
    [odb::dbBlockage_create $block [$core xMin] [expr {[$core yMax] - $band}] [$core xMax] [$core yMax]]]
detailed_placement
foreach blockage $edge_blockages {
    odb::dbBlockage_destroy $blockage
}
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets of cells that were added, resized or moved lose their wires
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} {
        continue
    }
    incr changed
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {![dict exists $nets_before [$net getName]] && ![$net isSpecial]} {
        dict set touched [$net getName] $net
    }
}
puts "eco: $changed cells added or changed, [dict size $touched] nets to route again globally"

# Every signal net loses its wires, and detailed routing starts from the guides as in
# the main flow. The router re-routes the whole block in any case, and with the old
# wires in place it stopped with DRT-1231 on unchanged scan-enable pins (route-03,
# route-04), in route-04 twice on the same pin after its net had been cleared.
global_route -end_incremental
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# The router can stop with DRT-1231 on a pin of a net that the ECO did not touch. In
# route-03 the pin kept its stored access point, its net's guides reached it, and no
# changed cell stood within 5.9 um, so nothing in the ECO placement causes it. That
# net loses its wires too, and the routing starts again. Every pass re-routes the
# whole block from its guides, so the retry costs one more detailed route.
proc route_changes {} {
    set block [ord::get_db_block]
    for {set round 1} {$round <= 5} {incr round} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
        if {[llength $pins] == 0} {
            error "eco: detailed routing stopped: $message"
        }
        global_route -start_incremental
        foreach {line pin} $pins {
            set split [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
            if {$inst eq "NULL"} {
                error "eco: no instance for the pin $pin"
            }
            set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            puts "eco: round $round, [$net getName] rerouted for $pin"
        }
        global_route -end_incremental
    }
    error "eco: detailed routing still stops after [expr {$round - 1}] rounds"
}

route_changes
if {[repair_antennas]} {
    route_changes
}
check_antennas

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
    error "eco: unrouted nets remain"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
