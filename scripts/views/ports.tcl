set views $::env(VIEWS_DIR)
set out $::env(CHECK_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out
set channel [open $out/ports.txt w]

# layout abstract as the place-and-route tool reads it
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views/dce.lef
set master [[ord::get_db] findMaster dce]
if {$master eq "NULL"} {
    error "views-check: dce.lef holds no macro dce"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts $channel "size [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] [$master getType]"
foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} {
                continue
            }
            puts $channel [list lef [$term getName] [string tolower [$term getIoType]] [string tolower [$term getSigType]] \
                [$layer getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]]
        }
    }
}

# timing models as the timing tool reads them
foreach corner {slow fast} {
    read_liberty $views/dce_$corner.lib
    set cell [get_lib_cells -quiet dce_$corner/dce]
    if {$cell eq ""} {
        error "views-check: dce_$corner.lib holds no cell dce"
    }
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        set width 1
        if {[$port is_bus]} {
            set width 0
            set members [$port member_iterator]
            while {[$members has_next]} {
                $members next
                incr width
            }
            $members finish
        }
        puts $channel [list lib $corner [get_name $port] [get_property $port direction] $width [$port is_bus] [$port is_pwr_gnd]]
    }
    $iterator finish
}
close $channel
puts "views-check: read dce.lef, dce_slow.lib and dce_fast.lib"
