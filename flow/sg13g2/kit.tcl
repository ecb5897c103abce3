set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# libraries
set message_script {}
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list $platform/lef/sg13g2_stdcell.lef]
set libraries(slow) [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set libraries(fast) [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set rc_script $platform/setRC.tcl
set rc_factors {slow 1.12 fast 0.88}
set slvt_pattern {}

# floorplan
set site CoreSite
set utilization 0.58
set aspect 1.6
set die_size {798.72 1277.64}
set grid_x 0.48
set grid_y 7.56
set margin_x 4.8
set margin_y 3.78
set tracks_script {}
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch {0.48 0.42}
set tap_cell {}
set tap_distance 0
set remove_synthesis_buffers 1
set pin_layer(vertical) Metal2
set pin_layer(horizontal) Metal3
set pin_length 1.0
set region_edge 19.2
set region_gap 9.6
set pin_step(vertical) 2
set pin_step(horizontal) 2
set edge_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set signal_layers Metal1-Metal5
set clock_layers Metal3-Metal5

# power grid
set rail_layers {Metal1}
set rail_width 0.44
set rail_pitch 7.56
set strap(vertical) {Metal4 2.2 2.2 50.4 12.0}
set strap(horizontal) {Metal5 2.2 2.2 50.4 12.18}
set grid_connections {{Metal1 Metal4} {Metal4 Metal5}}

# scan
set scan_masters {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_data_pin SCD
set scan_enable_pin SCE
set scan_output_pin Q
set port_buffer sg13g2_buf_4

# placement
set place_density 0.65
set clock_wire_layer Metal4
# The worst setup slack fell by 0.17 ns from the tree stage's estimate to the routed extraction
# (run 18: +0.14 to -0.032 ns, with repair at global route between), so 0.2 ns are repaired
# beyond zero at the tree and at global route.
set setup_margin 0.2
# The flow's extraction reads hold at most 3 ps better than sign-off's, and hold inside an instance
# of the flat row equals the block's own. The port budgets count from the register nearest the
# mean clock arrival over the corners that a session loads, which moved exchange-output hold by
# 29 ps between the flow and sign-off (run 18), so 0.03 ns are repaired.
set hold_margin 0.03
# Hold at global route matched the routed extraction (run 20: +0.030 ns after the repair at
# global route, +0.027 ns routed), so the route stage keeps the same margin.
set route_hold_margin $hold_margin
