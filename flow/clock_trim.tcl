# Clock skew trim on the routed database
# The tree-building stage pads early branches from placement parasitics. Once routed, the clk
# skew at the slow corner, read as the targets read it (late arrival with the late derate
# against early arrival with the early derate, on each edge), can still stand over the limit.
# Where the kit gives a cell in several threshold flavours of one footprint, the tree's cells
# are swapped between flavours: a faster one on the path to the latest registers, a slower one
# on the path to the earliest. Footprint, pins and wires stay, so the routing and its
# extraction hold. A swap stays only if it lowers the skew. The session loads the slow corner
# alone, as the targets do.
set kit $::env(FLOW_KIT)
set build $::env(FLOW_BUILD)
source [file join [file dirname [info script]] $kit kit.tcl]
if {$message_script ne ""} {
    source $message_script
}
foreach library $libraries(slow) {
    read_liberty $library
}
read_db $build/$::env(FLOW_INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/$kit/func.sdc
set_propagated_clock [all_clocks]
read_spef $build/routed_slow.spef

# flavours from slowest to fastest, as suffixes of the cell name, and the target
# The target leaves 6 ps under the specification's 80 ps for the ECO's rerouted clock nets.
lassign [dict get {
    asap7 {{_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_SL} 74}
    sg13g2 {{} 0.6}
} $kit] flavours target
set max_swaps 300

# every clk register pin and the tree cells above it
# A tree cell drives a clock net from its single clock input: A on a buffer or inverter, CLK
# on a clock gate.
set sinks [get_pins -of_objects [all_registers -clock clk] -filter "is_clock"]
set sink_count [llength $sinks]
set below [dict create]
set paths {}
set index 0
foreach pin $sinks {
    set path {}
    set net [get_nets -of_objects $pin]
    while {1} {
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} {
            break
        }
        set cell [get_cells -of_objects $driver]
        set input ""
        foreach candidate [get_pins -quiet -of_objects $cell -filter "direction==input"] {
            if {[get_property $candidate lib_pin_name] in {A CLK}} {
                set input $candidate
            }
        }
        if {$input eq ""} {
            break
        }
        set name [get_full_name $cell]
        set path [linsert $path 0 $name]
        dict lappend below $name $index
        set net [get_nets -of_objects $input]
    }
    lappend paths $path
    incr index
}
puts "clock trim: $sink_count clk register pins below [dict size $below] tree cells"

# arrivals and skew
proc arrivals {} {
    set values {}
    foreach pin $::sinks {
        lappend values [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
            [get_property $pin arrival_max_fall] [get_property $pin arrival_min_fall]]
    }
    return $values
}
# returns the skew, the worst edge (0 rise, 1 fall), and its latest and earliest pin index
proc skew_of {values} {
    set result {}
    foreach edge {0 1} {
        set late_index 0
        set early_index 0
        for {set i 0} {$i < [llength $values]} {incr i} {
            set row [lindex $values $i]
            if {[lindex $row [expr {2 * $edge}]] > [lindex $values $late_index [expr {2 * $edge}]]} {
                set late_index $i
            }
            if {[lindex $row [expr {2 * $edge + 1}]] < [lindex $values $early_index [expr {2 * $edge + 1}]]} {
                set early_index $i
            }
        }
        set skew [expr {[lindex $values $late_index [expr {2 * $edge}]] - [lindex $values $early_index [expr {2 * $edge + 1}]]}]
        lappend result [list $skew $edge $late_index $early_index]
    }
    return [lindex [lsort -real -decreasing -index 0 $result] 0]
}

proc flavour_of {master} {
    foreach suffix $::flavours {
        if {[string match *$suffix $master]} {
            return $suffix
        }
    }
    return ""
}
# the same cell one flavour faster (step 1) or slower (step -1), if the libraries have it
proc neighbour_master {master step} {
    set suffix [flavour_of $master]
    if {$suffix eq ""} {
        return ""
    }
    set position [expr {[lsearch -exact $::flavours $suffix] + $step}]
    if {$position < 0 || $position >= [llength $::flavours]} {
        return ""
    }
    set name [string range $master 0 end-[string length $suffix]][lindex $::flavours $position]
    set old [$::db findMaster $master]
    set new [$::db findMaster $name]
    if {$new eq "NULL" || [llength [get_lib_cells -quiet */$name]] == 0
            || [$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
        return ""
    }
    return $name
}

set db [ord::get_db]
set values [arrivals]
lassign [skew_of $values] skew edge late early
puts [format "clock trim: skew %.1f at the slow corner before the trim, target %.1f" $skew $target]
report_clock_latency -clocks clk

set swaps 0
set tried [dict create]
while {[llength $flavours] && $skew > $target && $swaps < $max_swaps} {
    # The latest register's path is tried from the top down with a faster cell, then the
    # earliest register's with a slower one. A cell above both ends moves both and is left out.
    set late_path [lindex $paths $late]
    set early_path [lindex $paths $early]
    set done 0
    foreach {path other step} [list $late_path $early_path 1 $early_path $late_path -1] {
        foreach name $path {
            if {$name in $other || [dict exists $tried $name,$step]} {
                continue
            }
            set cell [get_cells $name]
            set master [get_property $cell ref_name]
            set new_master [neighbour_master $master $step]
            if {$new_master eq ""} {
                continue
            }
            replace_cell $cell [lindex [get_lib_cells */$new_master] 0]
            set new_values [arrivals]
            set new_result [skew_of $new_values]
            if {[lindex $new_result 0] < $skew - 0.05} {
                puts [format "clock trim: %s %s -> %s, skew %.1f -> %.1f" $name $master $new_master \
                    $skew [lindex $new_result 0]]
                set values $new_values
                lassign $new_result skew edge late early
                incr swaps
                set done 1
                break
            }
            replace_cell $cell [lindex [get_lib_cells */$master] 0]
            dict set tried $name,$step 1
        }
        if {$done} {
            break
        }
    }
    if {!$done} {
        puts "clock trim: no swap on the paths to the latest and earliest registers lowers the skew"
        break
    }
}
puts [format "clock trim: %d cells swapped, skew %.1f at the slow corner" $swaps $skew]
report_clock_latency -clocks clk
write_db $build/trimmed.odb
