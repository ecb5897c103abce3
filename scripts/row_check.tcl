set kit $::env(ROW_KIT)
source flow/$kit/kit.tcl
set views $::env(ROW_VIEWS)
set netlist $::env(ROW_NETLIST)
set sdc $::env(ROW_SDC)
set row tests/frec_row3.v
set logs $::env(ROW_LOGS)
set case [expr {[info exists ::env(ROW_CASE)] ? $::env(ROW_CASE) : ""}]

# corners, clock and the agreement limit of 5% of the period
set corner_names [dict get {
    asap7 {SS slow SS TT typical TT FF fast FF}
    sg13g2 {slow slow slow_1p08V_125C typical typical typ_1p20V_25C fast fast fast_1p32V_m40C}
} $kit]
lassign [dict get {asap7 {943 28.3 8 ps} sg13g2 {5.714 0.1714 0.05 ns}} $kit] period setup_uncertainty hold_uncertainty unit
set limit [expr {0.05 * $period}]

# receiving pins of each exchange, by direction across each boundary
set exchanges {
    west_to_mid {u_mid/west_in_*}
    mid_to_west {u_west/east_in_*}
    mid_to_east {u_east/west_in_*}
    east_to_mid {u_mid/east_in_*}
}

# one corner and one method in a session of its own
if {[info exists ::env(ROW_CORNER)]} {
    set corner $::env(ROW_CORNER)
    set method $::env(ROW_METHOD)
    foreach {name kind tag} $corner_names {
        if {$name eq $corner} {
            break
        }
    }
    set slow_tag [lindex $corner_names 2]
    switch $kind {
        slow {set corner_libraries $libraries(slow)}
        fast {set corner_libraries $libraries(fast)}
        typical {set corner_libraries [string map [list _$slow_tag _$tag] $libraries(slow)]}
    }

    set view $views/frec_$corner.lib
    set early_view $views/frec_${corner}_early.lib
    set spef $views/frec_$corner.spef
    if {$case ne ""} {
        source $case
    }

    if {$method eq "liberty"} {
        read_liberty -max $view
        read_liberty -min $early_view
        read_verilog $row
        link_design frec_row3

        # exchange input pins of the late view, in farads
        foreach pin [get_pins {u_mid/west_in_* u_mid/east_in_*}] {
            set capacitance [get_property [$pin liberty_port] capacitance]
            puts "input [$pin port_name] [sta::capacitance_ui_sta $capacitance]"
        }
    } elseif {$method eq "block"} {
        foreach library $corner_libraries {
            read_liberty $library
        }
        read_verilog $netlist
        link_design frec
        read_spef $spef
    } else {
        foreach library $corner_libraries {
            read_liberty $library
        }
        read_verilog $netlist
        read_verilog $row
        link_design frec_row3
        foreach instance {u_west u_mid u_east} {
            read_spef -path $instance $spef
        }

        # row clock nets
        # read_spef -path leaves each instance's clock net without parasitics, because the row's
        # port drives it. The nets are joined at the port in a SPEF of the row instead.
        set channel [open $spef]
        set text [read $channel]
        close $channel
        set names [dict create]
        set map_start [string first "\n*NAME_MAP" $text]
        if {$map_start >= 0} {
            set map_end [string first "\n\n" $text [expr {$map_start + 1}]]
            foreach line [lrange [split [string range $text $map_start $map_end] \n] 2 end] {
                if {[regexp {^\*(\d+) (\S+)$} $line -> number name]} {
                    dict set names $number $name
                }
            }
        }
        set row_spef [string range $text 0 [string first "\n*PORTS" $text]]
        if {$map_start >= 0} {
            set row_spef [string range $text 0 $map_start]
        }
        regsub {\*DESIGN "[^"]*"} $row_spef {*DESIGN "frec_row3"} row_spef
        append row_spef "*PORTS\nclk I\ncfg_clk I\n"
        foreach port {clk cfg_clk} {
            set net_name $port
            dict for {number name} $names {
                if {$name eq $port} {
                    set net_name *$number
                }
            }
            set start [string first "\n*D_NET $net_name " $text]
            set end [string first "\n*END" $text [expr {$start + 1}]]
            if {$start < 0 || $end < 0} {
                puts stderr "row: no net $port in $spef"
                exit 1
            }
            set net_lines [split [string range $text [expr {$start + 1}] [expr {$end - 1}]] \n]
            set connections {}
            set capacitances {}
            set resistances {}
            foreach instance {u_west u_mid u_east} offset {1000000 2000000 3000000} {
                set section ""
                foreach line [lrange $net_lines 1 end] {
                    if {[regexp {^\*(CONN|CAP|RES)} $line -> section] || [string trim $line] eq ""} {
                        continue
                    }
                    set fields [regexp -all -inline {\S+} $line]
                    if {[lindex $fields 0] eq "*P"} {
                        continue
                    }
                    set renamed {}
                    foreach field $fields {
                        if {[regexp {^\*(\d+)(.*)$} $field -> number rest] && [dict exists $names $number]} {
                            set field [dict get $names $number]$rest
                        }
                        if {[regexp "^$port:(\\d+)\$" $field -> number]} {
                            set field $port:[expr {$offset + $number}]
                        } elseif {$field ne $port && [string first : $field] > 0} {
                            set field $instance/$field
                        }
                        lappend renamed $field
                    }
                    switch $section {
                        CONN {lappend connections [join $renamed]}
                        CAP {lappend capacitances "[expr {[llength $capacitances] + 1}] [lindex $renamed 1] [lindex $renamed end]"}
                        RES {lappend resistances "[expr {[llength $resistances] + 1}] [join [lrange $renamed 1 end]]"}
                    }
                }
            }
            append row_spef "\n*D_NET $port [expr {3 * [lindex $net_lines 0 2]}]\n*CONN\n*P $port I\n"
            append row_spef [join $connections \n] "\n*CAP\n" [join $capacitances \n] "\n*RES\n" [join $resistances \n] "\n*END\n"
        }
        set channel [open $logs/row_${corner}_clock.spef w]
        puts -nonewline $channel $row_spef
        close $channel
        read_spef $logs/row_${corner}_clock.spef
    }

    # row clock
    # The chip's trunk gives every instance the same insertion, so the row clock is ideal at its
    # port and undriven, as in the views. Inside the instances the trees are propagated.
    create_clock -name clk -period $period [get_ports clk]
    set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
    set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]
    set_propagated_clock [all_clocks]
    set_case_analysis 0 [get_ports {*scan_en *test_mode}]

    # on-chip variation
    # The views carry the block's derates, so only flat timing is derated here.
    if {$method ne "liberty"} {
        set_timing_derate -early -cell_delay 0.95
        set_timing_derate -late -cell_delay 1.05
        set_timing_derate -early -net_delay 0.95
        set_timing_derate -late -net_delay 1.05
    }

    # worst hold between registers of one instance, or of the block alone
    # Exchange paths start in the neighbour, so they are left out by the startpoints.
    if {$method ne "liberty"} {
        set instances [expr {$method eq "block" ? "block" : "u_west u_mid u_east"}]
        set registers [dict create]
        foreach register [all_registers] {
            set name [get_full_name $register]
            set instance [expr {$method eq "block" ? "block" : [lindex [split $name /] 0]}]
            dict lappend registers $instance $register
        }
        foreach instance $instances {
            if {![dict exists $registers $instance]} {
                puts "internal $instance hold untimed, no registers"
                continue
            }
            set inside [dict get $registers $instance]
            set ends [find_timing_paths -from $inside -to $inside -path_delay min]
            if {![llength $ends]} {
                puts "internal $instance hold untimed, no path"
                continue
            }
            puts [format "internal %s hold %.4f %d" $instance [get_property [lindex $ends 0] slack] [llength $inside]]
            report_checks -from $inside -to $inside -path_delay min -format full_clock_expanded
        }
    }
    # exchange output load of the constraints, in farads
    if {$method eq "block"} {
        set channel [open $sdc]
        set text [read $channel]
        close $channel
        foreach {line load patterns} [regexp -all -inline -line {^set_load (\S+) \[get_ports \{?([^\]\}]*)\}?\]} $text] {
            if {[lsearch -regexp $patterns {^(west|east)_out_}] >= 0} {
                puts "exchange load [sta::capacitance_ui_sta $load]"
            }
        }
        exit 0
    }

    # worst slack of each exchange, with a timed path through every receiving pin
    foreach {exchange patterns} $exchanges {
        set pins [get_pins $patterns]
        foreach {check side} {setup max hold min} {
            set worst {}
            set untimed {}
            foreach pin $pins {
                set ends [find_timing_paths -through $pin -path_delay $side]
                if {![llength $ends]} {
                    lappend untimed [get_full_name $pin]
                    continue
                }
                set slack [get_property [lindex $ends 0] slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            if {![llength $pins] || [llength $untimed]} {
                puts "exchange $exchange $check untimed [llength $pins] pins, none through: $untimed"
                continue
            }
            puts [format "exchange %s %s %.4f %d" $exchange $check $worst [llength $pins]]
            report_checks -through $pins -path_delay $side -format full_clock_expanded
        }
    }
    exit 0
}

# every corner, each method in its own session
file mkdir $logs
set failures 0
proc result {ok text} {
    if {$ok} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr ::failures
    }
}

