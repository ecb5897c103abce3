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
  input  logic                r3_start,
  input  logic [1:0]          r3_index,

  input  logic                r4_valid,
  input  logic [3:0]          r4_cell,
  input  logic signed [15:0]  r4_yi,

  output logic                r5_valid,
  output logic [3:0]          r5_cell,
  output logic signed [15:0]  r5_z
);

  logic [7:0]         gain_bank [4];
  logic [11:0]        thresh_bank [4];
  logic signed [23:0] base_state [4];

  logic [3:0]         r4_select;
  logic [7:0]         r4_gain;
  logic [11:0]        r4_thresh;

  logic signed [23:0] base_read;
  logic [24:0]        yi_wide;
  logic [24:0]        base_inverted;
  logic [24:0]        thresh_wide;
  logic               low_zero;
  logic               low_over_half;
  logic [24:0]        residual_high;
  logic [20:0]        residual;
  (* keep *) logic [16:0] round_generate [6];
  (* keep *) logic [16:0] round_propagate [5];
  logic [16:0]        z_round;
  logic signed [15:0] z;
  logic [24:0]        over_left;
  logic [24:0]        over_right;
  logic [24:0]        over_total;
  logic [24:0]        under_left;
  logic [24:0]        under_right;
  logic [24:0]        under_total;
  logic               update;

  logic signed [23:0] r5_base;
  logic               r5_update;
  logic signed [20:0] r5_residual;
  logic [7:0]         r5_gain;

  logic [7:0]         gain_used;
  logic [65:0]        base_pair;
  logic               low_carry;

  logic               r6_valid;
  logic [1:0]         r6_index;
  logic [24:0]        r6_base_sum;
  logic [24:0]        r6_base_carry;
  logic               r6_base_round;
  logic signed [23:0] base_next;

  logic               lane_clk;
  logic               stage5_clk;
  logic               stage6_clk;

  // 256 base + gain r + 128 modulo 2^33 as a carry-save pair, from radix-4 Booth rows and the
  // scaled estimate reduced by 3:2 compressors
  function automatic logic [65:0] update_sum(input logic [7:0] gain, input logic [20:0] difference, input logic [23:0] estimate);
    logic [9:0]  digits;
    logic [32:0] term [17];
    logic [32:0] negation;
    logic [32:0] multiple;
    logic        high;
    logic        middle;
    logic        low;
    logic        negative;

    digits = {2'b00, gain};
    negation = '0;
    for (int j = 0; j < 5; j++) begin
      high = digits[2 * j + 1];
      middle = digits[2 * j];
      low = (j == 0) ? 1'b0 : digits[2 * j - 1];
      negative = high && !(middle && low);
      if (middle != low) begin
        multiple = {{12{difference[20]}}, difference};
      end else if (high != middle) begin
        multiple = {{11{difference[20]}}, difference, 1'b0};
      end else begin
        multiple = '0;
      end
      term[j] = (multiple ^ {33{negative}}) << (2 * j);
      negation[2 * j] = negative;
    end
    term[5] = negation;
    term[6] = {estimate[23], estimate, 8'd128};

    for (int k = 0; k < 5; k++) begin
      term[7 + 2 * k] = term[3 * k] ^ term[3 * k + 1] ^ term[3 * k + 2];
      term[8 + 2 * k] = ((term[3 * k] & term[3 * k + 1]) | (term[3 * k] & term[3 * k + 2]) | (term[3 * k + 1] & term[3 * k + 2])) << 1;
    end

    update_sum = {term[16], term[15]};
  endfunction

  // kogge-stone sum of two words and a carry-in, modulo 2^25
  function automatic logic [24:0] prefix_add(input logic [24:0] left, input logic [24:0] right, input logic carry_in);
    logic [24:0] propagate;
    logic [24:0] group_generate;
    logic [24:0] group_propagate;

    propagate = left ^ right;
    group_generate = left & right;
    group_generate[0] = group_generate[0] | (propagate[0] & carry_in);
    group_propagate = propagate;
    for (int span = 1; span < 25; span = 2 * span) begin
      for (int i = 24; i >= span; i--) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - span]);
        group_propagate[i] = group_propagate[i] & group_propagate[i - span];
      end
    end
    prefix_add = propagate ^ {group_generate[23:0], carry_in};
  endfunction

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
      .enable      ((r6_valid && r6_index == 2'(i)) || core_rst),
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

  // the one-hot state select is all clear for a start sample
  always_ff @(posedge lane_clk) begin
    r4_gain <= gain_bank[r3_index];
    r4_thresh <= thresh_bank[r3_index];
    for (int i = 0; i < 4; i++) begin
      r4_select[i] <= !r3_start && r3_index == 2'(i);
    end
  end

  // stage 5: residual, output, update decision
  always_comb begin
    base_read = '0;
    for (int i = 0; i < 4; i++) begin
      if (r4_select[i]) begin
        base_read = base_read | base_state[i];
      end
    end
  end

  // with base = 256 high + low, every sum below works on yi and the inverted high part, and the
  // low byte enters only as a carry-in
  assign yi_wide = 25'(r4_yi);
  assign base_inverted = ~{{9{base_read[23]}}, base_read[23:8]};
  assign thresh_wide = 25'({1'b0, r4_thresh});
  assign low_zero = base_read[7:0] == 8'd0;
  assign low_over_half = base_read[7:0] > 8'd128;

  // r = 256 (yi - high - (low != 0)) + (-low mod 256), and an updating residual is under 2^20 in
  // magnitude, so 21 bits carry it exactly
  assign residual_high = prefix_add(yi_wide, base_inverted, low_zero);
  assign residual = {residual_high[12:0], 8'(-base_read[7:0])};

  // rnd(r, 8) = yi - high - (low > 128), which fits 17 bits
  // Every prefix level of this add is kept because the area mapping otherwise folds the carries
  // back into a ripple chain, which misses the IHP clock.
  assign round_generate[0] = {yi_wide[16:1] & base_inverted[16:1], (yi_wide[0] & base_inverted[0]) | ((yi_wide[0] ^ base_inverted[0]) & !low_over_half)};
  assign round_propagate[0] = yi_wide[16:0] ^ base_inverted[16:0];

  for (genvar level = 0; level < 5; level++) begin : gen_prefix
    localparam int SPAN = 1 << level;

    for (genvar i = 0; i < 17; i++) begin : gen_bit
      if (i >= SPAN) begin : gen_merge
        assign round_generate[level + 1][i] = round_generate[level][i] | (round_propagate[level][i] & round_generate[level][i - SPAN]);
        if (level < 4) begin : gen_span
          assign round_propagate[level + 1][i] = round_propagate[level][i] & round_propagate[level][i - SPAN];
        end
      end else begin : gen_pass
        assign round_generate[level + 1][i] = round_generate[level][i];
        if (level < 4) begin : gen_span
          assign round_propagate[level + 1][i] = round_propagate[level][i];
        end
      end
    end
  end

  assign z_round = round_propagate[0] ^ {round_generate[5][15:0], !low_over_half};

  always_comb begin
    if (z_round[16:15] == 2'b00 || z_round[16:15] == 2'b11) begin
      z = z_round[15:0];
    end else if (z_round[16]) begin
      z = {1'b1, 15'b0};
    end else begin
      z = {1'b0, {15{1'b1}}};
    end
  end

  // |r| < 256 thresh as two sign tests: yi - high - thresh - (low != 0) < 0 and
  // yi - high + thresh - 1 >= 0, each an 18-bit sum
  assign over_left = yi_wide ^ base_inverted ^ ~thresh_wide;
  assign over_right = {((yi_wide[23:0] & base_inverted[23:0]) | (yi_wide[23:0] & ~thresh_wide[23:0]) | (base_inverted[23:0] & ~thresh_wide[23:0])), low_zero};
  assign over_total = prefix_add(over_left, over_right, 1'b1);
  assign under_left = yi_wide ^ base_inverted ^ thresh_wide;
  assign under_right = {((yi_wide[23:0] & base_inverted[23:0]) | (yi_wide[23:0] & thresh_wide[23:0]) | (base_inverted[23:0] & thresh_wide[23:0])), 1'b0};
  assign under_total = prefix_add(under_left, under_right, 1'b0);
  assign update = over_total[17] && !under_total[17];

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
    r5_cell <= r4_cell;
    r5_base <= base_read;
    r5_z <= z;
    r5_residual <= residual;
    r5_update <= update;
    r5_gain <= r4_gain;
  end

  // stage 6: update in carry-save form
  // every sample writes its estimate, unchanged through a zero gain when it does not update
  assign gain_used = r5_update ? r5_gain : 8'd0;
  assign base_pair = update_sum(gain_used, r5_residual, r5_base);
  assign low_carry = 1'((9'(base_pair[7:0]) + 9'(base_pair[40:33])) >> 8);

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
    r6_index <= r5_cell[1:0];
    r6_base_sum <= base_pair[32:8];
    r6_base_carry <= base_pair[65:41];
    r6_base_round <= low_carry;
  end

  // stage 7: add, written at R7
  assign base_next = 24'(prefix_add(r6_base_sum, r6_base_carry, r6_base_round));

endmodule
