set kit $::env(HANDOFF_KIT)
source flow/$kit/kit.tcl
set handoff $::env(HANDOFF_OUT)
set report $::env(HANDOFF_REPORT)
set logs $::env(HANDOFF_LOGS)
set case [expr {[info exists ::env(HANDOFF_CASE)] ? $::env(HANDOFF_CASE) : ""}]

# corners by view name and sign-off name, top strap layer
set corner_names [dict get {
    asap7 {SS slow SS TT typical TT FF fast FF}
    sg13g2 {slow slow slow_1p08V_125C typical typical typ_1p20V_25C fast fast fast_1p32V_m40C}
} $kit]
set modes {func shift}
set top_layer [lindex $strap(horizontal) 0]

# tolerance on the worst slack, in ns
# 2 ps covers the reference pin of the hand-off constraints, one register for every corner where
# sign-off picks one per corner. The ASAP7 hand-off leaves test_mode free in shift (see
# flow/handoff.tcl); read so from the routed database of run 20, shift hold agreed with sign-off
# within 0.4 ps at each corner, where with test_mode held at 1 it differed by up to 65.5 ps.
proc tolerance {check mode} {
    return 0.002
}

# one corner and one mode in a session of its own, read as the chip reads the block
if {[info exists ::env(HANDOFF_CORNER)]} {
    set corner $::env(HANDOFF_CORNER)
    set mode $::env(HANDOFF_MODE)
    foreach {name kind tag} $corner_names {
        if {$name eq $corner} {
            break
        }
    }
    set slow_tag [lindex $corner_names 2]
    switch $kind {
        slow {set corner_libraries $libraries(slow)}
        fast {set corner_libraries $libraries(fast)}
        typical {set corner_libraries [string map [list _$slow_tag _$tag] $libraries(slow)]}
    }
    set netlist $handoff/frec.v
    set spef $handoff/frec_$corner.spef
    set sdc $handoff/frec_$mode.sdc
    if {$case ne ""} {
        source $case
    }

    if {$message_script ne ""} {
        source $message_script
    }
    foreach library $corner_libraries {
        read_liberty $library
    }
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_verilog $netlist
    link_design frec
    read_sdc $sdc
    read_spef $spef

    # analysis as at sign-off
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1

    # clocks and parasitics
    foreach clock {clk cfg_clk} {
        if {![llength [get_clocks -quiet $clock]]} {
            puts "missing clock $clock"
        }
    }
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
        puts "missing annotation report"
    }
    # The clock tree's dummy loads drive no net, so they have nothing to annotate.
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set split [string last / $name]
        set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} {
            puts "missing instance of $name"
            continue
        }
        set net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
        if {$net ne "NULL" && [llength [lsearch -all [lmap iterm [$net getITerms] {$iterm getIoType}] INPUT]]} {
            puts "missing parasitics on [$net getName]"
        }
    }

    foreach port [get_ports *] {
        puts "port [get_full_name $port]"
    }
    puts [format "worst setup %.6f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
    puts [format "worst hold %.6f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
    report_checks -path_delay max -sort_by_slack -format full_clock_expanded
    report_checks -path_delay min -sort_by_slack -format full_clock_expanded
    exit 0
}

# abstract and physical netlist in one session, as the chip's floorplan reads them
if {[info exists ::env(HANDOFF_ABSTRACT)]} {
    # no Liberty is read here, which every cell of the netlist would report
    suppress_message ORD 2011
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef $handoff/frec.lef
    set master [[ord::get_db] findMaster frec]
    if {$master eq "NULL"} {
        puts "missing macro frec"
        exit 0
    }
    foreach mterm [$master getMTerms] {
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict set layers [[$box getTechLayer] getName] {}
            }
        }
        puts "lef_pin [$mterm getName] [$mterm getSigType] [lsort [dict keys $layers]]"
    }
    read_verilog $handoff/frec_physical.v
    link_design frec
    foreach bterm [[ord::get_db_block] getBTerms] {
        puts "physical_port [$bterm getName]"
    }
    set unconnected 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr unconnected
            }
        }
    }
    puts "unconnected supply pins $unconnected"
    exit 0
}

# every session, then the comparison
file mkdir $logs
set failures 0
proc result {ok text} {
    if {$ok} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr ::failures
    }
}

# Runs one session and returns its log. Any error or warning, a line that names a missing object
# or a session over 15 minutes fails. A session takes under a minute on either kit.
proc session {label log args} {
    set status [catch {exec env {*}$args timeout 900 openroad -no_init -no_splash -exit -threads 4 [info script] >& $log} message]
    if {$status && [lindex $::errorCode 0] eq "CHILDSTATUS" && [lindex $::errorCode 2] == 124} {
        set message "timed out after 900 s"
    }
    set channel [open $log]
    set text [read $channel]
    close $channel
    set faults {}
    foreach line [split $text \n] {
        if {[regexp {^\[(WARNING|ERROR) ([A-Z]+-\d+)\]} $line -> level id]} {
            lappend faults $line
        } elseif {[regexp {^(Error|missing) } $line]} {
            lappend faults $line
        }
    }
    if {![regexp -line {^(worst hold|unconnected supply pins) } $text]} {
        lappend faults "the session ended early ($message)"
    }
    result [expr {!$status && ![llength $faults]}] "$label reads without errors or missing objects[expr {[llength $faults] ? ": [lindex $faults 0], see $log" : ""}]"
    return $text
}

