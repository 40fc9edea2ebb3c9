# clock wires are estimated on M5, the layer that the tree is routed on
set_wire_rc -clock -layer M5

# tree cells, RVT for leakage at idle
# Repair after the tree stops with ODB-0445 on non-default rules, so the tree has none.
# Leaves span at most 30 um against the default 50, to keep the resistive leaf wires
# at the registers short.
set_cts_config \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -root_buf BUFx12f_ASAP7_75t_R \
    -sink_clustering_max_diameter 30 \
    -sink_clustering_size 12 \
    -apply_ndr none

# The tree builder balances macro sinks apart from the registers. The line-buffer
# clock pins leave it here and are hung behind their own gate again once the register
# tree is built.
set ::sram_clock_pins {}
set x 0
set y 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    lappend ::sram_clock_pins [list $inst $net]
    set box [$pin getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    $pin disconnect
}
puts "cts_prepare: [llength $::sram_clock_pins] macro clock pins taken off the tree"

# Placement leaves the macros' gate wherever its enable pulls it, so it moves to the
# middle of their clock pins, where the tree will reach it.
set gate [[$net getFirstOutput] getInst]
if {![string match ICG* [[$gate getMaster] getName]]} {
    error "cts_prepare: the macro clock comes from [$gate getName], not a clock gate"
}
$gate setLocation [expr {$x / [llength $::sram_clock_pins]}] [expr {$y / [llength $::sram_clock_pins]}]
puts "cts_prepare: [$gate getName] moved to [$gate getLocation]"
