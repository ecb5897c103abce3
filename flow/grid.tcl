source [file join [file dirname [info script]] open.tcl]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# No ring. The top straps reach the die edges and are the block's supply pins, so straps of
# abutted instances join at the same offsets.
lassign $strap(vertical) vertical_layer vertical_width vertical_spacing vertical_pitch vertical_offset
lassign $strap(horizontal) horizontal_layer horizontal_width horizontal_spacing horizontal_pitch horizontal_offset
define_pdn_grid -name core -voltage_domains CORE -pins [list $vertical_layer $horizontal_layer]
foreach layer $rail_layers {
    add_pdn_stripe -grid core -layer $layer -width $rail_width -pitch $rail_pitch -offset 0 -followpins
}
add_pdn_stripe -grid core -layer $vertical_layer -width $vertical_width -spacing $vertical_spacing \
    -pitch $vertical_pitch -offset $vertical_offset -extend_to_boundary
add_pdn_stripe -grid core -layer $horizontal_layer -width $horizontal_width -spacing $horizontal_spacing \
    -pitch $horizontal_pitch -offset $horizontal_offset -extend_to_boundary
foreach layers $grid_connections {
    add_pdn_connect -grid core -layers $layers
}
pdngen

# west and east edge keep-out
# Signal wires stay one spacing clear of the abutment edges. The strip is left open where a pin
# meets the edge, and supply straps pass through it.
set die [$block getDieArea]
foreach layer_name $edge_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set spacing [$layer getSpacing]
    foreach {x0 x1} [list [$die xMin] [expr {[$die xMin] + $spacing}] [expr {[$die xMax] - $spacing}] [$die xMax]] {
        set openings {}
        foreach bterm [$block getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[$box getTechLayer] eq $layer && [$box xMin] < $x1 && [$box xMax] > $x0} {
                        lappend openings [list [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]]
                    }
                }
            }
        }
        set y [$die yMin]
        foreach opening [lsort -integer -index 0 $openings] {
            lassign $opening low high
            if {$low > $y} {
                set obstruction [odb::dbObstruction_create $block $layer $x0 $y $x1 $low]
                $obstruction setExceptPGNetsObstruction
            }
            set y [expr {max($y, $high)}]
        }
        if {$y < [$die yMax]} {
            set obstruction [odb::dbObstruction_create $block $layer $x0 $y $x1 [$die yMax]]
            $obstruction setExceptPGNetsObstruction
        }
    }
}

fingerprint grid
write_db $build/grid.odb
