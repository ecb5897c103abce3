module frec #(
  parameter int LANES = 2
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic [12*LANES-1:0]                     smp_data,
  input  logic [LANES-1:0]                        smp_valid,
  input  logic [LANES-1:0]                        smp_frame,
  input  logic                                    cfg_clk,
  input  logic                                    cfg_rst_n,
  input  logic                                    reg_req,
  input  logic                                    reg_write,
  input  logic [6:0]                              reg_addr,
  input  logic [15:0]                             reg_wdata,
  output logic                                    reg_ack,
  output logic [15:0]                             reg_rdata,
  // scan ports are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                    scan_en,
  input  logic                                    test_mode,
  input  logic [8:0]                              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]                              scan_out,
  output logic [18*LANES-1:0]                     res_amp,
  output logic [18*LANES-1:0]                     res_time,
  output logic [((LANES == 3) ? 4 : 3)*LANES-1:0] res_cell,
  output logic [LANES-1:0]                        res_valid,
  input  logic [17:0]                             west_in_amp,
  input  logic                                    west_in_valid,
  output logic [17:0]                             west_out_amp,
  output logic                                    west_out_valid,
  input  logic [17:0]                             east_in_amp,
  input  logic                                    east_in_valid,
  output logic [17:0]                             east_out_amp,
  output logic                                    east_out_valid
);

  localparam int CW = (LANES == 3) ? 4 : 3;

  logic core_rst;
  logic port_rst;
  logic port_rst_core;

  logic        req_level;
  logic        port_write;
  logic [6:0]  port_addr;
  logic [15:0] port_wdata;
  logic        done_level;
  logic [15:0] read_hold;

  logic        bus_write;
  logic        bus_read;
  logic [6:0]  bus_addr;
  logic [15:0] bus_wdata;

  logic [LANES-1:0]      lane_enable;
  logic [16*LANES-1:0]   lane_rdata;
  logic [15:0]           weight_rdata;
  logic [239:0]          weights;
  logic [LANES-1:0]      lane_error;
  logic [LANES-1:0]      running;

  // a single lane has no neighbour lane to read its line slot
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0][17:0] line_amp;
  logic [LANES-1:0][3:0]  line_cell;
  logic [LANES-1:0]       line_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0][17:0] edge_amp;
  logic [LANES-1:0][3:0]  edge_cell;
  logic [LANES-1:0]       edge_valid;
  logic [LANES-1:0][3:0]  lane_res_cell;

  logic [17:0] west_slot_amp;
  logic        west_slot_valid;
  logic [17:0] east_slot_amp;
  logic        east_slot_valid;

  assign scan_out = '0;

  // resets
  frec_reset_sync u_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (core_rst)
  );

  frec_reset_sync u_port_reset (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .rst   (port_rst)
  );

  // The core side of the handshake takes the port's own synchronized reset, so it is cleared
  // two core edges after the port's reset is up, and an acknowledge at the port's last edges
  // before that reset still finds the completion level and the read hold of its access.
  frec_sync u_port_reset_core (
    .clk (clk),
    .d   (port_rst),
    .q   (port_rst_core)
  );

  // register port and core side
  frec_reg_port u_port (
    .clk        (cfg_clk),
    .rst        (port_rst),
    .test_mode  (test_mode),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .req_level  (req_level),
    .port_write (port_write),
    .port_addr  (port_addr),
    .port_wdata (port_wdata),
    .done_level (done_level),
    .read_hold  (read_hold)
  );

  frec_reg_block #(
    .LANES (LANES)
  ) u_regs (
    .clk          (clk),
    .core_rst     (core_rst),
    .port_rst     (port_rst_core),
    .test_mode    (test_mode),
    .req_level    (req_level),
    .port_write   (port_write),
    .port_addr    (port_addr),
    .port_wdata   (port_wdata),
    .bus_write    (bus_write),
    .bus_read     (bus_read),
    .bus_addr     (bus_addr),
    .bus_wdata    (bus_wdata),
    .lane_rdata   (lane_rdata),
    .weight_rdata (weight_rdata),
    .lane_error   (lane_error),
    .running      (running),
    .lane_enable  (lane_enable),
    .read_hold    (read_hold),
    .done_level   (done_level)
  );

  frec_weight_bank u_weights (
    .clk       (clk),
    .core_rst  (core_rst),
    .test_mode (test_mode),
    .bus_write (bus_write),
    .bus_read  (bus_read),
    .bus_addr  (bus_addr),
    .bus_wdata (bus_wdata[9:0]),
    .rdata     (weight_rdata),
    .weights   (weights)
  );

  // lanes
  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    logic [17:0] west_amp;
    logic [3:0]  west_cell;
    logic        west_valid;
    logic [17:0] east_amp;
    logic [3:0]  east_cell;
    logic        east_valid;
    logic [17:0] lane_res_amp;
    logic [17:0] lane_res_time;

    if (l == 0) begin : gen_west_edge
      assign west_amp = west_slot_amp;
      assign west_cell = '0;
      assign west_valid = west_slot_valid;
    end else begin : gen_west_lane
      assign west_amp = line_amp[l-1];
      assign west_cell = line_cell[l-1];
      assign west_valid = line_valid[l-1];
    end

    if (l == LANES - 1) begin : gen_east_edge
      assign east_amp = east_slot_amp;
      assign east_cell = '0;
      assign east_valid = east_slot_valid;
    end else begin : gen_east_lane
      assign east_amp = line_amp[l+1];
      assign east_cell = line_cell[l+1];
      assign east_valid = line_valid[l+1];
    end

    frec_lane #(
      .LANE  (l),
      .LANES (LANES)
    ) u_lane (
      .clk             (clk),
      .core_rst        (core_rst),
      .test_mode       (test_mode),
      .smp_data        (smp_data[12*l +: 12]),
      .smp_valid       (smp_valid[l]),
      .smp_frame       (smp_frame[l]),
      .lane_enable     (lane_enable[l]),
      .bus_write       (bus_write),
      .bus_read        (bus_read),
      .bus_addr        (bus_addr),
      .bus_wdata       (bus_wdata),
      .rdata           (lane_rdata[16*l +: 16]),
      .weights         (weights),
      .west_slot_amp   (west_amp),
      .west_slot_cell  (west_cell),
      .west_slot_valid (west_valid),
      .east_slot_amp   (east_amp),
      .east_slot_cell  (east_cell),
      .east_slot_valid (east_valid),
      .line_amp        (line_amp[l]),
      .line_cell       (line_cell[l]),
      .line_valid      (line_valid[l]),
      .edge_amp        (edge_amp[l]),
      .edge_cell       (edge_cell[l]),
      .edge_valid      (edge_valid[l]),
      .res_amp         (lane_res_amp),
      .res_time        (lane_res_time),
      .res_cell        (lane_res_cell[l]),
      .res_valid       (res_valid[l]),
      .frame_error     (lane_error[l]),
      .running         (running[l])
    );

    assign res_amp[18*l +: 18] = lane_res_amp;
    assign res_time[18*l +: 18] = lane_res_time;
    assign res_cell[CW*l +: CW] = lane_res_cell[l][CW-1:0];
  end

  // neighbour exchange
  frec_exchange #(
    .LANES (LANES)
  ) u_exchange (
    .clk             (clk),
    .core_rst        (core_rst),
    .test_mode       (test_mode),
    .west_in_amp     (west_in_amp),
    .west_in_valid   (west_in_valid),
    .east_in_amp     (east_in_amp),
    .east_in_valid   (east_in_valid),
    .west_out_amp    (west_out_amp),
    .west_out_valid  (west_out_valid),
    .east_out_amp    (east_out_amp),
    .east_out_valid  (east_out_valid),
    .west_edge_amp   (edge_amp[0]),
    .west_edge_cell  (edge_cell[0]),
    .west_edge_valid (edge_valid[0]),
    .east_edge_amp   (edge_amp[LANES-1]),
    .east_edge_cell  (edge_cell[LANES-1]),
    .east_edge_valid (edge_valid[LANES-1]),
    .west_slot_amp   (west_slot_amp),
    .west_slot_valid (west_slot_valid),
    .east_slot_amp   (east_slot_amp),
    .east_slot_valid (east_slot_valid)
  );

endmodule