foreach {corner kind tag} $corner_names {
    foreach method {liberty flat block} {
        set log $logs/row_${corner}_$method.log
        set status [catch {exec env ROW_CORNER=$corner ROW_METHOD=$method sta -no_init -no_splash -exit \
            -threads 4 [info script] >& $log} message]
        set channel [open $log]
        set text [read $channel]
        close $channel
        set texts($method) $text
        set slacks($method) [dict create]
        foreach {line exchange check slack count} [regexp -all -inline -line \
            {^exchange (\S+) (setup|hold) (\S+) (\d+)$} $text] {
            dict set slacks($method) $exchange,$check $slack
        }
        foreach {line instance slack count} [regexp -all -inline -line \
            {^internal (\S+) hold (\S+) (\d+)$} $text] {
            dict set slacks($method) $instance,internal $slack
        }
        if {$status} {
            result 0 "$corner $method: the session failed, see $log"
        }
    }

    foreach exchange [dict keys $exchanges] {
        foreach check {setup hold} {
            set key $exchange,$check
            set label "$corner $exchange $check"
            if {![dict exists $slacks(liberty) $key] || ![dict exists $slacks(flat) $key]} {
                result 0 "$label: no exchange path in one of the sessions, see $logs"
                continue
            }
            set model [dict get $slacks(liberty) $key]
            set flat [dict get $slacks(flat) $key]
            set difference [expr {abs($model - $flat)}]
            result [expr {$model > 0 && $flat > 0 && $difference <= $limit}] \
                [format "%s: slack %.3f %s from the views, %.3f flat, difference %.3f against %.3f" \
                    $label $model $unit $flat $difference $limit]
        }
    }

    # exchange input load at the slow corner
    # The neighbour's exchange output drives this pin directly, while the block is timed with the
    # set_load of its constraints on that output. A pin above that load slows the neighbour in the
    # row beyond what its own sign-off saw.
    if {$corner eq [lindex $corner_names 0]} {
        set loads [regexp -all -inline -line {^exchange load (\S+)$} $texts(block)]
        set inputs [regexp -all -inline -line {^input (\S+) (\S+)$} $texts(liberty)]
        if {![llength $loads] || ![llength $inputs]} {
            result 0 "$corner exchange inputs: no exchange output load from $sdc or no input pin in the view, see $logs"
        } else {
            set load [expr {[lindex $loads end] * 1e15}]
            set largest ""
            foreach {line pin capacitance} $inputs {
                set capacitance [expr {$capacitance * 1e15}]
                if {$capacitance > $load} {
                    result 0 [format "%s exchange input %s: %.3f fF in the view, above the exchange output load of %.3f fF" \
                        $corner $pin $capacitance $load]
                }
                if {$largest eq "" || $capacitance > $largest} {
                    set largest $capacitance
                    set largest_pin $pin
                }
            }
            if {$largest <= $load} {
                result 1 [format "%s exchange inputs: largest %.3f fF at %s of %d pins, exchange output load %.3f fF" \
                    $corner $largest $largest_pin [expr {[llength $inputs] / 3}] $load]
            }
        }
    }

    # hold inside each instance, flat in the row against the block alone
    # The line fails on negative slack, because the chip times the row flat and hold between the
    # registers of one instance must be met there too. The difference judges nothing. It is
    # printed for the hold margin of the flow.
    if {![dict exists $slacks(block) block,internal]} {
        result 0 "$corner internal hold: no register path in the block alone, see $logs"
        continue
    }
    set alone [dict get $slacks(block) block,internal]
    foreach instance {u_west u_mid u_east} {
        set label "$corner $instance internal hold"
        if {![dict exists $slacks(flat) $instance,internal]} {
            result 0 "$label: no register path in flat timing, see $logs"
            continue
        }
        set flat [dict get $slacks(flat) $instance,internal]
        result [expr {$flat >= 0}] [format "%s: slack %.4f %s flat, %.4f block alone, difference %.4f" \
            $label $flat $unit $alone [expr {$flat - $alone}]]
    }
}

puts "row check: $failures failed"
exit [expr {$failures > 0}]
