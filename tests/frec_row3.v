module frec_row3 (
    clk,
    cfg_clk,
    west_rst_n,
    west_smp_data,
    west_smp_valid,
    west_smp_frame,
    west_cfg_rst_n,
    west_reg_req,
    west_reg_write,
    west_reg_addr,
    west_reg_wdata,
    west_reg_ack,
    west_reg_rdata,
    west_scan_en,
    west_test_mode,
    west_scan_in,
    west_scan_out,
    west_res_amp,
    west_res_time,
    west_res_cell,
    west_res_valid,
    mid_rst_n,
    mid_smp_data,
    mid_smp_valid,
    mid_smp_frame,
    mid_cfg_rst_n,
    mid_reg_req,
    mid_reg_write,
    mid_reg_addr,
    mid_reg_wdata,
    mid_reg_ack,
    mid_reg_rdata,
    mid_scan_en,
    mid_test_mode,
    mid_scan_in,
    mid_scan_out,
    mid_res_amp,
    mid_res_time,
    mid_res_cell,
    mid_res_valid,
    east_rst_n,
    east_smp_data,
    east_smp_valid,
    east_smp_frame,
    east_cfg_rst_n,
    east_reg_req,
    east_reg_write,
    east_reg_addr,
    east_reg_wdata,
    east_reg_ack,
    east_reg_rdata,
    east_scan_en,
    east_test_mode,
    east_scan_in,
    east_scan_out,
    east_res_amp,
    east_res_time,
    east_res_cell,
    east_res_valid,
    west_out_amp,
    west_out_valid,
    east_out_amp,
    east_out_valid);
  input clk;
  input cfg_clk;

  input west_rst_n;
  input [23:0] west_smp_data;
  input [1:0] west_smp_valid;
  input [1:0] west_smp_frame;
  input west_cfg_rst_n;
  input west_reg_req;
  input west_reg_write;
  input [6:0] west_reg_addr;
  input [15:0] west_reg_wdata;
  output west_reg_ack;
  output [15:0] west_reg_rdata;
  input west_scan_en;
  input west_test_mode;
  input [8:0] west_scan_in;
  output [8:0] west_scan_out;
  output [35:0] west_res_amp;
  output [35:0] west_res_time;
  output [5:0] west_res_cell;
  output [1:0] west_res_valid;

  input mid_rst_n;
  input [23:0] mid_smp_data;
  input [1:0] mid_smp_valid;
  input [1:0] mid_smp_frame;
  input mid_cfg_rst_n;
  input mid_reg_req;
  input mid_reg_write;
  input [6:0] mid_reg_addr;
  input [15:0] mid_reg_wdata;
  output mid_reg_ack;
  output [15:0] mid_reg_rdata;
  input mid_scan_en;
  input mid_test_mode;
  input [8:0] mid_scan_in;
  output [8:0] mid_scan_out;
  output [35:0] mid_res_amp;
  output [35:0] mid_res_time;
  output [5:0] mid_res_cell;
  output [1:0] mid_res_valid;

  input east_rst_n;
  input [23:0] east_smp_data;
  input [1:0] east_smp_valid;
  input [1:0] east_smp_frame;
  input east_cfg_rst_n;
  input east_reg_req;
  input east_reg_write;
  input [6:0] east_reg_addr;
  input [15:0] east_reg_wdata;
  output east_reg_ack;
  output [15:0] east_reg_rdata;
  input east_scan_en;
  input east_test_mode;
  input [8:0] east_scan_in;
  output [8:0] east_scan_out;
  output [35:0] east_res_amp;
  output [35:0] east_res_time;
  output [5:0] east_res_cell;
  output [1:0] east_res_valid;

  output [17:0] west_out_amp;
  output west_out_valid;
  output [17:0] east_out_amp;
  output east_out_valid;

  wire [17:0] west_to_mid_amp;
  wire west_to_mid_valid;
  wire [17:0] mid_to_west_amp;
  wire mid_to_west_valid;
  wire [17:0] mid_to_east_amp;
  wire mid_to_east_valid;
  wire [17:0] east_to_mid_amp;
  wire east_to_mid_valid;

  frec u_west (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(west_rst_n),
    .smp_data(west_smp_data),
    .smp_valid(west_smp_valid),
    .smp_frame(west_smp_frame),
    .cfg_rst_n(west_cfg_rst_n),
    .reg_req(west_reg_req),
    .reg_write(west_reg_write),
    .reg_addr(west_reg_addr),
    .reg_wdata(west_reg_wdata),
    .reg_ack(west_reg_ack),
    .reg_rdata(west_reg_rdata),
    .scan_en(west_scan_en),
    .test_mode(west_test_mode),
    .scan_in(west_scan_in),
    .scan_out(west_scan_out),
    .res_amp(west_res_amp),
    .res_time(west_res_time),
    .res_cell(west_res_cell),
    .res_valid(west_res_valid),
    .west_in_amp(18'b0),
    .west_in_valid(1'b0),
    .west_out_amp(west_out_amp),
    .west_out_valid(west_out_valid),
    .east_in_amp(mid_to_west_amp),
    .east_in_valid(mid_to_west_valid),
    .east_out_amp(west_to_mid_amp),
    .east_out_valid(west_to_mid_valid)
  );

  frec u_mid (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(mid_rst_n),
    .smp_data(mid_smp_data),
    .smp_valid(mid_smp_valid),
    .smp_frame(mid_smp_frame),
    .cfg_rst_n(mid_cfg_rst_n),
    .reg_req(mid_reg_req),
    .reg_write(mid_reg_write),
    .reg_addr(mid_reg_addr),
    .reg_wdata(mid_reg_wdata),
    .reg_ack(mid_reg_ack),
    .reg_rdata(mid_reg_rdata),
    .scan_en(mid_scan_en),
    .test_mode(mid_test_mode),
    .scan_in(mid_scan_in),
    .scan_out(mid_scan_out),
    .res_amp(mid_res_amp),
    .res_time(mid_res_time),
    .res_cell(mid_res_cell),
    .res_valid(mid_res_valid),
    .west_in_amp(west_to_mid_amp),
    .west_in_valid(west_to_mid_valid),
    .west_out_amp(mid_to_west_amp),
    .west_out_valid(mid_to_west_valid),
    .east_in_amp(east_to_mid_amp),
    .east_in_valid(east_to_mid_valid),
    .east_out_amp(mid_to_east_amp),
    .east_out_valid(mid_to_east_valid)
  );

  frec u_east (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(east_rst_n),
    .smp_data(east_smp_data),
    .smp_valid(east_smp_valid),
    .smp_frame(east_smp_frame),
    .cfg_rst_n(east_cfg_rst_n),
    .reg_req(east_reg_req),
    .reg_write(east_reg_write),
    .reg_addr(east_reg_addr),
    .reg_wdata(east_reg_wdata),
    .reg_ack(east_reg_ack),
    .reg_rdata(east_reg_rdata),
    .scan_en(east_scan_en),
    .test_mode(east_test_mode),
    .scan_in(east_scan_in),
    .scan_out(east_scan_out),
    .res_amp(east_res_amp),
    .res_time(east_res_time),
    .res_cell(east_res_cell),
    .res_valid(east_res_valid),
    .west_in_amp(mid_to_east_amp),
    .west_in_valid(mid_to_east_valid),
    .west_out_amp(east_to_mid_amp),
    .west_out_valid(east_to_mid_valid),
    .east_in_amp(18'b0),
    .east_in_valid(1'b0),
    .east_out_amp(east_out_amp),
    .east_out_valid(east_out_valid)
  );

endmodule
