module frec_tb #(parameter int LANES = 2);

  import frec_model_pkg::*;

  localparam int CELLS = 4 * LANES;
  localparam int CW = (LANES == 3) ? 4 : 3;
  localparam int LATENCY = (LANES % 2 == 1) ? 16 : 13;
  localparam int AMP_MAX = (1 << 17) - 1;
  localparam int AMP_MIN = -(1 << 17);

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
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
  logic [CW*LANES-1:0] res_cell;
  logic [LANES-1:0] res_valid;
  logic [17:0] west_in_amp = '0;
  logic west_in_valid = 1'b0;
  logic [17:0] west_out_amp;
  logic west_out_valid;
  logic [17:0] east_in_amp = '0;
  logic east_in_valid = 1'b0;
  logic [17:0] east_out_amp;
  logic east_out_valid;

  // no parameter override, so LANES must equal the design's default; other sizes are built from a copy of the RTL
  frec dut (.*);

  // run control
  string test_name = "workload";
  real period_ns = 1.0;
  int unsigned seed = 1;
  longint core_edges = 0;
  longint cfg_edges = 0;
  longint edge_limit = 400000;
  int failures = 0;
  bit finished = 0;
  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s: %s (clk edge %0d, cfg_clk edge %0d, %0t)", test_name, message, core_edges, cfg_edges,
             $time);
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1;
    $display("FIGURE cycles %0d", core_edges);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d failures", test_name, failures);
    $finish;
  endfunction

  // clocks
  // a test sets clk_lead to place the next rising clk edge that far after the next rising cfg_clk edge
  real clk_lead = -1.0;

  initial begin : clocks
    real half;
    real clk_next;
    real cfg_next;
    real guard;
    real phase;
    real origin;
    real shift;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    half = period_ns / 2.0;
    guard = 0.02;
    clk_next = half;
    cfg_next = 7.3;
    origin = 0.0;
    forever begin
      if (clk_next <= cfg_next) begin
        #((clk_next - $realtime / 1ns) * 1ns);
        clk = ~clk;
        clk_next += half;
      end else begin
        #((cfg_next - $realtime / 1ns) * 1ns);
        cfg_clk = ~cfg_clk;

        // clk phase moved by stretching the current clk half cycle, so no clk cycle is ever shorter
        if (cfg_clk && clk_lead >= 0.0) begin
          shift = cfg_next + clk_lead - (clk ? clk_next + half : clk_next);
          shift -= 2.0 * half * $floor(shift / (2.0 * half));
          clk_next += shift;
          origin += shift;
          clk_lead = -1.0;
        end

        cfg_next += 10.0;
        // cfg_clk edges are moved clear of every clk edge, so that no edge of one clock meets an edge of the other
        phase = (cfg_next - origin) - half * $floor((cfg_next - origin) / half);
        if (phase < guard || half - phase < guard) cfg_next += 2.0 * guard;
      end
    end
  end

  initial begin : watchdog
    #300us;
    fail("watchdog: run did not finish");
    finish_run();
  end

  // reference model copies, one per open outcome of a register write
  frec_model copies[$];
  frec_model west_peer;
  frec_model east_peer;
  inputs_t west_peer_in;
  inputs_t east_peer_in;

  function automatic void merge_copies();
    frec_model kept[$];
    bit duplicate;
    foreach (copies[i]) begin
      duplicate = 0;
      foreach (kept[j]) if (kept[j].same(copies[i])) duplicate = 1;
      if (!duplicate) kept.push_back(copies[i]);
    end
    copies = kept;
    if (copies.size() > 64) fail($sformatf("%0d model outcomes still open", copies.size()));
  endfunction

  function automatic void fork_access(bit write, int addr, int data, longint start, int windows);
    frec_model forked[$];
    frec_model copy;
    foreach (copies[i]) begin
      for (int d = 0; d < windows; d++) begin
        copy = copies[i].clone();
        copy.request(write, addr, data, start + d);
        forked.push_back(copy);
      end
    end
    copies = forked;
  endfunction

  // core-side stimulus, one entry per clk cycle
  typedef struct {
    bit rst_n;
    bit valid [MAX_LANES];
    bit frame [MAX_LANES];
    int phase [MAX_LANES];
    int code  [MAX_LANES];
  } cycle_t;

  typedef enum int { GAPS_NONE, GAPS_ROW, GAPS_RANDOM } gap_style_t;
  typedef enum int { CODES_PULSES, CODES_FULL, CODES_EXTREME, CODES_QUIET } code_style_t;
  typedef enum int { NEIGHBOURS_TIED, NEIGHBOURS_LIVE, NEIGHBOURS_RANDOM } neighbour_mode_t;

  cycle_t plan[$];
  cycle_t history[$];
  bit stream_on = 0;
  gap_style_t gap_style = GAPS_NONE;
  neighbour_mode_t neighbour_mode = NEIGHBOURS_TIED;
  int stream_phase = 0;
  int stream_frames_left = 0;
  int stream_idle_left = 0;
  int stream_bursts = 0;
  int idle_after_burst = 0;
  longint idle_run = 0;
  int lane_skew [MAX_LANES] = '{default: 0};
  int peer_skew = 0;
  bit peers_follow_reset = 1;
  longint reset_inject_from = -1;
  longint reset_inject_until = -1;
  int reset_length = 6;

  // workload figures
  bit measuring = 0;
  longint burst_start [$];
  int burst_length [$];
  bit tracking = 0;
  longint sample_edges [$];
  int sample_lanes [$];
  longint result_edges [$];
  int result_lanes [$];
  int latency_low = 1000;
  int latency_high = 0;

  // random numbers and sample codes, kept in a class so that Verilator compiles them once
  class stimulus_source;
    int lanes;
    int unsigned state;
    code_style_t code_style;
    int level        [3][MAX_CELLS];
    int pulse_left   [3][MAX_CELLS];
    int pulse_height [3][MAX_CELLS];
    int cell_code    [MAX_CELLS];
    int pulse_shape  [6];

    function new(int lanes_value);
      lanes = lanes_value;
      state = 32'h2545_f491;
      code_style = CODES_PULSES;
      pulse_shape = '{45, 100, 60, -30, -20, -10};
      for (int i = 0; i < 3; i++)
        for (int c = 0; c < MAX_CELLS; c++) begin
          level[i][c] = 300;
          pulse_left[i][c] = 0;
          pulse_height[i][c] = 0;
        end
      for (int c = 0; c < MAX_CELLS; c++) cell_code[c] = -1;
    endfunction

    function void reseed(int unsigned seed_value);
      state ^= seed_value * 32'h9e37_79b9;
      if (state == 0) state = 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % unsigned'(high - low + 1));
    endfunction

    function int cell_of(int lane, int phase);
      return (lane % 2 == 0) ? 4 * lane + 3 - phase : 4 * lane + phase;
    endfunction

    function int clip_code(int value);
      if (value < 0) return 0;
      if (value > 4095) return 4095;
      return value;
    endfunction

    function int sample_code(int position, int cell_index);
      int code;
      if (position == 0 && cell_code[cell_index] >= 0) return cell_code[cell_index];
      case (code_style)
        CODES_FULL: return range(0, 4095);
        CODES_EXTREME: begin
          case (next() % 6)
            0, 1: return 0;
            2, 3: return 4095;
            4: return range(0, 4095);
            default: return range(2040, 2056);
          endcase
        end
        CODES_QUIET: return level[position][cell_index];
        default: begin
          code = level[position][cell_index] + range(-6, 6);
          if (pulse_left[position][cell_index] == 0 && next() % 12 == 0) begin
            pulse_left[position][cell_index] = 6;
            pulse_height[position][cell_index] = (next() % 8 == 0) ? range(1500, 3500) : range(20, 900);
            if (next() % 4 == 0) pulse_height[position][cell_index] = -pulse_height[position][cell_index] / 4;
          end
          if (pulse_left[position][cell_index] > 0) begin
            code += pulse_height[position][cell_index] * pulse_shape[6 - pulse_left[position][cell_index]] / 100;
            pulse_left[position][cell_index]--;
          end
          return clip_code(code);
        end
      endcase
    endfunction

    function cycle_t idle_cycle();
      cycle_t c;
      c.rst_n = 1;
      for (int l = 0; l < MAX_LANES; l++) begin
        c.valid[l] = 0;
        c.frame[l] = 0;
        c.phase[l] = 0;
        c.code[l] = 0;
      end
      return c;
    endfunction

    function cycle_t sample_cycle(int phase, bit frame);
      cycle_t c;
      c = idle_cycle();
      for (int l = 0; l < lanes; l++) begin
        c.valid[l] = 1;
        c.frame[l] = frame;
        c.phase[l] = phase;
        c.code[l] = sample_code(0, cell_of(l, phase));
      end
      return c;
    endfunction
  endclass

  stimulus_source source = new(LANES);

  function automatic int unsigned random32();
    return source.next();
  endfunction

  function automatic int random_range(int low, int high);
    return source.range(low, high);
  endfunction

  function automatic int cell_of(int lane, int phase);
    return source.cell_of(lane, phase);
  endfunction

  function automatic int sample_code(int position, int cell_index);
    return source.sample_code(position, cell_index);
  endfunction

  function automatic cycle_t idle_cycle();
    return source.idle_cycle();
  endfunction

  function automatic cycle_t sample_cycle(int phase, bit frame);
    return source.sample_cycle(phase, frame);
  endfunction

  function automatic void plan_frames(int frames);
    for (int f = 0; f < frames; f++)
      for (int p = 0; p < 4; p++) plan.push_back(sample_cycle(p, p == 0));
  endfunction

  function automatic void plan_idle(int cycles);
    for (int i = 0; i < cycles; i++) plan.push_back(idle_cycle());
  endfunction

  function automatic cycle_t stream_next();
    cycle_t c;
    c = idle_cycle();
    if (stream_phase == 0) begin
      if (!stream_on) begin
        stream_frames_left = 0;
        stream_idle_left = 0;
        return c;
      end
      if (stream_idle_left > 0) begin
        stream_idle_left--;
        return c;
      end
      if (stream_frames_left == 0) begin
        case (gap_style)
          GAPS_ROW: begin
            // 250 of every 265 cycles carry samples
            stream_frames_left = (stream_bursts % 2 == 0) ? 62 : 63;
            idle_after_burst = (stream_bursts % 2 == 0) ? 17 : 13;
            if (measuring) begin
              burst_start.push_back(core_edges + 1);
              burst_length.push_back(4 * stream_frames_left);
            end
          end
          GAPS_RANDOM: begin
            stream_frames_left = random_range(1, 4);
            idle_after_burst = random_range(0, 6);
          end
          default: begin
            stream_frames_left = 1000000;
            idle_after_burst = 0;
          end
        endcase
        stream_bursts++;
      end
    end
    if (gap_style == GAPS_RANDOM && stream_phase != 0 && random32() % 8 == 0) return c;
    c = sample_cycle(stream_phase, stream_phase == 0);
    stream_phase = (stream_phase + 1) % 4;
    if (stream_phase == 0) begin
      stream_frames_left--;
      if (stream_frames_left == 0) stream_idle_left = idle_after_burst;
    end
    return c;
  endfunction

  function automatic longint random_amplitude();
    case (random32() % 8)
      0: return AMP_MAX;
      1: return AMP_MIN;
      2: return random_range(-4, 4);
      default: return random_range(AMP_MIN, AMP_MAX);
    endcase
  endfunction

  function automatic inputs_t empty_inputs();
    inputs_t in;
    in.rst_n = 1;
    for (int l = 0; l < MAX_LANES; l++) begin
      in.smp_valid[l] = 0;
      in.smp_frame[l] = 0;
      in.smp_data[l] = 0;
    end
    in.west_in_amp = 0;
    in.west_in_valid = 0;
    in.east_in_amp = 0;
    in.east_in_valid = 0;
    return in;
  endfunction

  function automatic inputs_t dut_inputs();
    inputs_t in;
    in = empty_inputs();
    in.rst_n = rst_n;
    for (int l = 0; l < LANES; l++) begin
      in.smp_valid[l] = smp_valid[l];
      in.smp_frame[l] = smp_frame[l];
      in.smp_data[l] = int'(smp_data[12*l +: 12]);
    end
    in.west_in_amp = longint'($signed(west_in_amp));
    in.west_in_valid = west_in_valid;
    in.east_in_amp = longint'($signed(east_in_amp));
    in.east_in_valid = east_in_valid;
    return in;
  endfunction

  function automatic inputs_t peer_inputs(int position, cycle_t c, bit peer_rst_n);
    inputs_t in;
    in = empty_inputs();
    in.rst_n = peer_rst_n;
    for (int l = 0; l < LANES; l++) begin
      in.smp_valid[l] = c.valid[0];
      in.smp_frame[l] = c.frame[0];
      in.smp_data[l] = c.valid[0] ? sample_code(position, cell_of(l, c.phase[0])) : 0;
    end
    return in;
  endfunction

  function automatic void drive_core();
    cycle_t c;
    cycle_t source;
    cycle_t peer_source;
    bit any_valid;
    if (plan.size() > 0) c = plan.pop_front();
    else c = stream_next();
    if (core_edges >= reset_inject_from && core_edges < reset_inject_until) c.rst_n = 0;
    history.push_front(c);
    if (history.size() > 8) void'(history.pop_back());

    rst_n = c.rst_n;
    any_valid = 0;
    for (int l = 0; l < LANES; l++) begin
      source = (lane_skew[l] < history.size()) ? history[lane_skew[l]] : idle_cycle();
      smp_valid[l] = source.valid[l];
      smp_frame[l] = source.frame[l];
      smp_data[12*l +: 12] = 12'(source.code[l]);
      any_valid |= source.valid[l];
    end
    idle_run = any_valid ? 0 : idle_run + 1;

    // neighbour instances of the row
    peer_source = (peer_skew < history.size()) ? history[peer_skew] : idle_cycle();
    west_peer_in = peer_inputs(1, peer_source, peers_follow_reset ? c.rst_n : 1'b1);
    east_peer_in = peer_inputs(2, peer_source, peers_follow_reset ? c.rst_n : 1'b1);
    west_peer_in.east_in_amp = longint'($signed(west_out_amp));
    west_peer_in.east_in_valid = west_out_valid;
    east_peer_in.west_in_amp = longint'($signed(east_out_amp));
    east_peer_in.west_in_valid = east_out_valid;
    case (neighbour_mode)
      NEIGHBOURS_LIVE: begin
        west_in_amp = 18'(west_peer.st.east_out_amp);
        west_in_valid = west_peer.st.east_out_valid;
        east_in_amp = 18'(east_peer.st.west_out_amp);
        east_in_valid = east_peer.st.west_out_valid;
      end
      NEIGHBOURS_RANDOM: begin
        west_in_valid = (random32() % 3 == 0);
        if (west_in_valid) west_in_amp = 18'(random_amplitude());
        east_in_valid = (random32() % 3 == 0);
        if (east_in_valid) east_in_amp = 18'(random_amplitude());
      end
      default: begin
        west_in_amp = '0;
        west_in_valid = 1'b0;
        east_in_amp = '0;
        east_in_valid = 1'b0;
      end
    endcase
  endfunction

  function automatic string output_mismatch(frec_model m);
    longint amp;
    longint amp_time;
    int cell_index;
    for (int l = 0; l < LANES; l++) begin
      amp = longint'($signed(res_amp[18*l +: 18]));
      amp_time = longint'($signed(res_time[18*l +: 18]));
      cell_index = int'(res_cell[CW*l +: CW]);
      if (res_valid[l] !== m.st.res_valid[l] || amp != m.st.res_amp[l] || amp_time != m.st.res_time[l]
          || cell_index != m.st.res_cell[l])
        return $sformatf("lane %0d result valid %0b amp %0d time %0d cell %0d, model valid %0b amp %0d time %0d cell %0d",
                         l, res_valid[l], amp, amp_time, cell_index, m.st.res_valid[l], m.st.res_amp[l],
                         m.st.res_time[l], m.st.res_cell[l]);
    end
    if (west_out_valid !== m.st.west_out_valid || longint'($signed(west_out_amp)) != m.st.west_out_amp)
      return $sformatf("west_out valid %0b amp %0d, model valid %0b amp %0d", west_out_valid,
                       $signed(west_out_amp), m.st.west_out_valid, m.st.west_out_amp);
    if (east_out_valid !== m.st.east_out_valid || longint'($signed(east_out_amp)) != m.st.east_out_amp)
      return $sformatf("east_out valid %0b amp %0d, model valid %0b amp %0d", east_out_valid,
                       $signed(east_out_amp), m.st.east_out_valid, m.st.east_out_amp);
    return "";
  endfunction

  function automatic void compare_outputs();
    frec_model kept[$];
    string problem;
    string first_problem;
    first_problem = "";
    foreach (copies[i]) begin
      problem = output_mismatch(copies[i]);
      if (problem == "") kept.push_back(copies[i]);
      else if (first_problem == "") first_problem = problem;
    end
    if (kept.size() == 0) begin
      fail($sformatf("outputs after clk edge %0d: %s", core_edges, first_problem));
      return;
    end
    copies = kept;
    if (copies.size() > 1) merge_copies();
  endfunction

  // register port monitor state
  typedef enum int {
    ACCESS_IDLE, ACCESS_REQUESTED, ACCESS_REGISTERED, ACCESS_ACKED, ACCESS_DROPPED, ACCESS_WITHDRAWN
  } access_state_t;

  access_state_t access_state = ACCESS_IDLE;
  bit access_write = 0;
  int access_addr = 0;
  int access_data = 0;
  bit access_loose = 0;
  longint access_c0 = 0;
  longint access_k = 0;
  longint access_deadline = 0;
  longint access_drop_edge = 0;
  longint access_latency = 0;
  bit access_reset_overlap = 0;
  int access_value_before = 0;
  int reset_after_c0 = -1;
  bit reset_at_ack = 0;
  bit reset_at_drop = 0;
  bit error_at_c0 = 0;
  bit [3:0] port_sync = '0;
  bit port_reset_edge_prev = 1;
  bit port_reset_window = 1;
  bit ack_prev = 0;
  int rdata_prev = 0;
  bit core_was_in_reset = 1;
  longint acks_seen = 0;

  // a withdrawn request keeps reg_req low for this many rising cfg_clk edges before the next one
  localparam int WITHDRAW_GAP = 3;
  bit withdrawn_open = 0;
  longint fall_edge = -1;
  longint withdraw_edge = 0;

  always @(posedge clk) begin
    inputs_t stimulus;
    core_edges++;
    stimulus = dut_inputs();
    foreach (copies[i]) copies[i].clock(stimulus);
    west_peer.clock(west_peer_in);
    east_peer.clock(east_peer_in);
    if (access_state != ACCESS_IDLE && (!rst_n || copies[0].in_reset())) access_reset_overlap = 1;
    if (core_was_in_reset && !copies[0].in_reset() && access_state == ACCESS_REGISTERED
        && access_deadline < cfg_edges + 11)
      access_deadline = cfg_edges + 11;
    core_was_in_reset = copies[0].in_reset();
    if (core_edges > edge_limit) begin
      fail("watchdog: clk edge limit");
      finish_run();
    end
  end

  // latency pairs each result with the oldest sample of its lane, which holds while no sample is dropped
  function automatic void track_latency();
    int found;
    int latency;
    for (int l = 0; l < LANES; l++) begin
      if (!res_valid[l]) continue;
      if (measuring) begin
        result_edges.push_back(core_edges);
        result_lanes.push_back(l);
      end
      found = -1;
      foreach (sample_edges[i]) if (found < 0 && sample_lanes[i] == l) found = i;
      if (found < 0) begin
        fail($sformatf("result on lane %0d without a sample", l));
        continue;
      end
      latency = int'(core_edges - sample_edges[found]);
      sample_edges.delete(found);
      sample_lanes.delete(found);
      if (latency < latency_low) latency_low = latency;
      if (latency > latency_high) latency_high = latency;
    end
  endfunction

  always @(negedge clk) begin
    if (core_edges >= 3) compare_outputs();
    if (tracking) track_latency();
    drive_core();
    if (tracking)
      for (int l = 0; l < LANES; l++)
        if (smp_valid[l]) begin
          sample_edges.push_back(core_edges + 1);
          sample_lanes.push_back(l);
        end
    if (failures > 0) finish_run();
  end

  function automatic void inject_core_reset(longint delay);
    reset_inject_from = core_edges + delay;
    reset_inject_until = reset_inject_from + reset_length;
  endfunction

  function automatic bit reset_allows(int value);
    if (!access_reset_overlap) return 0;
    return value == 0 || value == copies[0].default_word(access_addr) || value == access_value_before;
  endfunction

  function automatic void acknowledge(int rdata);
    frec_model kept[$];
    string seen;
    access_state = ACCESS_ACKED;
    acks_seen++;
    seen = "";
    foreach (copies[i]) begin
      if (!copies[i].access_done()) seen = {seen, " pending"};
      else begin
        seen = {seen, $sformatf(" %04h", copies[i].access_read_value())};
        if (access_write || copies[i].access_read_value() == rdata || reset_allows(rdata)) kept.push_back(copies[i]);
      end
    end
    if (access_write && rdata != 0) fail($sformatf("write of %02h acknowledged with reg_rdata %04h", access_addr, rdata));
    if (kept.size() == 0) begin
      fail($sformatf("%s of %02h acknowledged with reg_rdata %04h, model outcomes:%s",
                     access_write ? "write" : "read", access_addr, rdata, seen));
      return;
    end
    copies = kept;
    foreach (copies[i]) copies[i].retire_access();
    merge_copies();
  endfunction

  // out of reset the core side has started the access, and it runs to its end without a completion
  function automatic void withdraw_access();
    access_state = ACCESS_WITHDRAWN;
    withdrawn_open = 1;
    withdraw_edge = fall_edge;
    foreach (copies[i])
      if (!copies[i].st.access.started && copies[i].in_reset()) copies[i].cancel_access();
  endfunction

  function automatic void close_withdrawn();
    withdrawn_open = 0;
    if (cfg_edges - withdraw_edge != WITHDRAW_GAP)
      fail($sformatf("request registered %0d cfg_clk edges after a withdrawal, planned %0d",
                     cfg_edges - withdraw_edge, WITHDRAW_GAP));
    foreach (copies[i]) begin
      if (copies[i].access_pending()) fail("withdrawn access still open in the model at the next request");
      copies[i].retire_access();
    end
    merge_copies();
  endfunction

  function automatic void register_access();
    if (withdrawn_open) close_withdrawn();
    access_state = ACCESS_REGISTERED;
    fall_edge = -1;
    access_c0 = cfg_edges;
    access_k = core_edges;
    access_deadline = cfg_edges + (access_loose ? 17 : 11);
    access_value_before = copies[0].read_word(access_addr);
    access_reset_overlap = !rst_n || copies[0].in_reset();
    port_reset_window = 0;
    // the request reaches the core side through two flops, so Ew is the fourth or fifth clk edge after C0
    fork_access(access_write, access_addr, access_data, core_edges + 3, access_loose ? 1 : 2);
    if (reset_after_c0 >= 0) begin
      reset_inject_from = core_edges + reset_after_c0;
      reset_inject_until = reset_inject_from + reset_length;
      reset_after_c0 = -1;
    end
    if (error_at_c0) begin
      cycle_t c;
      error_at_c0 = 0;
      plan_idle(2);
      c = sample_cycle(1, 0);
      for (int l = 1; l < LANES; l++) c.valid[l] = 0;
      plan.push_back(c);
      c = sample_cycle(1, 0);
      c.valid[0] = 0;
      plan.push_back(c);
    end
  endfunction

  function automatic void monitor_port(bit reset_edge);
    bit ack;
    int rdata;
    ack = reg_ack;
    rdata = int'(reg_rdata);
    if (port_reset_edge_prev && ack) fail("reg_ack high after a register-port reset edge");
    if (rdata != rdata_prev && !(ack && !ack_prev) && !(port_reset_window && rdata == 0))
      fail($sformatf("reg_rdata changed from %04h to %04h without a rising reg_ack", rdata_prev, rdata));
    case (access_state)
      ACCESS_IDLE, ACCESS_REQUESTED: begin
        if (ack && !port_reset_window) fail("reg_ack high with no request registered");
      end
      ACCESS_REGISTERED: begin
        // reg_ack can still rise at the edge that first samples reg_req low, and shows here one edge later
        if (!reg_req && fall_edge < 0) fall_edge = cfg_edges;
        if (ack) begin
          access_latency = cfg_edges - 1 - access_c0;
          acknowledge(rdata);
          if (!reg_req) begin
            access_state = ACCESS_DROPPED;
            access_drop_edge = fall_edge;
          end
        end else if (fall_edge >= 0 && cfg_edges > fall_edge) begin
          withdraw_access();
        end else if (cfg_edges >= access_deadline) begin
          fail($sformatf("no reg_ack for the request registered at cfg_clk edge %0d", access_c0));
        end
      end
      ACCESS_WITHDRAWN: begin
        if (ack) fail($sformatf("reg_ack rose for the request withdrawn at cfg_clk edge %0d", withdraw_edge));
      end
      ACCESS_ACKED: begin
        if (!ack) fail("reg_ack fell while reg_req was high");
        else if (!reg_req) begin
          access_state = ACCESS_DROPPED;
          access_drop_edge = cfg_edges;
        end
      end
      default: begin
        if (!ack) access_state = ACCESS_IDLE;
        else if (cfg_edges >= access_drop_edge + 7) fail("reg_ack still high six cycles after reg_req fell");
      end
    endcase
    if (access_state == ACCESS_REQUESTED && reg_req && !reset_edge) register_access();
    ack_prev = ack;
    rdata_prev = rdata;
  endfunction

  always @(posedge cfg_clk) begin
    bit reset_edge;
    cfg_edges++;
    reset_edge = !port_sync[3];
    if (!cfg_rst_n) port_sync = {port_sync[2], 3'b000};
    else port_sync = {port_sync[2:0], 1'b1};
    if (cfg_edges >= 4) monitor_port(reset_edge);
    port_reset_edge_prev = reset_edge;
    if (failures > 0) finish_run();
  end

  // one requester process serves every access, because Verilator copies a timed task into each caller
  bit request_write = 0;
  int request_addr = 0;
  int request_data = 0;
  bit request_loose = 0;
  int request_value = 0;
  longint requests_posted = 0;
  longint requests_served = 0;
  realtime cfg_fall_time = -1.0;

  always @(negedge cfg_clk) cfg_fall_time = $realtime;

  task automatic reg_access(input bit write, input int addr, input int data, input bit loose, output int value);
    request_write = write;
    request_addr = addr;
    request_data = data;
    request_loose = loose;
    requests_posted++;
    wait (requests_served == requests_posted);
    value = request_value;
  endtask

  initial begin : requester
    forever begin
      wait (requests_posted > requests_served);
      if ($realtime != cfg_fall_time) @(negedge cfg_clk);
      serve_access(request_write, request_addr, request_data, request_loose, request_value);
      requests_served++;
    end
  end

  // handshake, started just after a falling cfg_clk edge
  task automatic serve_access(input bit write, input int addr, input int data, input bit loose, output int value);
    reg_write = write;
    reg_addr = 7'(addr);
    reg_wdata = 16'(data);
    reg_req = 1'b1;
    access_write = write;
    access_addr = addr;
    access_data = data;
    access_loose = loose;
    access_state = ACCESS_REQUESTED;
    do @(negedge cfg_clk); while (!reg_ack);
    value = int'(reg_rdata);
    if (reset_at_ack) begin
      reset_at_ack = 0;
      inject_core_reset(2);
      repeat (2) @(negedge cfg_clk);
    end else begin
      repeat (random32() % 2) @(negedge cfg_clk);
    end
    reg_req = 1'b0;
    if (reset_at_drop) begin
      reset_at_drop = 0;
      inject_core_reset(2);
    end
    do @(negedge cfg_clk); while (reg_ack);
    if (random32() % 4 == 0) @(negedge cfg_clk);
  endtask

  task automatic write_reg(input int addr, input int data);
    int unused;
    reg_access(1'b1, addr, data, 1'b0, unused);
  endtask

  task automatic read_reg(input int addr, output int value);
    reg_access(1'b0, addr, 0, 1'b0, value);
  endtask

  task automatic expect_reg(input int addr, input int expected);
    int value;
    read_reg(addr, value);
    if (value != expected) fail($sformatf("register %02h read %04h, expected %04h", addr, value, expected));
  endtask

  task automatic port_reset(input int cycles);
    cfg_rst_n = 1'b0;
    port_reset_window = 1;
    if (access_state == ACCESS_REGISTERED && core_edges < access_k + 4) begin
      // the core side may not have started yet, so the access may also be lost
      frec_model lost;
      int count;
      count = copies.size();
      for (int i = 0; i < count; i++) begin
        lost = copies[i].clone();
        lost.cancel_access();
        copies.push_back(lost);
      end
    end
    access_state = ACCESS_IDLE;
    reg_req = 1'b0;
    repeat (cycles) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (4) @(posedge cfg_clk);
    @(negedge cfg_clk);
  endtask

  function automatic int cell_word(int cell_index, int word);
    return 8 + 8 * cell_index + word;
  endfunction

  function automatic int weight_word(int set, int k);
    return 8'h68 + 6 * set + k;
  endfunction

  function automatic int all_lanes();
    return (1 << LANES) - 1;
  endfunction

  // waits on clk
  task automatic core_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic plan_drain();
    while (plan.size() > 0) @(negedge clk);
  endtask

  task automatic stop_stream();
    stream_on = 0;
    while (plan.size() > 0 || stream_phase != 0) @(negedge clk);
  endtask

  task automatic drain();
    stop_stream();
    core_cycles(LATENCY + 8);
  endtask

  task automatic cfg_sync();
    @(negedge cfg_clk);
  endtask

  // configuration
  function automatic int random_weight();
    return (random32() % 4 == 0) ? random_range(-512, 511) : random_range(-300, 300);
  endfunction

  function automatic int random_coupling();
    return (random32() % 4 == 0) ? random_range(-512, 511) : random_range(-120, 120);
  endfunction

  function automatic int random_cell_word(int cell_index, int word);
    case (word)
      0: return random_range(150, 400);
      1: return (random32() % 4 == 0) ? random_range(0, 4095) : random_range(3300, 4095);
      2: return (random32() % 4 == 0) ? random_range(0, 4095) : random_range(3000, 4050);
      3: return random_range(0, 255);
      4: return (random32() % 2 == 0) ? random_range(0, 4095) : random_range(2, 60);
      5: return random_range(0, 3);
      default: return random_coupling() & 16'h03ff;
    endcase
  endfunction

  task automatic configure_random(input bit full);
    int value;
    // weights go first, so that a later difference in the state shows in the amplitude
    for (int s = 0; s < (full ? 4 : 1); s++)
      for (int k = 0; k < 6; k++) write_reg(weight_word(s, k), random_weight() & 16'h03ff);
    for (int c = 0; c < CELLS; c++) begin
      for (int word = 7; word >= 0; word--) begin
        if (!full && (word == 0 || word >= 5)) continue;
        value = random_cell_word(c, word);
        write_reg(cell_word(c, word), value);
        if (word == 0) source.level[0][c] = value + random_range(-3, 3);
      end
    end
  endtask

  function automatic void configure_peer(frec_model peer, int position);
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < 6; k++) peer.poke(weight_word(s, k), random_weight() & 16'h03ff);
    for (int c = 0; c < CELLS; c++) begin
      for (int word = 0; word < 8; word++) peer.poke(cell_word(c, word), random_cell_word(c, word));
      source.level[position][c] = peer.read_word(cell_word(c, 0)) + random_range(-3, 3);
    end
  endfunction

  function automatic bit source_missing(source_t source);
    return copies[0].tally.sources[source] == 0;
  endfunction

  // runs

  task automatic run_workload();
    int throughput_count;
    real throughput;
    real worst;
    longint first;
    longint start_ns;

    neighbour_mode = NEIGHBOURS_LIVE;
    gap_style = GAPS_ROW;
    source.code_style = CODES_PULSES;
    tracking = 1;
    stream_on = 1;
    cfg_sync();
    configure_random(1);

    // measure over whole bursts of back-to-back frames
    while (stream_phase != 0 || stream_frames_left != 0 || stream_idle_left == 0) @(negedge clk);
    start_ns = longint'($realtime / 1ns);
    measuring = 1;
    result_edges.delete();
    result_lanes.delete();
    while (burst_start.size() < 3) @(negedge clk);
    while (stream_frames_left != 0) @(negedge clk);
    core_cycles(LATENCY + 2);
    measuring = 0;
    drain();
    tracking = 0;

    if (copies[0].tally.dropped != 0) fail($sformatf("%0d samples dropped in the workload", copies[0].tally.dropped));
    if (latency_low != latency_high) fail($sformatf("latency varies from %0d to %0d", latency_low, latency_high));
    if (latency_high != LATENCY) fail($sformatf("latency %0d cycles, specified %0d", latency_high, LATENCY));

    // a burst's results leave in the window that starts one latency after its first sample
    worst = 2.0;
    for (int b = 0; b < 3; b++) begin
      first = burst_start[b] + latency_high;
      for (int l = 0; l < LANES; l++) begin
        throughput_count = 0;
        foreach (result_edges[i])
          if (result_lanes[i] == l && result_edges[i] >= first && result_edges[i] < first + burst_length[b])
            throughput_count++;
        throughput = real'(throughput_count) / real'(burst_length[b]);
        if (throughput < worst) worst = throughput;
      end
    end
    $display("FIGURE lane_throughput %0.3f", worst);
    $display("FIGURE latency_cycles %0d", latency_high);
    $display("FIGURE workload_start_ns %0d", start_ns);
    $display("FIGURE workload_end_ns %0d", longint'($realtime / 1ns));
  endtask

  task automatic run_core_reset();
    int value;
    int base;
    int length;
    neighbour_mode = NEIGHBOURS_LIVE;
    source.code_style = CODES_PULSES;
    gap_style = GAPS_ROW;
    stream_on = 1;
    cfg_sync();
    configure_random(1);
    stop_stream();

    // reset released so that a frame marker is the first sample the core can take
    length = int'(50.0 / period_ns);
    if (length < 8) length = 8;
    while ((41 + length) % 4 != 0) length++;
    base = plan.size();
    plan_frames(30 + length / 4);
    for (int i = 41; i < 41 + length; i++) plan[base + i].rst_n = 0;
    while (rst_n) @(negedge clk);
    cfg_sync();
    write_reg(weight_word(0, 0), 16'h0080);
    if (copies[0].read_word(weight_word(0, 0)) != 16'h0080) fail("write issued during core reset was not applied");
    expect_reg(weight_word(0, 0), 16'h0080);
    expect_reg(cell_word(1, 0), 0);
    expect_reg(1, all_lanes());
    configure_random(1);
    plan_drain();

    // reset released in mid-frame, so the lanes wait for the next marker
    base = plan.size();
    plan_frames(30);
    for (int i = 22; i < 30; i++) plan[base + i].rst_n = 0;
    core_cycles(10);
    cfg_sync();
    configure_random(0);
    plan_drain();

    // reset with the stream running freely and a read waiting in it
    stream_on = 1;
    gap_style = GAPS_NONE;
    core_cycles(40);
    cfg_sync();
    read_reg(cell_word(2, 1), value);
    reset_length = length;
    inject_core_reset(3);
    core_cycles(4);
    cfg_sync();
    read_reg(0, value);
    if (value != 16'h4610 + LANES) fail($sformatf("IDENTITY read %04h after core reset", value));
    configure_random(0);
    core_cycles(100);
    drain();
  endtask

  // a read whose reg_ack is due at edge A = C0 + latency, with cfg_rst_n falling fall_ns after edge A - ahead
  task automatic read_meets_port_reset(input int addr, input int expected, input real lead, input int latency,
                                       input int ahead, input real fall_ns, input bit hold, output bit acked);
    int value;
    bit ack_was_high;
    string request;
    string setting;
    request = hold ? "held" : "dropped";
    setting = $sformatf("cfg_rst_n falling %0.1f ns after edge A-%0d of reg_ack at A, request %s, clk lead %0.3f ns",
                        fall_ns, ahead, request, lead);
    acked = 0;

    // same clk phase as the undisturbed read
    clk_lead = lead;
    @(posedge cfg_clk);
    @(negedge cfg_clk);
    reg_write = 1'b0;
    reg_addr = 7'(addr);
    reg_req = 1'b1;
    access_write = 0;
    access_addr = addr;
    access_loose = 0;
    access_state = ACCESS_REQUESTED;
    repeat (latency - ahead + 1) @(posedge cfg_clk);
    #(fall_ns * 1ns);
    if (reg_ack) fail($sformatf("read of %02h acknowledged before edge A, %s", addr, setting));

    // the requester shares the reset and drops its request, or stays out of it and holds the request
    cfg_rst_n = 1'b0;
    port_reset_window = 1;
    access_state = ACCESS_IDLE;
    if (!hold) reg_req = 1'b0;

    // the port still works at two edges, and its reset lands at the third
    for (int step = 1; step <= 6; step++) begin
      ack_was_high = reg_ack;
      @(posedge cfg_clk);
      @(negedge cfg_clk);
      if (step >= 3) begin
        if (reg_ack) fail($sformatf("reg_ack high at cfg_clk edge %0d after the fall, %s", step, setting));
      end else if (reg_ack && !ack_was_high) begin
        acked = 1;
        if (int'(reg_rdata) != expected)
          fail($sformatf("read of %02h acknowledged with reg_rdata %04h, expected %04h, %s", addr, reg_rdata, expected,
                         setting));
      end
    end
    cfg_rst_n = 1'b1;
    repeat (4) @(posedge cfg_clk);
    @(negedge cfg_clk);

    // read in the first cycle after the reset, where a held request is taken up again
    read_reg(addr, value);
    if (value != expected)
      fail($sformatf("read of %02h in the first cycle after the reset returned %04h, expected %04h, %s", addr, value,
                     expected, setting));
  endtask

  task automatic port_reset_before_ack();
    int addresses [3];
    int expected [3];
    int latency [3][3];
    real leads [3];
    real falls [4];
    int acks [2][2];
    int value;
    int pick;
    bit acked;
    string request;
    addresses[0] = 0;
    expected[0] = 16'h4610 + LANES;
    addresses[1] = 1;
    expected[1] = all_lanes();
    addresses[2] = cell_word(CELLS - 1, 4);
    expected[2] = random_range(16, 4095);
    write_reg(addresses[2], expected[2]);

    // 20 ns is 3.5 IHP clk periods, so cfg_clk meets clk at only two phases, and every read sets the clk phase
    leads = '{0.15 * period_ns, 0.45 * period_ns, 0.8 * period_ns};
    falls = '{1.3, 6.4, 11.8, 17.2};

    // undisturbed reads for the edge of reg_ack
    foreach (leads[l])
      foreach (addresses[a]) begin
        clk_lead = leads[l];
        @(posedge cfg_clk);
        read_reg(addresses[a], value);
        latency[l][a] = int'(access_latency);
        if (value != expected[a])
          fail($sformatf("read of %02h returned %04h, expected %04h", addresses[a], value, expected[a]));
        $display("clk lead %0.3f ns: read of %02h acknowledged at edge C0+%0d", leads[l], addresses[a], latency[l][a]);
      end

    acks = '{'{0, 0}, '{0, 0}};
    pick = 0;
    foreach (leads[l])
      for (int ahead = 2; ahead >= 1; ahead--)
        for (int hold = 0; hold < 2; hold++)
          foreach (falls[f]) begin
            read_meets_port_reset(addresses[pick], expected[pick], leads[l], latency[l][pick], ahead, falls[f],
                                  hold == 1, acked);
            acks[ahead - 1][hold] += int'(acked);
            pick = (pick + 1) % 3;
          end
    for (int ahead = 2; ahead >= 1; ahead--)
      for (int hold = 0; hold < 2; hold++) begin
        request = (hold == 1) ? "held" : "dropped";
        $display("cfg_rst_n falling after edge A-%0d, request %s: %0d of %0d reads acknowledged in the reset", ahead,
                 request, acks[ahead - 1][hold], $size(leads) * $size(falls));
      end
    if (acks[0][0] + acks[0][1] + acks[1][0] + acks[1][1] == 0)
      fail("no read was acknowledged in a port reset, so no acknowledge's data was checked");
  endtask

  task automatic run_port_reset();
    int value;
    int pedestal;
    neighbour_mode = NEIGHBOURS_LIVE;
    source.code_style = CODES_PULSES;
    gap_style = GAPS_ROW;
    stream_on = 1;
    cfg_sync();
    configure_random(0);

    // port reset during a write, then a read in the first cycle after
    pedestal = random_range(100, 300);
    reg_write = 1'b1;
    reg_addr = 7'(cell_word(1, 0));
    reg_wdata = 16'(pedestal);
    reg_req = 1'b1;
    access_write = 1;
    access_addr = cell_word(1, 0);
    access_data = pedestal;
    access_loose = 0;
    access_state = ACCESS_REQUESTED;
    repeat (2) @(negedge cfg_clk);
    port_reset(6);
    reg_access(1'b0, 0, 0, 1'b1, value);
    if (value != 16'h4610 + LANES) fail($sformatf("first read after port reset returned %04h", value));
    expect_reg(cell_word(1, 0), pedestal);

    // port reset while idle, then a read of a coefficient in the first cycle after
    core_cycles(50);
    cfg_sync();
    port_reset(5);
    reg_access(1'b0, cell_word(1, 0), 0, 1'b1, value);
    if (value != pedestal) fail($sformatf("read after idle port reset returned %04h", value));

    // port reset while reg_ack is high, then a different read
    reg_write = 1'b0;
    reg_addr = 7'(cell_word(1, 0));
    reg_req = 1'b1;
    access_write = 0;
    access_addr = cell_word(1, 0);
    access_loose = 0;
    access_state = ACCESS_REQUESTED;
    do @(negedge cfg_clk); while (!reg_ack);
    port_reset(7);
    reg_access(1'b0, 1, 0, 1'b1, value);
    if (value != all_lanes()) fail($sformatf("CONTROL read after port reset returned %04h", value));

    // port reset while the read is on its way, then a write under traffic
    reg_write = 1'b0;
    reg_addr = 7'(weight_word(0, 1));
    reg_req = 1'b1;
    access_write = 0;
    access_addr = weight_word(0, 1);
    access_loose = 0;
    access_state = ACCESS_REQUESTED;
    @(negedge cfg_clk);
    port_reset(5);
    reg_access(1'b0, 0, 0, 1'b1, value);
    write_reg(weight_word(0, 1), random_weight() & 16'h03ff);
    configure_random(0);

    // port reset in each of the two cycles before a read's reg_ack
    port_reset_before_ack();
    core_cycles(200);
    drain();
  endtask

  task automatic run_reset_handshake();
    int offsets [$];
    int ratio;
    int value;
    int data;
    int addr;
    source.code_style = CODES_PULSES;
    gap_style = GAPS_ROW;
    stream_on = 1;
    ratio = int'(20.0 / period_ns);
    offsets = '{0, 1, 2, 3, 4, 5, 6, 8};
    offsets.push_back(ratio);
    offsets.push_back(2 * ratio);
    offsets.push_back(3 * ratio);
    cfg_sync();
    for (int phase = 0; phase < offsets.size() + 2; phase++) begin
      for (int write = 0; write < 2; write++) begin
        addr = (write == 1) ? weight_word(phase % 4, 2) : cell_word(phase % CELLS, 3);
        data = random_range(1, 255);
        write_reg(cell_word(phase % CELLS, 3), data);
        reset_length = random_range(5, 9);
        if (phase < offsets.size()) reset_after_c0 = offsets[phase];
        else if (phase == offsets.size()) reset_at_ack = 1;
        else reset_at_drop = 1;
        if (write == 1) write_reg(addr, data);
        else begin
          read_reg(addr, value);
          if (value != data && value != 0) fail($sformatf("read meeting a core reset returned %04h", value));
        end
        while (core_edges < reset_inject_until + 8) @(negedge clk);
        cfg_sync();
        read_reg(addr, value);
        read_reg(0, value);
      end
    end
    drain();
  endtask

  task automatic run_config_writes();
    int cell_index;
    int word;
    int value;
    neighbour_mode = NEIGHBOURS_LIVE;
    source.code_style = CODES_PULSES;
    gap_style = GAPS_ROW;
    stream_on = 1;
    cfg_sync();
    configure_random(1);

    // random writes under back-to-back traffic
    gap_style = GAPS_NONE;
    for (int i = 0; i < 40; i++) begin
      if (random32() % 5 == 0) write_reg(weight_word(random_range(0, 3), random_range(0, 5)), random_weight() & 16'h03ff);
      else begin
        cell_index = random_range(0, CELLS - 1);
        word = random_range(0, 7);
        write_reg(cell_word(cell_index, word), random_cell_word(cell_index, word));
      end
    end

    // writes in idle gaps longer than the pipeline, tail_p first
    for (int word = 0; word < 9; word++) begin
      longint gap_start;
      stop_stream();
      gap_start = core_edges;
      core_cycles(16);
      cfg_sync();
      cell_index = random_range(0, CELLS - 1);
      if (word == 0) write_reg(cell_word(cell_index, 2), random_cell_word(cell_index, 2));
      else if (word == 8) write_reg(weight_word(copies[0].st.weight_set[cell_index], 0), random_weight() & 16'h03ff);
      else write_reg(cell_word(cell_index, word - 1), random_cell_word(cell_index, word - 1));
      core_cycles(16);
      while (core_edges < gap_start + 40) @(negedge clk);
      stream_on = 1;
      core_cycles(random_range(20, 60));
    end
    for (int c = 0; c < CELLS; c++) begin
      read_reg(cell_word(c, 2), value);
      read_reg(cell_word(c, 6), value);
    end
    drain();
  endtask

  task automatic run_frames();
    cycle_t c;
    int value;
    int errors;
    source.code_style = CODES_PULSES;
    cfg_sync();
    configure_random(0);
    plan_frames(6);
    plan_drain();

    // out-of-turn marker at phase 2 of lane 0, then a marker only three cycles after the last accepted sample
    plan_frames(1);
    plan.push_back(sample_cycle(0, 1));
    plan.push_back(sample_cycle(1, 0));
    c = sample_cycle(2, 0);
    c.frame[0] = 1;
    plan.push_back(c);
    plan.push_back(sample_cycle(3, 0));
    plan_frames(3);

    // first sample lost with its marker, so phase 0 arrives unmarked
    plan_idle(1);
    plan.push_back(sample_cycle(1, 0));
    plan.push_back(sample_cycle(2, 0));
    plan.push_back(sample_cycle(3, 0));
    plan_frames(3);

    // gaps inside frames
    for (int f = 0; f < 6; f++)
      for (int p = 0; p < 4; p++) begin
        plan.push_back(sample_cycle(p, p == 0));
        if (random32() % 2 == 0) plan_idle(random_range(1, 3));
      end

    // four-cycle rule after an error: a marker three cycles after the last accepted sample is dropped, four is taken
    plan.push_back(sample_cycle(0, 1));
    plan.push_back(sample_cycle(1, 0));
    plan.push_back(sample_cycle(2, 1));
    plan_idle(1);
    plan.push_back(sample_cycle(0, 1));
    plan.push_back(sample_cycle(0, 1));
    plan.push_back(sample_cycle(1, 0));
    plan.push_back(sample_cycle(2, 0));
    plan.push_back(sample_cycle(3, 0));
    plan_frames(2);

    // marker at phase 3 on the last lane, then the lane stays waiting
    plan.push_back(sample_cycle(0, 1));
    plan.push_back(sample_cycle(1, 0));
    plan.push_back(sample_cycle(2, 0));
    c = sample_cycle(3, 0);
    c.frame[LANES-1] = 1;
    plan.push_back(c);
    plan_drain();
    core_cycles(LATENCY + 4);

    // sticky errors and running bits, write one to clear
    cfg_sync();
    read_reg(2, value);
    errors = value & all_lanes();
    if (errors != all_lanes()) fail($sformatf("STATUS %04h after frame errors on every lane", value));
    if (((value >> 8) & all_lanes()) != (all_lanes() & ~(1 << (LANES - 1))))
      fail($sformatf("STATUS %04h, running bits wrong after a final frame error", value));
    write_reg(2, 0);
    expect_reg(2, value);
    write_reg(2, 1);
    read_reg(2, value);
    if ((value & all_lanes()) != (all_lanes() & ~1)) fail($sformatf("STATUS %04h after clearing lane 0", value));
    write_reg(2, 16'hffff);
    read_reg(2, value);
    if ((value & 16'h00ff) != 0) fail($sformatf("STATUS %04h after clearing every lane", value));

    // frame errors in the window of a write that clears them
    plan_frames(2);
    plan_drain();
    for (int i = 0; i < 3; i++) begin
      plan_frames(1);
      plan_drain();
      cfg_sync();
      error_at_c0 = 1;
      write_reg(2, all_lanes());
      plan_drain();
      core_cycles(8);
      cfg_sync();
      read_reg(2, value);
    end

    // random gaps and a running stream
    gap_style = GAPS_RANDOM;
    stream_on = 1;
    core_cycles(300);
    drain();
    read_reg(2, value);
    write_reg(2, all_lanes());
    read_reg(2, value);
  endtask

  task automatic run_lane_enable();
    cycle_t c;
    int value;
    int lane;
    source.code_style = CODES_PULSES;
    gap_style = GAPS_NONE;
    stream_on = 1;
    cfg_sync();
    configure_random(0);
    core_cycles(60);
    lane = LANES - 1;

    // disable and enable one lane in mid-stream
    cfg_sync();
    write_reg(1, all_lanes() & ~(1 << lane));
    core_cycles(40);
    cfg_sync();
    read_reg(2, value);
    if ((value >> 8) & (1 << lane)) fail($sformatf("STATUS %04h shows a disabled lane running", value));
    write_reg(1, all_lanes());
    core_cycles(80);
    cfg_sync();
    read_reg(2, value);
    if (((value >> 8) & all_lanes()) != all_lanes()) fail($sformatf("STATUS %04h after enabling every lane", value));

    // quick disable and enable of lane 0, then every lane
    write_reg(1, all_lanes() & ~1);
    write_reg(1, all_lanes());
    core_cycles(random_range(10, 30));
    cfg_sync();
    write_reg(1, 0);
    core_cycles(random_range(5, 50));
    cfg_sync();
    write_reg(1, all_lanes());
    core_cycles(60);

    // enable during a gap and under random gaps
    gap_style = GAPS_RANDOM;
    for (int i = 0; i < 6; i++) begin
      cfg_sync();
      write_reg(1, random_range(0, all_lanes()));
      core_cycles(random_range(4, 40));
    end
    cfg_sync();
    write_reg(1, all_lanes());
    core_cycles(40);
    stop_stream();

    // a frame error inside the start frame keeps the start pending
    cfg_sync();
    write_reg(1, all_lanes() & ~1);
    write_reg(1, all_lanes());
    plan.push_back(sample_cycle(0, 1));
    plan.push_back(sample_cycle(1, 0));
    c = sample_cycle(2, 1);
    plan.push_back(c);
    plan.push_back(sample_cycle(3, 0));
    plan_idle(2);
    plan_frames(8);
    plan_drain();
    core_cycles(LATENCY + 4);
    cfg_sync();
    read_reg(2, value);
    write_reg(2, all_lanes());
    gap_style = GAPS_NONE;
    stream_on = 1;
    core_cycles(100);
    drain();
  endtask

  task automatic run_neighbours();
    cfg_sync();
    configure_random(1);
    for (int c = 0; c < CELLS; c++) begin
      write_reg(cell_word(c, 6), random_range(-512, 511) & 16'h03ff);
      write_reg(cell_word(c, 7), random_range(-512, 511) & 16'h03ff);
    end

    // tied to zero
    neighbour_mode = NEIGHBOURS_TIED;
    gap_style = GAPS_NONE;
    source.code_style = CODES_PULSES;
    stream_on = 1;
    core_cycles(200);
    if (!source_missing(SOURCE_WEST_EXCHANGE) || !source_missing(SOURCE_EAST_EXCHANGE))
      fail("tied-off exchange inputs contributed crosstalk");

    // live and aligned neighbours
    neighbour_mode = NEIGHBOURS_LIVE;
    core_cycles(400);
    if (source_missing(SOURCE_WEST_EXCHANGE)) fail("cell 0 never took crosstalk from the west neighbour");
    if (source_missing(SOURCE_EAST_EXCHANGE)) fail("the east edge cell never took crosstalk from the east neighbour");
    if (source_missing(SOURCE_OWN_LANE)) fail("no crosstalk within a lane");
    if (LANES > 1 && source_missing(SOURCE_OTHER_LANE)) fail("no crosstalk across lanes");

    // misaligned neighbours and lanes
    for (int skew = 1; skew < 4; skew++) begin
      peer_skew = skew;
      core_cycles(120);
    end
    peer_skew = 0;
    if (LANES > 1) begin
      for (int skew = 1; skew < 4; skew++) begin
        lane_skew[LANES-1] = skew;
        core_cycles(120);
      end
      lane_skew[LANES-1] = 0;
    end
    gap_style = GAPS_RANDOM;
    core_cycles(200);

    // unrelated traffic on the exchange inputs
    neighbour_mode = NEIGHBOURS_RANDOM;
    core_cycles(300);
    drain();
  endtask

  // point, lowest value, highest value
  function automatic void check_extremes(point_t point, string name, longint low, longint high);
    if (copies[0].tally.min_value[point] != low || copies[0].tally.max_value[point] != high)
      fail($sformatf("%s reached %0d to %0d, not %0d to %0d", name, copies[0].tally.min_value[point],
                     copies[0].tally.max_value[point], low, high));
  endfunction

  // threshold of every cell (none if negative), then a steady code on every cell
  task automatic baseline_step(input int code, input int thresh);
    if (thresh >= 0) for (int c = 0; c < CELLS; c++) write_reg(cell_word(c, 4), thresh);
    for (int c = 0; c < CELLS; c++) source.cell_code[c] = code;
    core_cycles(200);
  endtask

  task automatic run_saturation();
    neighbour_mode = NEIGHBOURS_RANDOM;
    gap_style = GAPS_NONE;
    source.code_style = CODES_FULL;
    stream_on = 1;
    cfg_sync();

    // rounding ties: even cells at the tail output, odd cells at the pole product
    for (int k = 0; k < 6; k++) write_reg(weight_word(2, k), (k == 2) ? 0 : 128);
    for (int c = 0; c < CELLS; c++) begin
      write_reg(cell_word(c, 5), 2);
      write_reg(cell_word(c, 0), 2048);
      write_reg(cell_word(c, 1), (c % 2 == 0) ? 2048 : 1);
      write_reg(cell_word(c, 2), (c % 2 == 0) ? 0 : 2048);
      write_reg(cell_word(c, 3), 128);
      write_reg(cell_word(c, 4), 4095);
      write_reg(cell_word(c, 6), 512);
      write_reg(cell_word(c, 7), 0);
    end
    core_cycles(300);

    // rails: even cells integrate up and odd cells down, with large weights and couplings
    source.code_style = CODES_EXTREME;
    for (int k = 0; k < 6; k++) write_reg(weight_word(1, k), (k < 3) ? 511 : 16'h0200);
    for (int c = 0; c < CELLS; c++) begin
      write_reg(cell_word(c, 4), 0);
      write_reg(cell_word(c, 5), 1);
      write_reg(cell_word(c, 0), (c % 2 == 0) ? 0 : 4095);
      write_reg(cell_word(c, 1), 0);
      write_reg(cell_word(c, 2), 4095);
      write_reg(cell_word(c, 6), 511);
      write_reg(cell_word(c, 7), 511);
    end
    core_cycles(400);

    // baseline swing: the estimate follows one rail, is frozen, and the output is driven to the other rail
    for (int c = 0; c < CELLS; c++) begin
      write_reg(cell_word(c, 0), 2048);
      write_reg(cell_word(c, 3), 255);
      write_reg(cell_word(c, 4), 4095);
    end
    baseline_step(4095, -1);
    baseline_step(0, 0);
    baseline_step(4095, 4095);
    baseline_step(0, -1);
    baseline_step(4095, 0);
    for (int c = 0; c < CELLS; c++) source.cell_code[c] = -1;
    drain();

    check_extremes(POINT_X, "x", -4095, 4095);
    check_extremes(POINT_Y, "Y", -(longint'(1) << 27), (longint'(1) << 27) - 1);
    check_extremes(POINT_YI, "yi", -32768, 32767);
    check_extremes(POINT_Z, "z", -32768, 32767);
    check_extremes(POINT_A, "A", AMP_MIN, AMP_MAX);
    check_extremes(POINT_T, "T", AMP_MIN, AMP_MAX);
    check_extremes(POINT_RES, "res_amp", AMP_MIN, AMP_MAX);
    for (int p = 0; p < POINT_COUNT; p++) begin
      point_t point;
      point = point_t'(p);
      if (point != POINT_X && point != POINT_Y && copies[0].tally.ties[point] == 0)
        fail($sformatf("no rounding tie at %s", point.name()));
      if (point != POINT_X && point != POINT_POLE && point != POINT_YI
          && (copies[0].tally.sat_high[point] == 0 || copies[0].tally.sat_low[point] == 0))
        fail($sformatf("%s did not saturate at both ends", point.name()));
    end
  endtask

  task automatic run_registers();
    int value;
    int expected;
    int pattern [128];

    // every word right after reset
    cfg_sync();
    for (int addr = 0; addr < 128; addr++) expect_reg(addr, copies[0].default_word(addr));

    // every field written and read back, with the unused bits set
    for (int addr = 0; addr < 128; addr++) begin
      if (addr == 2) pattern[addr] = 16'hffff;
      else if (addr >= 8 && addr < 16) pattern[addr] = 16'hffff;
      else pattern[addr] = (random32() & copies[0].field_mask(addr)) | (~copies[0].field_mask(addr) & 16'hffff);
      write_reg(addr, pattern[addr]);
    end
    for (int addr = 0; addr < 128; addr++) begin
      if (addr == 0) expected = 16'h4610 + LANES;
      else if (addr == 2) expected = 0;
      else expected = pattern[addr] & copies[0].field_mask(addr);
      expect_reg(addr, expected);
    end

    // every field inverted
    for (int addr = 1; addr < 128; addr++)
      if (copies[0].field_mask(addr) != 0)
        write_reg(addr, (~pattern[addr] & copies[0].field_mask(addr)) | (~copies[0].field_mask(addr) & 16'hffff));
    for (int addr = 1; addr < 128; addr++)
      if (copies[0].field_mask(addr) != 0) expect_reg(addr, ~pattern[addr] & copies[0].field_mask(addr));

    // zeros back into every field
    for (int addr = 8; addr < 128; addr++) if (copies[0].field_mask(addr) != 0) write_reg(addr, 0);
    for (int addr = 8; addr < 8 + 8 * CELLS; addr += 9) expect_reg(addr, 0);
    write_reg(1, all_lanes());
    plan_frames(8);
    plan_drain();
    core_cycles(LATENCY + 4);
    cfg_sync();
    expect_reg(2, all_lanes() << 8);
  endtask

  task automatic run_tail_decay();
    int peak [MAX_CELLS];
    int last [MAX_CELLS];
    int count [MAX_CELLS];
    int zero_at [MAX_CELLS];
    int limit;
    int cell_index;
    int amp;
    int sign;
    cycle_t c;

    cfg_sync();
    write_reg(weight_word(0, 0), 256);
    for (int k = 0; k < CELLS; k++) begin
      write_reg(cell_word(k, 0), 1000);
      write_reg(cell_word(k, 2), 4000);
      source.level[0][k] = 1000;
    end
    source.code_style = CODES_QUIET;
    plan_frames(4);

    // a bipolar pulse whose area leaves about nineteen counts in the canceller
    for (int p = 0; p < 4; p++) begin
      c = sample_cycle(p, p == 0);
      for (int l = 0; l < LANES; l++) begin
        sign = (cell_of(l, p) % 2 == 0) ? 1 : -1;
        c.code[l] = 1000 + sign * 400;
      end
      plan.push_back(c);
    end
    for (int p = 0; p < 4; p++) begin
      c = sample_cycle(p, p == 0);
      for (int l = 0; l < LANES; l++) begin
        sign = (cell_of(l, p) % 2 == 0) ? 1 : -1;
        c.code[l] = 1000 + sign * (-400 + 28);
      end
      plan.push_back(c);
    end
    plan_frames(200);

    for (int k = 0; k < MAX_CELLS; k++) begin
      peak[k] = 0;
      last[k] = 0;
      count[k] = -6;
      zero_at[k] = -1;
    end
    while (plan.size() > 0 || res_valid != 0 || count[0] < 0) begin
      @(negedge clk);
      for (int l = 0; l < LANES; l++) begin
        if (!res_valid[l]) continue;
        cell_index = int'(res_cell[CW*l +: CW]);
        amp = int'($signed(res_amp[18*l +: 18]));
        count[cell_index]++;
        if (count[cell_index] <= 0) continue;
        if (count[cell_index] == 1) peak[cell_index] = amp;
        if (count[cell_index] > 1 && (amp < 0 ? -amp : amp) > (last[cell_index] < 0 ? -last[cell_index] : last[cell_index]))
          fail($sformatf("cell %0d tail grew from %0d to %0d", cell_index, last[cell_index], amp));
        if (amp == 0 && zero_at[cell_index] < 0) zero_at[cell_index] = count[cell_index];
        if (amp != 0 && zero_at[cell_index] >= 0) fail($sformatf("cell %0d tail came back to %0d", cell_index, amp));
        last[cell_index] = amp;
      end
    end
    // with a pole of 4000/4096, a tail of peak counts falls below half a count within ln(2 peak + 1) / ln(4096/4000) samples
    for (int k = 0; k < CELLS; k++) begin
      limit = int'($ceil($ln(2.0 * (peak[k] < 0 ? -peak[k] : peak[k]) + 1.0) / $ln(4096.0 / 4000.0))) + 2;
      if (peak[k] == 0 || (peak[k] < 0 ? -peak[k] : peak[k]) < 10)
        fail($sformatf("cell %0d shows a tail of only %0d counts after the pulse", k, peak[k]));
      if (zero_at[k] < 0 || zero_at[k] > limit)
        fail($sformatf("cell %0d tail from %0d counts still %0d after %0d samples", k, peak[k], last[k], count[k]));
      else $display("cell %0d tail from %0d counts reached 0 after %0d samples, limit %0d", k, peak[k], zero_at[k], limit);
    end
  endtask

  typedef enum int { WITHDRAWN, ACKED_AFTER_FALL, ACKED_BEFORE_FALL } withdraw_outcome_t;

  // reg_req is seen high at the given number of rising edges and then falls, unless reg_ack is already high;
  // the task returns at the first falling edge at which the next request may rise
  task automatic withdraw_request(input bit write, input int addr, input int data, input int held,
                                  output withdraw_outcome_t outcome);
    longint acks_before;
    int rdata_before;
    bit acked_before_fall;
    acks_before = acks_seen;
    rdata_before = int'(reg_rdata);
    reg_write = write;
    reg_addr = 7'(addr);
    reg_wdata = 16'(data);
    reg_req = 1'b1;
    access_write = write;
    access_addr = addr;
    access_data = data;
    access_loose = 0;
    access_state = ACCESS_REQUESTED;
    repeat (held) @(negedge cfg_clk);
    acked_before_fall = reg_ack;
    reg_req = 1'b0;
    repeat (WITHDRAW_GAP) @(negedge cfg_clk);
    while (reg_ack) @(negedge cfg_clk);
    if (acked_before_fall) outcome = ACKED_BEFORE_FALL;
    else if (acks_seen != acks_before) outcome = ACKED_AFTER_FALL;
    else outcome = WITHDRAWN;
    if (outcome == WITHDRAWN && int'(reg_rdata) != rdata_before)
      fail($sformatf("reg_rdata went from %04h to %04h over a withdrawn request", rdata_before, reg_rdata));
  endtask

  task automatic run_withdraw();
    withdraw_outcome_t outcome;
    withdraw_outcome_t last;
    int held;
    int addr;
    int other;
    int data;
    int value;
    int expected;
    int unacked [2];
    string kind;
    neighbour_mode = NEIGHBOURS_LIVE;
    source.code_style = CODES_PULSES;
    gap_style = GAPS_ROW;
    stream_on = 1;
    cfg_sync();
    configure_random(0);

    // withdrawal point swept one cfg_clk cycle at a time until the request is acknowledged first
    unacked = '{0, 0};
    for (int round = 0; round < 4; round++) begin
      for (int write = 0; write < 2; write++) begin
        kind = (write == 1) ? "write" : "read";
        last = WITHDRAWN;
        held = 1;
        do begin
          addr = cell_word(random_range(0, CELLS - 1), 3);
          other = cell_word(random_range(0, CELLS - 1), 4);
          if (write == 1) begin
            do data = random_range(0, 255); while (data == copies[0].read_word(addr));
            withdraw_request(1'b1, addr, data, held, outcome);
            read_reg(addr, value);
            if (value != data)
              fail($sformatf("write of %04h to %02h withdrawn after %0d cycles, read back %04h", data, addr, held, value));
          end else begin
            do write_reg(other, random_range(0, 4095)); while (copies[0].read_word(other) == copies[0].read_word(addr));
            expected = copies[0].read_word(other);
            withdraw_request(1'b0, addr, 0, held, outcome);
            read_reg(other, value);
            if (value != expected)
              fail($sformatf("read of %02h after a read withdrawn after %0d cycles returned %04h, expected %04h", other,
                             held, value, expected));
          end
          $display("%s withdrawn after %0d cycles: %s", kind, held, outcome.name());
          if (outcome < last) fail($sformatf("%s after %0d cycles follows %s", outcome.name(), held, last.name()));
          if (outcome == WITHDRAWN) unacked[write]++;
          last = outcome;
          held++;
        end while (outcome != ACKED_BEFORE_FALL && held <= 12);
        if (outcome != ACKED_BEFORE_FALL) fail("no reg_ack within 12 cycles of a held request");
      end
    end
    if (unacked[0] == 0 || unacked[1] == 0) fail("the sweep never withdrew a read and a write before reg_ack");

    // withdrawn while the core is in reset, so the core side never starts the access
    stop_stream();
    reset_length = int'(200.0 / period_ns);
    for (held = 1; held <= 3; held++) begin
      for (int write = 0; write < 2; write++) begin
        kind = (write == 1) ? "write" : "read";
        inject_core_reset(1);
        while (!copies[0].in_reset()) @(negedge clk);
        cfg_sync();
        addr = cell_word(random_range(0, CELLS - 1), 3);
        if (write == 1) begin
          withdraw_request(1'b1, addr, random_range(1, 255), held, outcome);
          read_reg(addr, value);
          expected = copies[0].default_word(addr);
        end else begin
          withdraw_request(1'b0, addr, 0, held, outcome);
          read_reg(0, value);
          expected = 16'h4610 + LANES;
        end
        $display("%s withdrawn in core reset after %0d cycles: %s, then read %04h", kind, held, outcome.name(), value);
        if (outcome != WITHDRAWN) fail($sformatf("%s withdrawn in core reset: %s", kind, outcome.name()));
        if (value != expected)
          fail($sformatf("%s withdrawn in core reset after %0d cycles, then read %04h, expected %04h", kind, held, value,
                         expected));
        while (copies[0].in_reset()) @(negedge clk);
      end
    end
    stream_on = 1;
    core_cycles(100);
    drain();
  endtask

  initial begin : main
    frec_model reference;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    source.reseed(seed);
    reference = new(LANES);
    copies.push_back(reference);
    west_peer = new(LANES);
    east_peer = new(LANES);
    west_peer_in = empty_inputs();
    east_peer_in = empty_inputs();
    west_peer_in.rst_n = 0;
    east_peer_in.rst_n = 0;

    // both resets from time zero, held for at least five cycles of their clock
    for (int i = 0; i < 8; i++) begin
      plan.push_back(idle_cycle());
      plan[i].rst_n = 0;
    end
    plan_idle(4);
    fork
      begin
        repeat (6) @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
        repeat (4) @(posedge cfg_clk);
      end
      plan_drain();
    join
    peers_follow_reset = 0;
    configure_peer(west_peer, 1);
    configure_peer(east_peer, 2);

    $display("frec_tb: test %s, LANES %0d, clk period %0.3f ns, seed %0d", test_name, LANES, period_ns, seed);
    case (test_name)
      "workload": run_workload();
      "core_reset": run_core_reset();
      "port_reset": run_port_reset();
      "reset_handshake": run_reset_handshake();
      "config_writes": run_config_writes();
      "frames": run_frames();
      "lane_enable": run_lane_enable();
      "neighbours": run_neighbours();
      "saturation": run_saturation();
      "registers": run_registers();
      "tail_decay": run_tail_decay();
      "withdraw": run_withdraw();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    if (reg_ack) fail("reg_ack high at the end of the run");
    $display("frec_tb: %0d samples accepted, %0d dropped, %0d frame errors, %0d register accesses, %0d model outcomes",
             copies[0].tally.accepted, copies[0].tally.dropped, copies[0].tally.frame_errors, acks_seen,
             copies.size());
    finish_run();
  end

endmodule
