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

    # The constraints are read before the SPEF, as in the ECO stage, so that both sessions take
    # the same reference pin for the port budgets and differ by their parasitics alone.
    set ::scan_en_free 1
    set ::clock_tree_built 1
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
exit 0
