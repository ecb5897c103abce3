source /opt/signoff/sdc.tcl

# core clock during scan shift
create_clock -name clk -period 20000 [get_ports clk]
set_clock_uncertainty -setup 600 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register-port clock
create_clock -name cfg_clk -period 20000 [get_ports cfg_clk]
set_clock_uncertainty -setup 600 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# scan shift mode
# scan_en is left switching, so that both shift and capture are timed at the test clock
# clock gates held open
set_case_analysis 1 [get_ports test_mode]

# chip-side drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 4 [get_ports {west_out_* east_out_*}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# budgets from the mean clock arrival, 30% of the shift period at every port
set core [at_mean_arrival clk]
set port [at_mean_arrival cfg_clk]

# core clock ports
set core_in [get_ports {smp_data[*] smp_valid[*] smp_frame[*] west_in_* east_in_* scan_en test_mode
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_out [get_ports {res_amp[*] res_time[*] res_cell[*] res_valid[*] west_out_* east_out_*
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 6000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 6000 $core_out
set_output_delay {*}$core -min 0 $core_out

# register-port clock ports
set port_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[8]}]
set port_out [get_ports {reg_ack reg_rdata[*] scan_out[8]}]
set_input_delay {*}$port -max 6000 $port_in
set_input_delay {*}$port -min 0 $port_in
set_output_delay {*}$port -max 6000 $port_out
set_output_delay {*}$port -min 0 $port_out
# scan_en also reaches the cfg_clk chain, so it has a budget on that clock too
set_input_delay {*}$port -max 6000 -add_delay [get_ports scan_en]
set_input_delay {*}$port -min 0 -add_delay [get_ports scan_en]

# clock-domain crossings
set into_core [get_pins {u_regs/u_req_sync/meta*/D u_port_reset_core/meta*/D u_regs/bus_write*/D u_regs/bus_read*/D u_regs/bus_addr*/D u_regs/bus_wdata*/D}]
set into_port [get_pins {u_port/u_done_sync/meta*/D u_port/reg_rdata*/D}]
# clk and cfg_clk are asynchronous. The request level and the port's synchronized reset each enter
# a two-flop synchronizer, and the write bus takes the held flag, address and data only when the
# synchronized request starts an access, so these paths are bounded to one core period and have
# no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_clocks cfg_clk] -to $into_core
set_false_path -hold -from [get_clocks cfg_clk] -to $into_core
# The completion level returns through a two-flop synchronizer, and reg_rdata takes the held read
# data only at the edge where the synchronized completion raises reg_ack.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to $into_port
set_false_path -hold -from [get_clocks clk] -to $into_port

# asynchronous resets
# rst_n and cfg_rst_n clear the reset synchronizers at once and are released on their clocks,
# so they are bounded to one core period and have no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
