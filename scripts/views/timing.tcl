set step $::env(CHECK_STEP)
set views $::env(VIEWS_DIR)
set out $::env(CHECK_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set root $::env(DCE_ROOT)
file mkdir $out
fconfigure stdout -buffering line
catch {set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]}

# an object that the constraints name and the netlist lacks stops the check
rename ::sta::sta_warn ::sta::sta_warn_only
proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
        error "views-check: STA-$id $message"
    }
    ::sta::sta_warn_only $id $message
}

proc fail {message} {
    puts "views-check: FAIL $message"
    exit 1
}

proc write_result {name data} {
    set channel [open $::out/$name w]
    puts $channel $data
    close $channel
}

proc read_result {name} {
    set channel [open $::out/$name]
    set data [read $channel]
    close $channel
    return [string trim $data]
}

proc ps {value} {
    if {$value eq "none"} {
        return $value
    }
    return [format %.2f $value]
}

# netlist and parasitics
proc read_design {{corners {ss ff}}} {
    set platform $::platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x64.lef
    define_corners {*}$corners
    foreach corner $corners {
        set process [string toupper $corner]
        foreach flavour {RVT LVT SLVT} {
            foreach name [list AO_${flavour}_${process}_nldm_211120.lib.gz \
                               INVBUF_${flavour}_${process}_nldm_220122.lib.gz \
                               OA_${flavour}_${process}_nldm_211120.lib.gz \
                               SEQ_${flavour}_${process}_nldm_220123.lib \
                               SIMPLE_${flavour}_${process}_nldm_211120.lib.gz] {
                read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$name
            }
        }
        # the line buffer has a typical view only, so it serves both corners
        read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
    }
    read_verilog $::views/dce.v
    link_design dce
    foreach corner $corners {
        read_spef -corner $corner $::views/dce.spef
    }
}

# worst setup and hold slack of every port at one corner, in ps
proc port_slacks {corner} {
    set slacks {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in {core_clk apb_clk}} {
            continue
        }
        set key [dict get {input -from output -to} [get_property $port direction]]
        foreach side {max min} {
            set worst none
            foreach end [find_timing_paths $key $port -scenes $corner -path_delay $side -group_path_count 1] {
                set slack [sta::time_sta_ui [$end slack]]
                if {$worst eq "none" || $slack < $worst} {
                    set worst $slack
                }
            }
            dict set slacks $name $side $worst
        }
    }
    return $slacks
}

proc worst_slacks {} {
    set result {}
    foreach corner {ss ff} {
        dict set result $corner max [worst_slack -corner $corner -max]
        dict set result $corner min [worst_slack -corner $corner -min]
        set started [clock seconds]
        dict set result $corner ports [port_slacks $corner]
        puts "views-check: port slacks at $corner in [expr {[clock seconds] - $started}] s"
    }
    return $result
}

# port slacks of two settings, within a tolerance; returns the largest difference
proc compare_ports {label reference result corner tolerance} {
    set largest {0.0 {} {} {} {}}
    set ports [dict get $reference $corner ports]
    if {[lsort [dict keys $ports]] ne [lsort [dict keys [dict get $result $corner ports]]]} {
        fail "$label $corner: the port lists differ"
    }
    dict for {port sides} $ports {
        foreach side {max min} {
            set expected [dict get $sides $side]
            set found [dict get $result $corner ports $port $side]
            if {$expected eq "none" || $found eq "none"} {
                if {$expected ne $found} {
                    fail "$label $corner [dict get {max setup min hold} $side] $port: [ps $found] ps against [ps $expected] ps"
                }
                continue
            }
            set difference [expr {abs($found - $expected)}]
            if {$difference > [lindex $largest 0]} {
                set largest [list $difference $port $side $found $expected]
            }
        }
    }
    lassign $largest difference port side found expected
    set line [format "largest difference %.2f ps" $difference]
    if {$port ne ""} {
        append line [format " (%s %s, %.2f ps against %.2f ps)" [dict get {max setup min hold} $side] $port $found $expected]
    }
    if {$difference > $tolerance} {
        fail "$label $corner port slacks, $line, more than $tolerance ps"
    }
    return $line
}

proc worst_port {result corner side} {
    set worst none
    set worst_name ""
    dict for {port sides} [dict get $result $corner ports] {
        set slack [dict get $sides $side]
        if {$slack ne "none" && ($worst eq "none" || $slack < $worst)} {
            set worst $slack
            set worst_name $port
        }
    }
    return [list $worst $worst_name]
}

