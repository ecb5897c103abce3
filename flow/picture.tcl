read_db $::env(FLOW_BUILD)/placed.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell boxes by unit, for flow/picture.py
set units {u_front u_tail u_base u_filter u_xtalk}
set listing [open $::env(FLOW_BUILD)/picture.txt w]
set die [$block getDieArea]
puts $listing "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] $dbu"
foreach inst [$block getInsts] {
    set name [$inst getName]
    set group other
    if {[regexp {^gen_lane\\\[\d+\\\]\.u_lane/(u_\w+)/} $name -> unit] && $unit in $units} {
        set group $unit
    } elseif {[regexp {^(u_regs|u_port|u_weights)/} $name -> unit]} {
        set group $unit
    }
    set box [$inst getBBox]
    puts $listing "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        puts $listing "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $listing
