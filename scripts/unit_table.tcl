# usage: DATABASE=6_final.odb openroad -no_init -exit scripts/unit_table.tcl
# standard cells, flip-flops and cell area by unit, fillers and macros left out

if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
    puts stderr "unit_table: no database given"
    exit 1
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# rows in print order, each with the patterns that select it
# Clock gates and tie cells sit inside the units but are counted apart by master.
# Cells that the flow inserts are found by the name prefixes that OpenROAD gives them.
# Repair buffers that placement puts inside a unit carry its prefix and count with it.
set rows {
    "dce_window"                       unit   {u_window}
    "dce_read_net"                     unit   {u_read_net}
    "dce_linebuf, without macros"      unit   {u_linebuf}
    "dce_offset"                       unit   {u_offset}
    "dce_bilinear"                     unit   {u_bilinear}
    "dce_sample_queue"                 unit   {u_sample_queue}
    "dce_mac_column, four"             unit   {g_column*.u_mac}
    "dce_skid, three"                  unit   {u_feat_skid u_offs_skid u_wgt_skid}
    "dce_psum_queue"                   unit   {u_psum_queue}
    "dce_seq"                          unit   {u_seq}
    "dce_apb_regs"                     unit   {u_apb_regs}
    "dce_reset_sync, four"             unit   {u_core_reset u_apb_reset u_core_view_apb_reset u_apb_view_core_reset}
    "dce top level"                    top    {_*_}
    "clock gates"                      master {ICG*}
    "tie cells"                        master {TIE*}
    "clock tree buffers"               name   {clkbuf_* clkload* delaybuf_* clock_balance_* sram_clock*}
    "hold buffers"                     name   {hold*}
    "repair buffers"                   name   {place* rebuffer* split* clone* wire* load_slew*}
    "port buffers"                     name   {input* output*}
    "scan-out gates"                   name   {scan*}
    "tap and boundary cells"           name   {TAP_* PHY_*}
}

proc row_of {name master} {
    set unit [lindex [split $name /] 0]
    foreach kind {master unit top name} {
        foreach {label row_kind patterns} $::rows {
            if {$row_kind ne $kind} {
                continue
            }
            switch $kind {
                master { set subject $master }
                unit { set subject [expr {$unit eq $name ? "" : $unit}] }
                top { set subject [expr {$unit eq $name ? $name : ""}] }
                name { set subject $name }
            }
            foreach pattern $patterns {
                if {[string match $pattern $subject]} {
                    return $label
                }
            }
        }
    }
    return ""
}

proc value {table key default} {
    if {[dict exists $table $key]} {
        return [dict get $table $key]
    }
    return $default
}

# cells by row
set cells [dict create]
set flops [dict create]
set area [dict create]
set fillers 0
set macros 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        incr fillers
        continue
    }
    if {[$master isBlock]} {
        incr macros
        continue
    }
    set name [$inst getName]
    set row [row_of $name [$master getName]]
    if {$row eq ""} {
        lappend unknown $name
        continue
    }
    dict incr cells $row
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
        dict incr flops $row
    }
    dict set area $row [expr {[value $area $row 0.0] + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
if {[llength $unknown] > 0} {
    puts stderr "unit_table: [llength $unknown] cells fit no row, such as [lrange $unknown 0 4]"
    exit 1
}

# table
set total_cells 0
set total_flops 0
set total_area 0.0
puts [format "%-30s %8s %8s %11s" unit cells flops "area (um2)"]
foreach {label kind patterns} $rows {
    set count [value $cells $label 0]
    set flop_count [value $flops $label 0]
    set cell_area [value $area $label 0.0]
    puts [format "%-30s %8d %8d %11.2f" $label $count $flop_count $cell_area]
    incr total_cells $count
    incr total_flops $flop_count
    set total_area [expr {$total_area + $cell_area}]
}

# the flow's own cell figures leave the tap cells out
set taps [value $cells "tap and boundary cells" 0]
set tap_area [value $area "tap and boundary cells" 0.0]
puts [format "%-30s %8d %8d %11.2f" "total without tap cells" [expr {$total_cells - $taps}] $total_flops [expr {$total_area - $tap_area}]]
puts [format "%-30s %8d %8d %11.2f" total $total_cells $total_flops $total_area]
puts "left out: $macros macros, $fillers fillers"
