module frec_reg_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [6:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,
  output logic        req_level,
  output logic        port_write,
  output logic [6:0]  port_addr,
  output logic [15:0] port_wdata,
  input  logic        done_level,
  input  logic [15:0] read_hold
);

  logic done_sync;
  logic ack_rise;
  logic rdata_clk;

  frec_sync u_done_sync (
    .clk (clk),
    .d   (done_level),
    .q   (done_sync)
  );

  // request level, a new request waits until the completion level is low
  always_ff @(posedge clk) begin
    if (rst) begin
      req_level <= 1'b0;
    end else begin
      req_level <= reg_req & (req_level | (~done_sync & ~reg_ack));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_write <= 1'b0;
      port_addr <= '0;
      port_wdata <= '0;
    end else begin
      port_write <= reg_write;
      port_addr <= reg_addr;
      port_wdata <= reg_wdata;
    end
  end

  // acknowledge
  assign ack_rise = req_level & done_sync & ~reg_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= done_sync & (reg_ack | req_level);
    end
  end

  frec_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (ack_rise | rst),
    .test_enable (test_mode),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (rst) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_hold;
    end
  end

endmodule
