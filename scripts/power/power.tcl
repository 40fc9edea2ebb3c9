set corner $::env(SIGNOFF_CORNER)
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach flavour {RVT LVT SLVT} {
    foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
        read_liberty $libs/asap7sc7p5t_[string map [list % ${flavour}_${corner}_nldm] $group]
    }
}
read_liberty $libs/fakeram_256x64.lib

read_db $::env(DATABASE)
read_sdc constraints/dce_func.sdc

# parasitics
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    puts "parasitics: extracted, $::env(SPEF)"

    # A driver without loads (the clock tree's dummy load cells, unread input
    # ports) has no parasitics to annotate. Any other gap fails the run.
    with_output_to_variable annotation {
        report_parasitic_annotation -report_unannotated
    }
    set section ""
    set listed 0
    set expected 0
    set unloaded 0
    set missing {}
    foreach line [split $annotation \n] {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
            incr expected $count
            continue
        }
        set name [string trim $line]
        if {$name eq ""} {
            continue
        }
        if {$section eq "" || [string first " " $name] >= 0} {
            error "unparsed line in the annotation report: $line"
        }
        incr listed
        set ends 2
        if {[get_pins -quiet $name] ne ""} {
            set net [get_nets -quiet -of_objects [get_pins $name]]
        } elseif {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
        } else {
            set net unknown
        }
        if {$net in {"" NULL}} {
            set ends 1
        } elseif {$net ne "unknown"} {
            set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
        }
        if {$section eq "unannotated" && $ends < 2} {
            incr unloaded
        } else {
            lappend missing "$name ($section)"
        }
    }
    if {$section eq "" || $listed != $expected} {
        error "the annotation report lists $listed drivers, its counts give $expected"
    }
    set nets [llength [get_nets -hierarchical *]]
    puts "annotation: $nets nets, $unloaded drivers without loads, [llength $missing] drivers with loads not fully annotated"
    if {[llength $missing] > 0} {
        error "parasitics missing on [llength $missing] loaded drivers, first [lrange $missing 0 9]"
    }
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    puts "parasitics: ESTIMATE from placement, not extracted"
}

foreach run [split $::env(RUNS)] {
    read_saif -scope activity_probe/bench/dut $::env(OUT)/$run.saif
    puts "run: $run"
    report_activity_annotation
    report_power -digits 5
}
