set kit $::env(FLOW_KIT)
source flow/$kit/kit.tcl
set database $::env(CHECK_DB)
set logs $::env(HOLD_LOGS)
set unit [dict get {asap7 ps sg13g2 ns} $kit]
set count 20

# one extraction and one mode in a session of its own, fast corner alone
# func leaves scan_en free, as the ECO stage does when it repairs hold.
if {[info exists ::env(HOLD_SPEF)]} {
    set mode $::env(HOLD_MODE)
    if {$message_script ne ""} {
        source $message_script
    }
    foreach library $libraries(fast) {
        read_liberty $library
    }
    read_db $database

    # The constraints are read on the parasitics, as in the flow and at sign-off, and the SPEF
    # once more after them for the port loads.
    set ::scan_en_free 1
    set ::clock_tree_built 1
    read_spef $::env(HOLD_SPEF)
    read_sdc constraints/$kit/$mode.sdc
    set_propagated_clock [all_clocks]
    read_spef $::env(HOLD_SPEF)

    set timed 0
    foreach pin [sta::endpoints] {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && abs($slack) < 1e20} {
            puts "slack $mode [get_full_name $pin] $slack"
            incr timed
        }
    }
    puts "timed $mode $timed"
    exit 0
}

# worst port paths, on sign-off's parasitics
# The flow's sessions load the slow and fast corners together, sign-off's one corner each. Both
# read the constraints after the SPEF, so the port budgets count from the register that each
# session finds nearest the mean clock arrival.
if {[info exists ::env(PORT_CORNERS)]} {
    set mode $::env(PORT_MODE)
    set corners $::env(PORT_CORNERS)
    if {$message_script ne ""} {
        source $message_script
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach library $libraries($corner) {
            read_liberty -corner $corner $library
        }
    }
    read_db $database
    proc annotate {} {
        foreach corner $::corners {
            read_spef -corner $corner $::env(PORT_SPEF_$corner)
        }
    }
    set ::clock_tree_built 1
    annotate
    read_sdc constraints/$kit/$mode.sdc
    set_propagated_clock [all_clocks]
    if {$kit eq "asap7" && $mode eq "shift"} {
        unset_case_analysis [get_ports test_mode]
    }
    annotate
    if {[info exists ::env(PORT_CASE)] && [llength $corners] > 1} {
        source $::env(PORT_CASE)
    }
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        puts "reference [join [split $key ,]]"
    }
    set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(clk|cfg_clk)$}]
    # A search frees the path ends of the one before, so each is read at once.
    foreach corner $corners {
        foreach delay {max min} {
            foreach group {inputs outputs} {
                if {$group eq "inputs"} {
                    set paths [find_timing_paths -from [get_ports $inputs] -path_delay $delay -corner $corner \
                        -group_path_count 1 -sort_by_slack]
                } else {
                    set paths [find_timing_paths -to [all_outputs] -path_delay $delay -corner $corner \
                        -group_path_count 1 -sort_by_slack]
                }
                set worst ""
                foreach path $paths {
                    set slack [sta::time_sta_ui [$path slack]]
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                    }
                }
                puts "port $corner $group $delay $worst"
            }
        }
    }
    exit 0
}

if {![info exists ::env(PORT_ONLY)]} {
    # both extractions
    foreach {source variable} {flow HOLD_FLOW_SPEF signoff HOLD_SIGNOFF_SPEF} {
        set spef($source) $::env($variable)
        if {![file exists $spef($source)]} {
            puts "hold extraction: no $source SPEF $spef($source)"
            exit 1
        }
    }
    if {![file exists $database]} {
        puts "hold extraction: no database $database"
        exit 1
    }
    file mkdir $logs

    foreach source {flow signoff} {
        foreach mode {func shift} {
            set log $logs/hold_${source}_$mode.log
            if {[catch {exec env HOLD_SPEF=$spef($source) HOLD_MODE=$mode openroad -no_init -no_splash -exit \
                    -threads 4 [info script] >& $log} message]} {
                puts "hold extraction: the $source $mode session failed, see $log"
                exit 1
            }
            set channel [open $log]
            set text [read $channel]
            close $channel
            set slacks($source,$mode) [dict create]
            foreach line [split $text \n] {
                if {[regexp "^slack $mode (\\S+) (\\S+)\$" $line -> pin slack] && [string is double -strict $slack]} {
                    dict set slacks($source,$mode) $pin $slack
                } elseif {[regexp "^timed $mode (\\d+)\$" $line -> timed]} {
                    set counts($source,$mode) $timed
                } elseif {[string match slack* $line] || [string match timed* $line]} {
                    puts "hold extraction: unparsed line in $log: $line"
                    exit 1
                }
            }
            if {![info exists counts($source,$mode)] || $counts($source,$mode) == 0
                    || $counts($source,$mode) != [dict size $slacks($source,$mode)]} {
                puts "hold extraction: no complete list of $mode endpoints in $log"
                exit 1
            }
        }
    }

    # worst endpoints of either extraction, sign-off's slack less the flow's
    proc worst {slacks count} {
        return [lrange [lmap {pin slack} [lsort -stride 2 -index 1 -real $slacks] {set pin}] 0 [expr {$count - 1}]]
    }
    proc median {values} {
        set values [lsort -real $values]
        set middle [expr {[llength $values] / 2}]
        if {[llength $values] % 2} {
            return [lindex $values $middle]
        }
        return [expr {([lindex $values $middle-1] + [lindex $values $middle]) / 2.0}]
    }

    puts "hold at the fast corner, flow SPEF $spef(flow), sign-off SPEF $spef(signoff)"
    foreach mode {func shift} {
        set flow $slacks(flow,$mode)
        set signoff $slacks(signoff,$mode)
        set pins [lsort -unique [concat [worst $flow $count] [worst $signoff $count]]]
        set rows {}
        foreach pin $pins {
            if {![dict exists $flow $pin] || ![dict exists $signoff $pin]} {
                puts "hold extraction: $pin is timed in one session only"
                exit 1
            }
            lappend rows [list $pin [dict get $flow $pin] [dict get $signoff $pin]]
        }

        puts ""
        puts [format "%-70s %10s %10s %10s" "$mode endpoint" flow signoff difference]
        set differences {}
        foreach row [lsort -index 2 -real $rows] {
            lassign $row pin flow_slack signoff_slack
            set difference [expr {$signoff_slack - $flow_slack}]
            lappend differences $difference
            puts [format "%-70s %10.4f %10.4f %10.4f" $pin $flow_slack $signoff_slack $difference]
        }
        set largest [lindex [lsort -real -decreasing [lmap value $differences {expr {abs($value)}}]] 0]
        set lowest [lindex [lsort -real $differences] 0]
        set flow_worst [dict get $flow [lindex [worst $flow 1] 0]]
        set signoff_worst [dict get $signoff [lindex [worst $signoff 1] 0]]
        puts [format "%s: %d endpoints, worst slack %.4f %s flow and %.4f signoff" \
            $mode [llength $rows] $flow_worst $unit $signoff_worst]
        puts [format "%s: difference largest %.4f %s, lowest %.4f, median %.4f" \
            $mode $largest $unit $lowest [median $differences]]
    }
}

