source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 5.714 [get_ports clk]
set_clock_uncertainty -setup 0.1714 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# register-port clock
create_clock -name cfg_clk -period 20 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.6 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

# functional mode
# The flow sets scan_en_free to leave scan_en switching, so that placement and repair also
# see the shift paths and fix their hold. Sign-off holds it at 0 here and at 1 in shift.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
    # scan shift off
    set_case_analysis 0 [get_ports scan_en]
}
# clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]

# design rules
set_max_fanout 8 [current_design]

# chip-side drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.010 [get_ports {west_out_* east_out_*}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# budgets from the mean clock arrival
set core [at_mean_arrival clk]
set port [at_mean_arrival cfg_clk]

# south edge, samples
set samples [get_ports {smp_data[*] smp_valid[*] smp_frame[*]}]
set_input_delay {*}$core -max 2.286 $samples
set_input_delay {*}$core -min 0 $samples

# north edge, results
set results [get_ports {res_amp[*] res_time[*] res_cell[*] res_valid[*]}]
set_output_delay {*}$core -max 2.572 $results
set_output_delay {*}$core -min 0 $results

# west and east edges, neighbour exchange
# The pins abut the neighbour's with no wire for hold padding. The partner holds its output
# 6% of the period past the mean clock and this side counts on only 3% of it.
set exchange_in [get_ports {west_in_* east_in_*}]
set exchange_out [get_ports {west_out_* east_out_*}]
set_input_delay {*}$core -max 2.857 $exchange_in
set_input_delay {*}$core -min 0.171 $exchange_in
set_output_delay {*}$core -max 2.857 $exchange_out
set_output_delay {*}$core -min -0.343 $exchange_out

# south edge, register port
set reg_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$port -max 8.0 $reg_in
set_input_delay {*}$port -min 0 $reg_in
set_output_delay {*}$port -max 8.0 $reg_out
set_output_delay {*}$port -min 0 $reg_out

# south edge, scan
set scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 1.715 $scan_in
set_input_delay {*}$core -min 0 $scan_in
set_output_delay {*}$core -max 1.715 $scan_out
set_output_delay {*}$core -min 0 $scan_out
set_input_delay {*}$port -max 6.0 [get_ports {scan_in[8]}]
set_input_delay {*}$port -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$port -max 6.0 [get_ports {scan_out[8]}]
set_output_delay {*}$port -min 0 [get_ports {scan_out[8]}]

# clock-domain crossings
set into_core [get_pins {u_regs/u_req_sync/meta*/D u_port_reset_core/meta*/D u_regs/bus_write*/D u_regs/bus_read*/D u_regs/bus_addr*/D u_regs/bus_wdata*/D}]
set into_port [get_pins {u_port/u_done_sync/meta*/D u_port/reg_rdata*/D}]
# clk and cfg_clk are asynchronous. The request level and the port's synchronized reset each enter
# a two-flop synchronizer, and the write bus takes the held flag, address and data only when the
# synchronized request starts an access, so these paths are bounded to one core period and have
# no hold check.
set_max_delay 5.714 -ignore_clock_latency -from [get_clocks cfg_clk] -to $into_core
set_false_path -hold -from [get_clocks cfg_clk] -to $into_core
# The completion level returns through a two-flop synchronizer, and reg_rdata takes the held read
# data only at the edge where the synchronized completion raises reg_ack.
set_max_delay 5.714 -ignore_clock_latency -from [get_clocks clk] -to $into_port
set_false_path -hold -from [get_clocks clk] -to $into_port

# asynchronous resets
# rst_n and cfg_rst_n clear the reset synchronizers at once and are released on their clocks,
# so they are bounded to one core period and have no hold check.
set_max_delay 5.714 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
