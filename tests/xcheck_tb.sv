`timescale 1ns/1ps

module xcheck_tb;

  localparam int LANES = 2;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic [12*LANES-1:0] smp_data = '0;
  logic [LANES-1:0] smp_valid = '0;
  logic [LANES-1:0] smp_frame = '0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [6:0] reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic reg_ack;
  logic [15:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;
  logic [18*LANES-1:0] res_amp;
  logic [18*LANES-1:0] res_time;
  logic [3*LANES-1:0] res_cell;
  logic [LANES-1:0] res_valid;
  logic [17:0] west_in_amp = '0;
  logic west_in_valid = 1'b0;
  logic [17:0] west_out_amp;
  logic west_out_valid;
  logic [17:0] east_in_amp = '0;
  logic east_in_valid = 1'b0;
  logic [17:0] east_out_amp;
  logic east_out_valid;

  frec dut (.*);

  // clocks, the core clock at the ASAP7 period
  always #0.4715 clk = ~clk;
  always #10 cfg_clk = ~cfg_clk;

  int errors = 0;
  bit checking = 1'b0;

  // control outputs, never unknown once the resets have acted
  always @(negedge clk) begin
    if (checking && (^{res_valid, west_out_valid, east_out_valid} === 1'bx)) begin
      errors++;
      if (errors <= 5) $display("unknown core control output at %0t: res_valid %b west %b east %b",
                                $time, res_valid, west_out_valid, east_out_valid);
    end
  end

  always @(negedge cfg_clk) begin
    if (checking && (reg_ack !== 1'b0 && reg_ack !== 1'b1)) begin
      errors++;
      if (errors <= 5) $display("unknown reg_ack at %0t", $time);
    end
  end

  task automatic read_register(input logic [6:0] address, output logic [15:0] value);
    @(posedge cfg_clk);
    reg_addr <= address;
    reg_write <= 1'b0;
    reg_req <= 1'b1;
    wait (reg_ack === 1'b1);
    value = reg_rdata;
    @(posedge cfg_clk);
    reg_req <= 1'b0;
    wait (reg_ack === 1'b0);
  endtask

  initial begin
    logic [15:0] value;

    // both resets from power-up, unless the bad case leaves them out
    if (!$test$plusargs("no_reset")) begin
      rst_n = 1'b0;
      cfg_rst_n = 1'b0;
    end
    repeat (4) @(posedge cfg_clk);
    checking = 1'b1;
    repeat (4) @(posedge cfg_clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (40) @(posedge clk);

    // identity and control after reset
    read_register(7'h00, value);
    if (^value === 1'bx) begin
      errors++;
      $display("unknown IDENTITY read %h", value);
    end
    read_register(7'h01, value);
    if (^value === 1'bx) begin
      errors++;
      $display("unknown CONTROL read %h", value);
    end
    repeat (100) @(posedge clk);

    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown values", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #20000;
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
