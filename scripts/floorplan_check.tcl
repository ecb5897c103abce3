set kit $::env(FLOW_KIT)
set build build/$kit
source flow/$kit/kit.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

set failures 0
proc result {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# utilization and outline
set property [odb::dbStringProperty_find $block sized_cell_area]
if {$property eq "NULL"} {
    result utilization 0 "the database has no sized cell area"
} else {
    set sized_utilization [expr {[$property getValue] / $core_area}]
    set placed_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    result utilization [expr {abs($sized_utilization - $utilization) <= 0.01}] \
        [format "%.3f at the floorplan against %.2f, %.3f placed" $sized_utilization $utilization \
            [expr {$placed_area / $core_area}]]
}
lassign $die_size fixed_width fixed_height
result outline [expr {[$die dx] == round($fixed_width * $dbu) && [$die dy] == round($fixed_height * $dbu)}] \
    [format "%.3f x %.3f um against the fixed %.3f x %.3f um" $die_width $die_height $fixed_width $fixed_height]
set ratio [expr {$die_height / $die_width}]
result aspect [expr {abs($ratio - $aspect) <= 0.01}] \
    [format "%.2f x %.2f um, height %.3f times the width against %.2f" $die_width $die_height $ratio $aspect]

# pin sides
proc side_of {box} {
    set die $::die
    if {[$box yMin] == [$die yMin]} {
        return south
    } elseif {[$box yMax] == [$die yMax]} {
        return north
    } elseif {[$box xMin] == [$die xMin]} {
        return west
    } elseif {[$box xMax] == [$die xMax]} {
        return east
    }
    return inside
}

set edge_of {clk south rst_n south smp_ south cfg_ south reg_ south scan_ south test_mode south
    res_ north west_ west east_ east}
set wrong {}
set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set wanted ""
    dict for {prefix edge} $edge_of {
        if {[string first $prefix $name] == 0} {
            set wanted $edge
            break
        }
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
        lappend wrong "$name has [llength $boxes] shapes"
        continue
    }
    set box [lindex $boxes 0]
    set side [side_of $box]
    set layer [[$box getTechLayer] getName]
    set wanted_layer [expr {$side in {south north} ? $pin_layer(vertical) : $pin_layer(horizontal)}]
    if {$side ne $wanted} {
        lappend wrong "$name on the $side edge"
    } elseif {$layer ne $wanted_layer} {
        lappend wrong "$name on $layer"
    }
    set pin_x($name) [expr {[um [$box xMin]] + [um [$box getDX]] / 2}]
    set pin_y($name) [expr {[um [$box yMin]] + [um [$box getDY]] / 2}]
    set pin_box($name) [list $layer [$box getDX] [$box getDY]]
    incr pin_count
}
result pin_sides [expr {[llength $wrong] == 0}] "$pin_count pins [join [lrange $wrong 0 9] {, }]"

# pin positions along their edges
set wrong {}
if {$pin_x(clk) > 0.1 * $die_width || $pin_x(rst_n) > 0.1 * $die_width} {
    lappend wrong "clk or rst_n outside the west tenth of the south edge"
}
foreach name [array names pin_x] {
    if {[regexp {^(smp_data|res_amp|res_time)\[(\d+)\]$} $name -> port bit]} {
        set lane [expr {$bit / 18}]
        if {$port eq "smp_data"} {
            set lane [expr {$bit / 12}]
        }
    } elseif {![regexp {^(smp_valid|smp_frame|res_valid)\[(\d+)\]$} $name -> port lane]} {
        continue
    }
    if {($lane == 0) != ($pin_x($name) < $die_width / 2)} {
        lappend wrong "$name outside the half of lane $lane"
    }
}
foreach name [array names pin_x reg_*] {
    if {abs($pin_x($name) - $die_width / 2) > 0.2 * $die_width} {
        lappend wrong "$name away from the centre"
    }
}
result pin_positions [expr {[llength $wrong] == 0}] [join [lrange $wrong 0 9] {, }]

