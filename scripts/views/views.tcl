# hand-off views of the final database at one corner, in a session of its own: with
# several corners loaded, the fast view takes the slow clock-to-output and hides hold
# misses at the top level
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
    error "views: one corner a session, not '$corner'"
}
set out $::env(VIEWS_DIR)
file mkdir $out

read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1

# write_timing_model counts the clock port's driving cell into every arc, and it
# counts an output's load twice, once in the arrival and again in the table over
# load, so the functional constraints are read without drivers and loads
rename set_driving_cell {}
proc set_driving_cell {args} {}
rename set_load {}
proc set_load {args} {}
source $::env(DCE_ROOT)/constraints/dce_func.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# write_timing_model leaves out the derates of the constraints, so the models carry
# nominal delays
write_timing_model -library_name dce_$corner -cell_name dce $out/dce_$corner.lib

# write_timing_model gives the supply ports of the block as plain inputs, which the
# netlist lacks and a top level would leave floating, so they become pg_pin groups
set channel [open $out/dce_$corner.lib]
set text [read $channel]
close $channel
if {![regexp {\n  nom_voltage\s*:\s*([0-9.]+);\n} $text -> voltage]} {
    error "views: dce_$corner.lib has no nom_voltage"
}
set maps ""
foreach term [[ord::get_db_block] getBTerms] {
    switch [$term getSigType] {
        POWER { set type primary_power }
        GROUND { set type primary_ground }
        default { continue }
    }
    set name [$term getName]
    set level [expr {$type eq "primary_power" ? $voltage : 0}]
    append maps "  voltage_map($name, $level);\n"
    set plain "    pin(\"$name\") {\n      direction : input;\n      capacitance : 0.0000;\n    }\n"
    set supply "    pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }\n"
    if {[string first $plain $text] < 0} {
        error "views: dce_$corner.lib has no plain pin $name"
    }
    set text [string map [list $plain $supply] $text]
}
regsub {\n  nom_voltage[^\n]*\n} $text "&$maps" text
set channel [open $out/dce_$corner.lib w]
puts -nonewline $channel $text
close $channel
puts "views: $out/dce_$corner.lib"

# the layout abstract does not depend on the corner, so the slow session writes it
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/dce.lef
    puts "views: $out/dce.lef"
}
