set kit $::env(FLOW_KIT)
set build $::env(FLOW_BUILD)
source [file join [file dirname [info script]] $kit kit.tcl]

# corners
define_corners slow fast
foreach corner {slow fast} {
    foreach library $libraries($corner) {
        read_liberty -corner $corner $library
    }
}

# design
if {$::env(FLOW_INPUT) eq "synth.v"} {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_verilog $build/synth.v
    link_design frec
} else {
    read_db $build/$::env(FLOW_INPUT)
}
set block [ord::get_db_block]
set_dont_use $dont_use
