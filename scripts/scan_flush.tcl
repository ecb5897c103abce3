set kit $::env(FLOW_KIT)
source flow/$kit/kit.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

# scan flops
# Flops are counted by their scan data pin, since repair may have resized them to a master
# that the swap list does not name.
set scan_flops 0
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set data [$inst findITerm $scan_data_pin]
    if {$data ne "NULL"} {
        incr scan_flops
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    if {$signal_pins == 0} {
        lappend physical [$master getName]
    }
}
puts "scan flops $scan_flops"
puts "scan output $scan_output_pin"

# netlist without taps, fill and supply pins
write_verilog -remove_cells [lsort -unique $physical] $::env(CHECK_OUT)/frec.v
