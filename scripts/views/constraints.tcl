# standalone constraints of one mode for the hand-off. The port budgets count from the
# register nearest the mean clock arrival, which the mode's file finds on the routed
# tree, so that register is written into a copy of the file by name. The choice
# depends on the corners loaded, so the session loads every corner that the copy
# is timed at.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set mode $::env(VIEWS_MODE)
set out $::env(VIEWS_DIR)
file mkdir $out

read_db $::env(VIEWS_DB)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(VIEWS_SPEF)
}
set ::clock_tree_built 1
set source_file $::env(DCE_ROOT)/constraints/dce_$mode.sdc
source $source_file

set channel [open $source_file]
set text [read $channel]
close $channel
set helper "source /opt/signoff/sdc.tcl\n"
if {[string first $helper $text] != 0} {
    error "views: $source_file does not begin with the arrival helper"
}
set text [string range $text [string length $helper] end]
foreach clock {core_clk apb_clk} {
    lassign [at_mean_arrival $clock] option name reference pin
    if {$reference ne "-reference_pin"} {
        error "views: no reference register for $clock"
    }
    set call "\[at_mean_arrival $clock\]"
    if {[string first $call $text] < 0} {
        error "views: $source_file has no $call"
    }
    set named "\[list -clock $clock -reference_pin \[get_pins {[get_full_name $pin]}\]\]"
    set text [string map [list $call $named] $text]
}

set channel [open $out/dce_$mode.sdc w]
puts -nonewline $channel $text
close $channel
puts "views: $out/dce_$mode.sdc"
