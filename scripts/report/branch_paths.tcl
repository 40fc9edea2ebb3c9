# usage: DATABASE=x.odb SPEF=x.spef [PATHS=200] openroad -exit -no_init scripts/report/branch_paths.tcl
# worst setup paths at the slow corner, grouped by the clock gates that launch and capture them
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
    foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
        read_liberty $libs/asap7sc7p5t_[string map [list % ${flavour}_SS_nldm] $group]
    }
}
read_liberty $libs/fakeram_256x64.lib
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
source constraints/dce_func.sdc
set_propagated_clock [all_clocks]

# gate that heads a register's clock branch, and the buffers between them
proc branch_of {pin_name} {
    set term [sta::sta_to_db_pin [sta::find_pin $pin_name]]
    set net [$term getNet]
    set buffers {}
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list root $buffers]
        }
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} {
            return [list [$cell getName] $buffers]
        }
        lappend buffers [$cell getName]
        set net [[$cell findITerm A] getNet]
    }
}
proc arrival {pin_name} {
    set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise]
    dict get [lindex [dict values $times] 0] [lindex [dict keys [lindex [dict values $times] 0]] 0]
}

set count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 200}]
set groups [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $path_end startpoint]]
    set start "[string range $start 0 [string last / $start]]CLK"
    set end_pin [get_property $path_end endpoint]
    set capture [get_property $path_end endpoint_clock_pin]
    if {$capture eq "" || ![string match */CLK [get_full_name $capture]] || [get_pins -quiet $start] eq ""} {
        continue
    }
    set capture [get_full_name $capture]
    lassign [branch_of $start] launch_gate launch_buffers
    lassign [branch_of $capture] capture_gate capture_buffers
    set slack [get_property $path_end slack]
    set key [list $launch_gate $capture_gate]
    dict lappend groups $key [list $slack [arrival $start] [arrival $capture] [llength $launch_buffers] [llength $capture_buffers]]
}

puts [format "%-50s %-50s %5s %8s %8s %8s %8s" launch capture paths worst launch capture skew]
dict for {key paths} $groups {
    lassign $key launch_gate capture_gate
    set worst inf
    set launch 0.0
    set capture 0.0
    foreach path $paths {
        lassign $path slack launch_time capture_time
        set worst [expr {min($worst, $slack)}]
        set launch [expr {$launch + $launch_time}]
        set capture [expr {$capture + $capture_time}]
    }
    set n [llength $paths]
    puts [format "%-50s %-50s %5d %8.1f %8.1f %8.1f %8.1f" $launch_gate $capture_gate $n [expr {$worst}] \
        [expr {1e12 * $launch / $n}] [expr {1e12 * $capture / $n}] [expr {1e12 * ($capture - $launch) / $n}]]
}
