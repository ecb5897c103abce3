# clock tree
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 15
set clock_buffer_distance 40

# clock tree padding
set balance_rounds 5
set balance_threshold 22
set balance_buffer BUFx4_ASAP7_75t_L

# routing
set route_adjustments {M2 0.5 M3 0.45 M4 0.1 M5 0.1 M6 0.1}
set antenna_diode {}
# The filler placer fills beside each cell with its own threshold flavour.
set fill_cells {}
foreach vt {L SL R} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# stream out and extraction
set klayout_tech $platform/KLayout/asap7.lyt
set layer_maps {}
set cell_gds [list $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds \
    $platform/gds/asap7sc7p5t_28_R_220121a.gds]
set rcx_rules $platform/rcx_patterns.rules
