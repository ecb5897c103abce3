set kit $::env(FLOW_KIT)
source [file join [file dirname [info script]] $kit kit.tcl]

set database $::env(VIEWS_DB)
set spef $::env(VIEWS_SPEF)
set sdc $::env(VIEWS_SDC)
set views $::env(VIEWS_OUT)
set view $::env(VIEWS_VIEW)
file mkdir $views

foreach input [list $database $spef $sdc] {
    if {![file exists $input]} {
        puts stderr "views: no $input"
        exit 1
    }
}

# abstract
# The supply pins keep only their shapes on the top straps, which the chip's straps cross. The
# lower straps stay inside the block, under the cover obstructions.
if {$view eq "lef"} {
    read_db $database
    set block [ord::get_db_block]
    set top_layer [lindex $strap(horizontal) 0]
    foreach supply {VDD VSS} {
        set bterm [$block findBTerm $supply]
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq $top_layer} {
                    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            odb::dbBPin_destroy $bpin
        }
        if {![llength $shapes]} {
            puts stderr "views: $supply has no pin on $top_layer"
            exit 1
        }
        set bpin [odb::dbBPin_create $bterm]
        set layer [[$block getTech] findLayer $top_layer]
        foreach shape $shapes {
            odb::dbBox_create $bpin $layer {*}$shape
        }
        $bpin setPlacementStatus FIRM
    }
    write_abstract_lef -bloat_occupied_layers $views/frec.lef
    exit 0
}

# one corner in the session
# The typical libraries are the slow ones with the corner name replaced.
set corner_names [dict get {
    asap7 {SS slow SS TT typical TT FF fast FF}
    sg13g2 {slow slow slow_1p08V_125C typical typical typ_1p20V_25C fast fast fast_1p32V_m40C}
} $kit]
set found 0
foreach {name kind tag} $corner_names {
    if {$name eq $view} {
        set found 1
        break
    }
}
if {!$found} {
    puts stderr "views: $view is no corner of $kit"
    exit 1
}
set slow_tag [lindex $corner_names 2]
switch $kind {
    slow {set corner_libraries $libraries(slow)}
    fast {set corner_libraries $libraries(fast)}
    typical {set corner_libraries [string map [list _$slow_tag _$tag] $libraries(slow)]}
}
if {$message_script ne ""} {
    source $message_script
}
foreach library $corner_libraries {
    read_liberty $library
}
read_db $database

# constraints without clock drivers
# write_timing_model adds a clock port's driving cell to every arc of the model, so the drivers
# that the constraints set are given to the other inputs only. The constraints are read
# unchanged, so the views use the same file as the flow and sign-off.
rename set_driving_cell set_driving_cell_all
proc set_driving_cell {args} {
    set ports [lsearch -all -inline -not -regexp [lmap port [lindex $args end] {get_full_name $port}] {^(clk|cfg_clk)$}]
    set_driving_cell_all {*}[lrange $args 0 end-1] [get_ports $ports]
}
set ::clock_tree_built 1
read_sdc $sdc
foreach clock_port [get_ports {clk cfg_clk}] {
    set slew [get_property $clock_port slew_max_rise]
    if {$slew != 0} {
        puts stderr "views: [get_full_name $clock_port] has an input slew of $slew, the SDC still drives it"
        exit 1
    }
}
set_propagated_clock [all_clocks]
read_spef $spef

# exchange paths for the log
report_clock_latency -clocks clk
report_checks -through [get_ports {west_* east_*}] -path_delay max -group_path_count 4 -format end
report_checks -through [get_ports {west_* east_*}] -path_delay min -group_path_count 4 -format end

write_timing_model -library_name frec_$view -cell_name frec $views/frec_$view.lib
