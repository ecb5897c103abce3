module frec_lane_front #(
  parameter int LANE = 0
) (
  input  logic                clk,
  input  logic                core_rst,
  input  logic                test_mode,

  input  logic [11:0]         smp_data,
  input  logic                smp_valid,
  input  logic                smp_frame,
  input  logic                lane_enable,

  input  logic                bus_write,
  input  logic [3:0]          pedestal_hit,
  input  logic [11:0]         write_data,
  output logic [11:0]         read_value,
  input  logic [3:0][11:0]    tail_q_bank,
  input  logic [3:0][11:0]    tail_p_bank,

  output logic                r1_valid,
  output logic                r1_start,
  output logic [3:0]          r1_select,
  output logic [3:0]          r1_cell,
  output logic signed [12:0]  r1_x,
  output logic [11:0]         r1_tail_q,
  output logic [11:0]         r1_tail_p,

  output logic                frame_error,
  output logic                running
);

  // even lanes serve their cells in descending order, odd lanes ascending
  localparam logic [1:0] ORDER = (LANE % 2 == 0) ? 2'b11 : 2'b00;

  logic [11:0]        pedestal_bank [4];

  logic               r0_valid;
  logic               r0_frame;
  logic [11:0]        r0_sample;

  logic [1:0]         phase;
  logic               pending;
  logic [1:0]         recent;

  logic               marker_expected;
  logic               quiet;
  logic               in_turn;
  logic               accept;
  logic               error;
  logic [1:0]         index;
  logic signed [12:0] x;

  logic               input_clk;
  logic               stage1_clk;

  // pedestal bank
  for (genvar i = 0; i < 4; i++) begin : gen_cell
    logic pedestal_clk;
    logic [11:0] pedestal;

    frec_clock_gate u_pedestal_gate (
      .clk         (clk),
      .enable      ((bus_write && pedestal_hit[i]) || core_rst),
      .test_enable (test_mode),
      .gated_clk   (pedestal_clk)
    );

    always_ff @(posedge pedestal_clk) begin
      if (core_rst) begin
        pedestal <= '0;
      end else begin
        pedestal <= write_data;
      end
    end

    assign pedestal_bank[i] = pedestal;
  end

  // register read
  always_comb begin
    read_value = '0;
    for (int i = 0; i < 4; i++) begin
      if (pedestal_hit[i]) begin
        read_value = read_value | pedestal_bank[i];
      end
    end
  end

  // input register R0
  frec_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (smp_valid || core_rst),
    .test_enable (test_mode),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      r0_valid <= 1'b0;
      r0_frame <= 1'b0;
    end else begin
      r0_valid <= smp_valid;
      r0_frame <= smp_frame;
    end
  end

  always_ff @(posedge input_clk) begin
    r0_sample <= smp_data;
  end

  // phase and frame rules
  // a waiting lane takes a frame marker only when none of the three samples before it was accepted
  assign marker_expected = phase == 2'd0;
  assign quiet = !(r1_valid || recent[0] || recent[1]);
  assign in_turn = running ? (r0_frame == marker_expected) : (r0_frame && quiet);
  assign accept = r0_valid && lane_enable && in_turn;
  assign error = r0_valid && lane_enable && running && (r0_frame != marker_expected);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      running <= 1'b0;
      phase <= 2'd0;
      pending <= 1'b1;
      recent <= 2'b00;
      frame_error <= 1'b0;
    end else begin
      recent <= {recent[0], r1_valid};
      frame_error <= error;
      if (!lane_enable) begin
        running <= 1'b0;
        phase <= 2'd0;
        pending <= 1'b1;
      end else if (error) begin
        running <= 1'b0;
        phase <= 2'd0;
      end else if (accept) begin
        running <= 1'b1;
        phase <= phase + 2'd1;
        if (phase == 2'd3) begin
          pending <= 1'b0;
        end
      end
    end
  end

  // pedestal, lane registers R1
  assign index = phase ^ ORDER;
  assign x = $signed({1'b0, r0_sample}) - $signed({1'b0, pedestal_bank[index]});

  frec_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (accept || core_rst),
    .test_enable (test_mode),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= accept;
    end
  end

  always_ff @(posedge stage1_clk) begin
    r1_start <= pending;
    for (int i = 0; i < 4; i++) begin
      r1_select[i] <= !pending && index == 2'(i);
    end
    r1_cell <= {2'(LANE), index};
    r1_x <= x;
    r1_tail_q <= tail_q_bank[index];
    r1_tail_p <= tail_p_bank[index];
  end

endmodule
