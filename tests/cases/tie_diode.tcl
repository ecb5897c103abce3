# A tie net with eight flop loads and a router's antenna diode must pass the ECO's tie check,
# and the same net with a ninth flop load must fail it.
set kit $::env(FLOW_KIT)
source flow/$kit/kit.tcl
source flow/$kit/backend.tcl
source flow/tie_loads.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set db [ord::get_db]

proc signal_pin {master direction} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
            return [$mterm getName]
        }
    }
    error "[$master getName] has no $direction pin"
}

set tie_master ""
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {$tie_master eq "" && [string match -nocase *tie* [$master getName]]} {
            set tie_master $master
        }
    }
}
set flop_master [$db findMaster [lindex $scan_masters 0]]
set net [odb::dbNet_create $block case_tie]
set tie [odb::dbInst_create $block $tie_master case_tie_cell]
[$tie findITerm [signal_pin $tie_master OUTPUT]] connect $net

proc add_flop {index} {
    set flop [odb::dbInst_create $::block $::flop_master case_flop_$index]
    [$flop findITerm D] connect $::net
}
for {set index 0} {$index < 8} {incr index} {
    add_flop $index
}

if {$antenna_diode ne ""} {
    set diode_master [$db findMaster $antenna_diode]
    set diode [odb::dbInst_create $block $diode_master case_diode]
    [$diode findITerm [signal_pin $diode_master INPUT]] connect $net
    if {"case_tie" in [overloaded_tie_nets $block 8]} {
        puts "FAIL diode: the antenna diode counts as a ninth load"
        exit 1
    }
    puts "diode: eight flops and a diode pass"
} else {
    puts "diode: $kit has no antenna diode, only the ninth load is tried"
}

add_flop 8
if {"case_tie" ni [overloaded_tie_nets $block 8]} {
    puts "FAIL ninth load: nine flop loads pass"
    exit 1
}
puts "ninth load: the tie net is listed"
