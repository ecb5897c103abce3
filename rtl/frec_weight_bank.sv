module frec_weight_bank (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         test_mode,
  input  logic         bus_write,
  input  logic         bus_read,
  input  logic [6:0]   bus_addr,
  input  logic [9:0]   bus_wdata,
  output logic [15:0]  rdata,
  output logic [239:0] weights
);

  localparam int WORDS = 24;
  localparam logic [6:0] BASE = 7'h68;

  logic [9:0] read_word;

  // one gated word per address
  for (genvar i = 0; i < WORDS; i++) begin : gen_word
    logic       write;
    logic       word_clk;
    logic [9:0] word;

    assign write = bus_write & (bus_addr == BASE + 7'(i));

    frec_clock_gate u_gate (
      .clk         (clk),
      .enable      (write | core_rst),
      .test_enable (test_mode),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (core_rst) begin
        word <= '0;
      end else begin
        word <= bus_wdata;
      end
    end

    assign weights[10*i +: 10] = word;
  end

  // read port
  always_comb begin
    read_word = '0;
    for (int i = 0; i < WORDS; i++) begin
      if (bus_addr == BASE + 7'(i)) begin
        read_word = weights[10*i +: 10];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst || !bus_read) begin
      rdata <= '0;
    end else begin
      rdata <= {6'd0, read_word};
    end
  end

endmodule
