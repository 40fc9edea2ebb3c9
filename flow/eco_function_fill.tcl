read_db $::env(RESULTS_DIR)/6_0_eco.odb
set block [ord::get_db_block]

# fillers lifted for the new cells
set lifted [dict create]
set handle [open $::env(RESULTS_DIR)/eco_cells.txt]
foreach line [split [read $handle] \n] {
    if {[lindex $line 0] eq "lifted"} {
        dict set lifted [lindex $line 1] [lrange $line 2 4]
    }
}
close $handle

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
    error "eco: unrouted nets remain"
}

# A filler that takes the name of a lifted one in another place or size is renamed,
# so that it counts as added and the lifted one as removed.
set same 0
set added 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER" || [$inst getPlacementStatus] eq "LOCKED"} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $lifted $name]} {
        continue
    }
    if {[dict get $lifted $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        incr same
        dict unset lifted $name
    } else {
        $inst rename "${name}_eco"
        incr added
    }
}
set handle [open $::env(RESULTS_DIR)/eco_fill.txt w]
foreach name [dict keys $lifted] {
    puts $handle "removed $name [lindex [dict get $lifted $name] 0]"
}
close $handle
puts "eco: $same lifted fillers placed again as they were, [dict size $lifted] removed, $added placed in their gaps under new names"

write_def $::env(RESULTS_DIR)/eco_after.def
write_db $::env(RESULTS_DIR)/6_1_fill.odb
