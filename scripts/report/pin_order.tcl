# usage: DATABASE=6_final.odb openroad -no_init -exit scripts/report/pin_order.tcl
# signal pins by die edge, in order along the edge, with bus bits run together

if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
    puts stderr "pin_order: no database given"
    exit 1
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# edge, position along it and layer of every signal pin
# West and east edges run south to north, north and south edges west to east.
set pins {}
set off_edge {}
foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set boxes [concat {*}[lmap pin [$term getBPins] {$pin getBoxes}]]
    if {[llength $boxes] != 1} {
        lappend off_edge "[$term getName] ([llength $boxes] shapes)"
        continue
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    if {[$box xMin] == [$die xMin]} {
        lappend pins [list west $y [$term getName] $layer]
    } elseif {[$box xMax] == [$die xMax]} {
        lappend pins [list east $y [$term getName] $layer]
    } elseif {[$box yMax] == [$die yMax]} {
        lappend pins [list north $x [$term getName] $layer]
    } elseif {[$box yMin] == [$die yMin]} {
        lappend pins [list south $x [$term getName] $layer]
    } else {
        lappend off_edge [$term getName]
    }
}
if {[llength $off_edge] > 0} {
    puts stderr "pin_order: [llength $off_edge] signal pins not on one die edge, such as [lrange $off_edge 0 4]"
    exit 1
}

# span of each bus along its edge, in order of its first pin
foreach edge {west north east south} {
    set edge_pins [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]]
    set spans [dict create]
    foreach pin $edge_pins {
        lassign $pin - position name layer
        regsub {\[[0-9]+\]$} $name {} bus
        if {[dict exists $spans $bus]} {
            lassign [dict get $spans $bus] start - count layers
            dict set spans $bus [list $start $position [expr {$count + 1}] [lsort -unique [concat $layers $layer]]]
        } else {
            dict set spans $bus [list $position $position 1 $layer]
        }
    }
    puts "$edge spans:"
    dict for {bus span} $spans {
        lassign $span start end count layers
        puts [format "  %-16s %-3s %4d pins  %7.3f to %7.3f um" $bus [join $layers ,] $count $start $end]
    }
}

# runs of one bus on one layer with bits counting up or down by one
proc flush {} {
    upvar run run
    if {$run eq ""} {
        return
    }
    lassign $run bus first last layer start end count
    set name [expr {$first eq "" ? $bus : ($first == $last ? "$bus\[$first\]" : "$bus\[$first:$last\]")}]
    puts [format "  %-22s %-3s %4d pins  %7.3f to %7.3f um" $name $layer $count $start $end]
    set run ""
}

foreach edge {west north east south} {
    set edge_pins [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]]
    set layers [lsort -unique [lmap pin $edge_pins {lindex $pin 3}]]
    puts "$edge: [llength $edge_pins] pins on [join $layers {, }]"
    set run ""
    set step 0
    foreach pin $edge_pins {
        lassign $pin - position name layer
        if {![regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
            set bus $name
            set bit ""
        }
        if {$run ne ""} {
            lassign $run run_bus first last run_layer start end count
            set next [expr {$bit ne "" && $last ne "" ? $bit - $last : 0}]
            if {$bus eq $run_bus && $layer eq $run_layer && $bit ne "" && $last ne ""
                && abs($next) == 1 && ($count == 1 || $next == $step)} {
                set step $next
                set run [list $bus $first $bit $layer $start $position [expr {$count + 1}]]
                continue
            }
            flush
        }
        set step 0
        set run [list $bus $bit $bit $layer $position $position 1]
    }
    flush
}
