source [file join [file dirname [info script]] open.tcl]

# timing
# Setup is repaired in the functional view that sign-off times, with scan_en held at 0. Left
# free, it would time the shift enable from clk into the cfg_clk flops, a path that exists only
# in the shift mode at 20 ns. Hold of the shift paths is repaired once the clock tree is built.
set scan_en_free 0
read_sdc constraints/$kit/func.sdc
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# design rules
repair_design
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
write_db $build/placed.odb
