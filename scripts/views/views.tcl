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
rename set_load sdc_set_load
proc set_load {args} {}

# every external delay counts from the ideal clock edge at the port and is zero, and
# the clocks have no uncertainty, so that a port's slack is its arc in the model
rename set_input_delay sdc_set_input_delay
rename set_output_delay sdc_set_output_delay
proc external_delay {command words} {
    set index [lsearch -exact $words -reference_pin]
    if {$index >= 0} {
        set words [lreplace $words $index [expr {$index + 1}]]
    }
    $command {*}[lreplace $words end-1 end-1 0]
}
proc set_input_delay {args} {
    external_delay sdc_set_input_delay $args
}
proc set_output_delay {args} {
    external_delay sdc_set_output_delay $args
}
proc set_clock_uncertainty {args} {}

source $::env(DCE_ROOT)/constraints/dce_func.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name dce_$corner -cell_name dce $out/dce_$corner.lib
set channel [open $out/dce_$corner.lib]
set text [read $channel]
close $channel

# write_timing_model leaves out the derates of the constraints and writes one arc for
# each output edge from the longest path alone. Every constraint, clock-to-output and
# transition table is therefore set again from the derated flat netlist, and each
# output gets a second arc with the shortest path for hold at the top level.
# bus bits are found by name rather than by pattern, which would read the brackets
set port_objects {}
foreach object [get_ports *] {
    dict set port_objects [get_full_name $object] $object
}
proc port_slack {port side edge} {
    set slack [get_property [dict get $::port_objects $port] slack_${side}_$edge]
    if {$slack eq "" || abs($slack) > 1e6} {
        error "views: $port has no $side slack for a $edge edge"
    }
    return $slack
}

proc values_line {indent values} {
    set numbers [join [lmap value $values {format %.5f $value}] ,]
    return "${indent}values(\"$numbers\");"
}

set template {lu_table_template\(template_1\) \{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\);}
if {![regexp $template $text -> loads]} {
    error "views: dce_$corner.lib has no template_1 over output load"
}
set loads [lmap load [split $loads ,] {string trim $load}]

# clock of each port's arcs
set related {}
set pin_name ""
foreach line [split $text \n] {
    if {[regexp {^    pin\("([^"]+)"\)} $line -> pin_name]} {
        continue
    }
    if {[regexp {^        related_pin : "([^"]+)";} $line -> clock]} {
        dict set related $pin_name $clock 1
    }
}
set derived {}
dict for {port clocks} $related {
    if {[dict size $clocks] == 1} {
        lappend derived $port
    } else {
        puts "views: $port keeps the nominal arcs of write_timing_model, which name the clocks [dict keys $clocks]"
    }
}

# outputs at every load of the template
set outputs {}
foreach port $derived {
    if {[get_property [dict get $port_objects $port] direction] eq "output"} {
        lappend outputs $port
    }
}
set delays {}
set slews {}
foreach load $loads {
    sdc_set_load $load [lmap port $outputs {dict get $port_objects $port}]

    # OpenSTA drops the reduced parasitics of a net whose port load changes and
    # times it without its wire, so the parasitics are read again at every load
    read_spef $::env(VIEWS_SPEF)
    foreach port $outputs {
        set period [get_property [get_clocks [dict keys [dict get $related $port]]] period]
        foreach edge {rise fall} {
            dict lappend delays [list $port max $edge] [expr {$period - [port_slack $port max $edge]}]
            dict lappend delays [list $port min $edge] [port_slack $port min $edge]
            foreach side {max min} {
                dict lappend slews [list $port $side $edge] [get_property [dict get $port_objects $port] slew_${side}_$edge]
            }
        }
    }
}

# OpenSTA adds an output pin's capacitance to the load of the arc, and the tables
# already hold the wire inside the block, so the outputs are given none
set lines {}
set pin_name ""
set group {}
foreach line [split $text \n] {
    if {[regexp {^    pin\("([^"]+)"\)} $line -> pin_name]} {
        lappend lines $line
        continue
    }
    if {[regexp {^    bus\(} $line]} {
        set pin_name ""
    }
    if {$pin_name in $outputs && [regexp {^      capacitance : } $line]} {
        lappend lines "      capacitance : 0.0000;"
        continue
    }
    if {$line eq "      timing() \{"} {
        set group [list $line]
        continue
    }
    if {![llength $group]} {
        lappend lines $line
        continue
    }
    lappend group $line
    if {$line ne "      \}"} {
        continue
    }
    if {$pin_name ni $derived} {
        lappend lines {*}$group
        set group {}
        continue
    }
    set type ""
    regexp {timing_type : (\w+);} [join $group \n] -> type
    set period [get_property [get_clocks [dict keys [dict get $related $pin_name]]] period]
    switch $type {
        setup_rising - hold_rising {
            set side [dict get {setup_rising max hold_rising min} $type]
            set edge ""
            foreach member $group {
                if {[regexp {^        (rise|fall)_constraint\(scalar\)} $member -> edge]} {
                    lappend lines $member
                    continue
                }
                if {$edge ne "" && [regexp {^(\s+)values\(} $member -> indent]} {
                    set slack [port_slack $pin_name $side $edge]
                    set value [expr {$side eq "max" ? $period - $slack : -$slack}]
                    lappend lines [values_line $indent [list $value]]
                    set edge ""
                    continue
                }
                lappend lines $member
            }
        }
        rising_edge {
            foreach side {max min} {
                set edge ""
                foreach member $group {
                    if {$side eq "min" && $member eq "      timing() \{"} {
                        lappend lines $member "        min_delay_flag : true;" "        sdf_cond : \"min_delay_flag\";"
                        continue
                    }
                    if {[regexp {^        cell_(rise|fall)\(template_1\)} $member -> edge]} {
                        set table $delays
                        lappend lines $member
                        continue
                    }
                    if {[regexp {^        (rise|fall)_transition\(template_1\)} $member -> edge]} {
                        set table $slews
                        lappend lines $member
                        continue
                    }
                    if {$edge ne "" && [regexp {^(\s+)values\(} $member -> indent]} {
                        lappend lines [values_line $indent [dict get $table [list $pin_name $side $edge]]]
                        set edge ""
                        continue
                    }
                    lappend lines $member
                }
            }
        }
        default {
            lappend lines {*}$group
        }
    }
    set group {}
}
set text [join $lines \n]

# the shortest-path arcs carry the customary min_delay_flag, and an sdf_cond of their
# own, because OpenSTA keeps only the first of two arcs with the same pins, type and
# conditions
set flag "  define(min_delay_flag, timing, boolean);\n"
if {![regsub {\n  nom_process} $text "\n$flag  nom_process" text]} {
    error "views: dce_$corner.lib has no nom_process"
}
puts "views: [llength $derived] ports with arcs from the derated flat netlist, [llength $outputs] of them outputs with a second arc for the shortest path"

# write_timing_model gives the supply ports of the block as plain inputs, which the
# netlist lacks and a top level would leave floating, so they become pg_pin groups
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
