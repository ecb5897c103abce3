# tie nets over the fanout limit
# Antenna diodes that the router adds beside a load are no loads.
proc overloaded_tie_nets {block limit} {
    set found {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set tie 0
        set loads 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal] && [string match -nocase *tie* [$master getName]]} {
                set tie 1
            } elseif {[$master getType] ne "CORE_ANTENNACELL"} {
                incr loads
            }
        }
        if {$tie && $loads > $limit} {
            lappend found [$net getName]
        }
    }
    return $found
}