# reference registers of the standalone constraints
proc reference_pins {mode} {
    set channel [open $::views/dce_$mode.sdc]
    set text [read $channel]
    close $channel
    set found {}
    foreach {match clock pin} [regexp -all -inline {\-clock (\S+) -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
        dict set found $clock $pin
    }
    foreach clock {core_clk apb_clk} {
        if {![dict exists $found $clock]} {
            fail "dce_$mode.sdc names no reference register for $clock"
        }
    }
    return $found
}

# port budgets of the specification against a clock that reaches the core_clk and
# apb_clk pins early by the insertion delay
proc budget_constraints {derate} {
    create_clock -name core_clk -period 943 [get_ports core_clk]
    create_clock -name apb_clk -period 5000 [get_ports apb_clk]
    set_clock_uncertainty -setup 28 [all_clocks]
    set_clock_uncertainty -hold 8 [all_clocks]
    set_propagated_clock [all_clocks]

    # the integrator sets no derate on the dce cell, so the model is timed as it is
    # written and only the flat netlist is derated
    if {$derate} {
        set_timing_derate -early 0.95 -cell_delay
        set_timing_derate -late 1.05 -cell_delay
        set_timing_derate -early 0.95 -net_delay
        set_timing_derate -late 1.05 -net_delay
        set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
        set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
    }

    set_case_analysis 0 [get_ports scan_en]
    set_load 10 [all_outputs]

    # the budgets count from the edge at the registers of the cluster, which the
    # balanced tree brings at the same time as to the registers inside the block, so
    # the negative source latency moves the block's clock pin and never the budgets
    set core_inputs {psum_ready}
    set core_outputs {feat_ready offs_ready wgt_ready psum_valid psum_data[*]}
    for {set chain 0} {$chain < 15} {incr chain} {
        lappend core_inputs "scan_in\[$chain\]"
        lappend core_outputs "scan_out\[$chain\]"
    }
    set outside {-source_latency_included}
    set_input_delay {*}$outside -clock core_clk -max 425 [get_ports {feat_valid feat_data[*]}]
    set_input_delay {*}$outside -clock core_clk -max 380 [get_ports {offs_valid offs_data[*]}]
    set_input_delay {*}$outside -clock core_clk -max 470 [get_ports {wgt_valid wgt_data[*]}]
    set_input_delay {*}$outside -clock core_clk -max 425 [get_ports $core_inputs]
    set_input_delay {*}$outside -clock core_clk -min 0 \
        [get_ports [concat {feat_valid feat_data[*] offs_valid offs_data[*] wgt_valid wgt_data[*]} $core_inputs]]
    set_output_delay {*}$outside -clock core_clk -max 425 [get_ports $core_outputs]
    set_output_delay {*}$outside -clock core_clk -min 0 [get_ports $core_outputs]

    set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[15]}]
    set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq scan_out[15]}]
    set_input_delay {*}$outside -clock apb_clk -max 2500 $apb_inputs
    set_input_delay {*}$outside -clock apb_clk -min 0 $apb_inputs
    set_output_delay {*}$outside -clock apb_clk -max 2500 $apb_outputs
    set_output_delay {*}$outside -clock apb_clk -min 0 $apb_outputs

    set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
    set_max_delay 943 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
}

