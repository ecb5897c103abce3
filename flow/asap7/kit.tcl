set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# libraries
set message_script $platform/liberty_suppressions.tcl
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
foreach {corner tag} {slow SS fast FF} {
    set libraries($corner) {}
    foreach vt {LVT SLVT} {
        lappend libraries($corner) \
            $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    # the clock-gate wrapper instantiates the RVT gate
    lappend libraries($corner) $lib_dir/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib
}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* *_ASAP7_75t_R}
set rc_script $platform/setRC.tcl
set rc_factors {slow 1.0 fast 1.0}
set slvt_pattern *_ASAP7_75t_SL

# floorplan
set site asap7sc7p5t
set utilization 0.60
set aspect 1.6
set die_size {73.872 117.72}
set grid_x 0.432
set grid_y 0.54
set margin_x 1.08
set margin_y 0.54
set tracks_script $platform/openRoad/make_tracks.tcl
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set remove_synthesis_buffers 0
set pin_layer(vertical) M3
set pin_layer(horizontal) M4
set pin_length 0.192
set region_edge 2.16
set region_gap 1.08
set pin_step(vertical) 3
set pin_step(horizontal) 4
set edge_layers {M2 M3 M4 M5 M6}
set signal_layers M2-M6
set clock_layers M4-M6

# power grid
set rail_layers {M1 M2}
set rail_width 0.018
set rail_pitch 0.54
set strap(vertical) {M5 0.12 0.072 5.4 0.3}
set strap(horizontal) {M6 0.288 0.096 5.4 0.513}
set grid_connections {{M1 M2} {M2 M5} {M5 M6}}

# scan
set scan_masters {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_data_pin SI
set scan_enable_pin SE
set scan_output_pin QN
set port_buffer BUFx4_ASAP7_75t_L

# placement
set place_density 0.65
set clock_wire_layer M5
# The worst setup slack moved by 3 ps from the tree stage's estimate to the routed extraction
# (run 19: 94.9 to 92.0 ps), so 5 ps are repaired beyond zero.
set setup_margin 5

# The flow's extraction gives the same hold as sign-off's on every endpoint, and hold inside an
# instance of the flat row equals the block's own. The port budgets count from the register
# nearest the mean clock arrival over the corners that a session loads, and the flow loads two
# where sign-off loads one, which left exchange-input hold 3.4 ps better in the flow (run 19).
set hold_margin 5
# Global routing's estimate read hold 7.3 ps better than the routed extraction on the worst
# endpoint (run 20: +5.0 ps after the repair at global route, -2.2 ps routed), and the ECO then
# inserted 62 hold buffers. Repairing to 13 ps at global route instead found 2,228 endpoints
# below it and inserted 2,211 buffers (run 22, stopped there), since the repair leaves many
# scan paths at the margin. The route stage keeps the 5 ps, and the ECO repairs the estimate's
# error on the few endpoints where it shows.
set route_hold_margin $hold_margin
