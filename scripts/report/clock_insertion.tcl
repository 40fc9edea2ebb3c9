# usage: CORNER=SS|FF DATABASE=6_final.odb SPEF=6_final.spef openroad -no_init -exit scripts/report/clock_insertion.tcl
# clock arrival at the register and line-buffer clock pins of a routed database, one corner a session

foreach variable {CORNER DATABASE SPEF FLOW_HOME} {
    if {![info exists ::env($variable)]} {
        puts stderr "clock_insertion: $variable is not set"
        exit 1
    }
}
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
    puts stderr "clock_insertion: no corner $corner"
    exit 1
}
foreach file [list $::env(DATABASE) $::env(SPEF)] {
    if {![file exists $file]} {
        puts stderr "clock_insertion: no file $file"
        exit 1
    }
}
set root [file normalize [file join [file dirname [info script]] ../..]]

# libraries of the corner, three flavours
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavour {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        lappend libraries $library_dir/asap7sc7p5t_[format $group $flavour $corner]
    }
}
lappend libraries $library_dir/fakeram_256x64.lib
foreach library $libraries {
    if {![file exists $library]} {
        puts stderr "clock_insertion: no library $library"
        exit 1
    }
    read_liberty $library
}

read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
source $root/constraints/dce_func.sdc
set_propagated_clock [all_clocks]

# Each pin's arrival is taken midway between its early and its late rise, so that the
# 5% derates of the constraints cancel, as in the port budgets.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || $early eq "INF" || $late eq "INF"} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

proc summary {label pins} {
    set values {}
    set missing 0
    foreach pin $pins {
        set value [arrival $pin]
        if {$value eq ""} {
            incr missing
        } else {
            lappend values $value
        }
    }
    if {[llength $values] == 0 || $missing > 0} {
        puts stderr "clock_insertion: $label has [llength $values] timed clock pins and $missing without an arrival"
        exit 1
    }
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "%-28s %6d pins  mean %7.1f  min %7.1f  max %7.1f  spread %6.1f ps" \
        $label [llength $values] [expr {$sum / [llength $values]}] $low $high [expr {$high - $low}]]
}

# clock pins by clock, the clock gates left out
puts "corner $corner"
foreach clock {core_clk apb_clk} {
    set flops {}
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $master]} {
            continue
        }
        if {$master eq "fakeram_256x64"} {
            lappend macros $pin
        } else {
            lappend flops $pin
        }
    }
    summary "$clock registers" $flops
    if {[llength $macros] > 0} {
        summary "$clock line-buffer macros" $macros
    }
}
