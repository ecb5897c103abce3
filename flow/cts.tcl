source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] $kit backend.tcl]

# timing before the tree
set scan_en_free 0
read_sdc constraints/$kit/func.sdc
source_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# clock tree
# The tree starts at the clk pin in the southwest corner and runs through the clock gates.
# The cluster size and buffer distance keep every clock net within the kit's fanout limit.
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance \
    -repair_clock_nets
detailed_placement

# timing with the built tree
# The port budgets follow the mean clock arrival, which only exists once the tree is built,
# so the constraints are read again.
set ::clock_tree_built 1
set annotate {estimate_parasitics -placement}
estimate_parasitics -placement
read_mode func

# pad early branches
# The tree builder balances gated against free branches only to about one buffer delay. A
# subtree whose latest sink is that much ahead of the latest in the tree gets a copy of its
# driver, and a pad that ends past the latest arrival is taken out again.
if {[info exists balance_rounds]} {
    source [file join [file dirname [info script]] balance.tcl]
    detailed_placement
    read_mode func
}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# setup at both corners
# The kit's setup margin covers the loss from this stage's estimate to the routed extraction.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# hold at both corners, in each mode
# shift is timed with test_mode free. Held at 1, it leaves ASAP7's clock gate passing no clock in
# OpenSTA (its GCLK arc has a when condition), so every register behind a gate would be untimed,
# while sign-off times them.
repair_timing -hold -hold_margin $hold_margin
read_mode shift
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin $hold_margin
read_mode func
detailed_placement
check_placement
estimate_parasitics -placement

# figures
foreach corner {slow fast} {
    report_clock_latency -clocks clk -scenes $corner
    report_clock_skew -scenes $corner
}
report_worst_slack -max
report_tns
report_worst_slack -min
read_mode shift
unset_case_analysis [get_ports test_mode]
report_worst_slack -min
read_mode func
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_design_area
fingerprint cts
write_db $build/cts.odb
