# clock-to-output of east_out_* in the views 10% of the period late
if {$method eq "liberty"} {
    set shift [expr {0.1 * $period}]
    set channel [open $view]
    set lines [split [read $channel] \n]
    close $channel
    set shifted {}
    set pin ""
    set table ""
    foreach line $lines {
        regexp {^\s*pin\("([^"]+)"\)} $line -> pin
        regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table
        if {[string match east_out_* $pin] && $table in {cell_rise cell_fall}
                && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
            set moved {}
            foreach value [split $values ,] {
                lappend moved [format %.5f [expr {[string trim $value] + $shift}]]
            }
            set line $head[join $moved ,]$tail
        }
        lappend shifted $line
    }
    set view $logs/frec_${corner}_shifted.lib
    set channel [open $view w]
    puts -nonewline $channel [join $shifted \n]
    close $channel
}
