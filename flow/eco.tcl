source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] $kit backend.tcl]

file mkdir $build/reports

# timing from extracted parasitics
set scan_en_free 0
set ::clock_tree_built 1
read_sdc constraints/$kit/func.sdc
set_propagated_clock [all_clocks]
source_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set annotate {
    foreach corner {slow fast} {
        read_spef -corner $corner $build/routed_$corner.spef
    }
}
eval $annotate
read_mode func

# worst slacks in both modes, as sign-off times them
proc worst_slacks {} {
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    read_mode shift
    unset_case_analysis [get_ports test_mode]
    set shift_hold [sta::worst_slack -min]
    read_mode func
    return [list $setup $hold $shift_hold]
}
lassign [worst_slacks] setup hold shift_hold
puts [format "routed: worst setup slack %.4g, worst hold slack %.4g, worst shift hold slack %.4g" \
    $setup $hold $shift_hold]

# slew and capacitance
# Both modes hold test_mode, and func holds scan_en, by case analysis, and a held net gets no
# slew check. Sign-off judges their nets too, so they are counted with both inputs free.
proc electrical_misses {} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    read_mode func
    return $misses
}
set electrical [electrical_misses]
puts "routed: $electrical pins over their slew or capacitance limit"

# dead logic
# The floorplan stage sweeps cells that drive nothing, and no later stage should leave one. The
# tree builder's dummy loads (clkload) balance the tree and stay.
set dead {}
foreach inst [$block getInsts] {
    if {[string match clkload* [$inst getName]]} {
        continue
    }
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            set loaded 1
        }
    }
    if {$outputs && !$loaded} {
        lappend dead [$inst getName]
    }
}
if {[llength $dead]} {
    error "[llength $dead] cells drive nothing: [lrange $dead 0 9]"
}

# tie cells and port buffers
# Placement splits every tie net and buffers every input port but the clocks. A class left to
# this stage would be placement's work done after routing, so the stage stops on it.
source [file join [file dirname [info script]] tie_loads.tcl]
set tie_nets [overloaded_tie_nets $block 8]
if {[llength $tie_nets]} {
    error "[llength $tie_nets] tie nets with more than 8 loads: [lrange $tie_nets 0 9]"
}
set unbuffered {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net isSpecial] || [$bterm getName] in {clk cfg_clk}} {
        continue
    }
    # Antenna diodes beside the pin are no loads. Hold repair may put its delay cell ahead of the
    # port buffer, which serves as well.
    set loads {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1
            || ![[[sta::find_instance [[[lindex $loads 0] getInst] getName]] liberty_cell] is_buffer]} {
        lappend unbuffered [$bterm getName]
    }
}
if {[llength $unbuffered]} {
    error "input ports without a buffer: $unbuffered"
}

# ECO routing
# The router can stop in pin access with DRT-1231 on a pin of a net that kept its wires, beside
# a changed cell. A second detailed_route in the same session does not recover from it (ASAP7
# run 15: 2,185 markers that no later pass touched). The named cell goes into a list, the session
# stops with status 3, and the stage starts the round again in a fresh session, in which the
# nets of every listed cell lose their wires along with the changed ones.
set retry_file $build/eco_retry.txt
set retry_cells {}
if {[file exists $retry_file]} {
    set retry_cells [split [string trim [read [set file [open $retry_file]]][close $file]] \n]
    puts "eco: nets of cells named in earlier attempts are rerouted: $retry_cells"
}
proc eco_route {options} {
    set block [ord::get_db_block]
    set try_log $::build/logs/eco_route_try.log
    file mkdir [file dirname $try_log]
    utl::teeFileBegin $try_log
    set failed [catch {detailed_route {*}$options} message]
    utl::teeFileEnd
    if {!$failed} {
        return
    }
    set text [read [set file [open $try_log]]][close $file]
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
        error "eco: detailed routing stopped: $message"
    }
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    # A cell named twice keeps its pin without access with its own nets rerouted. The round then
    # starts once more with every signal wire taken out and the global routes kept.
    if {"*" in $::retry_cells} {
        error "eco: DRT-1231 on $pin with every signal wire rerouted"
    }
    set entry [expr {$inst eq "NULL" || [$inst getName] in $::retry_cells ? "*" : [$inst getName]}]
    set file [open $::retry_file a]
    puts $file $entry
    close $file
    puts "eco: DRT-1231 on $pin; the round starts again with [expr {$entry eq "*" ? "every signal wire" : "its cell's nets"}] rerouted"
    exit 3
}

