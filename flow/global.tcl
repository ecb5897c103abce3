source [file join [file dirname [info script]] open.tcl]

# timing
# An SDC name that matches nothing stops the stage.
set scan_en_free 1
tee -variable sdc_report "read_sdc constraints/$kit/func.sdc"
if {[regexp {STA-\d+\][^\n]*not found} $sdc_report unmatched]} {
    error "constraints/$kit/func.sdc: $unmatched"
}
source_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# port buffers
# buffer_ports skips test_mode, which case analysis holds, so it gets its buffer beside its pin.
buffer_ports -buffer_cell $port_buffer
set dbu [$block getDbUnitsPerMicron]
set pin_box [[lindex [[$block findBTerm test_mode] getBPins] 0] getBBox]
insert_buffer -buffer_cell $port_buffer -net test_mode -buffer_name test_mode_buffer -location \
    [list [expr {[$pin_box xCenter] / double($dbu)}] [expr {[$pin_box yCenter] / double($dbu)}]]

# exchange buffers at their pins
# Global placement pulls a port buffer towards its loads, on IHP up to 126 um from its exchange
# pin, and in a row the neighbour's exchange flop drives that wire. Each exchange buffer is placed
# in the free site nearest its pin, inputs first, and fixed for global placement. The strip
# between the core edge and the lane regions holds them.
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] $row
}
set row_ys [lsort -integer [dict keys $rows]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set edge_depth [expr {round($region_edge * $dbu)}]
set taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

proc free_at {y x0 x1} {
    if {![dict exists $::taken $y]} {
        return 1
    }
    foreach span [dict get $::taken $y] {
        if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
            return 0
        }
    }
    return 1
}

set exchange_buffers {}
foreach direction {INPUT OUTPUT} {
    foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
        if {[$bterm getIoType] ne $direction || ![regexp {^(west|east)_(in|out)_} [$bterm getName] -> side]} {
            continue
        }
        set net [$bterm getNet]
        set buffers [lmap iterm [$net getITerms] {
            expr {[[[$iterm getInst] getMaster] getName] eq $port_buffer ? [$iterm getInst] : [continue]}
        }]
        if {[llength $buffers] != 1 || [llength [$net getITerms]] != 1} {
            error "exchange port [$bterm getName] has no buffer of its own"
        }
        set buffer [lindex $buffers 0]
        set width [[$buffer getMaster] getWidth]
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        set best {}
        foreach y $row_ys {
            set row [dict get $rows $y]
            set box [$row getBBox]
            set origin [lindex [$row getOrigin] 0]
            set sites [expr {([$box xMax] - $origin - $width) / $site_width}]
            for {set step 0} {$step * $site_width + $width <= $edge_depth} {incr step} {
                set x [expr {$origin + ($side eq "west" ? $step : $sites - $step) * $site_width}]
                if {[free_at $y $x [expr {$x + $width}]]} {
                    set cost [expr {abs($x + $width / 2 - [$pin_box xCenter]) + abs($y + $row_height / 2 - [$pin_box yCenter])}]
                    if {![llength $best] || $cost < [lindex $best 0]} {
                        set best [list $cost $row $x $y]
                    }
                    break
                }
            }
        }
        if {![llength $best]} {
            error "no free site within [expr {$edge_depth / double($dbu)}] um of [$bterm getName]"
        }
        lassign $best cost row x y
        $buffer setOrient [$row getOrient]
        $buffer setLocation $x $y
        $buffer setPlacementStatus FIRM
        dict lappend taken $y [list $x [expr {$x + $width}]]
        lappend exchange_buffers $buffer $net $direction
    }
}

# A cell marked do-not-touch gets no supply from global_connect, so its pins are connected first.
global_connect
foreach {buffer net direction} $exchange_buffers {
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
}
puts "exchange buffers fixed at their pins: [expr {[llength $exchange_buffers] / 3}]"

# global placement
global_placement -skip_initial_place -density $place_density -timing_driven -routability_driven

# Hold repair stops with an error where the only load of a flop is a do-not-touch cell, so the
# exchange output buffers are released to be sized and moved, and take delay cells on their inner
# side. The input buffers stay fixed and do-not-touch. Released, the IHP east ones were moved up
# to 40 um from their pins in the tree stage, and a larger size would add its pin (sg13g2_buf_8
# has 8.0 fF against 3.5 fF), either of which puts more than an exchange output's load on the
# neighbour's wire.
foreach {buffer net direction} $exchange_buffers {
    if {$direction eq "OUTPUT"} {
        $buffer setDoNotTouch 0
        $buffer setPlacementStatus PLACED
    }
}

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
# Every scan port gets a buffer of its own beside its pin, as the other ports have from
# buffer_ports. The scan outputs were tied low, and after the synthesis buffers are removed
# several of them can share one tie net, so each is taken off that net first.
proc buffer_of {port} {
    foreach iterm [[$port getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $::port_buffer} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc pin_of {inst direction} {
    foreach iterm [$inst getITerms] {
        if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
            return $iterm
        }
    }
}

proc place_at_pin {inst port} {
    set box [$port getBBox]
    set core [$::block getCoreArea]
    $inst setLocation [$box xMin] [$core yMin]
    $inst setPlacementStatus PLACED
}

set old_nets {}
set chain 0
foreach flops $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set buffer [buffer_of $scan_in]
    if {$buffer eq "NULL"} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] "scan_in_buffer_$chain"]
        [pin_of $buffer input] connect [$scan_in getNet]
        [pin_of $buffer output] connect [odb::dbNet_create $block "scan_in_buffered_$chain"]
        place_at_pin $buffer $scan_in
    }
    set previous [[pin_of $buffer output] getNet]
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

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    lappend old_nets $old_net
    $scan_out disconnect
    if {[$old_net getName] eq [$scan_out getName]} {
        $old_net rename "[$scan_out getName]_tie"
    }
    set port_net [odb::dbNet_create $block [$scan_out getName]]
    $scan_out connect $port_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] "scan_out_buffer_$chain"]
    [pin_of $buffer input] connect $previous
    [pin_of $buffer output] connect $port_net
    place_at_pin $buffer $scan_out
    puts "chain $chain: [llength $flops] flops"
    incr chain
}

# the tie cells and their buffers left without a load
set nets [lsort -unique $old_nets]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lsearch -all -inline -exact -not [lrange $nets 1 end] $net]
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1
            || ![[lindex [$net getITerms] 0] isOutputSignal]} {
        continue
    }
    set driver [[lindex [$net getITerms] 0] getInst]
    set input [pin_of $driver input]
    if {$input ne "" && [$input getNet] ne "NULL"} {
        lappend nets [$input getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}

global_connect

# stage checks
# The stage also stops on an endpoint without a clock or a budget and on a supply pin without
# a net, so that CI fails on them.
tee -variable setup_report {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
if {[string trim $setup_report] ne ""} {
    error "check_setup: $setup_report"
}
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "$unconnected supply pins have no net"
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

fingerprint global
write_db $build/global.odb
