module frec_optimal_filter (
  input  logic                clk,
  input  logic                core_rst,
  input  logic                test_mode,

  input  logic                bus_write,
  input  logic [3:0]          weight_set_hit,
  input  logic [1:0]          write_data,
  output logic [1:0]          read_value,
  input  logic [239:0]        weights,

  input  logic                r4_valid,
  input  logic [1:0]          r4_index,

  input  logic                r5_valid,
  input  logic                r5_start,
  input  logic [3:0]          r5_cell,
  input  logic signed [15:0]  r5_z,

  output logic                r7_valid,
  output logic [3:0]          r7_cell,
  output logic signed [17:0]  r7_amp,
  output logic signed [17:0]  r7_time
);

  logic [1:0]         weight_set_bank [4];
  logic signed [15:0] z1_state [4];
  logic signed [15:0] z2_state [4];

  logic [1:0]         selected_set;
  logic signed [9:0]  r5_weight [6];

  logic signed [15:0] z1_read;
  logic signed [15:0] z2_read;
  logic signed [15:0] tap [3];
  logic signed [25:0] product [6];

  logic               r6_valid;
  logic [3:0]         r6_cell;
  logic signed [25:0] r6_product [6];

  logic signed [19:0] amp_round;
  logic signed [19:0] time_round;
  logic signed [17:0] amp;
  logic signed [17:0] time_value;

  logic               lane_clk;
  logic               stage6_clk;
  logic               stage7_clk;

  // weight set bank and cell state
  for (genvar i = 0; i < 4; i++) begin : gen_cell
    logic state_clk;
    logic [1:0] weight_set;
    logic signed [15:0] z1;
    logic signed [15:0] z2;

    // two flops per word are too few for a clock gate
    always_ff @(posedge clk) begin
      if (core_rst) begin
        weight_set <= '0;
      end else if (bus_write && weight_set_hit[i]) begin
        weight_set <= write_data;
      end
    end

    frec_clock_gate u_state_gate (
      .clk         (clk),
      .enable      ((r5_valid && r5_cell[1:0] == 2'(i)) || core_rst),
      .test_enable (test_mode),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk) begin
      if (core_rst) begin
        z1 <= '0;
        z2 <= '0;
      end else begin
        z1 <= r5_z;
        z2 <= z1_read;
      end
    end

    assign weight_set_bank[i] = weight_set;
    assign z1_state[i] = z1;
    assign z2_state[i] = z2;
  end

  // register read
  always_comb begin
    read_value = '0;
    for (int i = 0; i < 4; i++) begin
      if (weight_set_hit[i]) begin
        read_value = read_value | weight_set_bank[i];
      end
    end
  end

  // stage 5: weight selection into lane registers
  assign selected_set = weight_set_bank[r4_index];

  frec_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (r4_valid || core_rst),
    .test_enable (test_mode),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    for (int k = 0; k < 6; k++) begin
      r5_weight[k] <= weights[(6 * selected_set + k) * 10 +: 10];
    end
  end

  // stage 6: taps and products
  always_comb begin
    if (r5_start) begin
      z1_read = '0;
      z2_read = '0;
    end else begin
      z1_read = z1_state[r5_cell[1:0]];
      z2_read = z2_state[r5_cell[1:0]];
    end
  end

  assign tap[0] = r5_z;
  assign tap[1] = z1_read;
  assign tap[2] = z2_read;

  // products 0 to 2 are amplitude, 3 to 5 amplitude-times-time
  for (genvar k = 0; k < 6; k++) begin : gen_product
    assign product[k] = 26'(r5_weight[k]) * 26'(tap[k % 3]);
  end

  frec_clock_gate u_stage6_gate (
    .clk         (clk),
    .enable      (r5_valid || core_rst),
    .test_enable (test_mode),
    .gated_clk   (stage6_clk)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      r6_valid <= 1'b0;
    end else begin
      r6_valid <= r5_valid;
    end
  end

  always_ff @(posedge stage6_clk) begin
    r6_cell <= r5_cell;
    for (int k = 0; k < 6; k++) begin
      r6_product[k] <= product[k];
    end
  end

  // stage 7: sums, round, saturate
  assign amp_round = 20'((28'(r6_product[0]) + 28'(r6_product[1]) + 28'(r6_product[2]) + 28'sd128) >>> 8);
  assign time_round = 20'((28'(r6_product[3]) + 28'(r6_product[4]) + 28'(r6_product[5]) + 28'sd128) >>> 8);

  always_comb begin
    if (amp_round[19:17] == 3'b000 || amp_round[19:17] == 3'b111) begin
      amp = amp_round[17:0];
    end else if (amp_round[19]) begin
      amp = {1'b1, 17'b0};
    end else begin
      amp = {1'b0, {17{1'b1}}};
    end
  end

  always_comb begin
    if (time_round[19:17] == 3'b000 || time_round[19:17] == 3'b111) begin
      time_value = time_round[17:0];
    end else if (time_round[19]) begin
      time_value = {1'b1, 17'b0};
    end else begin
      time_value = {1'b0, {17{1'b1}}};
    end
  end

  frec_clock_gate u_stage7_gate (
    .clk         (clk),
    .enable      (r6_valid || core_rst),
    .test_enable (test_mode),
    .gated_clk   (stage7_clk)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      r7_valid <= 1'b0;
    end else begin
      r7_valid <= r6_valid;
    end
  end

  always_ff @(posedge stage7_clk) begin
    r7_cell <= r6_cell;
    r7_amp <= amp;
    r7_time <= time_value;
  end

endmodule
