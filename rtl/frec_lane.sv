module frec_lane #(
  parameter int LANE = 0,
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         test_mode,

  input  logic [11:0]  smp_data,
  input  logic         smp_valid,
  input  logic         smp_frame,
  input  logic         lane_enable,

  input  logic         bus_write,
  input  logic         bus_read,
  input  logic [6:0]   bus_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  bus_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  rdata,
  input  logic [239:0] weights,

  input  logic [17:0]  west_slot_amp,
  input  logic [3:0]   west_slot_cell,
  input  logic         west_slot_valid,
  input  logic [17:0]  east_slot_amp,
  input  logic [3:0]   east_slot_cell,
  input  logic         east_slot_valid,

  output logic [17:0]  line_amp,
  output logic [3:0]   line_cell,
  output logic         line_valid,
  output logic [17:0]  edge_amp,
  output logic [3:0]   edge_cell,
  output logic         edge_valid,

  output logic [17:0]  res_amp,
  output logic [17:0]  res_time,
  output logic [3:0]   res_cell,
  output logic         res_valid,
  output logic         frame_error,
  output logic         running
);

  logic [7:0][3:0]    word_hit;

  logic [3:0][11:0]   tail_q_bank;
  logic [3:0][11:0]   tail_p_bank;
  logic [11:0]        front_read;
  logic [11:0]        tail_read;
  logic [11:0]        base_read;
  logic [1:0]         filter_read;
  logic [9:0]         xtalk_read;

  logic               r1_valid;
  logic               r1_start;
  logic [3:0]         r1_select;
  logic [3:0]         r1_cell;
  logic signed [12:0] r1_x;
  logic [11:0]        r1_tail_q;
  logic [11:0]        r1_tail_p;

  logic               r3_valid;
  logic               r3_start;
  logic [1:0]         r3_index;
  logic               r4_valid;
  logic [3:0]         r4_cell;
  logic signed [15:0] r4_yi;

  logic               r5_valid;
  logic [3:0]         r5_cell;
  logic signed [15:0] r5_z;

  logic               r7_valid;
  logic [3:0]         r7_cell;
  logic signed [17:0] r7_amp;
  logic signed [17:0] r7_time;

  // address decode, cell c word k at 0x08 + 8c + k
  for (genvar i = 0; i < 4; i++) begin : gen_decode
    for (genvar k = 0; k < 8; k++) begin : gen_word
      assign word_hit[k][i] = bus_addr == 7'(8 + 8 * (4 * LANE + i) + k);
    end
  end

  // read data
  always_ff @(posedge clk) begin
    if (core_rst) begin
      rdata <= '0;
    end else if (bus_read) begin
      rdata <= {4'b0, front_read | tail_read | base_read} | {14'b0, filter_read} | {6'b0, xtalk_read};
    end else begin
      rdata <= '0;
    end
  end

  frec_lane_front #(
    .LANE (LANE)
  ) u_front (
    .clk          (clk),
    .core_rst     (core_rst),
    .test_mode    (test_mode),
    .smp_data     (smp_data),
    .smp_valid    (smp_valid),
    .smp_frame    (smp_frame),
    .lane_enable  (lane_enable),
    .bus_write    (bus_write),
    .pedestal_hit (word_hit[0]),
    .write_data   (bus_wdata[11:0]),
    .read_value   (front_read),
    .tail_q_bank  (tail_q_bank),
    .tail_p_bank  (tail_p_bank),
    .r1_valid     (r1_valid),
    .r1_start     (r1_start),
    .r1_select    (r1_select),
    .r1_cell      (r1_cell),
    .r1_x         (r1_x),
    .r1_tail_q    (r1_tail_q),
    .r1_tail_p    (r1_tail_p),
    .frame_error  (frame_error),
    .running      (running)
  );

  frec_tail_canceller u_tail (
    .clk          (clk),
    .core_rst     (core_rst),
    .test_mode    (test_mode),
    .bus_write    (bus_write),
    .tail_q_hit   (word_hit[1]),
    .tail_p_hit   (word_hit[2]),
    .write_data   (bus_wdata[11:0]),
    .tail_q_bank  (tail_q_bank),
    .tail_p_bank  (tail_p_bank),
    .read_value   (tail_read),
    .r1_valid     (r1_valid),
    .r1_start     (r1_start),
    .r1_select    (r1_select),
    .r1_cell      (r1_cell),
    .r1_x         (r1_x),
    .r1_tail_q    (r1_tail_q),
    .r1_tail_p    (r1_tail_p),
    .r3_valid     (r3_valid),
    .r3_start     (r3_start),
    .r3_index     (r3_index),
    .r4_valid     (r4_valid),
    .r4_cell      (r4_cell),
    .r4_yi        (r4_yi)
  );

  frec_baseline u_base (
    .clk             (clk),
    .core_rst        (core_rst),
    .test_mode       (test_mode),
    .bus_write       (bus_write),
    .base_gain_hit   (word_hit[3]),
    .base_thresh_hit (word_hit[4]),
    .write_data      (bus_wdata[11:0]),
    .read_value      (base_read),
    .r3_valid        (r3_valid),
    .r3_start        (r3_start),
    .r3_index        (r3_index),
    .r4_valid        (r4_valid),
    .r4_cell         (r4_cell),
    .r4_yi           (r4_yi),
    .r5_valid        (r5_valid),
    .r5_cell         (r5_cell),
    .r5_z            (r5_z)
  );

  frec_optimal_filter u_filter (
    .clk            (clk),
    .core_rst       (core_rst),
    .test_mode      (test_mode),
    .bus_write      (bus_write),
    .weight_set_hit (word_hit[5]),
    .write_data     (bus_wdata[1:0]),
    .read_value     (filter_read),
    .weights        (weights),
    .r3_valid       (r3_valid),
    .r3_start       (r3_start),
    .r3_index       (r3_index),
    .r4_valid       (r4_valid),
    .r4_index       (r4_cell[1:0]),
    .r5_valid       (r5_valid),
    .r5_cell        (r5_cell),
    .r5_z           (r5_z),
    .r7_valid       (r7_valid),
    .r7_cell        (r7_cell),
    .r7_amp         (r7_amp),
    .r7_time        (r7_time)
  );

  frec_crosstalk #(
    .LANE  (LANE),
    .LANES (LANES)
  ) u_xtalk (
    .clk             (clk),
    .core_rst        (core_rst),
    .test_mode       (test_mode),
    .bus_write       (bus_write),
    .couple_west_hit (word_hit[6]),
    .couple_east_hit (word_hit[7]),
    .write_data      (bus_wdata[9:0]),
    .read_value      (xtalk_read),
    .r7_valid        (r7_valid),
    .r7_cell         (r7_cell),
    .r7_amp          (r7_amp),
    .r7_time         (r7_time),
    .west_slot_amp   (west_slot_amp),
    .west_slot_cell  (west_slot_cell),
    .west_slot_valid (west_slot_valid),
    .east_slot_amp   (east_slot_amp),
    .east_slot_cell  (east_slot_cell),
    .east_slot_valid (east_slot_valid),
    .line_amp        (line_amp),
    .line_cell       (line_cell),
    .line_valid      (line_valid),
    .edge_amp        (edge_amp),
    .edge_cell       (edge_cell),
    .edge_valid      (edge_valid),
    .res_amp         (res_amp),
    .res_time        (res_time),
    .res_cell        (res_cell),
    .res_valid       (res_valid)
  );

endmodule
