# the scan inputs of flop 100 of chain 0 and flop 200 of chain 1 swapped
# Each chain then runs into the other one and ends on the other's scan_out.
proc signal_pins {inst direction} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
            lappend pins $iterm
        }
    }
    return $pins
}

# The next flop is searched breadth first through buffers, since a flop output can also feed
# buffers into the logic.
proc next_flop {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $::scan_data_pin} {
                return [$iterm getInst]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set outputs [signal_pins $inst output]
            if {[llength [signal_pins $inst input]] == 1 && [llength $outputs] == 1
                    && [[lindex $outputs 0] getNet] ne "NULL"} {
                lappend nets [[lindex $outputs 0] getNet]
            }
        }
    }
    return ""
}

proc chain_flop {chain position} {
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    for {set count 0} {$count < $position} {incr count} {
        set flop [next_flop $net]
        if {$flop eq ""} {
            error "chain $chain ends after $count flops"
        }
        set net [[$flop findITerm $::scan_output_pin] getNet]
    }
    return $flop
}

set first [chain_flop 0 100]
set second [chain_flop 1 200]
set first_pin [$first findITerm $scan_data_pin]
set second_pin [$second findITerm $scan_data_pin]
set first_net [$first_pin getNet]
set second_net [$second_pin getNet]
$first_pin disconnect
$second_pin disconnect
$first_pin connect $second_net
$second_pin connect $first_net
puts "swapped the scan inputs of [$first getName] and [$second getName]"
