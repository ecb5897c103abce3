module frec_tail_canceller (
  input  logic                clk,
  input  logic                core_rst,
  input  logic                test_mode,

  input  logic                bus_write,
  input  logic [3:0]          tail_q_hit,
  input  logic [3:0]          tail_p_hit,
  input  logic [11:0]         write_data,
  output logic [3:0][11:0]    tail_q_bank,
  output logic [3:0][11:0]    tail_p_bank,
  output logic [11:0]         read_value,

  input  logic                r1_valid,
  input  logic                r1_start,
  input  logic [3:0]          r1_select,
  input  logic [3:0]          r1_cell,
  input  logic signed [12:0]  r1_x,
  input  logic [11:0]         r1_tail_q,
  input  logic [11:0]         r1_tail_p,

  output logic                r3_valid,
  output logic                r3_start,
  output logic [1:0]          r3_index,
  output logic                r4_valid,
  output logic [3:0]          r4_cell,
  output logic signed [15:0]  r4_yi
);

  logic signed [12:0] x1_state [4];
  logic signed [27:0] y1_state [4];
  logic signed [12:0] x1_read;
  logic signed [27:0] y1_read;
  // the zero product needs only its low 29 bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic [81:0]        zero_pair;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [81:0]        pole_pair;

  logic               r2_valid;
  logic               r2_start;
  logic [3:0]         r2_cell;
  logic signed [12:0] r2_x;
  logic [28:0]        r2_zero_sum;
  logic [28:0]        r2_zero_carry;
  logic [40:0]        r2_pole_sum;
  logic [40:0]        r2_pole_carry;

  logic [1:0]         low_carry;
  logic [28:0]        y_row [6];
  logic [57:0]        y_reduced;
  logic [3:0]         r3_cell;
  logic signed [12:0] r3_x;
  logic [28:0]        r3_y_sum;
  logic [28:0]        r3_y_carry;

  logic [28:0]        y_sum;
  logic [28:0]        round_left;
  logic [28:0]        round_right;
  logic [28:0]        y_rounded;
  logic signed [27:0] y_next;
  logic [16:0]        yi_round;
  logic signed [15:0] yi;

  logic               stage2_clk;
  logic               stage3_clk;
  logic               stage4_clk;

  // coefficient times multiplicand modulo 2^41 as a carry-save pair, from radix-4 Booth rows
  // reduced by 3:2 compressors
  function automatic logic [81:0] coefficient_product(input logic [11:0] coefficient, input logic [40:0] multiplicand);
    logic [13:0] digits;
    logic [40:0] term [20];
    logic [40:0] negation;
    logic [40:0] multiple;
    logic        high;
    logic        middle;
    logic        low;
    logic        negative;

    digits = {2'b00, coefficient};
    negation = '0;
    for (int j = 0; j < 7; j++) begin
      high = digits[2 * j + 1];
      middle = digits[2 * j];
      low = (j == 0) ? 1'b0 : digits[2 * j - 1];
      negative = high && !(middle && low);
      if (middle != low) begin
        multiple = multiplicand;
      end else if (high != middle) begin
        multiple = multiplicand << 1;
      end else begin
        multiple = '0;
      end
      term[j] = (multiple ^ {41{negative}}) << (2 * j);
      negation[2 * j] = negative;
    end
    term[7] = negation;

    for (int k = 0; k < 6; k++) begin
      term[8 + 2 * k] = term[3 * k] ^ term[3 * k + 1] ^ term[3 * k + 2];
      term[9 + 2 * k] = ((term[3 * k] & term[3 * k + 1]) | (term[3 * k] & term[3 * k + 2]) | (term[3 * k + 1] & term[3 * k + 2])) << 1;
    end

    coefficient_product = {term[19], term[18]};
  endfunction

  // kogge-stone sum of two words, modulo 2^29
  function automatic logic [28:0] prefix_add(input logic [28:0] left, input logic [28:0] right);
    logic [28:0] propagate;
    logic [28:0] group_generate;
    logic [28:0] group_propagate;

    propagate = left ^ right;
    group_generate = left & right;
    group_propagate = propagate;
    for (int span = 1; span < 29; span = 2 * span) begin
      for (int i = 28; i >= span; i--) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - span]);
        group_propagate[i] = group_propagate[i] & group_propagate[i - span];
      end
    end
    prefix_add = propagate ^ {group_generate[27:0], 1'b0};
  endfunction

  // 3:2 reduction of six 29-bit rows to two
  function automatic logic [57:0] reduce_six(
    input logic [28:0] row0,
    input logic [28:0] row1,
    input logic [28:0] row2,
    input logic [28:0] row3,
    input logic [28:0] row4,
    input logic [28:0] row5
  );
    logic [28:0] term [14];

    term[0] = row0;
    term[1] = row1;
    term[2] = row2;
    term[3] = row3;
    term[4] = row4;
    term[5] = row5;
    for (int k = 0; k < 4; k++) begin
      term[6 + 2 * k] = term[3 * k] ^ term[3 * k + 1] ^ term[3 * k + 2];
      term[7 + 2 * k] = ((term[3 * k] & term[3 * k + 1]) | (term[3 * k] & term[3 * k + 2]) | (term[3 * k + 1] & term[3 * k + 2])) << 1;
    end

    reduce_six = {term[13], term[12]};
  endfunction

  // coefficient banks and cell state
  for (genvar i = 0; i < 4; i++) begin : gen_cell
    logic tail_q_clk;
    logic tail_p_clk;
    logic state_clk;
    logic [11:0] tail_q;
    logic [11:0] tail_p;
    logic signed [12:0] x1;
    logic signed [27:0] y1;

    frec_clock_gate u_tail_q_gate (
      .clk         (clk),
      .enable      ((bus_write && tail_q_hit[i]) || core_rst),
      .test_enable (test_mode),
      .gated_clk   (tail_q_clk)
    );

    frec_clock_gate u_tail_p_gate (
      .clk         (clk),
      .enable      ((bus_write && tail_p_hit[i]) || core_rst),
      .test_enable (test_mode),
      .gated_clk   (tail_p_clk)
    );

    frec_clock_gate u_state_gate (
      .clk         (clk),
      .enable      ((r3_valid && r3_cell[1:0] == 2'(i)) || core_rst),
      .test_enable (test_mode),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge tail_q_clk) begin
      if (core_rst) begin
        tail_q <= '0;
      end else begin
        tail_q <= write_data;
      end
    end

    always_ff @(posedge tail_p_clk) begin
      if (core_rst) begin
        tail_p <= '0;
      end else begin
        tail_p <= write_data;
      end
    end

    always_ff @(posedge state_clk) begin
      if (core_rst) begin
        x1 <= '0;
        y1 <= '0;
      end else begin
        x1 <= r3_x;
        y1 <= y_next;
      end
    end

    assign tail_q_bank[i] = tail_q;
    assign tail_p_bank[i] = tail_p;
    assign x1_state[i] = x1;
    assign y1_state[i] = y1;
  end

  // register read
  always_comb begin
    read_value = '0;
    for (int i = 0; i < 4; i++) begin
      if (tail_q_hit[i]) begin
        read_value = read_value | tail_q_bank[i];
      end
      if (tail_p_hit[i]) begin
        read_value = read_value | tail_p_bank[i];
      end
    end
  end

  // stage 2: state read, products in carry-save form
  always_comb begin
    x1_read = '0;
    y1_read = '0;
    for (int i = 0; i < 4; i++) begin
      if (r1_select[i]) begin
        x1_read = x1_read | x1_state[i];
        y1_read = y1_read | y1_state[i];
      end
    end
  end

  assign zero_pair = coefficient_product(r1_tail_q, 41'(x1_read));
  assign pole_pair = coefficient_product(r1_tail_p, 41'(y1_read));

  frec_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (r1_valid || core_rst),
    .test_enable (test_mode),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
    end
  end

  always_ff @(posedge stage2_clk) begin
    r2_start <= r1_start;
    r2_cell <= r1_cell;
    r2_x <= r1_x;
    r2_zero_sum <= zero_pair[28:0];
    r2_zero_carry <= zero_pair[69:41];
    r2_pole_sum <= pole_pair[40:0];
    r2_pole_carry <= pole_pair[81:41];
  end

  // stage 3: 4096 x - tail_q x1 + rnd(tail_p y1, 12) in carry-save form
  // the low twelve bits of the pole pair only give the rounding carry, 0 to 2
  assign low_carry = 2'((14'(r2_pole_sum[11:0]) + 14'(r2_pole_carry[11:0]) + 14'd2048) >> 12);

  // the negated zero product is the inverted pair plus 2, carried in the free low bits of 4096 x
  assign y_row[0] = {{4{r2_x[12]}}, r2_x, 12'd2};
  assign y_row[1] = ~r2_zero_sum;
  assign y_row[2] = ~r2_zero_carry;
  assign y_row[3] = r2_pole_sum[40:12];
  assign y_row[4] = r2_pole_carry[40:12];
  assign y_row[5] = 29'(low_carry);
  assign y_reduced = reduce_six(y_row[0], y_row[1], y_row[2], y_row[3], y_row[4], y_row[5]);

  frec_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (r2_valid || core_rst),
    .test_enable (test_mode),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      r3_valid <= 1'b0;
    end else begin
      r3_valid <= r2_valid;
    end
  end

  always_ff @(posedge stage3_clk) begin
    r3_start <= r2_start;
    r3_cell <= r2_cell;
    r3_x <= r2_x;
    r3_y_sum <= y_reduced[28:0];
    r3_y_carry <= y_reduced[57:29];
  end

  assign r3_index = r3_cell[1:0];

  // stage 4: sum, round, saturate
  // the sum fits 29 bits, so the pair taken modulo 2^29 is exact
  assign y_sum = prefix_add(r3_y_sum, r3_y_carry);

  always_comb begin
    if (y_sum[28:27] == 2'b01) begin
      y_next = {1'b0, {27{1'b1}}};
    end else if (y_sum[28:27] == 2'b10) begin
      y_next = {1'b1, 27'b0};
    end else begin
      y_next = y_sum[27:0];
    end
  end

  // yi is rounded from the unsaturated sum, which gives the same value as rounding y_next, and
  // the 2048 enters through its own compressor level beside the sum
  assign round_left = r3_y_sum ^ r3_y_carry ^ 29'd2048;
  assign round_right = ((r3_y_sum & r3_y_carry) | (r3_y_sum & 29'd2048) | (r3_y_carry & 29'd2048)) << 1;
  assign y_rounded = prefix_add(round_left, round_right);
  assign yi_round = y_rounded[28:12];

  always_comb begin
    if (yi_round[16:15] == 2'b00 || yi_round[16:15] == 2'b11) begin
      yi = yi_round[15:0];
    end else if (yi_round[16]) begin
      yi = {1'b1, 15'b0};
    end else begin
      yi = {1'b0, {15{1'b1}}};
    end
  end

  frec_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (r3_valid || core_rst),
    .test_enable (test_mode),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      r4_valid <= 1'b0;
    end else begin
      r4_valid <= r3_valid;
    end
  end

  always_ff @(posedge stage4_clk) begin
    r4_cell <= r3_cell;
    r4_yi <= yi;
  end

endmodule
