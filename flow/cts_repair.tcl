set block [ord::get_db_block]

# line-buffer macro clock pins by pin channel
# The channels are the soft blockages that the floorplan put between macro pairs.
set channels [lmap blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    $blockage getBBox
}]
set margin [expr {[$block getDbUnitsPerMicron] * 2}]
set groups [dict create]
foreach entry $::sram_clock_pins {
    set pin [[lindex $entry 0] findITerm clk]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set found -1
    set index 0
    foreach channel $channels {
        if {$x >= [$channel xMin] - $margin && $x <= [$channel xMax] + $margin
            && $y >= [$channel yMin] && $y <= [$channel yMax]} {
            set found $index
            break
        }
        incr index
    }
    if {$found < 0} {
        error "cts_repair: clock pin of [[lindex $entry 0] getName] lies in no pin channel"
    }
    dict lappend groups $found [list $pin $x $y]
}

# back behind their own gate, which drives one large buffer beside it, and that
# a buffer in each channel
set net [lindex $::sram_clock_pins 0 1]
set gate [[$net getFirstOutput] getInst]
set trunk_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] sram_clock_buffer]
set trunk [odb::dbNet_create $block sram_clock]
$trunk setSigType CLOCK
[$trunk_buffer findITerm A] connect $net
[$trunk_buffer findITerm Y] connect $trunk
$trunk_buffer setLocation {*}[$gate getLocation]
$trunk_buffer setPlacementStatus PLACED

set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
dict for {channel pins} $groups {
    set buffer [odb::dbInst_create $block $leaf_master "sram_clock_buffer_$channel"]
    set leaf [odb::dbNet_create $block "sram_clock_$channel"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $trunk
    [$buffer findITerm Y] connect $leaf
    set x 0
    set y 0
    foreach entry $pins {
        lassign $entry pin pin_x pin_y
        $pin connect $leaf
        incr x $pin_x
        incr y $pin_y
    }
    $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
    $buffer setPlacementStatus PLACED
    puts "cts_repair: [llength $pins] macro clock pins on [$buffer getName]"
}

# the tree is built, so port budgets now follow the mean register arrival at each corner
set ::clock_tree_built 1
source $::env(DCE_FLOW_SDC)

# The tree builder balanced the gate as if it had no branch, so the macros came late.
# The gate moves up its own path from the root, to the net that brings the macros
# closest to the registers' mean arrival at the slow corner, less a margin for their
# 50 ps input hold.
estimate_parasitics -placement
set macros [::clock_arrival::macros]
set register_times {}
set macro_times {}
dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
    if {[[[$pin instance] cell] name] in $macros} {
        lappend macro_times [dict get $corners slow]
    } else {
        lappend register_times [dict get $corners slow]
    }
}
# the arrival at one pin, after the timing has caught up with any edit
proc slow_arrival {pin_name} {
    sta::worst_slack_cmd max
    set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
    dict get [::clock_arrival::at_vertex $vertex rise] core_clk slow
}
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
set gate_clock [$gate findITerm CLK]
set gate_clock_name "[$gate getName]/CLK"
set branch [expr {[mean $macro_times] - [slow_arrival $gate_clock_name]}]
set macro_margin 25e-12
set target [expr {[mean $register_times] - $macro_margin - $branch}]
puts [format "cts_repair: registers %.1f, macros %.1f, branch %.1f, target %.1f ps" [expr {1e12 * [mean $register_times]}] [expr {1e12 * [mean $macro_times]}] [expr {1e12 * $branch}] [expr {1e12 * $target}]]

set best [$gate_clock getNet]
set best_error inf
set net $best
while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set time [slow_arrival [[lindex [$net getBTerms] 0] getName]]
    } else {
        set time [slow_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    }
    if {abs($time - $target) < $best_error} {
        set best $net
        set best_error [expr {abs($time - $target)}]
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
    }
    set net [[[$driver getInst] findITerm A] getNet]
}
set old [$gate_clock getNet]
$gate_clock disconnect
$gate_clock connect $best
puts "cts_repair: [$gate getName] moved onto [$best getName]"

