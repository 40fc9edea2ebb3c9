# usage: DATABASE=x.odb openroad -exit -no_init scripts/checks/floorplan.tcl
# holds a placed database and the flow settings to the floorplan and scan targets

set passed 0
set failed 0
proc result {item ok text} {
    if {$ok} {
        incr ::passed
        puts "$item: pass, $text"
    } else {
        incr ::failed
        puts "$item: FAIL, $text"
    }
}

if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
    puts "floorplan: no database given"
    exit 1
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $units}]
set core_height [expr {double([$core dy]) / $units}]

# outline and utilization, macros counted
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    }
    if {[$master isFiller]} {
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
set aspect [expr {$core_width / $core_height}]
result utilization [expr {$utilization >= 48.0 && $utilization <= 58.0}] [format "%.1f %% of a %.1f x %.1f um core (target 52 %%, placed cells 48 to 58)" $utilization $core_width $core_height]
result aspect [expr {$aspect >= 1.2 && $aspect <= 1.4}] [format "width over height %.2f (target about 1.3)" $aspect]

# outline frozen at RTL freeze, to the database unit
set frozen_die {0 0 196.290 153.360}
set frozen_core {2.160 2.160 194.130 151.200}
set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $units}}]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $units}}]
set same 1
foreach value [concat $die_box $core_box] frozen [concat $frozen_die $frozen_core] {
    if {round($value * $units) != round($frozen * $units)} {
        set same 0
    }
}
result outline $same [format "die %.3f x %.3f um, core %.3f x %.3f um at (%.3f, %.3f) (frozen die 196.290 x 153.360, core 191.970 x 149.040 at 2.160)" \
    [expr {[lindex $die_box 2] - [lindex $die_box 0]}] [expr {[lindex $die_box 3] - [lindex $die_box 1]}] \
    $core_width $core_height [lindex $core_box 0] [lindex $core_box 1]]

# macros: eight line buffers, four on the north edge and four on the south edge of
# the west half, mirrored in pairs so that two pin edges face each channel
set north 0
set south 0
set west 0
set mirrored 0
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMax] == [$core yMax]} { incr north }
    if {[$box yMin] == [$core yMin]} { incr south }
    if {[$box xMax] <= [$core xMin] + [$core dx] / 2} { incr west }
    if {[$inst getOrient] in {MY R180}} { incr mirrored }
}
result macros [expr {[llength $macros] == 8 && $north == 4 && $south == 4 && $west == 8}] "[llength $macros] macros, $north on the north edge, $south on the south edge, $west in the west half"
result macro_orientation [expr {$mirrored == 4}] "$mirrored of [llength $macros] mirrored (pairs share a pin channel)"

# keep-outs: a soft placement blockage in every pin channel
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { incr soft }
}
result keepouts [expr {$soft >= 4}] "$soft soft placement blockages (one for each of the four pin channels)"

# pin sides by interface
set sides {feat_ west offs_ west wgt_ north psum_ east apb_ south scan_ south core_ south}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set wanted ""
    foreach {prefix side} $sides {
        if {[string match $prefix* $name]} { set wanted $side }
    }
    if {$wanted eq ""} {
        continue
    }
    incr counted
    set box [$bterm getBBox]
    switch $wanted {
        west { set ok [expr {[$box xMin] == [$die xMin]}] }
        east { set ok [expr {[$box xMax] == [$die xMax]}] }
        north { set ok [expr {[$box yMax] == [$die yMax]}] }
        south { set ok [expr {[$box yMin] == [$die yMin]}] }
    }
    if {!$ok} { lappend misplaced $name }
}
result pin_sides [expr {[llength $misplaced] == 0 && $counted > 700}] "$counted pins checked, [llength $misplaced] off their edge [lrange $misplaced 0 4]"

# routing layers: signals up to M7, supply pins on M9
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} { lappend high_pins [$bterm getName] }
        }
    }
}
result signal_layers [expr {[llength $high_pins] == 0 && $::env(MAX_ROUTING_LAYER) eq "M7"}] "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), [llength $high_pins] signal pins above M7"
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend supply_layers [[$box getTechLayer] getName]
            }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
result supply_pins [expr {$supply_layers eq "M9"}] "supply pins on [join $supply_layers {, }]"

# scan: every flip-flop but the synchronizer first stages and reset synchronizers is a
# scan flop, and each scan_out is driven by a chain
set scan 0
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan
    } elseif {[string match DFF* $master]} {
        lappend plain [$inst getName]
    }
}
set stray {}
foreach name $plain {
    if {![string match *stage1* $name] && ![regexp {u_first|u_second} $name]} { lappend stray $name }
}
result scan_flops [expr {$scan > 0 && [llength $stray] == 0}] "$scan scan flops, [llength $plain] plain flops, [llength $stray] of them outside the synchronizers [lrange $stray 0 4]"
set driven 0
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr driven }
    }
}
result scan_chains [expr {$driven == 16}] "$driven of 16 scan outputs driven by a chain"

puts "$passed passed, $failed failed"
exit [expr {$failed != 0}]
