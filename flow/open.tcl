set kit $::env(FLOW_KIT)
set build $::env(FLOW_BUILD)
source [file join [file dirname [info script]] $kit kit.tcl]

# corners
if {$message_script ne ""} {
    source $message_script
}
define_corners slow fast
foreach corner {slow fast} {
    foreach library $libraries($corner) {
        read_liberty -corner $corner $library
    }
}

# design
if {$::env(FLOW_INPUT) eq "synth"} {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_verilog $build/synth/frec.v
    link_design frec
} else {
    read_db $build/$::env(FLOW_INPUT)
}
set block [ord::get_db_block]
set_dont_use $dont_use

# module paths
# Instance names keep the module path of the synthesized netlist, with its escapes, so the
# paths are matched as plain text.
set module_of [dict create]
set listing [open $build/modules.txt]
foreach line [split [string trim [read $listing]] \n] {
    regexp {^(\S+) (\S+)$} $line -> path module
    dict set module_of $path $module
}
close $listing

set synchronizers {}
dict for {path module} $module_of {
    if {[regexp {(^|\\)frec_(reset_)?sync(_|\\|$)} $module]} {
        lappend synchronizers $path/
    }
}

# modes
# Each mode's file sets the same clocks, loads, derates and exceptions, and a delay on every port
# that the other sets one on, so reading one over the other replaces them in place. Delays with a
# reference pin can't be unset. Only func holds scan_en, so its case analysis is lifted before
# shift is read, and func's own setting holds it again.
proc read_mode {mode} {
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
    }
    read_sdc constraints/$::kit/$mode.sdc
    set_propagated_clock [all_clocks]
}

proc in_synchronizer {name} {
    foreach prefix $::synchronizers {
        if {[string first $prefix $name] == 0} {
            return 1
        }
    }
    return 0
}
