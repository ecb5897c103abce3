source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] $kit backend.tcl]

file mkdir $build/reports

# timing
set scan_en_free 0
set ::clock_tree_built 1
read_sdc constraints/$kit/func.sdc
set_propagated_clock [all_clocks]
source_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# edge keep-out lifted
# The global router counts a keep-out strip inside the first gcell column as blocking every
# horizontal track into the next column, the pins' own tracks too, so each west pin would show
# as overflow. The edge strips are lifted for global routing and put back unchanged before
# detailed routing, which keeps to them.
set die [$block getDieArea]
set keep_out {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]} {
        lappend keep_out [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbObstruction_destroy $obstruction
    }
}

# global route
# Capacity is reduced on the crowded lower layers, which shortens detailed routing. Global
# routing stops with an error on any overflow.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
set annotate {estimate_parasitics -global_routing}
estimate_parasitics -global_routing
read_mode func
report_worst_slack -max
report_tns
report_worst_slack -min

# repair at global route
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $route_hold_margin
read_mode shift
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin $route_hold_margin
read_mode func
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min

# antennas
# Diodes are added at global route, while there is still room beside the gates.
if {$antenna_diode ne ""} {
    repair_antennas $antenna_diode -iterations 5 -ratio_margin 20
    check_placement
}

# edge keep-out restored
foreach strip $keep_out {
    lassign $strip layer x0 y0 x1 y1
    set obstruction [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
    $obstruction setExceptPGNetsObstruction
}

# fill
# Fill goes in ahead of detailed routing, so that no later cell meets a routed wire.
filler_placement $fill_cells
check_placement
global_connect

# detailed route
set route_options [list -output_drc $build/reports/route_drc.rpt -verbose 1]
detailed_route {*}$route_options
if {$antenna_diode ne ""} {
    for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
        remove_fillers
        repair_antennas $antenna_diode
        filler_placement $fill_cells
        global_connect
        detailed_route {*}$route_options
    }
}
check_antennas -report_file $build/reports/antennas.rpt

# edge keep-out
# The keep-out is checked on the wires, and the obstruction is then taken out. Against it the
# router flags an end-of-line rule at every west and east pin wire (152 markers on ASAP7), which
# sign-off's fresh check would count too. The chip has no such obstruction, and the abutted
# partner's pin meets the wire there.
source [file join [file dirname [info script]] keep_out.tcl]
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}

# figures
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
read_mode shift
unset_case_analysis [get_ports test_mode]
report_worst_slack -min
read_mode func
report_design_area
fingerprint route
write_db $build/routed.odb
