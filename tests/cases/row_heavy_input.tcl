# capacitance of east_in_valid in the views twenty times over
if {$method eq "liberty"} {
    set channel [open $view]
    set lines [split [read $channel] \n]
    close $channel
    set raised {}
    set pin ""
    foreach line $lines {
        regexp {^\s*pin\("([^"]+)"\)} $line -> pin
        if {$pin eq "east_in_valid" && [regexp {^(\s*(?:rise_|fall_)?capacitance : )([^;]+)(;.*)$} $line -> head value tail]} {
            set line $head[format %.5f [expr {20 * $value}]]$tail
        }
        lappend raised $line
    }
    set view $logs/frec_${corner}_heavy.lib
    set channel [open $view w]
    puts -nonewline $channel [join $raised \n]
    close $channel
}