# repair round
# Only cells that the repair adds, resizes or moves lose their wires. The rest of the routing
# stays, and the router completes the changed nets.
if {$setup < 0 || $hold < 0 || $shift_hold < 0 || $electrical} {
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set pins_before [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
        }
    }

    remove_fillers

    # The edge keep-out is lifted for the changed nets, and checked on the wires afterwards.
    # Against the obstruction, the router flags every west and east pin wire at the die edge and
    # runs all its iterations on those markers.
    foreach obstruction [$block getObstructions] {
        odb::dbObstruction_destroy $obstruction
    }
    global_route -start_incremental

    set swept_nets [dict create]
    # Nets over a limit are repaired with both held inputs free, first from the extraction and
    # then with parasitics estimated from placement for every net. A new net, such as the one
    # below a new buffer, has no extracted parasitics and reads as a bare pin load (ASAP7
    # run 15: 2 slew misses seen, 146 at sign-off), while the estimate misses long routed nets
    # (ASAP7 run 16: 38 pins at 340 ps behind one buffer, none in the estimate). The extraction
    # is then read again for timing.
    if {$electrical} {
        unset_case_analysis [get_ports {scan_en test_mode}]
        repair_design
        estimate_parasitics -placement
        puts "eco: [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] pins over their slew or capacitance limit, estimated from placement"
        repair_design
        read_mode func
    }
    if {$setup < 0} {
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    }
    repair_timing -hold -hold_margin $hold_margin
    read_mode shift
    unset_case_analysis [get_ports test_mode]
    repair_timing -hold -hold_margin $hold_margin
    read_mode func
    if {[sta::worst_slack -max] < 0} {
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    }
    detailed_placement
    check_placement

    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] ||
                [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            lappend changed $inst
        }
    }
    set added 0
    set resized 0
    foreach inst $changed {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            incr added
        } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            incr resized
        }
    }
    puts "eco: $added cells added, $resized resized, [expr {[llength $changed] - $added - $resized}] moved"

    # The router recomputes pin access beside a new or moved cell, and an old wire into an
    # unchanged neighbour can then end where no access point is left (DRT-1231 on ASAP7). The
    # nets of the cells that abut a changed one in its row are rerouted as well.
    set row_height [[lindex [$block getRows] 0] getSite]
    set row_height [$row_height getHeight]
    set bins [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        dict lappend bins [expr {[$box yMin] / $row_height}] $inst
    }
    set neighbours {}
    foreach inst $changed {
        set box [$inst getBBox]
        set row [expr {[$box yMin] / $row_height}]
        for {set offset -1} {$offset <= 1} {incr offset} {
            if {![dict exists $bins [expr {$row + $offset}]]} {
                continue
            }
            foreach other [dict get $bins [expr {$row + $offset}]] {
                set other_box [$other getBBox]
                if {[$other_box xMax] >= [$box xMin] - $row_height && [$other_box xMin] <= [$box xMax] + $row_height
                        && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
                    lappend neighbours $other
                }
            }
        }
    }
    puts "eco: [llength [lsort -unique $neighbours]] cells beside the changed ones"

    set nets [dict create]
    foreach inst [concat $changed $neighbours] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {![$net isSpecial] && (![dict exists $pins_before $name]
                || [dict get $pins_before $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]])} {
            dict set swept_nets $name {}
        }
    }
    foreach name $retry_cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach name [dict keys $swept_nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        } else {
            dict set nets $name $net
        }
    }
    if {"*" in $retry_cells} {
        foreach net [$block getNets] {
            if {![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net [dict values $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [llength $changed] cells added or changed, [dict size $nets] nets rerouted"

    global_route -end_incremental
    filler_placement $fill_cells
    check_placement
    global_connect
    set route_options [list -output_drc $build/reports/eco_drc.rpt -verbose 1]
    eco_route $route_options
    if {$antenna_diode ne ""} {
        for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
            remove_fillers
            repair_antennas $antenna_diode
            filler_placement $fill_cells
            global_connect
            eco_route $route_options
        }
        check_antennas -report_file $build/reports/eco_antennas.rpt
    }
    source [file join [file dirname [info script]] keep_out.tcl]

    set annotate {estimate_parasitics -global_routing}
    estimate_parasitics -global_routing
    lassign [worst_slacks] setup hold shift_hold
    puts [format "after eco, changed nets from global routes: worst setup slack %.4g, worst hold slack %.4g, worst shift hold slack %.4g" \
        $setup $hold $shift_hold]
} else {
    puts "eco: no violation, the routed database is kept as it is"
}

report_worst_slack -max
report_tns
report_design_area
fingerprint eco
write_db $build/eco.odb