# port paths, the flow's two corners against one corner a session
# One reference pin a clock serves both corners of a flow session, the register whose worse
# offset from the two mean arrivals is least. Sign-off takes the register nearest the mean at
# its one corner. OpenSTA holds one reference a port, so the flow keeps that difference. The
# limit is the largest difference measured (IHP run 24, input hold at fast: 1.95 ps), which the
# hold margin of each kit covers.
set limit [dict get {asap7 2.0 sg13g2 0.002} $kit]
file mkdir $logs
set status 0
foreach variable {PORT_SPEF_slow PORT_SPEF_fast} {
    if {![file exists $::env($variable)]} {
        puts "hold extraction: no SPEF $::env($variable)"
        exit 1
    }
}
puts ""
puts "worst port slack on sign-off's SPEF, the flow's session of slow and fast against one corner a session"
foreach mode {func shift} {
    foreach {session corners} {flow {slow fast} single_slow slow single_fast fast} {
        set log $logs/port_${session}_$mode.log
        if {[catch {exec env PORT_MODE=$mode PORT_CORNERS=$corners openroad -no_init -no_splash -exit \
                -threads 4 [info script] >& $log} message]} {
            puts "hold extraction: the $session $mode port session failed, see $log"
            exit 1
        }
        set channel [open $log]
        set text [read $channel]
        close $channel
        foreach line [split $text \n] {
            if {[regexp {^port (slow|fast) (inputs|outputs) (max|min) (\S+)$} $line -> corner group delay slack]} {
                if {![string is double -strict $slack]} {
                    puts "hold extraction: no $group $delay path at $corner in $log"
                    exit 1
                }
                set ports([expr {$session eq "flow" ? "flow" : "single"}],$mode,$corner,$group,$delay) $slack
            } elseif {[regexp {^reference (\S+) (\S+)$} $line -> clock pin]} {
                puts "$mode $session reference $clock $pin"
            } elseif {[string match port* $line] || [string match reference* $line]} {
                puts "hold extraction: unparsed line in $log: $line"
                exit 1
            }
        }
    }
    puts [format "%-6s %-5s %-8s %-6s %10s %10s %10s" mode corner ports check flow single difference]
    foreach corner {slow fast} {
        foreach group {inputs outputs} {
            foreach {delay check} {max setup min hold} {
                foreach session {flow single} {
                    if {![info exists ports($session,$mode,$corner,$group,$delay)]} {
                        puts "hold extraction: no $session $group $check figure at $corner in $mode"
                        exit 1
                    }
                }
                set flow $ports(flow,$mode,$corner,$group,$delay)
                set single $ports(single,$mode,$corner,$group,$delay)
                set difference [expr {$single - $flow}]
                puts [format "%-6s %-5s %-8s %-6s %10.4f %10.4f %10.4f" $mode $corner $group $check $flow $single $difference]
                if {abs($difference) > $limit} {
                    set status 1
                }
            }
        }
    }
}
if {$status} {
    puts "FAIL ports: the flow's worst port slack differs from one corner a session by more than $limit $unit"
} else {
    puts "PASS ports: the flow's worst port slack is within $limit $unit of one corner a session at each corner"
}
if {$limit > $hold_margin} {
    puts "FAIL ports: the hold margin $hold_margin $unit does not cover the $limit $unit difference"
    set status 1
}
exit $status
