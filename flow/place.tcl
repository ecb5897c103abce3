source [file join [file dirname [info script]] open.tcl]

# timing
# Setup is repaired in the functional view that sign-off times, with scan_en held at 0. Left
# free, it would time the shift enable from clk into the cfg_clk flops, a path that exists only
# in the shift mode at 20 ns. Hold of the shift paths is repaired once the clock tree is built.
set scan_en_free 0
read_sdc constraints/$kit/func.sdc
source_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# design rules
# A net held by case analysis gets no slew check, so scan_en and test_mode are freed while their
# buffer trees are built.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# tie cells
# Synthesis gives each module one tie cell, and on IHP it holds the reset pins of every flop
# without a reset, up to 500 of them, far beyond the slew and fanout limits. The loads are split
# by location into groups of at most eight, each with a tie cell of its own at its centre.
set tie_fanout 8
set tie_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set tie ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match -nocase *tie* [[[$iterm getInst] getMaster] getName]]} {
            set tie [$iterm getInst]
            set output [[$iterm getMTerm] getName]
        } elseif {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y]
        }
    }
    if {$tie ne "" && [llength $loads] > $tie_fanout && ![llength [$net getBTerms]]} {
        lappend tie_nets [list $net $tie $output $loads]
    }
}

set added_ties 0
foreach entry $tie_nets {
    lassign $entry net tie output loads
    set master [$tie getMaster]
    set groups {}
    set columns [expr {int(ceil(sqrt(ceil([llength $loads] / double($tie_fanout)))))}]
    set per_column [expr {int(ceil([llength $loads] / double($columns)))}]
    set by_x [lsort -integer -index 1 $loads]
    for {set start 0} {$start < [llength $by_x]} {incr start $per_column} {
        set column [lsort -integer -index 2 [lrange $by_x $start [expr {$start + $per_column - 1}]]]
        for {set first 0} {$first < [llength $column]} {incr first $tie_fanout} {
            lappend groups [lrange $column $first [expr {$first + $tie_fanout - 1}]]
        }
    }
    foreach group $groups {
        set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
        # Cell and net take different names, which the netlist readers of sign-off need.
        set name [$net getName]_tie_$added_ties
        set inst [odb::dbInst_create $block $master ${name}_cell]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set group_net [odb::dbNet_create $block $name]
        [$inst findITerm $output] connect $group_net
        foreach load $group {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $group_net
        }
        incr added_ties
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
}
puts "tie cells: [llength $tie_nets] nets split over $added_ties tie cells"
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns

# setup
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# buffer strings
# Setup repair can string dozens of single buffers along one path and then fail on it (42 in a
# row on IHP). The strings are removed and their paths repaired again without buffering. The
# list is never empty here, because remove_buffers without one strips every buffer.
proc string_buffer {inst} {
    return [string match *rebuffer* [$inst getName]]
}
set strings {}
foreach inst [$block getInsts] {
    if {![string_buffer $inst]} {
        continue
    }
    set linked 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            foreach other [[$iterm getNet] getITerms] {
                if {[$other getInst] ne $inst && [string_buffer [$other getInst]]} {
                    set linked 1
                }
            }
        }
    }
    if {$linked} {
        lappend strings [sta::find_instance [$inst getName]]
    }
}
puts "buffer strings: [llength $strings] buffers"
if {[llength $strings]} {
    remove_buffers {*}$strings
    detailed_placement
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence unbuffer,sizeup,swap,clone,split
}
detailed_placement
check_placement
estimate_parasitics -placement

# figures
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3
report_design_area
report_cell_usage
fingerprint place
write_db $build/placed.odb
