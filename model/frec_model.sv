package frec_model_pkg;

  localparam int MAX_LANES = 3;
  localparam int MAX_CELLS = 12;
  localparam int MAX_STAGES = 16;
  localparam int WEIGHT_SETS = 4;
  localparam int WEST_DELAY = 6;

  // arithmetic points watched for ties, saturation and extremes
  typedef enum int {
    POINT_X,
    POINT_POLE,
    POINT_Y,
    POINT_YI,
    POINT_Z,
    POINT_A,
    POINT_T,
    POINT_RES,
    POINT_COUNT
  } point_t;

  // crosstalk sources
  typedef enum int {
    SOURCE_WEST_EXCHANGE,
    SOURCE_EAST_EXCHANGE,
    SOURCE_OWN_LANE,
    SOURCE_OTHER_LANE,
    SOURCE_COUNT
  } source_t;

  typedef struct {
    bit     valid;
    bit     frame;
    int     code;
    longint t;
    int     cell_index;
    bit     start;
    longint x;
    int     tail_q;
    int     tail_p;
    longint x1;
    longint y1;
    longint y;
    int     base_gain;
    int     base_thresh;
    longint yi;
    longint z;
    longint base_next;
    longint z1;
    longint z2;
    int     weight[6];
    longint amplitude;
    longint amplitude_time;
    int     couple_west;
    int     couple_east;
    longint res_amp;
  } record_t;

  typedef struct {
    bit     active;
    bit     write;
    int     addr;
    int     data;
    longint start_min;
    bit     started;
    longint apply_edge;
    bit     done;
    int     read_value;
  } access_t;

  typedef struct {
    longint  edge_count;
    bit [3:0] reset_sync;

    // coefficient banks
    int pedestal    [MAX_CELLS];
    int tail_q      [MAX_CELLS];
    int tail_p      [MAX_CELLS];
    int base_gain   [MAX_CELLS];
    int base_thresh [MAX_CELLS];
    int weight_set  [MAX_CELLS];
    int couple_west [MAX_CELLS];
    int couple_east [MAX_CELLS];
    int weights     [WEIGHT_SETS][6];
    bit [MAX_LANES-1:0] lane_enable;
    bit [MAX_LANES-1:0] frame_error;

    // cell state
    longint x1   [MAX_CELLS];
    longint y1   [MAX_CELLS];
    longint base [MAX_CELLS];
    longint z1   [MAX_CELLS];
    longint z2   [MAX_CELLS];

    // lane fronts
    bit     running     [MAX_LANES];
    int     phase       [MAX_LANES];
    bit     pending     [MAX_LANES];
    longint last_accept [MAX_LANES];

    record_t pipe [MAX_LANES][MAX_STAGES];

    // exchange
    longint west_in_amp;
    bit     west_in_valid;
    longint west_delay_amp   [WEST_DELAY];
    bit     west_delay_valid [WEST_DELAY];
    longint east_in_amp;
    bit     east_in_valid;
    longint west_out_amp;
    bit     west_out_valid;
    longint east_out_amp;
    bit     east_out_valid;

    // results
    longint res_amp   [MAX_LANES];
    longint res_time  [MAX_LANES];
    int     res_cell  [MAX_LANES];
    bit     res_valid [MAX_LANES];

    access_t access;
  } state_t;

  typedef struct {
    bit     rst_n;
    bit     smp_valid [MAX_LANES];
    bit     smp_frame [MAX_LANES];
    int     smp_data  [MAX_LANES];
    longint west_in_amp;
    bit     west_in_valid;
    longint east_in_amp;
    bit     east_in_valid;
  } inputs_t;

  typedef struct {
    longint ties      [POINT_COUNT];
    longint sat_high  [POINT_COUNT];
    longint sat_low   [POINT_COUNT];
    longint max_value [POINT_COUNT];
    longint min_value [POINT_COUNT];
    longint sources   [SOURCE_COUNT];
    longint accepted;
    longint dropped;
    longint frame_errors;
    longint start_samples;
  } tally_t;

  function automatic longint round_half_up(longint value, int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint clamp(longint value, int width);
    longint top;
    longint bottom;
    top = (longint'(1) <<< (width - 1)) - 1;
    bottom = -(longint'(1) <<< (width - 1));
    if (value > top) return top;
    if (value < bottom) return bottom;
    return value;
  endfunction

  function automatic int sign_extend(int value, int width);
    int field;
    field = value & ((1 << width) - 1);
    if (field >= (1 << (width - 1))) field -= (1 << width);
    return field;
  endfunction

  class frec_model;

    int lanes;
    int cells;
    int wait_regs;
    int couple_stage;
    int crosstalk_stage;
    int output_stage;

    state_t st;
    tally_t tally;

    bit [MAX_LANES-1:0] frame_error_now;

    function new(int lanes_value);
      lanes = lanes_value;
      cells = 4 * lanes;
      wait_regs = (lanes % 2 == 1) ? 5 : 2;
      couple_stage = 8 + wait_regs;
      crosstalk_stage = 8 + wait_regs + 1;
      output_stage = 8 + wait_regs + 3;
      st = '{default: '0};
      st.edge_count = 0;
      st.reset_sync = 4'b0000;
      reset_core();
      clear_tally();
    endfunction

    function frec_model clone();
      frec_model copy;
      copy = new(lanes);
      copy.st = st;
      copy.tally = tally;
      return copy;
    endfunction

    function bit same(frec_model other);
      return st == other.st;
    endfunction

    function void clear_tally();
      tally = '{default: '0};
      for (int i = 0; i < POINT_COUNT; i++) begin
        tally.max_value[i] = -(longint'(1) <<< 62);
        tally.min_value[i] = longint'(1) <<< 62;
      end
    endfunction

    function int cell_of(int lane, int phase);
      return (lane % 2 == 0) ? 4 * lane + 3 - phase : 4 * lane + phase;
    endfunction

    function int lane_of(int cell_index);
      return cell_index / 4;
    endfunction

    function bit in_reset();
      return !st.reset_sync[3];
    endfunction

    // tracked rounding and saturation
    function longint round_at(longint value, int shift, point_t point);
      if ((value & ((longint'(1) <<< shift) - 1)) == (longint'(1) <<< (shift - 1)))
        tally.ties[point]++;
      return round_half_up(value, shift);
    endfunction

    function longint clamp_at(longint value, int width, point_t point);
      longint result;
      result = clamp(value, width);
      if (value > result) tally.sat_high[point]++;
      if (value < result) tally.sat_low[point]++;
      note(result, point);
      return result;
    endfunction

    function void note(longint value, point_t point);
      if (value > tally.max_value[point]) tally.max_value[point] = value;
      if (value < tally.min_value[point]) tally.min_value[point] = value;
    endfunction

    function void reset_core();
      record_t empty;
      empty = '{default: '0};
      for (int c = 0; c < MAX_CELLS; c++) begin
        st.pedestal[c] = 0;
        st.tail_q[c] = 0;
        st.tail_p[c] = 0;
        st.base_gain[c] = 0;
        st.base_thresh[c] = 0;
        st.weight_set[c] = 0;
        st.couple_west[c] = 0;
        st.couple_east[c] = 0;
        st.x1[c] = 0;
        st.y1[c] = 0;
        st.base[c] = 0;
        st.z1[c] = 0;
        st.z2[c] = 0;
      end
      for (int s = 0; s < WEIGHT_SETS; s++)
        for (int k = 0; k < 6; k++) st.weights[s][k] = 0;
      st.lane_enable = '0;
      for (int l = 0; l < lanes; l++) st.lane_enable[l] = 1'b1;
      st.frame_error = '0;
      for (int l = 0; l < MAX_LANES; l++) begin
        st.running[l] = 0;
        st.phase[l] = 0;
        st.pending[l] = 1;
        st.last_accept[l] = -1000;
        for (int n = 0; n < MAX_STAGES; n++) st.pipe[l][n] = empty;
        st.res_amp[l] = 0;
        st.res_time[l] = 0;
        st.res_cell[l] = 0;
        st.res_valid[l] = 0;
      end
      st.west_in_amp = 0;
      st.west_in_valid = 0;
      for (int i = 0; i < WEST_DELAY; i++) begin
        st.west_delay_amp[i] = 0;
        st.west_delay_valid[i] = 0;
      end
      st.east_in_amp = 0;
      st.east_in_valid = 0;
      st.west_out_amp = 0;
      st.west_out_valid = 0;
      st.east_out_amp = 0;
      st.east_out_valid = 0;
    endfunction

    // register map
    function int read_word(int addr);
      int cell_index;
      int word;
      if (addr == 0) return 16'h4610 + lanes;
      if (addr == 1) return int'(st.lane_enable);
      if (addr == 2) begin
        int running_bits;
        running_bits = 0;
        for (int l = 0; l < lanes; l++) running_bits |= int'(st.running[l]) << l;
        return int'(st.frame_error) | (running_bits << 8);
      end
      if (addr < 8) return 0;
      if (addr < 8'h68) begin
        cell_index = (addr - 8) / 8;
        word = (addr - 8) % 8;
        if (cell_index >= cells) return 0;
        case (word)
          0: return st.pedestal[cell_index];
          1: return st.tail_q[cell_index];
          2: return st.tail_p[cell_index];
          3: return st.base_gain[cell_index];
          4: return st.base_thresh[cell_index];
          5: return st.weight_set[cell_index];
          6: return st.couple_west[cell_index] & 16'h03ff;
          default: return st.couple_east[cell_index] & 16'h03ff;
        endcase
      end
      if (addr < 8'h80) return st.weights[(addr - 8'h68) / 6][(addr - 8'h68) % 6] & 16'h03ff;
      return 0;
    endfunction

    // bits that keep a written value, for read-back checks
    function int field_mask(int addr);
      if (addr == 1) return (1 << lanes) - 1;
      if (addr < 8) return 0;
      if (addr < 8'h68) begin
        if ((addr - 8) / 8 >= cells) return 0;
        case ((addr - 8) % 8)
          0, 1, 2, 4: return 16'h0fff;
          3: return 16'h00ff;
          5: return 16'h0003;
          default: return 16'h03ff;
        endcase
      end
      if (addr < 8'h80) return 16'h03ff;
      return 0;
    endfunction

    function int default_word(int addr);
      if (addr == 0) return 16'h4610 + lanes;
      if (addr == 1) return (1 << lanes) - 1;
      return 0;
    endfunction

    // STATUS is left to the edge, which merges the clear with new frame errors
    function void write_word(int addr, int data);
      int cell_index;
      int word;
      if (addr == 1) begin
        for (int l = 0; l < lanes; l++) st.lane_enable[l] = data[l];
        return;
      end
      if (addr < 8) return;
      if (addr < 8'h68) begin
        cell_index = (addr - 8) / 8;
        word = (addr - 8) % 8;
        if (cell_index >= cells) return;
        case (word)
          0: st.pedestal[cell_index] = data & 12'hfff;
          1: st.tail_q[cell_index] = data & 12'hfff;
          2: st.tail_p[cell_index] = data & 12'hfff;
          3: st.base_gain[cell_index] = data & 8'hff;
          4: st.base_thresh[cell_index] = data & 12'hfff;
          5: st.weight_set[cell_index] = data & 2'h3;
          6: st.couple_west[cell_index] = sign_extend(data, 10);
          default: st.couple_east[cell_index] = sign_extend(data, 10);
        endcase
        return;
      end
      if (addr < 8'h80) st.weights[(addr - 8'h68) / 6][(addr - 8'h68) % 6] = sign_extend(data, 10);
    endfunction

    // immediate write, for neighbour instances configured without a port
    function void poke(int addr, int data);
      if (addr == 2) st.frame_error &= ~data[MAX_LANES-1:0];
      else write_word(addr, data);
    endfunction

    // register access as seen by the core side; the first edge at which it may start is given
    function void request(bit write, int addr, int data, longint start_min);
      st.access = '{default: '0};
      st.access.active = 1;
      st.access.write = write;
      st.access.addr = addr;
      st.access.data = data;
      st.access.start_min = start_min;
    endfunction

    function void cancel_access();
      st.access = '{default: '0};
    endfunction

    function bit access_done();
      return st.access.done;
    endfunction

    function bit access_pending();
      return st.access.active && !st.access.done;
    endfunction

    function int access_read_value();
      return st.access.read_value;
    endfunction

    function void retire_access();
      st.access = '{default: '0};
    endfunction

    // crosstalk slots
    function longint lane_slot(int lane, int slot, int expected_cell, int coupling, source_t source);
      record_t rec;
      rec = st.pipe[lane][8 + slot];
      if (!rec.valid || rec.cell_index != expected_cell) return 0;
      if (rec.amplitude != 0 && coupling != 0) tally.sources[source]++;
      return rec.amplitude;
    endfunction

    function longint exchange_slot(bit valid, longint amplitude, int coupling, source_t source);
      if (!valid) return 0;
      if (amplitude != 0 && coupling != 0) tally.sources[source]++;
      return amplitude;
    endfunction

    // odd lane counts take the west slot from the delay line, because the input flop holds the next frame by then
    function longint west_neighbour(int lane, int cell_index, int coupling);
      if (cell_index == 0) begin
        if (wait_regs == 2) return exchange_slot(st.west_in_valid, st.west_in_amp, coupling, SOURCE_WEST_EXCHANGE);
        return exchange_slot(st.west_delay_valid[WEST_DELAY-1], st.west_delay_amp[WEST_DELAY-1], coupling,
                             SOURCE_WEST_EXCHANGE);
      end
      if (lane_of(cell_index - 1) != lane) return lane_slot(lane - 1, wait_regs, cell_index - 1, coupling, SOURCE_OTHER_LANE);
      return lane_slot(lane, (lane % 2 == 0) ? wait_regs - 1 : wait_regs + 1, cell_index - 1, coupling, SOURCE_OWN_LANE);
    endfunction

    function longint east_neighbour(int lane, int cell_index, int coupling);
      if (cell_index == cells - 1) return exchange_slot(st.east_in_valid, st.east_in_amp, coupling, SOURCE_EAST_EXCHANGE);
      if (lane_of(cell_index + 1) != lane) return lane_slot(lane + 1, wait_regs, cell_index + 1, coupling, SOURCE_OTHER_LANE);
      return lane_slot(lane, (lane % 2 == 0) ? wait_regs + 1 : wait_regs - 1, cell_index + 1, coupling, SOURCE_OWN_LANE);
    endfunction

    // lane front, stage 1
    function record_t judge(int lane, record_t rec);
      record_t result;
      bit accept;
      int phase;
      result = rec;
      result.valid = 0;
      if (!st.lane_enable[lane]) begin
        st.running[lane] = 0;
        st.pending[lane] = 1;
        if (rec.valid) tally.dropped++;
        return result;
      end
      if (!rec.valid) return result;
      accept = 0;
      phase = 0;
      if (!st.running[lane]) begin
        if (rec.frame && rec.t - st.last_accept[lane] >= 4) begin
          accept = 1;
          phase = 0;
        end
      end else if (rec.frame == (st.phase[lane] == 0)) begin
        accept = 1;
        phase = st.phase[lane];
      end else begin
        st.running[lane] = 0;
        frame_error_now[lane] = 1;
        tally.frame_errors++;
      end
      if (!accept) begin
        tally.dropped++;
        return result;
      end
      result.valid = 1;
      result.cell_index = cell_of(lane, phase);
      result.start = st.pending[lane];
      if (result.start) tally.start_samples++;
      if (phase == 3) st.pending[lane] = 0;
      st.running[lane] = 1;
      st.phase[lane] = (phase + 1) % 4;
      st.last_accept[lane] = rec.t;
      tally.accepted++;
      result.x = longint'(rec.code) - longint'(st.pedestal[result.cell_index]);
      note(result.x, POINT_X);
      result.tail_q = st.tail_q[result.cell_index];
      result.tail_p = st.tail_p[result.cell_index];
      return result;
    endfunction

    function record_t advance(int lane, int stage, record_t rec);
      record_t result;
      int cell_index;
      longint sum;
      longint residual;
      result = rec;
      if (!rec.valid) return result;
      cell_index = rec.cell_index;

      if (stage == 2) begin
        result.x1 = rec.start ? 0 : st.x1[cell_index];
        result.y1 = rec.start ? 0 : st.y1[cell_index];
      end

      if (stage == 4) begin
        sum = 4096 * rec.x - longint'(rec.tail_q) * rec.x1
              + round_at(longint'(rec.tail_p) * rec.y1, 12, POINT_POLE);
        result.y = clamp_at(sum, 28, POINT_Y);
        st.x1[cell_index] = rec.x;
        st.y1[cell_index] = result.y;
        result.base_gain = st.base_gain[cell_index];
        result.base_thresh = st.base_thresh[cell_index];
      end

      if (stage == 5) begin
        longint base;
        result.yi = clamp_at(round_at(rec.y, 12, POINT_YI), 16, POINT_YI);
        base = rec.start ? 0 : st.base[cell_index];
        residual = 256 * result.yi - base;
        result.z = clamp_at(round_at(residual, 8, POINT_Z), 16, POINT_Z);
        if (residual < 256 * longint'(rec.base_thresh) && -residual < 256 * longint'(rec.base_thresh))
          result.base_next = base + round_half_up(longint'(rec.base_gain) * residual, 8);
        else
          result.base_next = base;
        for (int k = 0; k < 6; k++) result.weight[k] = st.weights[st.weight_set[cell_index]][k];
        result.z1 = rec.start ? 0 : st.z1[cell_index];
        result.z2 = rec.start ? 0 : st.z2[cell_index];
      end

      if (stage == 6) begin
        sum = rec.weight[0] * rec.z + rec.weight[1] * rec.z1 + rec.weight[2] * rec.z2;
        result.amplitude = clamp_at(round_at(sum, 8, POINT_A), 18, POINT_A);
        sum = rec.weight[3] * rec.z + rec.weight[4] * rec.z1 + rec.weight[5] * rec.z2;
        result.amplitude_time = clamp_at(round_at(sum, 8, POINT_T), 18, POINT_T);
        st.z2[cell_index] = rec.z1;
        st.z1[cell_index] = rec.z;
        st.base[cell_index] = rec.base_next;
      end

      if (stage == couple_stage) begin
        result.couple_west = st.couple_west[cell_index];
        result.couple_east = st.couple_east[cell_index];
      end

      if (stage == crosstalk_stage) begin
        sum = 1024 * rec.amplitude
              - longint'(rec.couple_west) * west_neighbour(lane, cell_index, rec.couple_west)
              - longint'(rec.couple_east) * east_neighbour(lane, cell_index, rec.couple_east);
        result.res_amp = clamp_at(round_at(sum, 10, POINT_RES), 18, POINT_RES);
      end
      return result;
    endfunction

    // one rising edge of clk
    function void clock(inputs_t in);
      bit reset_now;
      bit write_now;
      int clear_mask;
      record_t fresh;
      record_t next_pipe [MAX_LANES][MAX_STAGES];
      record_t out_rec;

      st.edge_count++;
      reset_now = !st.reset_sync[3];

      // reset synchronizer, two flops with asynchronous assertion and two plain flops
      // the asynchronous pair clears at once, and the two plain flops still take two edges to pass it on
      if (!in.rst_n) st.reset_sync = {st.reset_sync[2], 3'b000};
      else st.reset_sync = {st.reset_sync[2:0], 1'b1};

      // core side of the handshake, reset only by the port
      write_now = 0;
      if (st.access.active && !st.access.done) begin
        if (!st.access.started) begin
          if (st.edge_count >= st.access.start_min && !reset_now) begin
            st.access.started = 1;
            st.access.apply_edge = st.edge_count + 1;
          end
        end else if (st.edge_count == st.access.apply_edge) begin
          st.access.done = 1;
          if (reset_now) st.access.read_value = 0;
          else begin
            st.access.read_value = st.access.write ? 0 : read_word(st.access.addr);
            write_now = st.access.write;
          end
        end
      end

      if (reset_now) begin
        reset_core();
        return;
      end

      // pipelines
      frame_error_now = '0;
      for (int l = 0; l < lanes; l++) begin
        out_rec = st.pipe[l][output_stage-1];
        if (out_rec.valid) begin
          st.res_amp[l] = out_rec.res_amp;
          st.res_time[l] = out_rec.amplitude_time;
          st.res_cell[l] = out_rec.cell_index;
          st.res_valid[l] = 1;
        end else begin
          st.res_valid[l] = 0;
        end
      end

      st.west_out_valid = 0;
      if (st.pipe[0][8].valid && st.pipe[0][8].cell_index == 0) begin
        st.west_out_valid = 1;
        st.west_out_amp = st.pipe[0][8].amplitude;
      end
      st.east_out_valid = 0;
      if (st.pipe[lanes-1][8].valid && st.pipe[lanes-1][8].cell_index == cells - 1) begin
        st.east_out_valid = 1;
        st.east_out_amp = st.pipe[lanes-1][8].amplitude;
      end

      for (int l = 0; l < lanes; l++) begin
        for (int n = output_stage - 1; n >= 2; n--) next_pipe[l][n] = advance(l, n, st.pipe[l][n-1]);
        next_pipe[l][1] = judge(l, st.pipe[l][0]);
        fresh = '{default: '0};
        fresh.valid = in.smp_valid[l];
        fresh.frame = in.smp_frame[l];
        fresh.code = in.smp_data[l] & 12'hfff;
        fresh.t = st.edge_count;
        next_pipe[l][0] = fresh;
      end
      for (int l = 0; l < lanes; l++)
        for (int n = 0; n < output_stage; n++) st.pipe[l][n] = next_pipe[l][n];

      // exchange inputs
      for (int i = WEST_DELAY - 1; i > 0; i--) begin
        st.west_delay_amp[i] = st.west_delay_amp[i-1];
        st.west_delay_valid[i] = st.west_delay_valid[i-1];
      end
      st.west_delay_amp[0] = st.west_in_amp;
      st.west_delay_valid[0] = st.west_in_valid;
      st.west_in_amp = in.west_in_amp;
      st.west_in_valid = in.west_in_valid;
      st.east_in_amp = in.east_in_amp;
      st.east_in_valid = in.east_in_valid;

      // register write at this edge
      clear_mask = 0;
      if (write_now) begin
        if (st.access.addr == 2) clear_mask = st.access.data;
        else write_word(st.access.addr, st.access.data);
      end
      st.frame_error = (st.frame_error & ~clear_mask[MAX_LANES-1:0]) | frame_error_now;
    endfunction

  endclass

endpackage
