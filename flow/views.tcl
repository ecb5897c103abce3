set kit $::env(FLOW_KIT)
set build $::env(FLOW_BUILD)
source [file join [file dirname [info script]] $kit kit.tcl]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set database [setting VIEWS_DB $build/final/frec.odb]
set spef [setting VIEWS_SPEF $build/final/frec.spef]
set sdc [setting VIEWS_SDC constraints/$kit/func.sdc]
set views [setting VIEWS_OUT $build/views]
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
# write_timing_model keeps the driving cells, so a driver on a clock port would be added to
# every arc of the model. The clock ports are left undriven and must reach the block with no
# slew of their own.
set ::clock_tree_built 1
set ::undriven_clocks 1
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

report_clock_latency -clocks clk
report_checks -through [get_ports {west_* east_*}] -path_delay max -group_path_count 4 -format end
report_checks -through [get_ports {west_* east_*}] -path_delay min -group_path_count 4 -format end

write_timing_model -library_name frec_$view -cell_name frec $views/frec_$view.lib
