module frec_crosstalk #(
  parameter int LANE = 0,
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                core_rst,
  input  logic                test_mode,

  input  logic                bus_write,
  input  logic [3:0]          couple_west_hit,
  input  logic [3:0]          couple_east_hit,
  input  logic [9:0]          write_data,
  output logic [9:0]          read_value,

  input  logic                r7_valid,
  input  logic [3:0]          r7_cell,
  input  logic signed [17:0]  r7_amp,
  input  logic signed [17:0]  r7_time,

  input  logic signed [17:0]  west_slot_amp,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]          west_slot_cell,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                west_slot_valid,
  input  logic signed [17:0]  east_slot_amp,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]          east_slot_cell,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                east_slot_valid,

  output logic signed [17:0]  line_amp,
  output logic [3:0]          line_cell,
  output logic                line_valid,
  output logic signed [17:0]  edge_amp,
  output logic [3:0]          edge_cell,
  output logic                edge_valid,

  output logic signed [17:0]  res_amp,
  output logic signed [17:0]  res_time,
  output logic [3:0]          res_cell,
  output logic                res_valid
);

  localparam int WAIT = (LANES % 2 == 0) ? 2 : 5;
  localparam int LAST = WAIT + 1;
  localparam bit ASCENDING = (LANE % 2) == 1;
  localparam bit WEST_EXCHANGE = LANE == 0;
  localparam bit EAST_EXCHANGE = LANE == LANES - 1;
  localparam logic [3:0] WEST_EDGE_CELL = 4'(4 * LANE);
  localparam logic [3:0] EAST_EDGE_CELL = 4'(4 * LANE + 3);
  localparam logic [3:0] WEST_OUTER_CELL = 4'(4 * LANE - 1);
  localparam logic [3:0] EAST_OUTER_CELL = 4'(4 * LANE + 4);

  // in-lane slots of the neighbours of the sample in slot WAIT
  localparam int WEST_SOURCE = ASCENDING ? WAIT + 1 : WAIT - 1;
  localparam int EAST_SOURCE = ASCENDING ? WAIT - 1 : WAIT + 1;

  logic [9:0]         couple_west_bank [4];
  logic [9:0]         couple_east_bank [4];

  logic               feed_valid [WAIT + 1];
  logic [3:0]         feed_cell [WAIT + 1];
  logic signed [17:0] feed_amp [WAIT + 1];
  logic signed [17:0] feed_time [WAIT + 1];

  logic               slot_valid [LAST + 1];
  logic [3:0]         slot_cell [LAST + 1];
  logic signed [17:0] slot_amp [LAST + 1];
  logic signed [17:0] slot_time [LAST + 1];

  logic signed [9:0]  couple_west;
  logic signed [9:0]  couple_east;

  logic [3:0]         own_cell;
  logic               west_present;
  logic               east_present;
  logic signed [17:0] west_amp;
  logic signed [17:0] east_amp;
  logic [59:0]        west_pair;
  logic [59:0]        east_pair;

  logic               neighbour_valid;
  logic [3:0]         neighbour_cell;
  logic signed [17:0] neighbour_amp;
  logic signed [17:0] neighbour_time;
  logic [29:0]        neighbour_west_sum;
  logic [29:0]        neighbour_west_carry;
  logic [29:0]        neighbour_east_sum;
  logic [29:0]        neighbour_east_carry;

  logic [29:0]        correction_row [5];
  logic [59:0]        correction_pair;
  (* keep *) logic [29:0] sum_generate [6];
  (* keep *) logic [29:0] sum_propagate [5];
  logic signed [29:0] correction_total;
  logic signed [19:0] amp_round;
  logic signed [17:0] amp;

  logic               sum_valid;
  logic [3:0]         sum_cell;
  logic signed [17:0] sum_amp;
  logic signed [17:0] sum_time;

  logic               neighbour_clk;
  logic               sum_clk;
  logic               output_clk;

  // coupling times amplitude modulo 2^30 as a carry-save pair, from radix-4 Booth rows reduced
  // by 3:2 compressors
  function automatic logic [59:0] coupling_product(input logic [9:0] coupling, input logic [17:0] amplitude);
    logic [29:0] term [14];
    logic [29:0] negation;
    logic [29:0] multiple;
    logic        high;
    logic        middle;
    logic        low;
    logic        negative;

    negation = '0;
    for (int j = 0; j < 5; j++) begin
      high = coupling[2 * j + 1];
      middle = coupling[2 * j];
      low = (j == 0) ? 1'b0 : coupling[2 * j - 1];
      negative = high && !(middle && low);
      if (middle != low) begin
        multiple = {{12{amplitude[17]}}, amplitude};
      end else if (high != middle) begin
        multiple = {{11{amplitude[17]}}, amplitude, 1'b0};
      end else begin
        multiple = '0;
      end
      term[j] = (multiple ^ {30{negative}}) << (2 * j);
      negation[2 * j] = negative;
    end
    term[5] = negation;

    for (int k = 0; k < 4; k++) begin
      term[6 + 2 * k] = term[3 * k] ^ term[3 * k + 1] ^ term[3 * k + 2];
      term[7 + 2 * k] = ((term[3 * k] & term[3 * k + 1]) | (term[3 * k] & term[3 * k + 2]) | (term[3 * k + 1] & term[3 * k + 2])) << 1;
    end

    coupling_product = {term[13], term[12]};
  endfunction

  // 3:2 reduction of five 30-bit rows to two
  function automatic logic [59:0] reduce_five(
    input logic [29:0] row0,
    input logic [29:0] row1,
    input logic [29:0] row2,
    input logic [29:0] row3,
    input logic [29:0] row4
  );
    logic [29:0] term [11];

    term[0] = row0;
    term[1] = row1;
    term[2] = row2;
    term[3] = row3;
    term[4] = row4;
    for (int k = 0; k < 3; k++) begin
      term[5 + 2 * k] = term[3 * k] ^ term[3 * k + 1] ^ term[3 * k + 2];
      term[6 + 2 * k] = ((term[3 * k] & term[3 * k + 1]) | (term[3 * k] & term[3 * k + 2]) | (term[3 * k + 1] & term[3 * k + 2])) << 1;
    end

    reduce_five = {term[10], term[9]};
  endfunction

  // coupling banks
  for (genvar i = 0; i < 4; i++) begin : gen_cell
    logic west_clk;
    logic east_clk;
    logic [9:0] couple_west_word;
    logic [9:0] couple_east_word;

    frec_clock_gate u_west_gate (
      .clk         (clk),
      .enable      ((bus_write && couple_west_hit[i]) || core_rst),
      .test_enable (test_mode),
      .gated_clk   (west_clk)
    );

    frec_clock_gate u_east_gate (
      .clk         (clk),
      .enable      ((bus_write && couple_east_hit[i]) || core_rst),
      .test_enable (test_mode),
      .gated_clk   (east_clk)
    );

    always_ff @(posedge west_clk) begin
      if (core_rst) begin
        couple_west_word <= '0;
      end else begin
        couple_west_word <= write_data;
      end
    end

    always_ff @(posedge east_clk) begin
      if (core_rst) begin
        couple_east_word <= '0;
      end else begin
        couple_east_word <= write_data;
      end
    end

    assign couple_west_bank[i] = couple_west_word;
    assign couple_east_bank[i] = couple_east_word;
  end

  // register read
  always_comb begin
    read_value = '0;
    for (int i = 0; i < 4; i++) begin
      if (couple_west_hit[i]) begin
        read_value = read_value | couple_west_bank[i];
      end
      if (couple_east_hit[i]) begin
        read_value = read_value | couple_east_bank[i];
      end
    end
  end

  // amplitude line, slots L0 to LW
  assign feed_valid[0] = r7_valid;
  assign feed_cell[0] = r7_cell;
  assign feed_amp[0] = r7_amp;
  assign feed_time[0] = r7_time;

  for (genvar j = 1; j <= WAIT; j++) begin : gen_feed
    assign feed_valid[j] = slot_valid[j - 1];
    assign feed_cell[j] = slot_cell[j - 1];
    assign feed_amp[j] = slot_amp[j - 1];
    assign feed_time[j] = slot_time[j - 1];
  end

  for (genvar j = 0; j <= WAIT; j++) begin : gen_slot
    logic slot_clk;
    logic valid;
    logic [3:0] cell_value;
    logic signed [17:0] amp_value;
    logic signed [17:0] time_value;

    frec_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (feed_valid[j] || core_rst),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge clk) begin
      if (core_rst) begin
        valid <= 1'b0;
      end else begin
        valid <= feed_valid[j];
      end
    end

    always_ff @(posedge slot_clk) begin
      cell_value <= feed_cell[j];
      amp_value <= feed_amp[j];
      time_value <= feed_time[j];
    end

    assign slot_valid[j] = valid;
    assign slot_cell[j] = cell_value;
    assign slot_amp[j] = amp_value;
    assign slot_time[j] = time_value;

    // the couplings are lane registers beside slot LW
    if (j == WAIT) begin : gen_coupling
      always_ff @(posedge slot_clk) begin
        couple_west <= couple_west_bank[feed_cell[j][1:0]];
        couple_east <= couple_east_bank[feed_cell[j][1:0]];
      end
    end
  end

  assign edge_valid = slot_valid[0];
  assign edge_cell = slot_cell[0];
  assign edge_amp = slot_amp[0];
  assign line_valid = slot_valid[WAIT];
  assign line_cell = slot_cell[WAIT];
  assign line_amp = slot_amp[WAIT];

  // neighbour selection and products
  assign own_cell = slot_cell[WAIT];

  always_comb begin
    if (own_cell == WEST_EDGE_CELL) begin
      west_present = west_slot_valid && (WEST_EXCHANGE || west_slot_cell == WEST_OUTER_CELL);
      west_amp = west_slot_amp;
    end else begin
      west_present = slot_valid[WEST_SOURCE] && slot_cell[WEST_SOURCE] == own_cell - 4'd1;
      west_amp = slot_amp[WEST_SOURCE];
    end
    if (!west_present) begin
      west_amp = '0;
    end
  end

  always_comb begin
    if (own_cell == EAST_EDGE_CELL) begin
      east_present = east_slot_valid && (EAST_EXCHANGE || east_slot_cell == EAST_OUTER_CELL);
      east_amp = east_slot_amp;
    end else begin
      east_present = slot_valid[EAST_SOURCE] && slot_cell[EAST_SOURCE] == own_cell + 4'd1;
      east_amp = slot_amp[EAST_SOURCE];
    end
    if (!east_present) begin
      east_amp = '0;
    end
  end

  // products in carry-save form, an absent neighbour counts as zero
  assign west_pair = coupling_product(couple_west, west_amp);
  assign east_pair = coupling_product(couple_east, east_amp);

  frec_clock_gate u_neighbour_gate (
    .clk         (clk),
    .enable      (slot_valid[WAIT] || core_rst),
    .test_enable (test_mode),
    .gated_clk   (neighbour_clk)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      neighbour_valid <= 1'b0;
    end else begin
      neighbour_valid <= slot_valid[WAIT];
    end
  end

  always_ff @(posedge neighbour_clk) begin
    neighbour_cell <= slot_cell[WAIT];
    neighbour_amp <= slot_amp[WAIT];
    neighbour_time <= slot_time[WAIT];
    neighbour_west_sum <= west_pair[29:0];
    neighbour_west_carry <= west_pair[59:30];
    neighbour_east_sum <= east_pair[29:0];
    neighbour_east_carry <= east_pair[59:30];
  end

  assign slot_valid[LAST] = neighbour_valid;
  assign slot_cell[LAST] = neighbour_cell;
  assign slot_amp[LAST] = neighbour_amp;
  assign slot_time[LAST] = neighbour_time;

  // correction sum, round, saturate
  // each product is subtracted as its inverted pair plus 2, and those 4 and the rounding 512 sit
  // in the free low bits of 1024 A
  assign correction_row[0] = {{2{neighbour_amp[17]}}, neighbour_amp, 10'd516};
  assign correction_row[1] = ~neighbour_west_sum;
  assign correction_row[2] = ~neighbour_west_carry;
  assign correction_row[3] = ~neighbour_east_sum;
  assign correction_row[4] = ~neighbour_east_carry;
  assign correction_pair = reduce_five(correction_row[0], correction_row[1], correction_row[2], correction_row[3], correction_row[4]);

  // kogge-stone add
  // Every prefix level is kept because the area mapping otherwise folds the carries back into a
  // ripple chain, which misses the IHP clock.
  assign sum_generate[0] = correction_pair[29:0] & correction_pair[59:30];
  assign sum_propagate[0] = correction_pair[29:0] ^ correction_pair[59:30];

  for (genvar level = 0; level < 5; level++) begin : gen_prefix
    localparam int SPAN = 1 << level;

    for (genvar i = 0; i < 30; i++) begin : gen_bit
      if (i >= SPAN) begin : gen_merge
        assign sum_generate[level + 1][i] = sum_generate[level][i] | (sum_propagate[level][i] & sum_generate[level][i - SPAN]);
        if (level < 4) begin : gen_span
          assign sum_propagate[level + 1][i] = sum_propagate[level][i] & sum_propagate[level][i - SPAN];
        end
      end else begin : gen_pass
        assign sum_generate[level + 1][i] = sum_generate[level][i];
        if (level < 4) begin : gen_span
          assign sum_propagate[level + 1][i] = sum_propagate[level][i];
        end
      end
    end
  end

  assign correction_total = sum_propagate[0] ^ {sum_generate[5][28:0], 1'b0};
  assign amp_round = 20'(correction_total >>> 10);

  always_comb begin
    if (amp_round[19:17] == 3'b000 || amp_round[19:17] == 3'b111) begin
      amp = amp_round[17:0];
    end else if (amp_round[19]) begin
      amp = {1'b1, 17'b0};
    end else begin
      amp = {1'b0, {17{1'b1}}};
    end
  end

  frec_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (neighbour_valid || core_rst),
    .test_enable (test_mode),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= neighbour_valid;
    end
  end

  always_ff @(posedge sum_clk) begin
    sum_cell <= neighbour_cell;
    sum_amp <= amp;
    sum_time <= neighbour_time;
  end

  // output register
  frec_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (sum_valid || core_rst),
    .test_enable (test_mode),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= sum_valid;
    end
  end

  always_ff @(posedge output_clk) begin
    if (core_rst) begin
      res_amp <= '0;
      res_time <= '0;
      res_cell <= '0;
    end else begin
      res_amp <= sum_amp;
      res_time <= sum_time;
      res_cell <= sum_cell;
    end
  end

endmodule