# exchange pins
set pairs {}
for {set i 0} {$i < 18} {incr i} {
    lappend pairs "west_in_amp\[$i\]" "east_out_amp\[$i\]" "west_out_amp\[$i\]" "east_in_amp\[$i\]"
}
lappend pairs west_in_valid east_out_valid west_out_valid east_in_valid
set wrong {}
foreach {west east} $pairs {
    if {![info exists pin_y($west)] || ![info exists pin_y($east)]} {
        lappend wrong "$west or $east missing"
    } elseif {$pin_y($west) != $pin_y($east) || $pin_box($west) ne $pin_box($east)} {
        lappend wrong [format "%s at %.3f um and %s at %.3f um" $west $pin_y($west) $east $pin_y($east)]
    }
}
result exchange [expr {[llength $wrong] == 0}] "[expr {[llength $pairs] / 2}] pairs [join [lrange $wrong 0 5] {, }]"

# edge keep-out
# Along the west and east edges every signal layer is blocked one spacing deep, except where a
# pin on that layer meets the edge.
set wrong {}
foreach layer_name $edge_layers {
    set layer [$tech findLayer $layer_name]
    set spacing [$layer getSpacing]
    foreach edge {west east} {
        set covered {}
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box getTechLayer] ne $layer || [$box getDX] < $spacing} {
                continue
            }
            if {($edge eq "west" && [$box xMin] == [$die xMin]) || ($edge eq "east" && [$box xMax] == [$die xMax])} {
                lappend covered [list [$box yMin] [$box yMax]]
            }
        }
        foreach bterm [$block getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[$box getTechLayer] eq $layer && [side_of $box] eq $edge} {
                        lappend covered [list [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]]
                    }
                }
            }
        }
        set y [$die yMin]
        foreach interval [lsort -integer -index 0 $covered] {
            lassign $interval low high
            if {$low > $y} {
                break
            }
            set y [expr {max($y, $high)}]
        }
        if {$y < [$die yMax]} {
            lappend wrong [format "%s %s open at %.3f um" $edge $layer_name [um $y]]
        }
    }
}
result keep_out [expr {[llength $wrong] == 0}] "[llength $edge_layers] layers [join [lrange $wrong 0 5] {, }]"

# unit order
# Lane 0 lies in the west half and lane 1 in the east half, each with its units from south to
# north, and the register block at the south centre.
proc centroid {prefix} {
    set count 0
    set x 0.0
    set y 0.0
    foreach inst [$::block getInsts] {
        if {[string first $prefix [$inst getName]] == 0} {
            lassign [$inst getLocation] ix iy
            set x [expr {$x + [um $ix]}]
            set y [expr {$y + [um $iy]}]
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set wrong {}
set lane 0
while {[llength [set lane_centre [centroid "gen_lane\\\[$lane\\\].u_lane/"]]]} {
    if {($lane % 2 == 0) != ([lindex $lane_centre 0] < $die_width / 2)} {
        lappend wrong "lane $lane centred at x [format %.1f [lindex $lane_centre 0]]"
    }
    set last -1.0
    foreach unit {u_front u_tail u_base u_filter u_xtalk} {
        set unit_centre [centroid "gen_lane\\\[$lane\\\].u_lane/$unit/"]
        if {[llength $unit_centre] == 0} {
            lappend wrong "lane $lane has no $unit"
            continue
        }
        if {[lindex $unit_centre 1] <= $last} {
            lappend wrong "lane $lane $unit south of the unit before it"
        }
        set last [lindex $unit_centre 1]
    }
    incr lane
}
set register_centre [centroid u_regs/]
if {[llength $register_centre] == 0} {
    lappend wrong "no register block"
} else {
    lassign $register_centre x y
    if {abs($x - $die_width / 2) > 0.15 * $die_width || $y > $die_height / 2} {
        lappend wrong [format "register block centred at %.1f %.1f um" $x $y]
    }
}
result unit_order [expr {$lane > 0 && [llength $wrong] == 0}] "$lane lanes [join [lrange $wrong 0 5] {, }]"

# scan chains
# Each chain is followed from its scan_in port through the flops' scan data pins to its
# scan_out port.
set synchronizers {}
set listing [open $build/modules.txt]
foreach line [split [string trim [read $listing]] \n] {
    regexp {^(\S+) (\S+)$} $line -> path module
    if {[regexp {(^|\\)frec_(reset_)?sync(_|\\|$)} $module]} {
        lappend synchronizers $path/
    }
}
close $listing
proc in_synchronizer {name} {
    foreach prefix $::synchronizers {
        if {[string first $prefix $name] == 0} {
            return 1
        }
    }
    return 0
}

set scan_twin [dict create {*}$scan_masters]
set scan_masters_used [dict values $scan_twin]
set on_chain [dict create]
set lengths {}
set wrong {}
# Single-input cells (the port buffers and any repair buffers) are followed through, and each
# net must lead to exactly one scan data pin or to the chain's own scan_out port.
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set inputs 0
        set output ""
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
                incr inputs
            } elseif {[$pin isOutputSignal]} {
                set output $pin
            }
        }
        if {[[$inst getMaster] getName] in $::scan_masters_used} {
            if {[[$iterm getMTerm] getName] eq $::scan_data_pin} {
                lappend found [list flop $inst]
            }
        } elseif {$inputs == 1 && $output ne "" && [$output getNet] ne "NULL"} {
            foreach bterm [[$output getNet] getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    lappend found [list port [$bterm getName]]
                }
            }
            lappend found {*}[scan_loads [$output getNet]]
        }
    }
    return $found
}

