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

# write_timing_model counts the clock port's driving cell into every arc, so the
# functional constraints are read without their drivers
rename set_driving_cell {}
proc set_driving_cell {args} {}
source $::env(DCE_ROOT)/constraints/dce_func.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name dce_$corner -cell_name dce $out/dce_$corner.lib
puts "views: $out/dce_$corner.lib"

# the layout abstract does not depend on the corner, so the slow session writes it
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/dce.lef
    puts "views: $out/dce.lef"
}
