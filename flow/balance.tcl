# clk tree below a net
proc clock_loads {net} {
    set children {}
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output ""
        set inputs 0
        foreach pin [$inst getITerms] {
            if {[[$pin getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$pin isInputSignal]} {
                incr inputs
            } elseif {[$pin isOutputSignal]} {
                set output $pin
            }
        }
        set gate [$inst findITerm GCLK]
        if {$inputs == 1 && $output ne "" && [$output getNet] ne "NULL"} {
            lappend children [$output getNet]
        } elseif {$gate ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" && [$gate getNet] ne "NULL"} {
            lappend children [$gate getNet]
        } elseif {[[$inst getMaster] isSequential]} {
            lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    return [list $children $sinks]
}

proc latest_below {net} {
    global latest
    set name [$net getName]
    if {[dict exists $latest $name]} {
        return [dict get $latest $name]
    }
    lassign [clock_loads $net] children sinks
    set value -1e9
    foreach sink $sinks {
        set pin [get_pins $sink]
        set value [tcl::mathfunc::max $value [get_property $pin arrival_max_rise] \
            [expr {[get_property $pin arrival_max_fall] - $::half_period}]]
    }
    foreach child $children {
        set value [tcl::mathfunc::max $value [latest_below $child]]
    }
    dict set latest $name $value
    return $value
}

# early subtrees, topmost first
proc early_nets {net threshold} {
    global latest_overall refused
    if {![dict exists $refused [$net getName]] && $latest_overall - [latest_below $net] >= $threshold} {
        return [list $net]
    }
    set found {}
    foreach child [lindex [clock_loads $net] 0] {
        lappend found {*}[early_nets $child $threshold]
    }
    return $found
}

set half_period [expr {[get_property [get_clocks clk] period] / 2.0}]
set root [[$block findBTerm clk] getNet]
set refused [dict create]
set added 0
estimate_parasitics -placement
set latest [dict create]
set latest_overall [latest_below $root]
set latest_limit $latest_overall
for {set round 0} {$round < $balance_rounds} {incr round} {
    set nets {}
    foreach child [lindex [clock_loads $root] 0] {
        lappend nets {*}[early_nets $child $balance_threshold]
    }
    puts [format "balance round %d: latest %.1f, %d early nets" $round $latest_overall [llength $nets]]
    if {![llength $nets]} {
        break
    }
    set inserted {}
    foreach net $nets {
        set name [$net getName]
        set cell $balance_buffer
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set cell [[[$iterm getInst] getMaster] getName]
            }
        }
        set buffer balance_${round}_${added}_
        insert_buffer -buffer_cell $cell -net $name -buffer_name $buffer -net_name ${buffer}net_
        lappend inserted $name $buffer
        incr added
    }

    # take out pads that overshoot
    estimate_parasitics -placement
    set latest [dict create]
    set undone 0
    foreach {name buffer} $inserted {
        set inst ""
        foreach iterm [[$block findNet $name] getITerms] {
            if {[string match ${buffer}* [lindex [split [[$iterm getInst] getName] /] end]]} {
                set inst [$iterm getInst]
            }
        }
        if {$inst eq ""} {
            continue
        }
        set input ""
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            } elseif {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        if {[latest_below $output] <= $latest_limit + 1} {
            continue
        }
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $inst} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        dict set refused [$input getName] 1
        incr added -1
        incr undone
    }
    estimate_parasitics -placement
    set latest [dict create]
    set latest_overall [latest_below $root]
    puts "balance round $round: $undone pads undone"
}
puts "balance buffers: $added"
