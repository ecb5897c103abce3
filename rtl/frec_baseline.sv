module frec_baseline (
  input  logic                clk,
  input  logic                core_rst,
  input  logic                test_mode,

  input  logic                bus_write,
  input  logic [3:0]          base_gain_hit,
  input  logic [3:0]          base_thresh_hit,
  input  logic [11:0]         write_data,
  output logic [11:0]         read_value,

  input  logic                r3_valid,
  input  logic [1:0]          r3_index,

  input  logic                r4_valid,
  input  logic                r4_start,
  input  logic [3:0]          r4_cell,
  input  logic signed [15:0]  r4_yi,

  output logic                r5_valid,
  output logic                r5_start,
  output logic [3:0]          r5_cell,
  output logic signed [15:0]  r5_z
);

  logic [7:0]         gain_bank [4];
  logic [11:0]        thresh_bank [4];
  logic signed [23:0] base_state [4];

  logic [7:0]         r4_gain;
  logic [11:0]        r4_thresh;

  logic signed [23:0] base_read;
  logic signed [25:0] yi_scaled;
  logic signed [25:0] base_wide;
  logic signed [25:0] thresh_scaled;
  logic signed [20:0] residual;
  logic signed [17:0] z_round;
  logic signed [15:0] z;
  logic               update;

  logic               r5_update;
  logic signed [20:0] r5_residual;
  logic [7:0]         r5_gain;

  logic signed [23:0] base_held;
  logic signed [23:0] base_next;

  logic               lane_clk;
  logic               stage5_clk;

  // coefficient banks and cell state
  for (genvar i = 0; i < 4; i++) begin : gen_cell
    logic gain_clk;
    logic thresh_clk;
    logic state_clk;
    logic [7:0] base_gain;
    logic [11:0] base_thresh;
    logic signed [23:0] base;

    frec_clock_gate u_gain_gate (
      .clk         (clk),
      .enable      ((bus_write && base_gain_hit[i]) || core_rst),
      .test_enable (test_mode),
      .gated_clk   (gain_clk)
    );

    frec_clock_gate u_thresh_gate (
      .clk         (clk),
      .enable      ((bus_write && base_thresh_hit[i]) || core_rst),
      .test_enable (test_mode),
      .gated_clk   (thresh_clk)
    );

    frec_clock_gate u_state_gate (
      .clk         (clk),
      .enable      ((r5_valid && r5_update && r5_cell[1:0] == 2'(i)) || core_rst),
      .test_enable (test_mode),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge gain_clk) begin
      if (core_rst) begin
        base_gain <= '0;
      end else begin
        base_gain <= write_data[7:0];
      end
    end

    always_ff @(posedge thresh_clk) begin
      if (core_rst) begin
        base_thresh <= '0;
      end else begin
        base_thresh <= write_data;
      end
    end

    always_ff @(posedge state_clk) begin
      if (core_rst) begin
        base <= '0;
      end else begin
        base <= base_next;
      end
    end

    assign gain_bank[i] = base_gain;
    assign thresh_bank[i] = base_thresh;
    assign base_state[i] = base;
  end

  // register read
  always_comb begin
    read_value = '0;
    for (int i = 0; i < 4; i++) begin
      if (base_gain_hit[i]) begin
        read_value = read_value | 12'(gain_bank[i]);
      end
      if (base_thresh_hit[i]) begin
        read_value = read_value | thresh_bank[i];
      end
    end
  end

  // stage 4: lane registers
  frec_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (r3_valid || core_rst),
    .test_enable (test_mode),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    r4_gain <= gain_bank[r3_index];
    r4_thresh <= thresh_bank[r3_index];
  end

  // stage 5: residual, output, update decision
  always_comb begin
    if (r4_start) begin
      base_read = '0;
    end else begin
      base_read = base_state[r4_cell[1:0]];
    end
  end

  assign yi_scaled = 26'(r4_yi) <<< 8;
  assign base_wide = 26'(base_read);
  assign thresh_scaled = 26'({r4_thresh, 8'b0});

  // an updating residual is under 2^20 in magnitude, so 21 bits carry it exactly
  assign residual = 21'(yi_scaled - base_wide);
  assign z_round = 18'((yi_scaled - base_wide + 26'sd128) >>> 8);

  always_comb begin
    if (z_round[17:15] == 3'b000 || z_round[17:15] == 3'b111) begin
      z = z_round[15:0];
    end else if (z_round[17]) begin
      z = {1'b1, 15'b0};
    end else begin
      z = {1'b0, {15{1'b1}}};
    end
  end

  // |residual| < 256 thresh as two sign tests, each one adder deep
  assign update = (yi_scaled - base_wide - thresh_scaled < 26'sd0) && (yi_scaled - base_wide + thresh_scaled - 26'sd1 >= 26'sd0);

  frec_clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (r4_valid || core_rst),
    .test_enable (test_mode),
    .gated_clk   (stage5_clk)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      r5_valid <= 1'b0;
    end else begin
      r5_valid <= r4_valid;
    end
  end

  always_ff @(posedge stage5_clk) begin
    r5_start <= r4_start;
    r5_cell <= r4_cell;
    r5_z <= z;
    r5_update <= update;
    r5_residual <= residual;
    r5_gain <= r4_gain;
  end

  // stage 6: update, written at R6
  // base is read again rather than carried from stage 5, which is safe because only this sample writes it in between
  always_comb begin
    if (r5_start) begin
      base_held = '0;
    end else begin
      base_held = base_state[r5_cell[1:0]];
    end
  end

  assign base_next = 24'(((33'(base_held) <<< 8) + 33'($signed({1'b0, r5_gain})) * 33'(r5_residual) + 33'sd128) >>> 8);

endmodule
