set kit $::env(FLOW_KIT)
source [file join [file dirname [info script]] $kit kit.tcl]

set database $::env(VIEWS_DB)
set sdc $::env(VIEWS_SDC)
set views $::env(VIEWS_OUT)
set view $::env(VIEWS_VIEW)
file mkdir $views

foreach input [list $database $sdc] {
    if {![file exists $input]} {
        puts stderr "views: no $input"
        exit 1
    }
}

# parasitics at each corner
# The IHP rules are nominal, and sign-off takes their capacitance 12% up at slow and 12% down at
# fast. adjust_rc scales the extraction as it came from the rules, not the last adjustment, so
# each corner gives its whole factor. The database is extracted once, because extraction drops
# the router's patches from the database in memory. The models, the row check and the hand-off
# all read these files.
if {$view eq "spef"} {
    source [file join [file dirname [info script]] $kit backend.tcl]
    if {$message_script ne ""} {
        source $message_script
    }
    foreach library $libraries(slow) {
        read_liberty $library
    }
    read_db $database
    source $rc_script
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    foreach {corner factor} [dict get {
        asap7 {SS 1.0 TT 1.0 FF 1.0}
        sg13g2 {slow 1.12 typical 1.0 fast 0.88}
    } $kit] {
        adjust_rc -cc_factor $factor -gndc_factor $factor
        write_spef $views/frec_$corner.spef
    }
    exit 0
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
set spef $views/frec_$view.spef
if {![file exists $spef]} {
    puts stderr "views: no $spef"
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

# nominal model
# write_timing_model leaves the port loads out only if nothing has been timed before it. After a
# timing report its clock-to-output arcs kept the 4 fF exchange load (6.6 ps at SS), so it is
# written first.
set nominal_view $views/frec_${view}_nominal.lib
write_timing_model -library_name frec_$view -cell_name frec $nominal_view

# exchange paths for the log
report_clock_latency -clocks clk
report_checks -through [get_ports {west_* east_*}] -path_delay max -group_path_count 4 -format end
report_checks -through [get_ports {west_* east_*}] -path_delay min -group_path_count 4 -format end

# on-chip variation in the views
# The model is timed without derates, and its clock-to-output arcs take the latest path. Each
# arc is moved by what the derates and the early path change at the block's own load. The view
# gets late clock-to-output and the early view early clock-to-output, read with read_liberty -min.
# Both get checks with a late capture clock and early data, as flat timing has them, so the
# views must not be derated again.
set channel [open $nominal_view]
set lines [split [read -nonewline $channel] \n]
close $channel
file delete $nominal_view

# arcs of the model, one key a line
# With undriven clocks and fixed loads every table of the model is a scalar, which is what the
# shift below rewrites.
foreach line $lines {
    if {[regexp {^\s*values\(} $line] && ![regexp {^\s*values\("[^"]*"\);} $line]} {
        puts stderr "views: a table of the model is not a scalar: [string trim $line]"
        exit 1
    }
}
set keys {}
set pin ""
set clock ""
set type ""
set table ""
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
        set type ""
        set table ""
    }
    regexp {^\s*related_pin : "([^"]+)"} $line -> clock
    regexp {^\s*timing_type : (\S+);} $line -> type
    regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> table
    set key ""
    if {$type eq "rising_edge" && $table in {cell_rise cell_fall}} {
        set key [list $pin $clock output [string range $table 5 end]]
    } elseif {$type in {hold_rising setup_rising} && $table in {rise_constraint fall_constraint}} {
        set key [list $pin $clock [string range $type 0 end-7] [string range $table 0 3]]
    }
    lappend keys $key
}

set_load 0 [all_outputs]
foreach port [concat [all_inputs] [all_outputs]] {
    set ports([get_full_name $port]) $port
}

proc arc_times {keys} {
    global ports
    set times {}
    foreach key [lsort -unique $keys] {
        if {$key eq ""} {
            continue
        }
        lassign $key pin clock kind rf
        if {$kind eq "output"} {
            foreach side {min max} {
                set ends [find_timing_paths -from [get_clocks $clock] -${rf}_to $ports($pin) -path_delay $side]
                if {[llength $ends]} {
                    set point [lindex [get_property [lindex $ends 0] points] end]
                    dict set times [list {*}$key $side] [get_property $point arrival]
                }
            }
        } else {
            # The input delays follow a register's clock latency, which the derates move too, so
            # the port's own arrival is taken out.
            set side [expr {$kind eq "hold" ? "min" : "max"}]
            set ends [find_timing_paths -${rf}_from $ports($pin) -to [get_clocks $clock] -path_delay $side]
            if {[llength $ends]} {
                set start [lindex [get_property [lindex $ends 0] points] 0]
                if {[get_full_name [get_property $start pin]] ne $pin} {
                    puts stderr "views: the path for the arc $key does not start at $pin"
                    exit 1
                }
                set arrival [get_property $start arrival]
                set slack [get_property [lindex $ends 0] slack]
                dict set times $key [expr {$kind eq "hold" ? $slack - $arrival : $slack + $arrival}]
            }
        }
    }
    return $times
}
# clk and cfg_clk have no common period, which every query would repeat
suppress_message STA 1010
set derated [arc_times $keys]
unset_timing_derate
set nominal [arc_times $keys]
unsuppress_message STA 1010

# late and early views
foreach {kind name} [list late frec_$view early frec_${view}_early] {
    set written {}
    foreach line $lines key $keys {
        if {$kind eq "early"} {
            regsub {^library \(frec_\S+\)} $line "library ($name)" line
        }
        if {$key ne "" && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
            if {[lindex $key 2] eq "output"} {
                set late_key [list {*}$key max]
                set shifted_key [list {*}$key [expr {$kind eq "late" ? "max" : "min"}]]
            } else {
                set shifted_key $key
                set late_key $key
            }
            if {![dict exists $derated $shifted_key] || ![dict exists $nominal $late_key]} {
                puts stderr "views: no path for the arc $key"
                exit 1
            }
            set shift [expr {[dict get $derated $shifted_key] - [dict get $nominal $late_key]}]
            if {[lindex $key 2] ne "output"} {
                set shift [expr {-$shift}]
            }
            set line $head[join [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $shift}]}] ,]$tail
        }
        lappend written $line
    }
    set channel [open $views/$name.lib w]
    puts $channel [join $written \n]
    close $channel
}
