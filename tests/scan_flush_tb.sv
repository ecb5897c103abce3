`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 9;
  localparam int MARGIN = 64;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  frec dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .smp_data      ('0),
    .smp_valid     ('0),
    .smp_frame     ('0),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      ('0),
    .reg_wdata     ('0),
    .west_in_amp   ('0),
    .west_in_valid (1'b0),
    .east_in_amp   ('0),
    .east_in_valid (1'b0)
  );

  // both clocks at the shift period, in phase
  always #10 clk = ~clk;
  always #10 cfg_clk = ~cfg_clk;

  int depth;
  int cycles;
  bit stream_in[][];
  bit stream_out[][];

  initial begin
    int errors;

    if (!$value$plusargs("depth=%d", depth)) begin
      $display("FLUSH FAIL: no +depth given");
      $finish;
    end
    cycles = 2 * depth + MARGIN;
    stream_in = new[CHAINS];
    stream_out = new[CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream_in[chain] = new[cycles];
      stream_out[chain] = new[cycles];
    end

    // reset synchronizers released before shifting
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // zeros for depth cycles, then an own random pattern on every chain
    // Inputs change on the falling edge and outputs are sampled just before the rising one.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        stream_in[chain][cycle] = (cycle < depth) ? 1'b0 : 1'($urandom);
        scan_in[chain] = stream_in[chain][cycle];
      end
      #9;
      for (int chain = 0; chain < CHAINS; chain++) begin
        stream_out[chain][cycle] = scan_out[chain];
      end
    end

    // latency and polarity of each chain
    // The polarity is the output after the zero flush. The length is the shortest delay at which
    // the output repeats this chain's own input over the whole pattern.
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit polarity;
      int length;
      polarity = stream_out[chain][depth - 1];
      length = -1;
      for (int delay = 0; delay <= depth && length < 0; delay++) begin
        bit same;
        same = 1'b1;
        for (int cycle = depth; cycle < cycles && same; cycle++) begin
          same = (stream_out[chain][cycle] == (stream_in[chain][cycle - delay] ^ polarity));
        end
        if (same) length = delay;
      end
      if (length < 0) begin
        $display("chain %0d: scan_out[%0d] never repeats scan_in[%0d]", chain, chain, chain);
        errors++;
      end else begin
        $display("chain %0d: length %0d, polarity %0d", chain, length, polarity);
      end
    end

    if (errors == 0) $display("FLUSH PASS");
    else $display("FLUSH FAIL: %0d chains", errors);
    $finish;
  end

endmodule

// clock gates, which the Liberty import leaves out
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) enable = ENA | SE;
  end

  assign GCLK = CLK & enable;

endmodule

// the other threshold flavours, which the clock trim may place
module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  ICGx1_ASAP7_75t_R gate (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx1_ASAP7_75t_SL (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  ICGx1_ASAP7_75t_R gate (.CLK, .ENA, .SE, .GCLK);
endmodule

module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
