# usage: DATABASE=x.odb SPEF=x.spef CORNER=slow|fast REGISTERS=registers.txt openroad -exit -no_init scripts/report/eco_paths.tcl
# worst setup (slow) or hold (fast) path into and out of each register that a functional
# ECO changed or added, one corner a session so that the fast corner keeps its own delays
set corner $::env(CORNER)
set speed [dict get {slow SS fast FF} $corner]
set check [dict get {slow max fast min} $corner]
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
    foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
        read_liberty $libs/asap7sc7p5t_[string map [list % ${flavour}_${speed}_nldm] $group]
    }
}
read_liberty $libs/fakeram_256x64.lib
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
source constraints/dce_func.sdc
set_propagated_clock [all_clocks]

# registers as cones.py lists them
set names {}
set handle [open $::env(REGISTERS)]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s+(changed|added) (\S+)} $line -> kind name]} {
        lappend names $kind $name
    }
}
close $handle
if {[llength $names] == 0} {
    puts "eco_paths: no register in $::env(REGISTERS)"
    exit 1
}

set block [ord::get_db_block]
puts "corner $corner, [expr {$check eq "max" ? "setup" : "hold"}] slack in ps"
foreach {kind name} $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set name [string map {[ \\[ ] \\]} $name]
        set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} {
        puts "eco_paths: $name is not in the database"
        exit 1
    }
    puts "\n$kind $name ([[$inst getMaster] getName])"
    foreach term {D SI SE} {
        if {[$inst findITerm $term] eq "NULL"} {
            continue
        }
        puts "into $term"
        report_checks -to [sta::find_pin $name/$term] -path_delay $check -format summary -digits 1
    }
    foreach term {QN Q} {
        if {[$inst findITerm $term] ne "NULL"} {
            puts "out of $term"
            report_checks -from [sta::find_pin $name/CLK] -path_delay $check -format summary -digits 1
            break
        }
    }
}