# manifest
set manifest $handoff/manifest.txt
set listed {}
set sources {}
if {![file exists $manifest]} {
    result 0 "manifest: no $manifest"
} else {
    set channel [open $manifest]
    set rows [lrange [split [string trim [read $channel]] \n] 1 end]
    close $channel
    foreach row $rows {
        if {[llength $row] != 11} {
            result 0 "manifest: cannot read the line '$row'"
            continue
        }
        lassign $row file row_kit view corner mode commit tree run sha256 database constraints
        dict set listed $file $sha256
        dict set sources build/$kit/final/frec.odb $database
        if {$view eq "constraints"} {
            dict set sources constraints/$kit/$mode.sdc $constraints
        }
        if {![file exists $handoff/$file]} {
            result 0 "manifest: no $handoff/$file"
            continue
        }
        set actual [lindex [exec sha256sum $handoff/$file] 0]
        if {$actual ne $sha256} {
            result 0 "manifest: $file has sha256 $actual, listed $sha256"
        }
    }
}
set expected {frec.gds frec.lef frec.v frec_physical.v frec_func.sdc frec_shift.sdc}
foreach {corner kind tag} $corner_names {
    lappend expected frec_$corner.lib frec_${corner}_early.lib frec_$corner.spef
}
set unlisted [lmap file $expected {if {[dict exists $listed $file]} continue; set file}]
result [expr {![llength $unlisted]}] "manifest: [llength $expected] files expected, [llength $unlisted] not listed $unlisted"

# sign-off figures of the same database and constraints
set figures ""
if {![file exists $report]} {
    result 0 "sign-off report: no $report"
} else {
    set channel [open $report]
    set figures [read $channel]
    close $channel
}
foreach input [list build/$kit/final/frec.odb constraints/$kit/func.sdc constraints/$kit/shift.sdc] {
    set made [expr {[dict exists $sources $input] ? [dict get $sources $input] : "?"}]
    if {![regexp "\"$input\": \"(\[0-9a-f\]+)\"" $figures -> signed]} {
        result 0 "sign-off report: no hash of $input in $report"
        continue
    }
    result [expr {$signed eq $made}] "sign-off report: $input has sha256 $signed there, $made in the hand-off"
}

# abstract and physical netlist
set text [session "abstract and physical netlist" $logs/abstract.log HANDOFF_ABSTRACT=1]
set lef_pins [dict create]
foreach {line name type layers} [regexp -all -inline -line {^lef_pin (\S+) (\S+) (.*)$} $text] {
    dict set lef_pins $name [list $type $layers]
}
foreach supply {VDD VSS} type {POWER GROUND} {
    set found [dict exists $lef_pins $supply]
    set pin_layers [expr {$found ? [lindex [dict get $lef_pins $supply] 1] : ""}]
    result [expr {$found && [lindex [dict get $lef_pins $supply] 0] eq $type && $pin_layers eq $top_layer}] \
        "abstract: $supply is a $type pin on $pin_layers, the top straps are $top_layer"
}
set physical_ports [lsort [lmap {line name} [regexp -all -inline -line {^physical_port (\S+)$} $text] {set name}]]
set missing [lmap port $physical_ports {if {[dict exists $lef_pins $port]} continue; set port}]
set extra [lmap pin [dict keys $lef_pins] {if {$pin in $physical_ports} continue; set pin}]
result [expr {[llength $physical_ports] && ![llength $missing] && ![llength $extra]}] \
    "abstract: [dict size $lef_pins] pins against [llength $physical_ports] ports of the physical netlist, [llength $missing] missing [lrange $missing 0 4], [llength $extra] extra [lrange $extra 0 4]"
regexp -line {^unconnected supply pins (\d+)$} $text -> unconnected
result [expr {[info exists unconnected] && $unconnected == 0}] \
    "physical netlist: [expr {[info exists unconnected] ? $unconnected : "?"}] supply pins unconnected"

# timing, one corner and one mode a session
foreach {corner kind tag} $corner_names {
    foreach mode $modes {
        set label "$mode $corner"
        set text [session "timing $label" $logs/${mode}_$corner.log HANDOFF_CORNER=$corner HANDOFF_MODE=$mode \
            HANDOFF_CASE=$case]
        set ports [lmap {line name} [regexp -all -inline -line {^port (\S+)$} $text] {set name}]
        set missing [lmap port $physical_ports {if {$port in $ports || $port in {VDD VSS}} continue; set port}]
        result [expr {[llength $ports] && ![llength $missing]}] \
            "timing $label: [llength $ports] ports, [llength $missing] signal ports of the physical netlist missing [lrange $missing 0 4]"
        foreach check {setup hold} {
            set key ${check}_slack_${mode}_${tag}_ns
            if {![regexp -line "^worst $check (\\S+)\$" $text -> slack]} {
                result 0 "$check $label: no worst slack in $logs/${mode}_$corner.log"
                continue
            }
            if {![regexp "\"$key\": (\[-0-9.eE+\]+)" $figures -> signed]} {
                result 0 "$check $label: no figure $key in $report"
                continue
            }
            set difference [expr {abs($slack - $signed)}]
            set allowed [tolerance $check $mode]
            result [expr {$difference <= $allowed}] [format \
                "%s %s: worst slack %.4f ns from the hand-off, %.4f ns at sign-off, difference %.4f against %.4f" \
                $check $label $slack $signed $difference $allowed]
        }
    }
}

puts "hand-off check: $failures failed"
exit [expr {$failures > 0}]
