set kit $::env(FLOW_KIT)
set build $::env(FLOW_BUILD)
source [file join [file dirname [info script]] $kit kit.tcl]

# corners
if {$message_script ne ""} {
    source $message_script
}
define_corners slow fast
foreach corner {slow fast} {
    foreach library $libraries($corner) {
        read_liberty -corner $corner $library
    }
}

# design
if {$::env(FLOW_INPUT) eq "synth"} {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_verilog $build/synth/frec.v
    link_design frec
} else {
    read_db $build/$::env(FLOW_INPUT)
}
set block [ord::get_db_block]
set_dont_use $dont_use

# module paths
# Instance names keep the module path of the synthesized netlist, with its escapes, so the
# paths are matched as plain text.
set module_of [dict create]
set listing [open $build/modules.txt]
foreach line [split [string trim [read $listing]] \n] {
    regexp {^(\S+) (\S+)$} $line -> path module
    dict set module_of $path $module
}
close $listing

set synchronizers {}
dict for {path module} $module_of {
    if {[regexp {(^|\\)frec_(reset_)?sync(_|\\|$)} $module]} {
        lappend synchronizers $path/
    }
}

# wire parasitics of each corner
# The kit's layer values are fitted to its nominal extraction. The flow's extraction, like
# sign-off's, scales capacitance at each corner by the factor in rc_factors, and the estimates
# take the same factor, so that the repairs see the routed loads.
proc source_rc {} {
    rename ::set_layer_rc ::set_layer_rc_nominal
    rename ::set_wire_rc ::set_wire_rc_nominal
    foreach command {set_layer_rc set_wire_rc} {
        proc ::$command {args} [string map [list COMMAND $command] {
            foreach {corner factor} $::rc_factors {
                set scaled {}
                foreach {option} $args {
                    if {[llength $scaled] && [lindex $scaled end] in {-capacitance -h_capacitance -v_capacitance}} {
                        set option [expr {$option * $factor}]
                    }
                    lappend scaled $option
                }
                COMMAND_nominal {*}$scaled -corner $corner
            }
        }]
    }
    uplevel #0 [list source $::rc_script]
    rename ::set_layer_rc {}
    rename ::set_wire_rc {}
    rename ::set_layer_rc_nominal ::set_layer_rc
    rename ::set_wire_rc_nominal ::set_wire_rc
}

# modes
# Each mode's file sets the same clocks, loads, derates and exceptions, and a delay on every port
# that the other sets one on, so reading one over the other replaces them in place. Delays with a
# reference pin can't be unset. Only func holds scan_en, so its case analysis is lifted before
# shift is read, and func's own setting holds it again.
# With the tree built, the port budgets count from the register nearest the mean clock arrival
# on the parasitics in place when the file is read, so a session reads its parasitics first, as
# sign-off reads the constraints after its extraction. A port load set after a SPEF is timed
# wrongly until the SPEF is read again, so the session's parasitics (the script in annotate)
# are read once more after each mode.
proc read_mode {mode} {
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
    }
    read_sdc constraints/$::kit/$mode.sdc
    set_propagated_clock [all_clocks]
    if {[info exists ::annotate]} {
        uplevel #0 $::annotate
    }
}

proc in_synchronizer {name} {
    foreach prefix $::synchronizers {
        if {[string first $prefix $name] == 0} {
            return 1
        }
    }
    return 0
}

# stage fingerprint
# One line a stage, so that two builds can be compared stage by stage. The checksum covers the
# netlist's connectivity and the clock figures come from the registers' own latencies at each
# corner. The router logs its own wire length.
proc fingerprint {stage} {
    set block [ord::get_db_block]
    set netlist $::build/fingerprint.v
    write_verilog $netlist
    set checksum [lindex [exec md5sum $netlist] 0]
    file delete $netlist

    set hpwl 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                set box [$bpin getBBox]
                lappend xs [$box xCenter]
                lappend ys [$box yCenter]
            }
        }
        if {[llength $xs] > 1} {
            set xs [lsort -integer $xs]
            set ys [lsort -integer $ys]
            incr hpwl [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    set line [format "fingerprint %s: netlist %s, %d cells, HPWL %.0f um" $stage $checksum \
        [llength [$block getInsts]] [expr {$hpwl / double($dbu)}]]

    if {[llength [all_clocks]]} {
        append line [format ", setup %.4f, hold %.4f" [sta::worst_slack -max] [sta::worst_slack -min]]
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        lassign [::clock_arrival::measure clk] name pins means
        set latencies [dict create]
        dict for {pin corners} $pins {
            dict for {corner time} $corners {
                dict lappend latencies $corner $time
            }
        }
        dict for {corner times} $latencies {
            set times [lsort -real $times]
            append line [format ", %s insertion %.4f skew %.4f" $corner [sta::time_sta_ui [lindex $times end]] \
                [sta::time_sta_ui [expr {[lindex $times end] - [lindex $times 0]}]]]
        }
    }
    puts $line
}
