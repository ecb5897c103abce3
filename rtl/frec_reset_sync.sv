module frec_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic meta_n;
  logic sync_n;
  logic delay;

  // asserted at once, released on the clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_n <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      sync_n <= meta_n;
    end
  end

  // the plain stages bring the assertion onto a clock edge as well
  always_ff @(posedge clk) begin
    delay <= ~sync_n;
    rst <= delay;
  end

endmodule
