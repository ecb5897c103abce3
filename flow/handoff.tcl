set kit $::env(FLOW_KIT)
source [file join [file dirname [info script]] $kit kit.tcl]

set database $::env(HANDOFF_DB)
set out $::env(HANDOFF_OUT)
set view $::env(HANDOFF_VIEW)
file mkdir $out
if {![file exists $database]} {
    puts stderr "handoff: no $database"
    exit 1
}

# netlists
# The timing netlist holds the logic cells alone, without supply pins, as a timer reads it. The
# physical netlist keeps taps, fill and decaps with every supply connection, because the chip's
# LVS compares them with the layout.
if {$view eq "netlist"} {
    read_db $database
    set physical_only {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set signal_pins [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {POWER|GROUND}]
        if {![llength $signal_pins]} {
            dict set physical_only [$master getName] {}
        }
    }
    puts "physical-only masters: [lsort [dict keys $physical_only]]"
    write_verilog -remove_cells [dict keys $physical_only] $out/frec.v
    write_verilog -include_pwr_gnd $out/frec_physical.v
    exit 0
}

# constraints of one mode, every corner in the session
# The committed SDC finds its port budgets through the sign-off helper. With the tree built the
# helper returns a register clock pin near the mean arrival at every corner loaded, and write_sdc
# keeps that pin as -reference_pin, so the written file needs no helper.
set mode [string range $view 4 end]
if {![regexp {^sdc_(func|shift)$} $view]} {
    puts stderr "handoff: no view $view"
    exit 1
}
set corner_names [dict get {
    asap7 {SS slow SS TT typical TT FF fast FF}
    sg13g2 {slow slow slow_1p08V_125C typical typical typ_1p20V_25C fast fast fast_1p32V_m40C}
} $kit]
set slow_tag [lindex $corner_names 2]
set corners {}
foreach {name kind tag} $corner_names {
    lappend corners $name
}
if {$message_script ne ""} {
    source $message_script
}
define_corners {*}$corners
foreach {name kind tag} $corner_names {
    switch $kind {
        slow {set corner_libraries $libraries(slow)}
        fast {set corner_libraries $libraries(fast)}
        typical {set corner_libraries [string map [list _$slow_tag _$tag] $libraries(slow)]}
    }
    foreach library $corner_libraries {
        read_liberty -corner $name $library
    }
}
read_db $database
foreach corner $corners {
    set spef $out/frec_$corner.spef
    if {![file exists $spef]} {
        puts stderr "handoff: no $spef"
        exit 1
    }
    read_spef -corner $corner $spef
}

set ::clock_tree_built 1
read_sdc constraints/$kit/$mode.sdc
set_propagated_clock [all_clocks]
# ASAP7 shift: the GCLK arc of the kit's clock gate has a when condition under which OpenSTA
# passes no clock with test_mode held at 1, which leaves every register behind a gate untimed.
# The hand-off constraints therefore leave test_mode free, as the flow times shift, and time
# both of its values: a superset of the paths with test_mode at 1.
if {$kit eq "asap7" && $mode eq "shift"} {
    unset_case_analysis [get_ports test_mode]
}
foreach clock {clk cfg_clk} {
    foreach corner $corners {
        puts [format "mean arrival %s %s %.4f" $clock $corner [mean_clock_arrival $clock $corner]]
    }
}
write_sdc -no_timestamp -digits 6 $out/frec_$mode.sdc
