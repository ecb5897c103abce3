# Apart from its own pin, no signal wire may come within one spacing of the west and east
# edges, the strip that the floorplan blocked.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set intrusions {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
        continue
    }
    set walker [odb::dbWirePathItr]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                continue
            }
            set layer [$shape getTechLayer]
            set spacing [$layer getSpacing]
            if {[$shape xMin] >= [$die xMin] + $spacing && [$shape xMax] <= [$die xMax] - $spacing} {
                continue
            }
            set at_pin 0
            foreach bterm [$net getBTerms] {
                foreach bpin [$bterm getBPins] {
                    foreach box [$bpin getBoxes] {
                        if {[$box getTechLayer] eq $layer && [$box yMin] - $spacing <= [$shape yMin]
                                && [$box yMax] + $spacing >= [$shape yMax]} {
                            set at_pin 1
                        }
                    }
                }
            }
            if {!$at_pin} {
                lappend intrusions [format "%s on %s at %.3f %.3f um" [$net getName] [$layer getName] \
                    [expr {[$shape xMin] / double($dbu)}] [expr {[$shape yMin] / double($dbu)}]]
            }
        }
    }
}
if {[llength $intrusions]} {
    error "[llength $intrusions] signal wires in the edge keep-out: [join [lrange $intrusions 0 9] {, }]"
}
