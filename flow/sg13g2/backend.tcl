# clock tree
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 100

# routing
set route_adjustments {Metal1 0.5 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# stream out and extraction
set klayout_tech $platform/sg13g2.lyt
set layer_maps [list $platform/sg13g2.map]
set cell_gds [list $platform/gds/sg13g2_stdcell.gds]
set rcx_rules $platform/rcx_patterns.rules
