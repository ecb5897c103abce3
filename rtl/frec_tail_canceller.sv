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
  input  logic [3:0]          r1_cell,
  input  logic signed [12:0]  r1_x,
  input  logic [11:0]         r1_tail_q,
  input  logic [11:0]         r1_tail_p,

  output logic                r3_valid,
  output logic [1:0]          r3_index,
  output logic                r4_valid,
  output logic                r4_start,
  output logic [3:0]          r4_cell,
  output logic signed [15:0]  r4_yi
);

  logic signed [12:0] x1_state [4];
  logic signed [27:0] y1_state [4];
  logic signed [12:0] x1_read;
  logic signed [27:0] y1_read;
  logic signed [24:0] zero_product;
  logic signed [25:0] pole_product_high;
  logic [25:0]        pole_product_low;

  logic               r2_valid;
  logic               r2_start;
  logic [3:0]         r2_cell;
  logic signed [12:0] r2_x;
  logic signed [24:0] r2_zero_product;
  logic signed [25:0] r2_pole_product_high;
  logic [25:0]        r2_pole_product_low;
  logic               r3_start;
  logic [3:0]         r3_cell;
  logic signed [12:0] r3_x;
  logic signed [25:0] r3_zero_term;
  logic signed [27:0] r3_pole_term;
  logic signed [28:0] y_sum;
  logic signed [27:0] y_next;
  logic signed [17:0] yi_round;
  logic signed [15:0] yi;

  logic               stage2_clk;
  logic               stage3_clk;
  logic               stage4_clk;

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

  // stage 2: state read, partial products
  always_comb begin
    if (r1_start) begin
      x1_read = '0;
      y1_read = '0;
    end else begin
      x1_read = x1_state[r1_cell[1:0]];
      y1_read = y1_state[r1_cell[1:0]];
    end
  end

  // tail_p * y1 is split at bit 14 of y1, and the halves are added in stage 3
  assign zero_product = 25'($signed({1'b0, r1_tail_q})) * 25'(x1_read);
  assign pole_product_high = 26'($signed({1'b0, r1_tail_p})) * 26'($signed(y1_read[27:14]));
  assign pole_product_low = 26'(r1_tail_p) * 26'(y1_read[13:0]);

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
    r2_zero_product <= zero_product;
    r2_pole_product_high <= pole_product_high;
    r2_pole_product_low <= pole_product_low;
  end

  // stage 3: products complete
  logic signed [25:0] zero_term;
  logic signed [27:0] pole_term;

  assign zero_term = (26'(r2_x) <<< 12) - 26'(r2_zero_product);
  assign pole_term = 28'(((40'(r2_pole_product_high) <<< 14) + 40'($signed({1'b0, r2_pole_product_low})) + 40'sd2048) >>> 12);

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
    r3_zero_term <= zero_term;
    r3_pole_term <= pole_term;
  end

  assign r3_index = r3_cell[1:0];

  // stage 4: sum, round, saturate
  assign y_sum = 29'(r3_zero_term) + 29'(r3_pole_term);

  always_comb begin
    if (y_sum[28:27] == 2'b01) begin
      y_next = {1'b0, {27{1'b1}}};
    end else if (y_sum[28:27] == 2'b10) begin
      y_next = {1'b1, 27'b0};
    end else begin
      y_next = y_sum[27:0];
    end
  end

  // yi is rounded from the unsaturated sum, which gives the same value as rounding y_next
  assign yi_round = 18'((30'(y_sum) + 30'sd2048) >>> 12);

  always_comb begin
    if (yi_round[17:15] == 3'b000 || yi_round[17:15] == 3'b111) begin
      yi = yi_round[15:0];
    end else if (yi_round[17]) begin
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
    r4_start <= r3_start;
    r4_cell <= r3_cell;
    r4_yi <= yi;
  end

endmodule
