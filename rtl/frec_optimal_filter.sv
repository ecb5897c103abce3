module frec_optimal_filter (
  input  logic                clk,
  input  logic                core_rst,
  input  logic                test_mode,

  input  logic                bus_write,
  input  logic [3:0]          weight_set_hit,
  input  logic [1:0]          write_data,
  output logic [1:0]          read_value,
  input  logic [239:0]        weights,

  input  logic                r3_valid,
  input  logic                r3_start,
  input  logic [1:0]          r3_index,

  input  logic                r4_valid,
  input  logic [1:0]          r4_index,

  input  logic                r5_valid,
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

  logic [3:0]         r4_tap_select;
  logic signed [15:0] z1_read;
  logic signed [15:0] z2_read;

  logic [1:0]         selected_set;
  logic [14:0]        r5_digits [6];
  logic signed [15:0] r5_z1;
  logic signed [15:0] r5_z2;

  logic [83:0]        amp_rows;
  logic [83:0]        time_rows;

  logic               r6_valid;
  logic [3:0]         r6_cell;
  logic [27:0]        r6_row [2][3];

  logic [27:0]        sum_left [2];
  logic [27:0]        sum_right [2];
  (* keep *) logic [27:0] sum_generate [2][6];
  (* keep *) logic [27:0] sum_propagate [2][5];
  logic [27:0]        sum_total [2];
  logic signed [27:0] amp_total;
  logic signed [27:0] time_total;
  logic signed [19:0] amp_round;
  logic signed [19:0] time_round;
  logic signed [17:0] amp;
  logic signed [17:0] time_value;

  logic               select_clk;
  logic               lane_clk;
  logic               stage6_clk;
  logic               stage7_clk;

  // radix-4 Booth digits of a weight, each as negative, one and two times the multiplicand
  function automatic logic [14:0] booth_digits(input logic [9:0] weight);
    logic high;
    logic middle;
    logic low;

    for (int j = 0; j < 5; j++) begin
      high = weight[2 * j + 1];
      middle = weight[2 * j];
      low = (j == 0) ? 1'b0 : weight[2 * j - 1];
      booth_digits[3 * j] = high && !(middle && low);
      booth_digits[3 * j + 1] = middle != low;
      booth_digits[3 * j + 2] = middle == low && high != middle;
    end
  endfunction

  // three-term weighted sum plus the rounding constant as three rows, from the Booth rows reduced
  // by 3:2 compressors, so that stage 7 holds one compressor level and the carry-propagate add
  function automatic logic [83:0] weighted_sum(
    input logic [14:0] digits0,
    input logic [14:0] digits1,
    input logic [14:0] digits2,
    input logic [15:0] tap0,
    input logic [15:0] tap1,
    input logic [15:0] tap2
  );
    logic [14:0] digits [3];
    logic [27:0] tap [3];
    logic [27:0] term [48];
    logic [27:0] negation;
    logic [27:0] multiple;
    logic        negative;

    digits[0] = digits0;
    digits[1] = digits1;
    digits[2] = digits2;
    tap[0] = {{12{tap0[15]}}, tap0};
    tap[1] = {{12{tap1[15]}}, tap1};
    tap[2] = {{12{tap2[15]}}, tap2};

    // booth rows
    for (int p = 0; p < 3; p++) begin
      negation = '0;
      for (int j = 0; j < 5; j++) begin
        negative = digits[p][3 * j];
        if (digits[p][3 * j + 1]) begin
          multiple = tap[p];
        end else if (digits[p][3 * j + 2]) begin
          multiple = tap[p] << 1;
        end else begin
          multiple = '0;
        end
        term[5 * p + j] = (multiple ^ {28{negative}}) << (2 * j);
        negation[2 * j] = negative;
      end
      term[15 + p] = negation;
    end

    // rounding constant in a free bit of the negation row
    term[15][7] = 1'b1;

    // 3:2 reduction, oldest rows first, up to the last level
    for (int k = 0; k < 15; k++) begin
      term[18 + 2 * k] = term[3 * k] ^ term[3 * k + 1] ^ term[3 * k + 2];
      term[19 + 2 * k] = ((term[3 * k] & term[3 * k + 1]) | (term[3 * k] & term[3 * k + 2]) | (term[3 * k + 1] & term[3 * k + 2])) << 1;
    end

    weighted_sum = {term[47], term[46], term[45]};
  endfunction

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
        z2 <= r5_z1;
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

  // stage 4: one-hot tap select, all clear for a start sample
  frec_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (r3_valid || core_rst),
    .test_enable (test_mode),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    for (int i = 0; i < 4; i++) begin
      r4_tap_select[i] <= !r3_start && r3_index == 2'(i);
    end
  end

  // stage 5: Booth digits of the weights and the taps into lane registers
  assign selected_set = weight_set_bank[r4_index];

  always_comb begin
    z1_read = '0;
    z2_read = '0;
    for (int i = 0; i < 4; i++) begin
      if (r4_tap_select[i]) begin
        z1_read = z1_read | z1_state[i];
        z2_read = z2_read | z2_state[i];
      end
    end
  end

  frec_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (r4_valid || core_rst),
    .test_enable (test_mode),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    for (int k = 0; k < 6; k++) begin
      r5_digits[k] <= booth_digits(weights[(6 * selected_set + k) * 10 +: 10]);
    end
    r5_z1 <= z1_read;
    r5_z2 <= z2_read;
  end

  // stage 6: weighted sums in carry-save form
  assign amp_rows = weighted_sum(r5_digits[0], r5_digits[1], r5_digits[2], r5_z, r5_z1, r5_z2);
  assign time_rows = weighted_sum(r5_digits[3], r5_digits[4], r5_digits[5], r5_z, r5_z1, r5_z2);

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
    for (int k = 0; k < 3; k++) begin
      r6_row[0][k] <= amp_rows[28 * k +: 28];
      r6_row[1][k] <= time_rows[28 * k +: 28];
    end
  end

  // stage 7: last compressor level, kogge-stone add, round, saturate
  // Every prefix level of the kogge-stone adds is kept because the area mapping otherwise folds
  // the carries back into a ripple chain, which misses the IHP clock.
  for (genvar k = 0; k < 2; k++) begin : gen_sum
    assign sum_left[k] = r6_row[k][0] ^ r6_row[k][1] ^ r6_row[k][2];
    assign sum_right[k] = ((r6_row[k][0] & r6_row[k][1]) | (r6_row[k][0] & r6_row[k][2]) | (r6_row[k][1] & r6_row[k][2])) << 1;
    assign sum_generate[k][0] = sum_left[k] & sum_right[k];
    assign sum_propagate[k][0] = sum_left[k] ^ sum_right[k];

    for (genvar level = 0; level < 5; level++) begin : gen_prefix
      localparam int SPAN = 1 << level;

      for (genvar i = 0; i < 28; i++) begin : gen_bit
        if (i >= SPAN) begin : gen_merge
          assign sum_generate[k][level + 1][i] = sum_generate[k][level][i] | (sum_propagate[k][level][i] & sum_generate[k][level][i - SPAN]);
          if (level < 4) begin : gen_span
            assign sum_propagate[k][level + 1][i] = sum_propagate[k][level][i] & sum_propagate[k][level][i - SPAN];
          end
        end else begin : gen_pass
          assign sum_generate[k][level + 1][i] = sum_generate[k][level][i];
          if (level < 4) begin : gen_span
            assign sum_propagate[k][level + 1][i] = sum_propagate[k][level][i];
          end
        end
      end
    end

    assign sum_total[k] = sum_propagate[k][0] ^ {sum_generate[k][5][26:0], 1'b0};
  end

  assign amp_total = sum_total[0];
  assign time_total = sum_total[1];
  assign amp_round = 20'(amp_total >>> 8);
  assign time_round = 20'(time_total >>> 8);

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
