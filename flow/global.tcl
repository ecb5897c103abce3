source [file join [file dirname [info script]] open.tcl]

# timing
set scan_en_free 1
read_sdc constraints/$kit/func.sdc
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# global placement
global_placement -density $place_density -timing_driven -routability_driven

# clock of each flop
# A flop's clock is traced back through clock gates and buffers to its port.
proc clock_port {net} {
    global clock_port_of
    if {[info exists clock_port_of($net)]} {
        return $clock_port_of($net)
    }
    set found ""
    foreach bterm [$net getBTerms] {
        set found [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {$found ne "" || ![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set clock [$driver findITerm CLK]
        if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
            set found [clock_port [$clock getNet]]
        } else {
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set found [clock_port [$input getNet]]
                }
            }
        }
    }
    set clock_port_of($net) $found
    return $found
}

set scan_flops [dict create clk {} cfg_clk {}]
foreach inst [$block getInsts] {
    set data [$inst findITerm $scan_data_pin]
    set clock [$inst findITerm CLK]
    if {$data eq "NULL" || $clock eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend scan_flops [clock_port [$clock getNet]] [list $inst $x $y]
}
foreach port [dict keys $scan_flops] {
    if {$port ni {clk cfg_clk}} {
        error "scan flops on clock $port"
    }
}

# chains by location
# The clk flops are cut into eight stripes of equal count from west to east. Each chain runs
# north through the west half of its stripe and back south through the east half, so that both
# ends lie near its pins on the south edge. The cfg_clk flops form the ninth chain alike.
proc loop_order {flops} {
    set flops [lsort -integer -index 1 $flops]
    set half [expr {[llength $flops] / 2}]
    set north [lsort -integer -index 2 [lrange $flops 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $flops $half end]]
    return [concat $north $south]
}

set chains {}
set clk_flops [lsort -integer -index 1 [dict get $scan_flops clk]]
set count [llength $clk_flops]
for {set chain 0} {$chain < 8} {incr chain} {
    set first [expr {$chain * $count / 8}]
    set last [expr {($chain + 1) * $count / 8 - 1}]
    lappend chains [loop_order [lrange $clk_flops $first $last]]
}
lappend chains [loop_order [dict get $scan_flops cfg_clk]]

# stitching
set tie_nets {}
set chain 0
foreach flops $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$scan_in getName]]
        $scan_in connect $previous
    }
    foreach flop $flops {
        set inst [lindex $flop 0]
        [$inst findITerm $scan_data_pin] connect $previous
        set output [$inst findITerm $scan_output_pin]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $previous
        }
    }

    # the last flop drives the port through a buffer in place of the tie
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    $port disconnect
    lappend tie_nets $tie_net
    if {[$tie_net getName] eq [$port getName]} {
        $tie_net rename "[$port getName]_tie"
    }
    set port_net [odb::dbNet_create $block [$port getName]]
    $port connect $port_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] "scan_out_buffer_$chain"]
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $previous
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $port_net
        }
    }
    set pin [lindex [$port getBPins] 0]
    $buffer setLocation [[$pin getBBox] xMin] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED
    puts "chain $chain: [llength $flops] flops"
    incr chain
}

# ties left without a load
foreach net [lsort -unique $tie_nets] {
    if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set tie [[lindex [$net getITerms] 0] getInst]
        odb::dbNet_destroy $net
        odb::dbInst_destroy $tie
    }
}

global_connect
write_db $build/global.odb
