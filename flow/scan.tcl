source [file join [file dirname [info script]] open.tcl]

# scan flop swap
# The scan twin has every pin of the plain flop plus scan data and enable, but a different pin
# count, so each flop is rebuilt under its own name at the same seed and its nets are moved
# over. Synchronizer and reset-synchronizer flops stay plain.
set scan_twin [dict create {*}$scan_masters]
set scan_enable [[$block findBTerm scan_en] getNet]
set plain {}
foreach inst [$block getInsts] {
    if {[dict exists $scan_twin [[$inst getMaster] getName]] && ![in_synchronizer [$inst getName]]} {
        lappend plain $inst
    }
}

foreach inst $plain {
    set name [$inst getName]
    set master [[ord::get_db] findMaster [dict get $scan_twin [[$inst getMaster] getName]]]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
    if {$group ne "NULL"} {
        $group addInst $scan
    }
    foreach {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm $scan_enable_pin] connect $scan_enable
}
puts "scan flops [llength $plain]"

global_connect
fingerprint scan
write_db $build/scan.odb
