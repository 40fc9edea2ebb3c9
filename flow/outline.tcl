set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The outline was frozen with the RTL and does not follow later synthesis results.
# Height is a multiple of 2.16 um, a common multiple of the row height (0.27) and the
# M4 track pitch (0.048), so that both macro rows sit flush with the core edges and on
# the tracks that their pins use. Width is a multiple of the site width (0.054).
set margin 2.16
set width 191.970
set height 149.040
set core [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set die [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
set ::env(CORE_AREA) [lmap value $core {format %.3f $value}]
set ::env(DIE_AREA) [lmap value $die {format %.3f $value}]

# utilization that the frozen core gives, flops counted at the area of their scan twin
set db [ord::get_db]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regsub {^DFFHQN(x[0-9])} $name {SDFH\1} twin]} {
        set master [$db findMaster $twin]
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "outline: %.0f um2 of cells and macros, core %.3f x %.3f um, die %.3f x %.3f um, %.1f%% utilization" \
    $area $width $height [lindex $die 2] [lindex $die 3] [expr {100.0 * $area / ($width * $height)}]]
