set kit $::env(FLOW_KIT)
source flow/$kit/kit.tcl
set database $::env(CHECK_DB)
set spef_folder [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]

# the specification's limits, in the kit's Liberty time unit
set corners [dict get {
    asap7 {SS slow TT typical FF fast}
    sg13g2 {slow_1p08V_125C slow typ_1p20V_25C typical fast_1p32V_m40C fast}
} $kit]
lassign [dict get {asap7 {350 80 ps} sg13g2 {2.7 0.6 ns}} $kit] insertion_limit skew_limit time_unit
set slvt_limit 0.32

# one corner in a session of its own
# The typical libraries are the slow ones with the corner name replaced.
if {[info exists ::env(CHECK_CORNER)]} {
    set corner $::env(CHECK_CORNER)
    set slow_corner [lindex $corners 0]
    switch [dict get $corners $corner] {
        slow {set corner_libraries $libraries(slow)}
        fast {set corner_libraries $libraries(fast)}
        typical {set corner_libraries [string map [list _$slow_corner _$corner] $libraries(slow)]}
    }
    if {$message_script ne ""} {
        source $message_script
    }
    foreach library $corner_libraries {
        read_liberty $library
    }
    read_db $database
    set block [ord::get_db_block]
    if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
        source $::env(CHECK_CASE)
    }

    set ::clock_tree_built 1
    read_sdc constraints/$kit/func.sdc
    set_propagated_clock [all_clocks]
    if {$spef_folder ne ""} {
        read_spef $spef_folder/$corner.spef
        puts "parasitics from $spef_folder/$corner.spef"
    } else {
        source $rc_script
        set_routing_layers -signal $signal_layers -clock $clock_layers
        set_wire_rc -clock -layer $clock_wire_layer
        estimate_parasitics -placement
        puts "parasitics estimated from placement"
    }

    # latest clock arrival and its spread over every clk register pin, both edges
    tee -variable report {report_clock_latency -clocks clk}
    set latest {}
    set spread {}
    foreach {line value} [regexp -all -inline -line {^\s*\S+\s+(\S+) latency$} $report] {
        lappend latest $value
    }
    foreach {line value} [regexp -all -inline -line {^\s*(\S+) skew$} $report] {
        lappend spread $value
    }
    if {[llength $latest] == 0 || [llength $spread] == 0} {
        puts "no clock latency in the report"
        exit 1
    }
    puts [format "corner %s insertion %.3f skew %.3f" $corner \
        [tcl::mathfunc::max {*}$latest] [tcl::mathfunc::max {*}$spread]]
    exit 0
}

if {![file exists $database]} {
    puts "FAIL database: no $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}
set failures 0
proc result {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

# outline
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set ratio [expr {$height / $width}]
result outline [expr {abs($ratio / $aspect - 1) <= 0.01}] \
    [format "%.2f x %.2f um, height %.4f times the width against %.2f" $width $height $ratio $aspect]

# utilization
# The outline is sized from the synthesized cell area, which the floorplan keeps as a property.
# Cells added since (tree, repair, taps) are printed for reference only. Fill and decap cells,
# which have no signal pin, are left out.
set core [$block getCoreArea]
set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match CORE_SPACER [$master getType]] || ([lsearch -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {POWER|GROUND}] < 0 && ![string match *TAP* [$master getName]])} {
        continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
}
set property [odb::dbStringProperty_find $block sized_cell_area]
if {$property eq "NULL"} {
    result utilization 0 "the database has no sized cell area"
} else {
    set sized [expr {[$property getValue] / $core_area}]
    result utilization [expr {abs($sized - $utilization) <= 0.01}] \
        [format "%.3f sized against %.2f, %.3f now" $sized $utilization [expr {$cell_area / $core_area}]]
}

# SLVT share of the cells that have signal pins
proc has_signal_pins {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            return 1
        }
    }
    return 0
}
if {$slvt_pattern eq ""} {
    puts "N/A slvt_share: the kit has one threshold voltage"
} else {
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![has_signal_pins $master]} {
            continue
        }
        incr cells
        if {[string match $slvt_pattern [$master getName]]} {
            incr slvt
        }
    }
    set share [expr {$cells ? double($slvt) / $cells : 1.0}]
    result slvt_share [expr {$cells > 0 && $share <= $slvt_limit}] \
        [format "%d of %d cells, %.1f%% against %.0f%%" $slvt $cells [expr {100 * $share}] [expr {100 * $slvt_limit}]]
}

# clock tree
# A clk register that hangs on the port net, or behind clock gates alone, has no tree above it.
proc buffer_output {inst} {
    set inputs 0
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            lappend outputs $iterm
        }
    }
    return [expr {$inputs == 1 && [llength $outputs] == 1 ? [lindex $outputs 0] : ""}]
}

set pending [list [list [[$block findBTerm clk] getNet] 0]]
set visited [dict create]
set sinks 0
set unbuffered 0
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net buffered
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
        continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [buffer_output $inst]
        set gated [$inst findITerm GCLK]
        if {$output ne ""} {
            lappend pending [list [$output getNet] 1]
        } elseif {$gated ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend pending [list [$gated getNet] $buffered]
        } else {
            incr sinks
            if {!$buffered} {
                incr unbuffered
            }
        }
    }
}

if {$sinks == 0 || $unbuffered > 0} {
    result clock_tree 0 "no clock tree: $unbuffered of $sinks clk sinks without a buffer above them"
    puts "targets: $failures failed"
    exit 1
}
puts "clock tree above all $sinks clk sinks"

# insertion delay and skew at every corner
foreach corner [dict keys $corners] {
    set log build/checks/$kit/targets_$corner.log
    set status [catch {exec env CHECK_CORNER=$corner openroad -no_init -no_splash -exit -threads 4 \
        [info script] >& $log} message]
    set channel [open $log]
    set text [read $channel]
    close $channel
    set source "parasitics unknown"
    regexp -line {^parasitics .*$} $text source
    if {$status || ![regexp -line "^corner $corner insertion (\\S+) skew (\\S+)$" $text -> insertion skew]} {
        result clock_$corner 0 "the session failed, see $log"
        continue
    }
    result insertion_$corner [expr {$insertion <= $insertion_limit}] \
        "$insertion $time_unit against $insertion_limit over both edges, $source"
    result skew_$corner [expr {$skew <= $skew_limit}] "$skew $time_unit against $skew_limit"
}

# sign-off's skew
# Sign-off records one skew figure for the run, timed with the derates of the constraints, and
# names no corner, so the line stands beside the corners above.
set report build/signoff/frec_$kit/report.json
if {[info exists ::env(CHECK_REPORT)]} {
    set report $::env(CHECK_REPORT)
}
if {![file exists $report]} {
    result skew_signoff 0 "no sign-off report $report"
} else {
    set channel [open $report]
    set text [read $channel]
    close $channel
    if {![regexp {"clock_skew_ns":\s*([-+0-9.eE]+)} $text -> figure] || ![string is double -strict $figure]} {
        result skew_signoff 0 "$report has no clock_skew_ns figure"
    } else {
        lassign [dict get {ps {1000.0 %.1f} ns {1.0 %.3f}} $time_unit] scale digits
        set skew [expr {$figure * $scale}]
        result skew_signoff [expr {$skew <= $skew_limit}] \
            [format "$digits %s against %s, sign-off's derated clock_skew_ns in %s, one figure for all corners" \
                $skew $time_unit $skew_limit $report]
    }
}

puts "targets: $failures failed"
exit [expr {$failures > 0}]
