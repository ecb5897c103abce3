module frec_reg_block #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                core_rst,
  input  logic                port_rst,
  input  logic                test_mode,
  input  logic                req_level,
  input  logic                port_write,
  input  logic [6:0]          port_addr,
  input  logic [15:0]         port_wdata,
  output logic                bus_write,
  output logic                bus_read,
  output logic [6:0]          bus_addr,
  output logic [15:0]         bus_wdata,
  input  logic [16*LANES-1:0] lane_rdata,
  input  logic [15:0]         weight_rdata,
  input  logic [LANES-1:0]    lane_error,
  input  logic [LANES-1:0]    running,
  output logic [LANES-1:0]    lane_enable,
  output logic [15:0]         read_hold,
  output logic                done_level
);

  localparam logic [15:0] IDENTITY = 16'h4610 + 16'(LANES);
  localparam logic [6:0] ADDR_IDENTITY = 7'h00;
  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h02;

  // access runs from the bus strobe to the read hold in three edges
  localparam logic [1:0] LAST_COUNT = 2'd2;

  logic       req_sync;
  logic       busy;
  logic       abandon;
  logic [1:0] count;
  logic       start;
  logic       finish;
  logic       bus_clk;

  logic [LANES-1:0] frame_error;
  logic             control_write;
  logic             status_write;
  logic [15:0]      control_value;
  logic [15:0]      status_value;
  logic [15:0]      own_value;
  logic [15:0]      own_rdata;
  logic [15:0]      tree;
  logic [15:0]      tree_rdata;
  logic             hold_clk;

  frec_sync u_req_sync (
    .clk (clk),
    .d   (req_level),
    .q   (req_sync)
  );

  // core-side handshake
  assign start = req_sync & ~busy & ~done_level & ~core_rst & ~port_rst;
  assign finish = busy & (count == LAST_COUNT);

  // the core reset leaves the handshake alone, so a busy access is acknowledged once
  always_ff @(posedge clk) begin
    if (port_rst) begin
      busy <= 1'b0;
      count <= '0;
      abandon <= 1'b0;
      done_level <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      count <= '0;
      abandon <= 1'b0;
    end else if (busy) begin
      busy <= ~finish;
      count <= count + 2'd1;
      abandon <= abandon | ~req_sync;
      done_level <= finish & req_sync & ~abandon;
    end else begin
      done_level <= done_level & req_sync;
    end
  end

  // write bus
  frec_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (start | core_rst),
    .test_enable (test_mode),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    if (core_rst) begin
      bus_addr <= '0;
      bus_wdata <= '0;
    end else begin
      bus_addr <= port_addr;
      bus_wdata <= port_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      bus_write <= 1'b0;
      bus_read <= 1'b0;
    end else begin
      bus_write <= start & port_write;
      bus_read <= start & ~port_write;
    end
  end

  // CONTROL and STATUS
  assign control_write = bus_write & (bus_addr == ADDR_CONTROL);
  assign status_write = bus_write & (bus_addr == ADDR_STATUS);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      lane_enable <= '1;
    end else if (control_write) begin
      lane_enable <= bus_wdata[LANES-1:0];
    end
  end

  // a new error wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (core_rst) begin
      frame_error <= '0;
    end else if (status_write) begin
      frame_error <= lane_error | (frame_error & ~bus_wdata[LANES-1:0]);
    end else begin
      frame_error <= lane_error | frame_error;
    end
  end

  // own registers
  always_comb begin
    control_value = '0;
    control_value[LANES-1:0] = lane_enable;
    status_value = '0;
    status_value[LANES-1:0] = frame_error;
    status_value[8 +: LANES] = running;
    case (bus_addr)
      ADDR_IDENTITY: own_value = IDENTITY;
      ADDR_CONTROL:  own_value = control_value;
      ADDR_STATUS:   own_value = status_value;
      default:       own_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_rst || !bus_read) begin
      own_rdata <= '0;
    end else begin
      own_rdata <= own_value;
    end
  end

  // read tree
  always_comb begin
    tree = own_rdata | weight_rdata;
    for (int l = 0; l < LANES; l++) begin
      tree = tree | lane_rdata[16*l +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      tree_rdata <= '0;
    end else begin
      tree_rdata <= tree;
    end
  end

  // read hold
  frec_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (finish | port_rst),
    .test_enable (test_mode),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (port_rst) begin
      read_hold <= '0;
    end else begin
      read_hold <= tree_rdata;
    end
  end

endmodule
