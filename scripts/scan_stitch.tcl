set block [ord::get_db_block]

# scan flops by clock, from the timer
set scan_count 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_count
    }
}
set flops [dict create]
foreach clock {core_clk apb_clk} {
    dict set flops $clock {}
    foreach cell [all_registers -cells -clock [get_clocks $clock]] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict lappend flops $clock $inst
        }
    }
}
set core_flops [dict get $flops core_clk]
set apb_flops [dict get $flops apb_clk]
if {[llength $core_flops] + [llength $apb_flops] != $scan_count} {
    error "scan_stitch: $scan_count scan flops, [llength $core_flops] on core_clk and [llength $apb_flops] on apb_clk"
}

# {inst x y} for each flop, from global placement
proc located {insts} {
    lmap inst $insts {
        set box [$inst getBBox]
        list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}

# Order a column of flops branch by branch. Neighbours in a chain then share a clock
# gate, and the shift path between them needs no hold buffer against the skew of two
# gated branches. Branches follow each other from south to north, each walked north
# and south in turn.
proc by_branch {column} {
    set branches [dict create]
    foreach entry $column {
        set clock [[[lindex $entry 0] findITerm CLK] getNet]
        dict lappend branches [$clock getName] $entry
    }
    set order {}
    dict for {name members} $branches {
        set sum 0
        foreach entry $members {
            incr sum [lindex $entry 2]
        }
        lappend order [list $name [expr {$sum / [llength $members]}]]
    }
    set chain {}
    set north 1
    foreach branch [lsort -integer -index 1 $order] {
        set members [dict get $branches [lindex $branch 0]]
        if {$north} {
            set members [lsort -integer -index 2 $members]
        } else {
            set members [lsort -integer -decreasing -index 2 $members]
        }
        lappend chain {*}[lmap entry $members { lindex $entry 0 }]
        set north [expr {!$north}]
    }
    return $chain
}

# chains 0 to 14 take equal columns of core_clk flops from west to east, chain 15 the apb_clk flops
set chains {}
set core_located [lsort -integer -index 1 [located $core_flops]]
set length [expr {int(ceil([llength $core_located] / 15.0))}]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend chains [by_branch [lrange $core_located [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]]
}
lappend chains [by_branch [located $apb_flops]]

# net behind any input buffer that the flow added to a port
proc buffered_input {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set loads [$net getITerms]
    while {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} {
            break
        }
        set net [[$buffer findITerm Y] getNet]
        set loads [$net getITerms]
    }
    return $net
}

set scan_enable [buffered_input scan_en]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set core [$block getCoreArea]

set tie_cells [dict create]
set chain 0
foreach members $chains {
    set net [buffered_input "scan_in\[$chain\]"]

    foreach inst $members {
        set scan_input [$inst findITerm SI]
        set tie_net [$scan_input getNet]
        $scan_input disconnect
        $scan_input connect $net
        set net [[$inst findITerm QN] getNet]
    }
    dict set tie_cells [[$tie_net getFirstOutput] getInst] 1

    # scan_out is tied low in the RTL, and stays low in functional mode: the pin next to
    # its tie cell moves to an AND of the last QN and scan_en, placed beside the port
    set port [$block findBTerm "scan_out\[$chain\]"]
    set term $port
    set driver [[$term getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set term [[$driver getInst] findITerm A]
        set driver [[$term getNet] getFirstOutput]
    }
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        error "scan_stitch: scan_out\[$chain\] is not tied low"
    }
    dict set tie_cells [$driver getInst] 1
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $gated
    set cells [list $gate]

    # The flow buffers no port that a tie cell drives, so this one gets its buffer here.
    if {$term eq $port} {
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        set buffered [odb::dbNet_create $block "scan_out_buffered_$chain"]
        [$buffer findITerm A] connect $gated
        [$buffer findITerm Y] connect $buffered
        set gated $buffered
        lappend cells $buffer
    }
    $term disconnect
    $term connect $gated

    set pin [$port getBBox]
    foreach cell $cells {
        set master [$cell getMaster]
        set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }

    puts [format "scan_stitch: chain %2d, %5d flops" $chain [llength $members]]
    incr chain
}

# tie cells left without a load
foreach tie [dict keys $tie_cells] {
    set net [[$tie getFirstOutput] getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}
