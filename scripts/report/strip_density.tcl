# usage: DATABASE=6_final.odb openroad -no_init -exit scripts/report/strip_density.tcl
# standard-cell density of the strip between the two line-buffer macro rows

if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
    puts stderr "strip_density: no database given"
    exit 1
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# strip bounds from the macro rows
set west [$core xMin]
set east [$core xMin]
set south [$core yMin]
set north [$core yMax]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macros
    set box [$inst getBBox]
    set east [expr {max($east, [$box xMax])}]
    if {[$box yMin] < $middle} {
        set south [expr {max($south, [$box yMax])}]
    } else {
        set north [expr {min($north, [$box yMin])}]
    }
}
if {$macros != 8 || $south >= $north} {
    puts stderr "strip_density: expected two rows of line-buffer macros, found $macros macros"
    exit 1
}

# cell area inside the strip, cells on its border clipped
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set width [expr {min([$box xMax], $east) - max([$box xMin], $west)}]
    set height [expr {min([$box yMax], $north) - max([$box yMin], $south)}]
    if {$width > 0 && $height > 0} {
        set area [expr {$area + double($width) * $height}]
    }
}
set strip [expr {double($east - $west) * ($north - $south)}]
puts [format "strip %.2f x %.2f um (x %.2f to %.2f, y %.2f to %.2f), %.0f um2 of cells, %.1f%% density" \
    [expr {($east - $west) / double($units)}] [expr {($north - $south) / double($units)}] \
    [expr {$west / double($units)}] [expr {$east / double($units)}] \
    [expr {$south / double($units)}] [expr {$north / double($units)}] \
    [expr {$area / $units / $units}] [expr {100.0 * $area / $strip}]]