for {set chain 0} {$chain < 9} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend wrong "chain $chain has [llength $loads] successors after $length flops"
            break
        }
        lassign [lindex $loads 0] kind item
        if {$kind eq "port"} {
            if {$item ne "scan_out\[$chain\]"} {
                lappend wrong "chain $chain ends on $item"
            }
            break
        }
        if {[dict exists $on_chain [$item getName]]} {
            lappend wrong "[$item getName] twice"
            break
        }
        dict set on_chain [$item getName] $chain
        incr length
        set net [[$item findITerm $scan_output_pin] getNet]
    }
    lappend lengths $length
}
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $scan_masters_used} {
        incr scan_flops
        if {![dict exists $on_chain [$inst getName]]} {
            lappend wrong "[$inst getName] on no chain"
        }
    } elseif {[dict exists $scan_twin $master]} {
        incr plain_flops
        if {![in_synchronizer [$inst getName]]} {
            lappend wrong "[$inst getName] not scanned"
        }
    }
}
set clk_lengths [lrange $lengths 0 7]
if {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] > 1} {
    lappend wrong "clk chains unbalanced"
}
result scan_chains [expr {[llength $wrong] == 0}] \
    "chains [join $lengths /], $scan_flops scan flops, $plain_flops synchronizer flops [join [lrange $wrong 0 5] {, }]"

# routing layers
# Signals, clocks, pins, keep-outs and supply shapes stay at or under the top layer that the
# sign-off configuration names.
set limits [open signoff/frec_$kit.limits.toml]
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> top_layer
close $limits
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set wrong {}
foreach {name range} [list signal $signal_layers clock $clock_layers] {
    lassign [split $range -] low high
    if {[[$tech findLayer $high] getRoutingLevel] > $top_level} {
        lappend wrong "$name layers $range"
    }
}
foreach layer_name [concat $edge_layers [lindex $strap(vertical) 0] [lindex $strap(horizontal) 0] \
        $pin_layer(vertical) $pin_layer(horizontal)] {
    if {[[$tech findLayer $layer_name] getRoutingLevel] > $top_level} {
        lappend wrong "$layer_name in the settings"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                lappend wrong "[$net getName] on [$layer getName]"
                break
            }
        }
    }
}
result layers [expr {[llength $wrong] == 0}] "top $top_layer [join [lsort -unique [lrange $wrong 0 5]] {, }]"

puts "floorplan check: $failures failed"
exit [expr {$failures > 0}]
