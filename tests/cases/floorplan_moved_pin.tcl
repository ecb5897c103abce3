# west_in_amp[5] moved four tracks north of its partner east_out_amp[5]
set bterm [$block findBTerm {west_in_amp[5]}]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set layer [$box getTechLayer]
set shift [expr {4 * [$layer getPitch]}]
set corners [list [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]
odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer {*}$corners
$bpin setPlacementStatus PLACED