# rise arrival of a clock at a pin, midway between early and late, at one corner
proc clock_arrival {pin clock corner} {
    worst_slack -max
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            set tag [$path tag]
            if {[lindex $tag 1] eq $corner && [regexp " $clock \\^ \\(clock prop\\)" $tag]} {
                lappend times [sta::time_sta_ui [$path arrival]]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        set tags {}
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            lappend tags [[$paths next] tag]
        }
        $paths finish
        fail "no propagated $clock reaches $pin at $corner ([join $tags {, }])"
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc mode_step {} {
    global views out root
    # one mode's constraints, the project's own or the standalone copy
    set mode $::env(CHECK_MODE)
    set source $::env(CHECK_SDC)
    read_design
    set ::clock_tree_built 1
    puts "views-check: reading constraints"
    if {$source eq "project"} {
        uplevel #0 [list source $root/constraints/dce_$mode.sdc]
    } else {
        uplevel #0 [list source $views/dce_$mode.sdc]
    }
    set_propagated_clock [all_clocks]
    set result [worst_slacks]
    write_result ${mode}_$source.dict $result
    foreach corner {ss ff} {
        puts [format "views-check: %s %s %s setup %.2f ps hold %.2f ps" $mode $source $corner \
            [dict get $result $corner max] [dict get $result $corner min]]
    }
    if {$source eq "view"} {
        set reference [read_result ${mode}_project.dict]
        foreach corner {ss ff} {
            foreach side {max min} {
                set expected [dict get $reference $corner $side]
                set found [dict get $result $corner $side]
                if {abs($found - $expected) > 0.5} {
                    fail "$mode $corner worst $side slack [ps $found] ps with dce_$mode.sdc, [ps $expected] ps with the project's own"
                }
            }
            set largest [compare_ports "$mode dce_$mode.sdc" $reference $result $corner 0.5]
            puts "views-check: $mode $corner port slacks agree, $largest"
        }
    }
}

# The flat netlist is timed with one corner loaded, as the models are written. The
# fast libraries give some cells unconditional arcs that the slow ones lack (XOR2x2),
# and with both corners loaded OpenSTA builds the graph from the slow cells and drops
# them at the fast corner.
proc flat_step {} {
    global views out
    set corner $::env(CHECK_CORNER)
    read_design [list $corner]
    puts "views-check: reading constraints"
    budget_constraints 1
    set references [reference_pins func]
    set insertion {}
    foreach clock {core_clk apb_clk} {
        dict set insertion $clock [clock_arrival [dict get $references $clock] $clock $corner]
    }
    write_result insertion_$corner.dict $insertion

    foreach clock {core_clk apb_clk} {
        set_clock_latency -source [expr {-[dict get $insertion $clock]}] [get_clocks $clock]
    }
    set result {}
    dict set result $corner max [worst_slack -corner $corner -max]
    dict set result $corner min [worst_slack -corner $corner -min]
    dict set result $corner ports [port_slacks $corner]
    write_result flat_$corner.dict $result
    puts [format "views-check: insertion delay at %s: core_clk %.1f ps, apb_clk %.1f ps" $corner \
        [dict get $insertion core_clk] [dict get $insertion apb_clk]]
}

proc model_step {} {
    global views out
    # the timing model of one corner as the only cell of a top level
    set corner $::env(CHECK_CORNER)
    set library [dict get {ss slow ff fast} $corner]
    define_corners $corner
    read_liberty $views/dce_$library.lib
    set cell [get_lib_cells dce_$library/dce]
    set ports {}
    set connections {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        set name [get_name $port]
        if {[$port is_pwr_gnd]} {
            continue
        }
        set direction [dict get {input input output output} [get_property $port direction]]
        if {[$port is_bus]} {
            set members [$port member_iterator]
            set indices {}
            while {[$members has_next]} {
                regexp {\[(\d+)\]$} [get_name [$members next]] -> index
                lappend indices $index
            }
            $members finish
            set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
        } else {
            set range ""
        }
        lappend ports "  $direction $range$name"
        lappend connections ".$name\($name\)"
    }
    $iterator finish
    set channel [open $out/dce_$library.v w]
    puts $channel "module dce_top ([join [lmap line $ports {lindex $line end}] {, }]);"
    puts $channel "[join $ports ";\n"];"
    puts $channel "  dce u_dce ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $out/dce_$library.v
    link_design dce_top

    puts "views-check: reading constraints"
    budget_constraints 0
    set insertion [read_result insertion_$corner.dict]
    foreach clock {core_clk apb_clk} {
        set_clock_latency -source [expr {-[dict get $insertion $clock]}] [get_clocks $clock]
    }
    puts [format "views-check: %s insertion delay used, core_clk %.1f ps, apb_clk %.1f ps" $corner \
        [dict get $insertion core_clk] [dict get $insertion apb_clk]]
    set result {}
    dict set result $corner max [worst_slack -corner $corner -max]
    dict set result $corner min [worst_slack -corner $corner -min]
    dict set result $corner ports [port_slacks $corner]
    write_result model_$corner.dict $result

    set flat [read_result flat_$corner.dict]
    foreach side {max min} {
        lassign [worst_port $result $corner $side] model_worst model_port
        lassign [worst_port $flat $corner $side] flat_worst flat_port
        puts [format "views-check: %s %s worst port slack, model %s ps (%s), flat %s ps (%s)" $corner \
            [dict get {max setup min hold} $side] [ps $model_worst] $model_port [ps $flat_worst] $flat_port]
        if {[dict get $result $corner $side] < 0} {
            fail "dce_$library.lib $corner [dict get {max setup min hold} $side] slack [ps [dict get $result $corner $side]] ps"
        }
    }
    set largest [compare_ports "dce_$library.lib against the flat netlist" $flat $result $corner 5.0]
    puts "views-check: dce_$library.lib port slacks agree with the flat netlist at $corner, $largest"
}

${step}_step

# stop here explicitly. After the functional SDC, OpenROAD was seen to run on into
# the body of this file past its last command.
exit 0
