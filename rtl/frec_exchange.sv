module frec_exchange #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        test_mode,
  input  logic [17:0] west_in_amp,
  input  logic        west_in_valid,
  input  logic [17:0] east_in_amp,
  input  logic        east_in_valid,
  output logic [17:0] west_out_amp,
  output logic        west_out_valid,
  output logic [17:0] east_out_amp,
  output logic        east_out_valid,
  input  logic [17:0] west_edge_amp,
  input  logic [3:0]  west_edge_cell,
  input  logic        west_edge_valid,
  input  logic [17:0] east_edge_amp,
  input  logic [3:0]  east_edge_cell,
  input  logic        east_edge_valid,
  output logic [17:0] west_slot_amp,
  output logic        west_slot_valid,
  output logic [17:0] east_slot_amp,
  output logic        east_slot_valid
);

  localparam logic [3:0] EAST_CELL = 4'(4 * LANES - 1);
  localparam int WEST_DELAY = (LANES % 2 == 1) ? 6 : 0;

  logic west_send;
  logic east_send;
  logic west_out_clk;
  logic east_out_clk;

  logic [17:0] west_in_amp_q;
  logic        west_in_valid_q;
  logic [17:0] east_in_amp_q;
  logic        east_in_valid_q;

  // outputs, amplitude held between edge-cell samples
  assign west_send = west_edge_valid & (west_edge_cell == 4'd0);
  assign east_send = east_edge_valid & (east_edge_cell == EAST_CELL);

  frec_clock_gate u_west_out_gate (
    .clk         (clk),
    .enable      (west_send | core_rst),
    .test_enable (test_mode),
    .gated_clk   (west_out_clk)
  );

  frec_clock_gate u_east_out_gate (
    .clk         (clk),
    .enable      (east_send | core_rst),
    .test_enable (test_mode),
    .gated_clk   (east_out_clk)
  );

  always_ff @(posedge west_out_clk) begin
    if (core_rst) begin
      west_out_amp <= '0;
    end else begin
      west_out_amp <= west_edge_amp;
    end
  end

  always_ff @(posedge east_out_clk) begin
    if (core_rst) begin
      east_out_amp <= '0;
    end else begin
      east_out_amp <= east_edge_amp;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      west_out_valid <= 1'b0;
      east_out_valid <= 1'b0;
    end else begin
      west_out_valid <= west_send;
      east_out_valid <= east_send;
    end
  end

  // inputs, registered at every edge
  always_ff @(posedge clk) begin
    if (core_rst) begin
      west_in_amp_q <= '0;
      west_in_valid_q <= 1'b0;
      east_in_amp_q <= '0;
      east_in_valid_q <= 1'b0;
    end else begin
      west_in_amp_q <= west_in_amp;
      west_in_valid_q <= west_in_valid;
      east_in_amp_q <= east_in_amp;
      east_in_valid_q <= east_in_valid;
    end
  end

  assign east_slot_amp = east_in_amp_q;
  assign east_slot_valid = east_in_valid_q;

  // west delay line for odd LANES
  if (WEST_DELAY == 0) begin : gen_west_direct
    assign west_slot_amp = west_in_amp_q;
    assign west_slot_valid = west_in_valid_q;
  end else begin : gen_west_delay
    logic [WEST_DELAY:0][17:0] amp;
    logic [WEST_DELAY:0]       valid;

    assign amp[0] = west_in_amp_q;
    assign valid[0] = west_in_valid_q;

    for (genvar i = 1; i <= WEST_DELAY; i++) begin : gen_tap
      logic tap_clk;

      frec_clock_gate u_gate (
        .clk         (clk),
        .enable      (valid[i-1] | core_rst),
        .test_enable (test_mode),
        .gated_clk   (tap_clk)
      );

      always_ff @(posedge tap_clk) begin
        if (core_rst) begin
          amp[i] <= '0;
        end else begin
          amp[i] <= amp[i-1];
        end
      end

      always_ff @(posedge clk) begin
        if (core_rst) begin
          valid[i] <= 1'b0;
        end else begin
          valid[i] <= valid[i-1];
        end
      end
    end

    assign west_slot_amp = amp[WEST_DELAY];
    assign west_slot_valid = valid[WEST_DELAY];
  end

endmodule