# buffers left without a load
while {$old ne $best && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set buffer [[$old getFirstOutput] getInst]
    set next [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $old
    set old $next
}

# leaf buffers to the middle of their registers
# On branches of a few dozen registers the tree builder leaves the leaf buffers at the
# tips of its H-tree, in route-02 up to 35 um from the registers they drive, whose
# clock pins then saw 67 ps of slew at the typical corner against the limit of 60.
set leaf_distance [expr {10 * [$block getDbUnitsPerMicron]}]
set moved_leaves 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set leaf_buffer [$driver getInst]
    set leaf 1
    set x 0
    set y 0
    set sinks 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            continue
        }
        set sink [$term getInst]
        set sink_master [[$sink getMaster] getName]
        if {[string match ICG* $sink_master] || [string match BUF* $sink_master] || [string match INV* $sink_master]} {
            set output [$sink getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                set leaf 0
                break
            }
            continue
        }
        set box [$sink getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr sinks
    }
    if {!$leaf || $sinks == 0} {
        continue
    }
    set box [$leaf_buffer getBBox]
    set x [expr {$x / $sinks - [$box getDX] / 2}]
    set y [expr {$y / $sinks - [$box getDY] / 2}]
    if {abs($x - [$box xMin]) + abs($y - [$box yMin]) > $leaf_distance} {
        $leaf_buffer setLocation $x $y
        incr moved_leaves
    }
}
puts "cts_repair: $moved_leaves leaf buffers moved to the middle of their registers"

# gated branches balanced by the slack of their paths
# The tree builder balances each gate's branch on its own, so in route-02 the branch
# means lay from 60 ps before to 53 ps after the register mean at the slow corner, and
# a scan chain's first flip-flop on an early branch broke the port skew limit. Each
# branch is aimed at the register mean, shifted by half the difference between the
# worst setup slack of the paths that it launches and of those that it captures, at
# most 15 ps either way. In route-03 the bilinear s2 fraction branch launched the worst
# paths of the block (+4.4 ps) into a capture branch whose own launches had 44 ps, and
# both sat at the mean. A branch moves later only as far as the hold slack of what it
# captures allows, and earlier only as far as that of what it launches. Branches with
# port registers keep the mean, for the port budgets. A late gate moves up its own path
# towards the root, and an early gate gets buffers ahead of its clock pin, while that
# brings it closer to its aim: within 15 ps of the mean, or within 7.5 ps of an aim
# that slack sets.
proc branch_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} {
            return $cell
        }
        set net [[$cell findITerm A] getNet]
    }
}
proc pin_slack {pin property} {
    set value [get_property $pin $property]
    if {$value eq "" || ![string is double $value]} {
        return 1.0
    }
    return [expr {1e-12 * $value}]
}

estimate_parasitics -placement
sta::worst_slack_cmd max
set port_registers [dict create]
set stream_ports [get_ports -regexp {feat_.*|offs_.*|wgt_.*|psum_.*|apb_p.*}]
foreach path_end [find_timing_paths -from $stream_ports -group_path_count 100000 -endpoint_path_count 1] {
    dict set port_registers [get_full_name [[get_property $path_end endpoint] instance]] 1
}
foreach path_end [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 8 -unique_paths_to_endpoint] {
    set start [get_property $path_end startpoint]
    if {[$start instance] ne "NULL" && [$start instance] ne ""} {
        dict set port_registers [get_full_name [$start instance]] 1
    }
}
puts "cts_repair: [dict size $port_registers] port registers"

set branches [dict create]
set branch_slack [dict create]
set register_times {}
dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] getName] in $macros} {
        continue
    }
    set time [dict get $corners slow]
    lappend register_times $time
    set branch_head [branch_gate $inst]
    if {$branch_head eq ""} {
        continue
    }
    set name [$branch_head getName]
    dict lappend branches $name $time
    if {![dict exists $branch_slack $name]} {
        dict set branch_slack $name {1.0 1.0 1.0 1.0 0}
    }
    lassign [dict get $branch_slack $name] launch capture launch_hold capture_hold ports
    set register [get_full_name [$pin instance]]
    foreach term [$inst getITerms] {
        set mterm [[$term getMTerm] getName]
        if {[$term getNet] eq "NULL"} {
            continue
        }
        set sta_pin [sta::find_pin "$register/$mterm"]
        if {$sta_pin eq "NULL" || $sta_pin eq ""} {
            continue
        }
        if {[$term isOutputSignal]} {
            set launch [expr {min($launch, [pin_slack $sta_pin slack_max])}]
            set launch_hold [expr {min($launch_hold, [pin_slack $sta_pin slack_min])}]
        } elseif {$mterm eq "D"} {
            set capture [expr {min($capture, [pin_slack $sta_pin slack_max])}]
            set capture_hold [expr {min($capture_hold, [pin_slack $sta_pin slack_min])}]
        }
    }
    if {[dict exists $port_registers $register]} {
        set ports 1
    }
    dict set branch_slack $name [list $launch $capture $launch_hold $capture_hold $ports]
}
set register_mean [mean $register_times]
set skew_limit 15e-12
set hold_margin 10e-12
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set delay_count 0

