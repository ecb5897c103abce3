name,figure,value
frec_asap7,bench_cycles,17735
frec_asap7,bench_lane_throughput,1
frec_asap7,bench_latency_cycles,13
frec_asap7,bench_workload_end_ns,16704
frec_asap7,bench_workload_start_ns,15915
frec_asap7,cell_area_um2,5364.97
frec_asap7,core_area_um2,8364.49
frec_asap7,die_area_um2,8696.21
frec_asap7,excepted_endpoints,192
frec_asap7,exceptions,15
frec_asap7,hold_slack_ns,0.000905
frec_asap7,max_delays_ns,0.943
frec_asap7,period_ns,0.943
frec_asap7,power_mw,18.2988
frec_asap7,setup_slack_ns,0.089917
frec_asap7,synth_cells,37080
frec_asap7,timed_endpoints,21541
frec_asap7,wire_length_um,148128
frec_sg13g2,bench_cycles,4048
frec_sg13g2,bench_lane_throughput,1
frec_sg13g2,bench_latency_cycles,13
frec_sg13g2,bench_workload_end_ns,23010
frec_sg13g2,bench_workload_start_ns,18285
frec_sg13g2,cell_area_um2,674741
frec_sg13g2,core_area_um2,1.00225e+06
frec_sg13g2,die_area_um2,1.02048e+06
frec_sg13g2,excepted_endpoints,192
frec_sg13g2,exceptions,15
frec_sg13g2,hold_slack_ns,0.035039
frec_sg13g2,max_delays_ns,5.714
frec_sg13g2,period_ns,5.714
frec_sg13g2,power_mw,77.707
frec_sg13g2,setup_slack_ns,0.391055
frec_sg13g2,synth_cells,41701
frec_sg13g2,timed_endpoints,21541
frec_sg13g2,wire_length_um,1.60627e+06
