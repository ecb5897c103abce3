source [file join [file dirname [info script]] open.tcl]
set dbu [$block getDbUnitsPerMicron]

# synthesis buffers
if {$remove_synthesis_buffers} {
    remove_buffers
}

# dead logic
# The prefix adders keep every generate and propagate term of every level through mapping, and
# the terms that no later level reads drive nothing. Such cells are removed here, and then their
# drivers in turn, so that the outline and placement see only cells that serve the function.
# Registers stay: the scan chains read them, and the port inputs behind them stay read.
proc drives_nothing {inst} {
    if {[[$inst getMaster] isSequential]} {
        return 0
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            return 0
        }
    }
    return [expr {$outputs > 0}]
}

set dead {}
foreach inst [$block getInsts] {
    if {[drives_nothing $inst]} {
        lappend dead $inst
    }
}
set removed 0
while {[llength $dead]} {
    set drivers {}
    foreach inst $dead {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                odb::dbNet_destroy $net
                continue
            }
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    lappend drivers [$other getInst]
                }
            }
        }
    }
    foreach inst $dead {
        odb::dbInst_destroy $inst
        incr removed
    }
    set dead {}
    foreach inst [lsort -unique $drivers] {
        if {[drives_nothing $inst]} {
            lappend dead $inst
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "dead logic: $removed cells removed"

# cell area with the scan flops that the scan stage puts in
set scan_twin [dict create {*}$scan_masters]
set area_of [dict create]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twin [$master getName]] && ![in_synchronizer [$inst getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict set area_of [$inst getName] $area
    set cell_area [expr {$cell_area + $area}]
}

# outline
# The die is fixed in the kit settings, because the chip's array pitch depends on it. The size
# that this netlist needs, a core holding the cell area at the kit's utilization inside the fixed
# margins with the die 1.6 times as high as wide, is printed beside it.
set b [expr {2 * $margin_y + 2 * $aspect * $margin_x}]
set c [expr {4 * $margin_x * $margin_y - $cell_area / $utilization}]
set needed_width [expr {($b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect)}]
set needed_core_width [expr {round(($needed_width - 2 * $margin_x) / $grid_x) * $grid_x}]
set needed_core_height [expr {round($cell_area / $utilization / $needed_core_width / $grid_y) * $grid_y}]
puts [format "needed outline %.3f x %.3f um at utilization %.2f" [expr {$needed_core_width + 2 * $margin_x}] \
    [expr {$needed_core_height + 2 * $margin_y}] $utilization]

lassign $die_size die_width die_height
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
odb::dbStringProperty_create $block sized_cell_area $cell_area
puts [format "outline %.3f x %.3f um, core %.3f x %.3f um, cell area %.1f um2, utilization %.3f" \
    $die_width $die_height $core_width $core_height $cell_area \
    [expr {$cell_area / ($core_width * $core_height)}]]

# tracks
if {$tracks_script ne ""} {
    source $tracks_script
} else {
    foreach layer $track_layers {
        make_tracks $layer -x_offset 0 -x_pitch [lindex $track_pitch 0] -y_offset 0 -y_pitch [lindex $track_pitch 1]
    }
}

# taps
if {$tap_cell ne ""} {
    tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
}

# units by module
proc paths_of {module_name} {
    set found {}
    dict for {path module} $::module_of {
        if {[regexp "(^|\\\\)${module_name}(_|\\\\|\$)" $module]} {
            lappend found $path
        }
    }
    return [lsort -dictionary $found]
}

set lanes {}
foreach path [paths_of frec_lane] {
    if {[regexp {^gen_lane\\\[(\d+)\\\]\.u_lane$} $path -> index]} {
        lappend lanes [list $index $path]
    }
}
set lanes [lsort -integer -index 0 $lanes]
set lane_count [llength $lanes]
set unit_names {u_front u_tail u_base u_filter u_xtalk}

set groups [dict create]
foreach lane $lanes {
    lassign $lane index path
    foreach unit $unit_names {
        if {[dict exists $module_of $path/$unit]} {
            dict set groups lane${index}_[string range $unit 2 end] [list $path/$unit/]
        }
    }
}
set register_paths {}
foreach path [concat [paths_of frec_reg_block] [paths_of frec_reg_port]] {
    lappend register_paths $path/
}
dict set groups registers $register_paths
set weight_paths {}
foreach path [paths_of frec_weight_bank] {
    lappend weight_paths $path/
}
dict set groups weights $weight_paths

set group_of_prefix [dict create]
dict for {group prefixes} $groups {
    foreach prefix $prefixes {
        dict set group_of_prefix $prefix $group
    }
}
set group_area [dict create]
set group_insts [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict for {prefix group} $group_of_prefix {
        if {[string first $prefix $name] == 0} {
            dict lappend group_insts $group $inst
            if {![dict exists $group_area $group]} {
                dict set group_area $group 0.0
            }
            dict set group_area $group [expr {[dict get $group_area $group] + [dict get $area_of $name]}]
            break
        }
    }
}

# unit boxes
# The spine between the lanes holds the register block at its south end and the weight sets
# above it, at the core's utilization. Each lane column stacks its units from south to north,
# each as tall as its share of the lane's area.
set register_area [dict get $group_area registers]
set weight_area [dict get $group_area weights]
set spine_height [expr {$core_height - 2 * $region_gap}]
set spine_width [expr {($register_area + $weight_area) / $utilization / $spine_height}]
set lane_width [expr {($core_width - 2 * $region_edge - $spine_width - $lane_count * $region_gap) / $lane_count}]
set west_lanes [expr {$lane_count / 2}]

set boxes [dict create]
set x [expr {$core_x0 + $region_edge}]
for {set column 0} {$column <= $lane_count} {incr column} {
    if {$column == $west_lanes} {
        set spine_x $x
        set split [expr {$core_y0 + $region_gap + $spine_height * $register_area / ($register_area + $weight_area)}]
        dict set boxes registers [list $x [expr {$core_y0 + $region_gap}] [expr {$x + $spine_width}] $split]
        dict set boxes weights [list $x [expr {$split + $region_gap}] [expr {$x + $spine_width}] [expr {$core_y1 - $region_gap}]]
        set x [expr {$x + $spine_width + $region_gap}]
    }
    if {$column == $lane_count} {
        break
    }
    set index [lindex $lanes $column 0]
    set units {}
    set lane_area 0.0
    foreach unit $unit_names {
        set group lane${index}_[string range $unit 2 end]
        if {[dict exists $group_area $group]} {
            lappend units $group
            set lane_area [expr {$lane_area + [dict get $group_area $group]}]
        }
    }
    set free_height [expr {$core_height - ([llength $units] + 1) * $region_gap}]
    set y [expr {$core_y0 + $region_gap}]
    foreach group $units {
        set height [expr {$free_height * [dict get $group_area $group] / $lane_area}]
        dict set boxes $group [list $x $y [expr {$x + $lane_width}] [expr {$y + $height}]]
        set y [expr {$y + $height + $region_gap}]
    }
    set x [expr {$x + $lane_width + $region_gap}]
}

# seed placement
# Each unit's cells start spread over its box, and global placement goes on from there without
# its own initial placement, so the boxes guide the order. Only the lane fronts are fenced as
# well, because without a fence the write bus pulls them north beside the spine, away from their
# sample pins. Repair buffers join no fence, so larger units are left unfenced.
proc seed {insts box} {
    lassign $box x0 y0 x1 y1
    set k 0
    foreach inst $insts {
        set x [expr {$x0 + fmod(0.5 + $k * 0.7548776662, 1.0) * ($x1 - $x0)}]
        set y [expr {$y0 + fmod(0.5 + $k * 0.5698402910, 1.0) * ($y1 - $y0)}]
        $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
        $inst setPlacementStatus PLACED
        incr k
    }
}

foreach group [dict keys $boxes] {
    set box [dict get $boxes $group]
    seed [dict get $group_insts $group] $box
    lassign $box x0 y0 x1 y1
    puts [format "box %-16s %8.2f %8.2f %8.2f %8.2f  density %.3f" $group $x0 $y0 $x1 $y1 \
        [expr {[dict get $group_area $group] / (($x1 - $x0) * ($y1 - $y0))}]]
}
# lane fronts fenced at the south edge
foreach group [dict keys $boxes] {
    if {![string match *_front $group]} {
        continue
    }
    lassign [dict get $boxes $group] x0 y0 x1 y1
    set region [odb::dbRegion_create $block $group]
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set fence [odb::dbGroup_create $region $group]
    foreach inst [dict get $group_insts $group] {
        $fence addInst $inst
    }
}

set others {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        lappend others $inst
    }
}
seed $others [list $core_x0 $core_y0 $core_x1 $core_y1]

# pins
proc spread {wanted low high step} {
    set wanted [lsort -real -index 1 $wanted]
    set placed {}
    set last [expr {$low - $step}]
    foreach item $wanted {
        lassign $item name position
        set last [expr {max($position, $last + $step)}]
        lappend placed [list $name $last]
    }
    set result {}
    set next [expr {$high + $step}]
    foreach item [lreverse $placed] {
        lassign $item name position
        set next [expr {min($position, $next - $step)}]
        if {$next < $low} {
            error "pins do not fit between $low and $high"
        }
        lappend result [list $name $next]
    }
    return $result
}

proc group_at {names centre step} {
    set wanted {}
    set count [llength $names]
    set k 0
    foreach name $names {
        lappend wanted [list $name [expr {$centre + ($k - ($count - 1) / 2.0) * $step}]]
        incr k
    }
    return $wanted
}

proc bits {name width} {
    set names {}
    for {set i 0} {$i < $width} {incr i} {
        lappend names "$name\[$i\]"
    }
    return $names
}

set vertical_layer [[ord::get_db_tech] findLayer $pin_layer(vertical)]
set horizontal_layer [[ord::get_db_tech] findLayer $pin_layer(horizontal)]
set vertical_step [expr {$pin_step(vertical) * [$vertical_layer getPitch] / double($dbu)}]
set horizontal_step [expr {$pin_step(horizontal) * [$horizontal_layer getPitch] / double($dbu)}]
set vertical_width [expr {[$vertical_layer getWidth] / double($dbu)}]
set horizontal_width [expr {[$horizontal_layer getWidth] / double($dbu)}]
set result_width [expr {$lane_count == 3 ? 4 : 3}]

# south edge: clock and reset at the west end, samples under their lanes, register port and
# test controls under the spine, and each clk chain's scan pins under its stripe
set south [group_at {clk rst_n} $core_x0 $vertical_step]
foreach lane $lanes {
    lassign $lane index path
    lassign [dict get $boxes lane${index}_front] x0 y0 x1 y1
    set names [concat [lrange [bits smp_data [expr {12 * $lane_count}]] [expr {12 * $index}] [expr {12 * $index + 11}]] \
        "smp_valid\[$index\]" "smp_frame\[$index\]"]
    lappend south {*}[group_at $names [expr {($x0 + $x1) / 2}] $vertical_step]
}
lassign [dict get $boxes registers] x0 y0 x1 y1
set names [concat cfg_clk cfg_rst_n reg_req reg_write [bits reg_addr 7] [bits reg_wdata 16] reg_ack [bits reg_rdata 16] \
    scan_en test_mode "scan_in\[8\]" "scan_out\[8\]"]
lappend south {*}[group_at $names [expr {($x0 + $x1) / 2}] $vertical_step]
for {set chain 0} {$chain < 8} {incr chain} {
    set centre [expr {$core_x0 + ($chain + 0.5) * $core_width / 8}]
    lappend south {*}[group_at [list "scan_in\[$chain\]" "scan_out\[$chain\]"] $centre $vertical_step]
}

# north edge: each lane's results spread over its column
set north {}
foreach lane $lanes {
    lassign $lane index path
    lassign [dict get $boxes lane${index}_xtalk] x0 y0 x1 y1
    set names [concat \
        [lrange [bits res_amp [expr {18 * $lane_count}]] [expr {18 * $index}] [expr {18 * $index + 17}]] \
        [lrange [bits res_time [expr {18 * $lane_count}]] [expr {18 * $index}] [expr {18 * $index + 17}]] \
        [lrange [bits res_cell [expr {$result_width * $lane_count}]] [expr {$result_width * $index}] [expr {$result_width * ($index + 1) - 1}]] \
        "res_valid\[$index\]"]
    set count [llength $names]
    set k 0
    foreach name $names {
        lappend north [list $name [expr {$x0 + ($k + 0.5) * ($x1 - $x0) / $count}]]
        incr k
    }
}

# west and east edges: partners share a height, centred on the crosstalk units
set rows {}
for {set i 0} {$i < 18} {incr i} {
    lappend rows [list "west_in_amp\[$i\]" "east_out_amp\[$i\]"] [list "west_out_amp\[$i\]" "east_in_amp\[$i\]"]
}
lappend rows {west_in_valid east_out_valid} {west_out_valid east_in_valid}
lassign [dict get $boxes lane[lindex $lanes 0 0]_xtalk] x0 y0 x1 y1
set row_names {}
foreach row $rows {
    lappend row_names [join $row ,]
}
set sides [spread [group_at $row_names [expr {($y0 + $y1) / 2}] $horizontal_step] $core_y0 $core_y1 $horizontal_step]

foreach item [spread $south $core_x0 $core_x1 $vertical_step] {
    lassign $item name x
    place_pin -pin_name $name -layer $pin_layer(vertical) -location [list $x 0] \
        -pin_size [list $vertical_width $pin_length] -force_to_die_boundary
}
foreach item [spread $north $core_x0 $core_x1 $vertical_step] {
    lassign $item name x
    place_pin -pin_name $name -layer $pin_layer(vertical) -location [list $x $die_height] \
        -pin_size [list $vertical_width $pin_length] -force_to_die_boundary
}
foreach item $sides {
    lassign $item row y
    lassign [split $row ,] west east
    place_pin -pin_name $west -layer $pin_layer(horizontal) -location [list 0 $y] \
        -pin_size [list $pin_length $horizontal_width] -force_to_die_boundary
    place_pin -pin_name $east -layer $pin_layer(horizontal) -location [list $die_width $y] \
        -pin_size [list $pin_length $horizontal_width] -force_to_die_boundary
}

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place on the outline"
    }
}

fingerprint floorplan
write_db $build/floorplan.odb