dict for {name times} $branches {
    lassign [dict get $branch_slack $name] launch capture launch_hold capture_hold ports
    set aim 0.0
    if {!$ports && $launch < 1.0 && $capture < 1.0} {
        set aim [expr {max(-$skew_limit, min($skew_limit, ($launch - $capture) / 2))}]
        if {$aim > 0} {
            set aim [expr {max(0.0, min($aim, $capture_hold - $hold_margin))}]
        } else {
            set aim [expr {min(0.0, max($aim, $hold_margin - $launch_hold))}]
        }
    }
    set branch_gate_inst [$block findInst $name]
    set clock_pin [$branch_gate_inst findITerm CLK]
    set clock_pin_name "$name/CLK"
    set offset [expr {[mean $times] - $register_mean - $aim}]
    set tolerance [expr {$aim == 0.0 ? 15e-12 : 7.5e-12}]
    set before $offset
    if {$offset > $tolerance} {
        set here [slow_arrival $clock_pin_name]
        set best [$clock_pin getNet]
        set best_offset $offset
        set net $best
        while {1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                set time 0.0
            } else {
                set time [slow_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
            }
            set moved [expr {$offset - ($here - $time)}]
            if {abs($moved) < abs($best_offset)} {
                set best $net
                set best_offset $moved
            }
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        set old [$clock_pin getNet]
        if {$best ne $old} {
            $clock_pin disconnect
            $clock_pin connect $best
            while {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
                set buffer [[$old getFirstOutput] getInst]
                set next [[$buffer findITerm A] getNet]
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $old
                set old $next
            }
            estimate_parasitics -placement
            set offset [expr {$offset + [slow_arrival $clock_pin_name] - $here}]
        }
    }
    while {$offset < -$tolerance && $delay_count < 200} {
        set here [slow_arrival $clock_pin_name]
        set buffer [odb::dbInst_create $block $delay_master "clock_balance_buffer_$delay_count"]
        set delayed [odb::dbNet_create $block "clock_balance_$delay_count"]
        $delayed setSigType CLOCK
        set source_net [$clock_pin getNet]
        $clock_pin disconnect
        [$buffer findITerm A] connect $source_net
        [$buffer findITerm Y] connect $delayed
        $clock_pin connect $delayed
        $buffer setLocation {*}[$branch_gate_inst getLocation]
        $buffer setPlacementStatus PLACED
        estimate_parasitics -placement
        set added [expr {[slow_arrival $clock_pin_name] - $here}]

        # a buffer that overshoots further than the branch was early comes out again
        if {abs($offset + $added) >= abs($offset)} {
            $clock_pin disconnect
            $clock_pin connect $source_net
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $delayed
            estimate_parasitics -placement
            break
        }
        incr delay_count
        set offset [expr {$offset + $added}]
    }
    puts [format "cts_repair: %s launch %+.1f capture %+.1f hold %+.1f %+.1f ps, aim %+.1f, branch %+.1f from its aim, now %+.1f" \
        $name [expr {1e12 * $launch}] [expr {1e12 * $capture}] [expr {1e12 * $launch_hold}] [expr {1e12 * $capture_hold}] \
        [expr {1e12 * $aim}] [expr {1e12 * $before}] [expr {1e12 * $offset}]]
}
puts "cts_repair: $delay_count clock balance buffers"

# setup and hold at both corners, then legalize what moved
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

set stage cts
source $::env(DCE_ROOT)/flow/report.tcl
