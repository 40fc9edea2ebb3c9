read_db $::env(DATABASE)
set block [ord::get_db_block]

# routing state of the signal nets
set routed 0
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    } else {
        incr routed
    }
}
puts "signal nets: $routed routed, $unrouted without wires"

if {$routed > 0 && $unrouted > 0} {
    error "the database is partly routed ($unrouted of [expr {$routed + $unrouted}] signal nets without wires)"
}
if {$routed == 0 && $::env(PARASITICS) eq "extracted"} {
    error "extracted parasitics are demanded, but the database has no routing"
}
set parasitics [expr {$routed > 0 ? "extracted" : "estimated"}]

# read_saif cannot take hierarchical or synthesis-made names (slashes, dollars,
# colons), so such names of instances and inner nets become plain identifiers
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[regexp {[^A-Za-z0-9_\[\]]} $name]} {
        $object rename "n[incr renamed]_[regsub -all {[^A-Za-z0-9_]} $name _]"
    }
}
puts "renamed $renamed names"

write_db $::env(OUT)/renamed.odb
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(OUT)/netlist.v

# The flow's SPEF carries the old names, so the renamed database is extracted
# again with the same rules and corner as the flow's final report.
if {$parasitics eq "extracted"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(OUT)/renamed.spef
}

set channel [open $::env(OUT)/parasitics w]
puts $channel $parasitics
close $channel
