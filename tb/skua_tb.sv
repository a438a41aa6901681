`timescale 1ns/1ps

module skua_tb;
  import skua_ref_pkg::*;

  // SETTINGS
  string test_name   = "workload";
  int    seed        = 1;
  real   core_period = 8.7;
  real   link_period = 12.5;
  real   watchdog_ns = 1.0e6;
  int    errors      = 0;
  int    error_limit = 40;

  // PORTS
  logic        clk_core       = 0;
  logic        clk_link       = 0;
  logic        rst_core_n     = 1;
  logic        rst_link_n     = 1;
  logic [11:0] adc_hg [4]     = '{default: '0};
  logic [11:0] adc_lg [4]     = '{default: '0};
  logic [11:0] phase_rf       = 0;
  logic [9:0]  phase_bucket   = 0;
  wire  [31:0] fb_word [4];
  wire         fb_valid;
  wire  [31:0] link_ro_data;
  wire         link_ro_valid;
  logic        link_ro_ready  = 0;
  logic [15:0] link_cfg_data  = 0;
  logic        link_cfg_valid = 0;
  wire         link_cfg_ready;
  logic        scan_en        = 0;
  logic        scan_mode      = 0;
  logic [39:0] scan_in        = 0;
  wire  [39:0] scan_out;

  skua_ldm dut (
    .clk_core       (clk_core),
    .clk_link       (clk_link),
    .rst_core_n     (rst_core_n),
    .rst_link_n     (rst_link_n),
    .adc_hg0        (adc_hg[0]),
    .adc_hg1        (adc_hg[1]),
    .adc_hg2        (adc_hg[2]),
    .adc_hg3        (adc_hg[3]),
    .adc_lg0        (adc_lg[0]),
    .adc_lg1        (adc_lg[1]),
    .adc_lg2        (adc_lg[2]),
    .adc_lg3        (adc_lg[3]),
    .phase_rf       (phase_rf),
    .phase_bucket   (phase_bucket),
    .fb_word0       (fb_word[0]),
    .fb_word1       (fb_word[1]),
    .fb_word2       (fb_word[2]),
    .fb_word3       (fb_word[3]),
    .fb_valid       (fb_valid),
    .link_ro_data   (link_ro_data),
    .link_ro_valid  (link_ro_valid),
    .link_ro_ready  (link_ro_ready),
    .link_cfg_data  (link_cfg_data),
    .link_cfg_valid (link_cfg_valid),
    .link_cfg_ready (link_cfg_ready),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // REPORTING
  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit)
      $display("[%0.1f ns] MISMATCH %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // A wrong stream word comes back in every cycle, so each lane reports
  // its first few and counts the rest, and the run goes on to the checks
  // after it.
  localparam int STREAM_REPORTS = 4;
  int stream_reported [4] = '{default: 0};
  int stream_unreported   = 0;

  function automatic void stream_fail(int lane, string message);
    if (stream_reported[lane] < STREAM_REPORTS) begin
      stream_reported[lane]++;
      fail(message);
    end else begin
      stream_unreported++;
    end
  endfunction

  task automatic finish_bench();
    if (errors == 0 && stream_unreported == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches and %0d more stream words in test %s", errors, stream_unreported,
               test_name);
      $error("bench found %0d mismatches", errors + stream_unreported);
    end
    $finish;
  endtask

  // RANDOM NUMBERS
  // Each process draws from its own xorshift stream, so a run repeats
  // exactly in either simulator whatever the order of processes.
  bit [63:0] rng_core = 64'h1;
  bit [63:0] rng_link = 64'h2;
  bit [63:0] rng_test = 64'h3;

  function automatic int unsigned draw(inout bit [63:0] state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[63:32];
  endfunction

  function automatic int draw_below(inout bit [63:0] state, input int limit);
    return int'(draw(state) % limit);
  endfunction

  // CLOCKS
  int unsigned core_cycle = 0;
  int unsigned core_edges = 0;          // rising clk_core edges
  int unsigned link_edges = 0;          // rising clk_link edges
  real         link_rise_due  = -1.0;   // the coming or current rising clk_link edge
  real         link_rise_time = -1.0;   // the last rising clk_link edge

  task automatic run_core_clock();
    forever begin
      #(core_period / 2.0) clk_core = 1;
      #(core_period / 2.0) clk_core = 0;
    end
  endtask

  // The link clock starts at a phase and drifts within +-400 ppm around
  // 12.5 ns, both drawn from the seed, so crossings meet every alignment.
  task automatic run_link_clock();
    int high_ps, low_ps, drift_ps, step;
    bit [63:0] state = 64'h9E3779B97F4A7C15 ^ 64'(seed);
    // The first draws of nearby seeds differ only in their low bits
    repeat (8) void'(draw(state));
    #(real'(draw_below(state, 12500)) / 1000.0);
    drift_ps = draw_below(state, 7) - 3;
    forever begin
      if (draw_below(state, 512) == 0) begin
        step = draw_below(state, 3) - 1;
        if (drift_ps + step >= -5 && drift_ps + step <= 5) drift_ps += step;
      end
      high_ps = 6250 + drift_ps / 2;
      low_ps  = 12500 + drift_ps - high_ps;
      link_period = real'(high_ps + low_ps) / 1000.0;
      link_rise_due = $realtime + real'(low_ps) / 1000.0;
      #(real'(low_ps) / 1000.0);
      link_rise_time = $realtime;
      clk_link = 1;
      #(real'(high_ps) / 1000.0) clk_link = 0;
    end
  endtask

  task automatic run_core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic run_link_cycles(int count);
    repeat (count) @(negedge clk_link);
  endtask

  // LANE MODELS AND TOP REGISTERS
  // Base revision 4, metal revision 0
  localparam bit [31:0] ID_RELEASE = 32'h534B4C40;

  lane_model models [4];

  bit        control_enable = 1;
  bit [3:0]  lane_mask      = 0;
  bit [31:0] status_sticky  = 32'h8;
  bit [11:0] drain_first    = 0;
  bit        drain_first_known = 1;
  bit [31:0] link_status    = 0;
  bit        link_status_maybe = 0;
  int        rejects_model  = 0;

  // RESET TRACKING
  int unsigned core_release_cycle  = 0;
  int unsigned core_release_edge   = 0;
  int unsigned core_release_link_edge = 0;
  int unsigned fb_rise_edge        = 0;
  real         fb_rise_time        = 0;
  bit          core_release_known  = 0;
  real         core_assert_time    = 0;
  real         core_release_time   = 0;
  real         link_release_time   = 0;
  int          core_reset_epoch    = 0;
  int          link_reset_epoch    = 0;
  bit          core_quiet          = 1;
  bit          fb_rise_pending     = 1;
  bit          fb_seen_high        = 0;
  bit          port_closed         = 1;
  int unsigned port_open_link_edge = 0;
  bit          drain_cut_seen      = 0;

  // DRAIN AND RESPONSE TRACKING
  bit          drain_active          = 0;
  bit          clear_active          = 0;
  int unsigned drain_command_cycle   = 0;
  real         drain_command_time    = 0;
  int          drain_next_first      = 0;
  int          drain_frames_expected = 0;
  int          drain_frames_got      = 0;
  int          drain_last_bin        = -1;
  int          link_last_bin         = -1;
  bit          drain_resend_allowed  = 0;
  int          drain_seq_next        = 0;
  int          frames_total          = 0;
  int          frames_repeated       = 0;
  real         drain_done_time       = 0;
  bit [479:0]  frame_store [int];
  int          response_seq_next     = 0;
  int          responses_total       = 0;

  // Reads carried out by the packet model wait here for their response
  int          tickets_issued = 0;
  int          ticket_order [$];
  bit [15:0]   ticket_header   [int];
  bit          ticket_known    [int];
  bit [31:0]   ticket_expected [int];
  bit          ticket_done     [int];
  bit          ticket_lost     [int];
  bit          ticket_droppable[int];
  bit [31:0]   ticket_value    [int];

  function automatic void tickets_may_drop();
    foreach (ticket_order[i]) ticket_droppable[ticket_order[i]] = 1;
  endfunction

  // PACKET MODEL STATE
  typedef enum int {DEC_HUNT, DEC_HEADER, DEC_DATA_HIGH, DEC_DATA_LOW, DEC_CRC} decoder_t;
  decoder_t  dec_state  = DEC_HUNT;
  bit [15:0] dec_crc    = 16'hFFFF;
  bit [15:0] dec_header = 0;
  bit [31:0] dec_data   = 0;
  int        packets_carried = 0;
  int        last_ticket = -1;

  // RECEIVER STATE
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_STALLS} ready_t;
  ready_t    ready_mode      = READY_ALWAYS;
  int        ready_percent   = 70;
  int        stall_left      = 0;
  int        stall_chance    = 3000;
  int        stall_longest   = 1500;
  bit        ready_hold      = 0;
  bit        rx_pending      = 0;
  bit [31:0] rx_pending_word = 0;
  bit        rx_pending_entering = 0;
  bit [31:0] rx_words [$];
  int unsigned rx_start_cycle = 0;
  int        stall_cycles    = 0;
  bit        offer_waiting   = 0;
  bit [31:0] offer_word      = 0;
  int        offer_link_epoch = 0;
  int        offer_core_epoch = 0;

  // MONITOR STATE
  int unsigned latency_probe_cycle = 0;
  bit          latency_probe_armed = 0;
  bit          latency_probe_request = 0;
  bit [31:0]   latency_probe_word [4];
  int          latency_measured    = -1;
  int          vector_checked      = 0;
  int          vector_reference_mismatches = 0;

  typedef struct {
    int unsigned cycle;
    bit [3:0]    lanes;
  } offer_t;
  offer_t      offer_log [$];
  bit          offer_logging = 0;

  // STIMULUS
  typedef enum int {STIM_OUT, STIM_UNIFORM, STIM_FIXED, STIM_VECTOR, STIM_SWEEP} stim_t;
  stim_t     stim_mode      = STIM_OUT;
  int        out_bucket     = 512;
  int        uniform_low    = 0;
  int        uniform_span   = 61;
  int        uniform_ring   = 1024;
  int        fixed_rf       = 0;
  int        fixed_bucket   = 0;
  bit        fixed_codes    = 0;
  int        fixed_hg [4]   = '{default: 0};
  int        fixed_lg [4]   = '{default: 0};
  int        sweep_rf       = 0;
  int        sweep_end      = 0;

  localparam int VECTOR_MAX = 65536;
  bit [95:0] vector_mem [VECTOR_MAX];
  int        vector_count   = 0;
  int        vector_index   = 0;

  // HISTORY OF DRIVEN SAMPLES
  localparam int HISTORY = 32;
  localparam int LATENCY = 10;
  localparam int HOLD_NONE = 0, HOLD_CHARGE = 1, HOLD_ALL = 2;

  bit [31:0] hist_word     [HISTORY][4];
  bit        hist_window   [HISTORY][4];
  int        hist_bin      [HISTORY][4];
  int        hist_hold     [HISTORY][4];
  bit [31:0] hist_file     [HISTORY][4];
  bit        hist_has_file [HISTORY];
  int        hist_rf       [HISTORY];
  int        hist_bucket   [HISTORY];
  int        hold_kind     [4] = '{default: 0};

  // Distribution of codes: mostly uniform, with the ends, the crossfade
  // band and low-gain codes that follow the high-gain one.
  function automatic void random_codes(output int hg, output int lg);
    int pick = draw_below(rng_core, 16);
    hg = draw_below(rng_core, 4096);
    lg = draw_below(rng_core, 4096);
    case (pick)
      0: hg = 0;
      1: hg = 4095;
      2: hg = 3840 - 300 + draw_below(rng_core, 400);
      3: lg = 4095;
      4: lg = 0;
      5, 6, 7: lg = clamp(hg / 8 + draw_below(rng_core, 9) - 4, 0, 4095);
      8: begin hg = 0; lg = 0; end
      default: ;
    endcase
  endfunction

  function automatic void drive_inputs();
    int slot = int'(core_cycle % HISTORY);
    int rf, bucket, hg [4], lg [4];
    bit window;
    int bin;
    hist_has_file[slot] = 0;
    for (int lane = 0; lane < 4; lane++) random_codes(hg[lane], lg[lane]);
    rf = draw_below(rng_core, 4096);
    bucket = out_bucket;
    case (stim_mode)
      STIM_UNIFORM: bucket = (uniform_low + draw_below(rng_core, uniform_span)) % uniform_ring;
      STIM_FIXED: begin
        rf = fixed_rf;
        bucket = fixed_bucket;
        if (fixed_codes)
          for (int lane = 0; lane < 4; lane++) begin
            hg[lane] = fixed_hg[lane];
            lg[lane] = fixed_lg[lane];
          end
      end
      STIM_SWEEP: begin
        rf = sweep_rf;
        bucket = fixed_bucket;
        for (int lane = 0; lane < 4; lane++) begin
          hg[lane] = fixed_hg[lane];
          lg[lane] = fixed_lg[lane];
        end
        if (++sweep_rf == sweep_end) stim_mode = STIM_OUT;
      end
      STIM_VECTOR: begin
        if (vector_index < vector_count) begin
          rf = int'(vector_mem[vector_index][67:56]);
          bucket = int'(vector_mem[vector_index][55:44]);
          for (int lane = 0; lane < 4; lane++) begin
            hg[lane] = int'(vector_mem[vector_index + lane][91:80]);
            lg[lane] = int'(vector_mem[vector_index + lane][79:68]);
            hist_file[slot][lane] = vector_mem[vector_index + lane][31:0];
          end
          hist_has_file[slot] = 1;
          vector_index += 4;
        end
      end
      default: ;
    endcase
    phase_rf     <= 12'(rf);
    phase_bucket <= 10'(bucket);
    hist_rf[slot]     = rf;
    hist_bucket[slot] = bucket;
    for (int lane = 0; lane < 4; lane++) begin
      adc_hg[lane] <= 12'(hg[lane]);
      adc_lg[lane] <= 12'(lg[lane]);
      hist_word[slot][lane]   = models[lane].word(hg[lane], lg[lane], rf, bucket, window, bin);
      hist_window[slot][lane] = window;
      hist_bin[slot][lane]    = bin;
      hist_hold[slot][lane]   = hold_kind[lane];
    end
    if (latency_probe_request) begin
      latency_probe_request = 0;
      latency_probe_armed   = 1;
      latency_probe_cycle   = core_cycle;
      for (int lane = 0; lane < 4; lane++) latency_probe_word[lane] = hist_word[slot][lane];
    end
  endfunction

  // Marks samples already in the pipeline, which may combine old and new
  // register values.
  function automatic void hold_begin(int lane, int kind);
    if (kind > hold_kind[lane]) hold_kind[lane] = kind;
    for (int back = 0; back <= LATENCY + 2; back++) begin
      int slot = int'((core_cycle - back) % HISTORY);
      if (kind > hist_hold[slot][lane]) hist_hold[slot][lane] = kind;
    end
  endfunction

  // ARMING
  // Bit 30 of the tagged word shows the window alone, so whether an
  // in-window sample was offered follows from the armed state. Across a
  // change of that state the samples wait here until the lanes' counters
  // tell where the change fell.
  typedef enum int {ARM_OFF, ARM_ON, ARM_RISING, ARM_FALLING} arm_t;
  arm_t        arm_state [4]    = '{default: ARM_RISING};
  bit          arm_after_reset  = 1;
  bit          arm_in_clear     = 1;    // no lane armed since the last core reset
  int unsigned arm_settle_cycle = 0;
  bit          arm_settle_set   = 0;
  int unsigned arm_first_cycle  = 0;
  int          pending_bin    [4][$];
  int          pending_charge [4][$];
  int          pending_cycle  [4][$];

  function automatic void arm_change(int lane, bit enable);
    if (arm_state[lane] == ARM_RISING || arm_state[lane] == ARM_FALLING)
      fail($sformatf("bench: lane %0d's armed state changed again before the last change was resolved", lane));
    arm_state[lane] = enable ? ARM_RISING : ARM_FALLING;
    arm_after_reset = 0;
    arm_settle_set = 0;
  endfunction

  function automatic void arm_settle_after(int cycles);
    arm_settle_cycle = core_cycle + cycles;
    arm_settle_set = 1;
  endfunction

  function automatic void arm_clear_pending();
    for (int lane = 0; lane < 4; lane++) begin
      pending_bin[lane].delete();
      pending_charge[lane].delete();
      pending_cycle[lane].delete();
    end
  endfunction

  // SCOREBOARD
  // Each bin keeps its offered updates in order. A drain returns a prefix
  // of them, bounded by what was surely issued before the command and what
  // could have been issued before the frame arrived.
  typedef enum int {SB_EXACT, SB_COUNTED, SB_RECORD} sb_mode_t;
  sb_mode_t sb_mode = SB_EXACT;
  int       sb_cycle  [4096][$];
  int       sb_charge [4096][$];
  int       sb_lane   [4096][$];
  longint   sb_popped_total  = 0;
  longint   sb_cleared_total = 0;
  longint   drained_total    = 0;
  int       offered_count [4] = '{default: 0};
  int       unarmed_count [4] = '{default: 0};
  int       masked_words  [4] = '{default: 0};
  bit [31:0] drained_sum   [4096];
  int        drained_count [4096];
  bit        drained_seen  [4096];

  function automatic void score_update(int lane, int bin, int charge);
    sb_cycle[bin].push_back(int'(core_cycle) - LATENCY - 1);
    sb_charge[bin].push_back(charge);
    sb_lane[bin].push_back(lane);
  endfunction

  function automatic void score_insert(int lane, int bin, int charge, int cycle);
    int position = sb_cycle[bin].size();
    while (position > 0 && sb_cycle[bin][position - 1] > cycle) position--;
    sb_cycle[bin].insert(position, cycle);
    sb_charge[bin].insert(position, charge);
    sb_lane[bin].insert(position, lane);
  endfunction

  function automatic void score_clear_all();
    for (int bin = 0; bin < 4096; bin++) begin
      sb_cleared_total += sb_cycle[bin].size();
      sb_cycle[bin].delete();
      sb_charge[bin].delete();
      sb_lane[bin].delete();
    end
  endfunction

  function automatic longint saturate_sum(longint value);
    return value > 64'hFFFFFFFF ? 64'hFFFFFFFF : value;
  endfunction

  function automatic void score_pop(int bin, int count);
    for (int i = 0; i < count; i++) begin
      void'(sb_cycle[bin].pop_front());
      void'(sb_charge[bin].pop_front());
      void'(sb_lane[bin].pop_front());
    end
    sb_popped_total += count;
  endfunction

  function automatic void score_drained_bin(int bin, bit [31:0] sum, bit [15:0] count,
                                            int unsigned command_cycle, int unsigned arrival_cycle);
    int     size = sb_cycle[bin].size();
    int     lower = 0, upper = 0, taken, group_start, group_end;
    longint prefix = 0;
    bit     matched = 0;
    drained_sum[bin]   = sum;
    drained_count[bin] = int'(count);
    drained_seen[bin]  = 1;
    drained_total     += count;
    if (sb_mode == SB_RECORD) return;
    for (int i = 0; i < size; i++) begin
      if (sb_cycle[bin][i] < int'(command_cycle) - 40) lower = i + 1;
      if (sb_cycle[bin][i] < int'(arrival_cycle)) upper = i + 1;
    end
    taken = int'(count);
    if (count == 16'hFFFF) begin
      if (lower != upper || upper < 65535) begin
        fail($sformatf("bin %0d count saturated with %0d to %0d updates pending", bin, lower, upper));
        return;
      end
      taken = upper;
    end
    if (sb_mode == SB_COUNTED) begin
      if (taken > upper) begin
        fail($sformatf("bin %0d drained count %0d over the %0d updates offered", bin, taken, upper));
        return;
      end
      for (int i = 0; i < taken; i++) prefix += sb_charge[bin][i];
      for (int i = 1; i < taken; i++)
        if (sb_charge[bin][i] != sb_charge[bin][0]) begin
          fail($sformatf("bench: bin %0d mixes charges in counted mode", bin));
          break;
        end
      if (64'(sum) != saturate_sum(prefix))
        fail($sformatf("bin %0d drained sum %0d, expected %0d for count %0d", bin, sum, saturate_sum(prefix), taken));
      score_pop(bin, taken);
      return;
    end
    if (taken < lower || taken > upper) begin
      fail($sformatf("bin %0d drained count %0d outside %0d..%0d (sum %0d)", bin, taken, lower, upper, sum));
      return;
    end
    if (taken == 0) begin
      if (sum != 0) fail($sformatf("bin %0d drained sum %0d with count 0", bin, sum));
      return;
    end
    // Updates of one cycle to one bin reach the bank in the allocator's
    // rotating order, so a split inside such a group may take any of them.
    group_start = taken - 1;
    while (group_start > 0 && sb_cycle[bin][group_start - 1] == sb_cycle[bin][taken - 1]) group_start--;
    group_end = taken;
    while (group_end < size && sb_cycle[bin][group_end] == sb_cycle[bin][taken - 1]) group_end++;
    for (int i = 0; i < group_start; i++) prefix += sb_charge[bin][i];
    if (group_end == taken) begin
      for (int i = group_start; i < taken; i++) prefix += sb_charge[bin][i];
      matched = 64'(sum) == saturate_sum(prefix);
    end else begin
      for (int mask = 0; mask < (1 << (group_end - group_start)) && !matched; mask++)
        if ($countones(mask) == taken - group_start) begin
          longint total = prefix;
          for (int i = 0; i < group_end - group_start; i++)
            if (mask[i]) total += sb_charge[bin][group_start + i];
          if (64'(sum) == saturate_sum(total)) begin
            matched = 1;
            // Move the chosen updates to the end of the prefix
            for (int i = group_end - group_start - 1; i >= 0; i--)
              if (!mask[i]) begin
                sb_cycle[bin].insert(group_end, sb_cycle[bin][group_start + i]);
                sb_charge[bin].insert(group_end, sb_charge[bin][group_start + i]);
                sb_lane[bin].insert(group_end, sb_lane[bin][group_start + i]);
                sb_cycle[bin].delete(group_start + i);
                sb_charge[bin].delete(group_start + i);
                sb_lane[bin].delete(group_start + i);
              end
          end
        end
    end
    if (!matched)
      fail($sformatf("bin %0d drained sum %0d does not match its first %0d updates (%0d)",
                     bin, sum, taken, saturate_sum(prefix)));
    score_pop(bin, taken);
  endfunction

  // A CONTROL write in the clear after a core reset only decides whether
  // the lane arms when the clear ends. Until then every in-window sample is
  // unarmed, so a lane that the write holds back has its samples counted.
  function automatic void clear_arm(int lane, bit arms);
    if (core_cycle > core_release_cycle + 400)
      fail($sformatf("bench: CONTROL written %0d cycles after the core reset, before the bench saw the histogram armed",
                     core_cycle - core_release_cycle));
    if (arms) begin
      arm_state[lane] = ARM_RISING;
      return;
    end
    unarmed_count[lane] += pending_cycle[lane].size();
    pending_bin[lane].delete();
    pending_charge[lane].delete();
    pending_cycle[lane].delete();
    arm_state[lane] = ARM_OFF;
  endfunction

  // MASK MARK
  // Bit 31 of a masked lane's word is set. A CONTROL write's command enters
  // the command FIFO at the link edge after the one that took its last
  // word. Counted in clk_core edges after that push, the core registers
  // hold the command at the third, CONTROL takes it at the fourth and
  // lane_mask at the fifth, so the word loaded at the sixth is the first
  // under the new mask. lane_hist_armed takes the write at that same edge,
  // and the lane's own armed register decides from the sample three cycles
  // later. A command that waits behind a read in the core registers comes
  // later, so CONTROL is written with no read outstanding.
  localparam int MARK_EDGE = 6;
  localparam int MARK_LEAD = 3;

  // A clk_core edge at the very time of the push samples the pointer from
  // before it. The bench then also accepts the word one cycle earlier.
  typedef struct {
    real         taken;                 // link edge that took the last word
    real         pushed;                // link edge of the push, 0 before it
    int unsigned pushed_edge;
    bit          tie;                   // a clk_core edge fell at the push
    int          edges;                 // clk_core edges after the push
    int unsigned first;                 // check cycle of the first word under the mask
    int unsigned first_edge;
    real         first_time;
    int unsigned either;                // check cycle one earlier
    bit [3:0]    mask;
    bit          arming;                // the write arms or holds back a lane
  } mark_write_t;

  mark_write_t mark_writes [$];
  bit [3:0]    mark_mask         = 0;   // mask of the word now checked
  bit [3:0]    mark_changed      = 0;   // lanes whose mark changes at this word
  bit [3:0]    mark_either       = 0;   // lanes whose word may show either mask
  real         core_edge_time    = -1.0;
  int          arm_edge_sample   = -1;  // first sample that the last write arms or holds back
  bit          arm_edge_tie      = 0;
  int unsigned mark_last_edge    = 0;   // clk_core edge of the last mark change
  int unsigned mark_last_push    = 0;   // clk_link edge of its push
  real         mark_last_time    = 0;
  int          control_writes    = 0;
  int          mark_changes      = 0;
  int          mark_combined     = 0;   // writes that change ENABLE and the mask
  int          arm_edge_checks   = 0;
  int          marked_seen   [4] = '{default: 0};
  int          edge_seen     [4] = '{default: 0};
  bit          last_decisive [4] = '{default: 0};

  function automatic void mark_write(bit [3:0] mask, bit arming);
    mark_write_t write;
    write.taken = $realtime;
    write.pushed = 0.0;
    write.pushed_edge = 0;
    write.tie = 0;
    write.edges = 0;
    write.first = 0;
    write.first_edge = 0;
    write.first_time = 0.0;
    write.either = 0;
    write.mask = mask;
    write.arming = arming;
    mark_writes.push_back(write);
  endfunction

  function automatic void mark_reset();
    mark_writes.delete();
    mark_mask = 0;
    mark_changed = 0;
    mark_either = 0;
    arm_edge_sample = -1;
    last_decisive = '{default: 0};
  endfunction

  always @(posedge clk_link) begin
    link_edges++;
    foreach (mark_writes[i])
      if (mark_writes[i].pushed == 0.0 && $realtime > mark_writes[i].taken) begin
        mark_writes[i].pushed = $realtime;
        mark_writes[i].pushed_edge = link_edges;
        mark_writes[i].tie = core_edge_time == $realtime;
      end
  end

  always @(posedge clk_core) begin
    core_edges++;
    core_edge_time = $realtime;
    foreach (mark_writes[i]) begin
      if (mark_writes[i].pushed == 0.0) continue;
      if ($realtime == mark_writes[i].pushed) begin
        mark_writes[i].tie = 1;
        continue;
      end
      mark_writes[i].edges++;
      if (mark_writes[i].edges == MARK_EDGE - 1) mark_writes[i].either = core_cycle;
      if (mark_writes[i].edges == MARK_EDGE) begin
        mark_writes[i].first = core_cycle;
        mark_writes[i].first_edge = core_edges;
        mark_writes[i].first_time = $realtime;
      end
    end
  end

  // Brings the mask up to the word checked in this cycle
  function automatic void mark_update();
    mark_changed = 0;
    mark_either = 0;
    while (mark_writes.size() > 0 && mark_writes[0].edges >= MARK_EDGE && core_cycle >= mark_writes[0].first) begin
      mark_write_t write = mark_writes.pop_front();
      if (write.mask != mark_mask) begin
        mark_changes++;
        mark_last_edge = write.first_edge;
        mark_last_push = write.pushed_edge;
        mark_last_time = write.first_time;
        mark_changed |= write.mask ^ mark_mask;
      end
      mark_mask = write.mask;
      if (write.arming) begin
        arm_edge_sample = int'(write.first) - LATENCY - 1 + MARK_LEAD;
        arm_edge_tie = write.tie;
      end
    end
    if (mark_writes.size() > 0 && mark_writes[0].tie && mark_writes[0].edges >= MARK_EDGE - 1
        && core_cycle == mark_writes[0].either)
      mark_either = mark_mask ^ mark_writes[0].mask;
  endfunction

  // PLACEMENT BY SAMPLING TIME
  // Where a lane's sample belongs by its own sampling time, independent of
  // the lane model's offsets: bucket tag and bin at the reset window and
  // ring.
  function automatic void timed_place(int lane, int rf, int bucket, output int tag, output int bin);
    int t = rf + lane_spacing(lane);
    tag = (bucket + (t >> 12)) % 1024;
    bin = ((tag & 63) << 6) | ((t >> 6) & 63);
  endfunction

  bit tag_watch     = 0;
  int tag_words [4] = '{default: 0};
  int tag_wrong [4] = '{default: 0};

  function automatic void tag_check(int lane, bit [31:0] observed, int rf, int bucket);
    int tag, bin;
    timed_place(lane, rf, bucket, tag, bin);
    tag_words[lane]++;
    if (int'(observed[29:20]) == tag) return;
    if (tag_wrong[lane] < 2)
      fail($sformatf("fb_word%0d tags bucket %0d for phase_rf %0d in bucket %0d, where lane %0d's sampling time, %0.3f ns after lane 0's, gives bucket %0d",
                     lane, observed[29:20], rf, bucket, lane, real'(lane) * SAMPLE_NS, tag));
    tag_wrong[lane]++;
  endfunction

  // CORE SIDE MONITOR
  function automatic void check_outputs();
    int  slot = int'((core_cycle - LATENCY - 1) % HISTORY);
    bit [3:0] offered_lanes = 0;

    mark_update();
    if (fb_valid !== 1'b1) begin
      if (fb_valid !== 1'b0) fail("fb_valid is unknown");
      for (int lane = 0; lane < 4; lane++)
        if (fb_word[lane] !== 32'h0) fail($sformatf("fb_word%0d = %h while fb_valid is low", lane, fb_word[lane]));
      if (fb_seen_high && !core_quiet && rst_core_n && !fb_rise_pending)
        fail("fb_valid fell without a core reset");
      if (fb_rise_pending && core_release_known && !core_quiet && core_cycle > core_release_cycle + LATENCY + 6)
        begin
          fail($sformatf("fb_valid still low %0d cycles after the core reset release", core_cycle - core_release_cycle));
          fb_rise_pending = 0;
        end
      return;
    end

    if (core_quiet) begin
      fail("fb_valid high while the core is in reset");
      return;
    end
    if (fb_rise_pending) begin
      if (core_release_known && core_cycle < core_release_cycle + LATENCY)
        fail($sformatf("fb_valid rose %0d cycles after the core reset release", core_cycle - core_release_cycle));
      fb_rise_pending = 0;
      fb_rise_edge = core_edges;
      fb_rise_time = core_edge_time;
    end
    fb_seen_high = 1;

    if (latency_probe_armed && core_cycle > latency_probe_cycle && core_cycle <= latency_probe_cycle + 24) begin
      bit same = 1;
      for (int lane = 0; lane < 4; lane++)
        if ((fb_word[lane] & 32'hBFFFFFFF) != (latency_probe_word[lane] & 32'hBFFFFFFF)) same = 0;
      if (same) begin
        latency_measured = int'(core_cycle - latency_probe_cycle) - 1;
        latency_probe_armed = 0;
      end
    end

    if (arm_settle_set && core_cycle >= arm_settle_cycle) arm_settle_set = 0;

    for (int lane = 0; lane < 4; lane++) begin
      bit [31:0] observed = fb_word[lane];
      bit [31:0] reference = hist_word[slot][lane];
      bit [31:0] expected = reference | {mark_mask[lane], 31'b0};
      int        hold = hist_hold[slot][lane];
      bit        window = hist_window[slot][lane];
      int        charge = hold == HOLD_NONE ? int'(expected[19:0]) : int'(observed[19:0]);
      int        cycle = int'(core_cycle) - LATENCY - 1;
      if ($isunknown(observed)) begin
        stream_fail(lane, $sformatf("fb_word%0d has unknown bits: %h", lane, observed));
        continue;
      end
      if (mark_either[lane] && !reference[31]) expected[31] = observed[31];
      if (hold == HOLD_NONE && (observed ^ expected) == 32'h80000000)
        stream_fail(lane, $sformatf("fb_word%0d = %h, expected %h with lane %0d %s (sample of cycle %0d)", lane,
                                    observed, expected, lane, mark_mask[lane] ? "masked" : "not masked", cycle));
      else if (hold == HOLD_NONE && observed != expected)
        stream_fail(lane, $sformatf("fb_word%0d = %h, expected %h (sample of cycle %0d)", lane, observed, expected,
                                    cycle));
      if (hold == HOLD_CHARGE && observed[30:20] != expected[30:20])
        stream_fail(lane, $sformatf("fb_word%0d window and bucket %h, expected %h", lane, observed[30:20],
                                    expected[30:20]));
      if (hold == HOLD_ALL && observed[30])
        fail($sformatf("bench: fb_word%0d in a window while its position registers change", lane));
      if (tag_watch && hold == HOLD_NONE) tag_check(lane, observed, hist_rf[slot], hist_bucket[slot]);
      // Under a hold the saturated flag is not known, so only the mark is checked
      if (hold != HOLD_NONE && mark_mask[lane] && !mark_either[lane] && !observed[31])
        stream_fail(lane, $sformatf("fb_word%0d = %h with bit 31 clear while lane %0d is masked", lane, observed, lane));

      // Words whose bit 31 shows the mask alone
      if (hold == HOLD_NONE && !reference[31]) begin
        if (mark_mask[lane]) marked_seen[lane]++;
        if (mark_changed[lane] && last_decisive[lane]) edge_seen[lane]++;
        last_decisive[lane] = 1;
      end else begin
        last_decisive[lane] = 0;
      end
      if (hist_has_file[slot]) begin
        vector_checked++;
        if (observed != hist_file[slot][lane])
          stream_fail(lane, $sformatf("fb_word%0d = %h, vector expects %h (vector cycle %0d)", lane, observed,
                                      hist_file[slot][lane], vector_checked / 4));
        if (reference != hist_file[slot][lane]) begin
          vector_reference_mismatches++;
          if (vector_reference_mismatches <= 10)
            fail($sformatf("bench reference %h disagrees with vector %h, lane %0d", reference, hist_file[slot][lane], lane));
        end
      end
      if (hold == HOLD_ALL || !window) continue;
      case (arm_state[lane])
        ARM_ON: begin
          offered_count[lane]++;
          offered_lanes[lane] = 1;
          score_update(lane, hist_bin[slot][lane], charge);
        end
        ARM_OFF: begin
          unarmed_count[lane]++;
          if (lane_mask[lane] && hold == HOLD_NONE) masked_words[lane]++;
        end
        default: begin
          pending_bin[lane].push_back(hist_bin[slot][lane]);
          pending_charge[lane].push_back(charge);
          pending_cycle[lane].push_back(cycle);
        end
      endcase
    end
    if (offer_logging && offered_lanes != 0) offer_log.push_back('{core_cycle, offered_lanes});
  endfunction

  always @(negedge clk_core) begin
    check_outputs();
    drive_inputs();
    core_cycle++;
  end

  // CORE RESET AND LINK RESET
  function automatic void core_reset_acts();
    score_clear_all();
    sb_popped_total = 0;
    sb_cleared_total = 0;
    drained_total = 0;
    for (int lane = 0; lane < 4; lane++) begin
      offered_count[lane] = 0;
      unarmed_count[lane] = 0;
      models[lane].reset();
    end
    control_enable = 1;
    lane_mask      = 0;
    status_sticky  = 32'h8;
    drain_first    = 0;
    drain_first_known = 1;
    // A frame cut on the link must be reported. With a drain running but no
    // word of a frame taken yet, the framer may already have begun one.
    if (drain_active && rx_words.size() > 0 && rx_words[0][15:12] == 4'd1) begin
      link_status[0] = 1;
      drain_cut_seen = 1;
    end else if (drain_active && !link_status[0]) begin
      link_status_maybe = 1;
    end
    rx_abort();
    drain_active   = 0;
    clear_active   = 0;
    drain_last_bin = -1;
    drain_seq_next = 0;
    frame_store.delete();
    decoder_reset();
    tickets_may_drop();
    response_seq_next = 0;
    arm_state = '{default: ARM_RISING};
    arm_after_reset = 1;
    arm_in_clear = 1;
    arm_settle_set = 0;
    arm_clear_pending();
    for (int lane = 0; lane < 4; lane++) hold_kind[lane] = HOLD_NONE;
    mark_reset();
  endfunction

  // The core enters reset once the link side has closed the port, at most
  // three link cycles after the input falls, and needs two core cycles more.
  task automatic core_reset_assert();
    int epoch;
    rst_core_n = 0;
    core_assert_time = $realtime;
    core_reset_epoch++;
    epoch = core_reset_epoch;
    core_release_known = 0;
    fork
      begin
        #(3.0 * link_period + 2.0 * core_period + 0.5);
        if (core_reset_epoch == epoch && !rst_core_n) begin
          core_quiet = 1;
          core_reset_acts();
        end
      end
    join_none
  endtask

  task automatic core_reset_release();
    rst_core_n = 1;
    core_release_time = $realtime;
    core_release_cycle = core_cycle;
    core_release_edge = core_edges;
    core_release_link_edge = link_edges;
    core_release_known = 1;
    core_quiet = 0;
    fb_rise_pending = 1;
    fb_seen_high = 0;
  endtask

  // A fall at the very time of a rising clk_link edge may enter reset at
  // the second or the third edge, so the bench moves it off the edge.
  task automatic link_reset_assert();
    if ($realtime - link_rise_due < 0.0005 && link_rise_due - $realtime < 0.0005) #0.05;
    rst_link_n = 0;
  endtask

  task automatic link_reset_release();
    rst_link_n = 1;
    link_release_time = $realtime;
  endtask

  // Both resets fall just after time zero and are released in a random
  // order. A reset pin that starts low makes no falling edge, and a
  // four-state run then leaves the asynchronously reset registers unknown
  // until their first clock edge.
  task automatic power_on_reset(real length_ns);
    #0.5;
    rst_core_n = 0;
    rst_link_n = 0;
    core_assert_time = 0;
    core_reset_epoch++;
    core_quiet = 1;
    arm_state = '{default: ARM_RISING};
    arm_after_reset = 1;
    #(length_ns);
    if (draw_below(rng_test, 2) == 0) begin
      link_reset_release();
      #(real'(draw_below(rng_test, 40)));
      core_reset_release();
    end else begin
      core_reset_release();
      #(real'(draw_below(rng_test, 40)));
      link_reset_release();
    end
  endtask

  task automatic pulse_reset(bit core, bit link, real length_ns);
    if (core) core_reset_assert();
    if (link) link_reset_assert();
    #(length_ns);
    if (core) core_reset_release();
    if (link) link_reset_release();
  endtask

  // LINK DOMAIN RESET
  // rst_link_n reaches the link domain as data through two clk_link flops,
  // so the link domain enters reset at the second rising edge after the
  // fall, and in scan mode at once. Transfers at the edges before it are
  // ordinary. At that edge the ports close, no word is taken, and the
  // decoder, framer and link registers reset. After power-up the flops are
  // unknown until the second edge.
  logic link_sync_first = 1'bx;
  logic link_sync_last  = 1'bx;

  // Known from the falling edge before it
  function automatic bit link_enters_next();
    return link_sync_first === 1'b0 && link_sync_last !== 1'b0;
  endfunction

  function automatic bit link_down();
    return link_sync_last === 1'b0 || (scan_mode && !rst_link_n);
  endfunction

  // A word offered at a falling edge is taken at the next rising edge,
  // unless the link domain enters reset there (entering, found at the
  // falling edge) or scan mode has let the reset in at once
  function automatic bit link_takes(bit entering);
    return !entering && !(scan_mode && !rst_link_n);
  endfunction

  function automatic void link_domain_resets();
    link_reset_epoch++;
    rx_abort();
    decoder_reset();
    rejects_model = 0;
    link_status   = 0;
    link_status_maybe = 0;
    link_last_bin = -1;
    tickets_may_drop();
    response_seq_next = 0;
    if (drain_active) drain_resend_allowed = 1;
  endfunction

  always @(posedge clk_link) begin
    if (link_enters_next()) link_domain_resets();
    link_sync_last  = link_sync_first;
    link_sync_first = rst_link_n;
  end

  // Outside scan mode no reset reaches a port register without a clk_link
  // edge, so both ports change only at rising edges.
  always @(link_cfg_ready or link_ro_valid)
    if (!scan_mode && $realtime > 0.0 && $realtime != link_rise_time)
      fail($sformatf("link_cfg_ready %b and link_ro_valid %b changed %s", link_cfg_ready, link_ro_valid,
                     link_rise_time < 0.0 ? "before the first rising clk_link edge"
                     : $sformatf("%0.3f ns after a rising clk_link edge", $realtime - link_rise_time)));

  // LINK SIDE MONITOR
  // Checks the port closing and reopening around resets.
  always @(negedge clk_link) begin
    real later_release;
    bit  closing;
    later_release = core_release_time > link_release_time ? core_release_time : link_release_time;
    closing = link_down() || (!rst_core_n && $realtime > core_assert_time + 3.0 * link_period + 0.5);
    if ($isunknown({link_cfg_ready, link_ro_valid}) && link_sync_last !== 1'bx)
      fail("link_cfg_ready or link_ro_valid is unknown");
    if (closing) begin
      if (link_cfg_ready !== 1'b0) fail("link_cfg_ready high while a domain is in reset");
      if (link_ro_valid !== 1'b0) fail("link_ro_valid high while a domain is in reset");
      port_closed = 1;
    end else if (port_closed && rst_core_n && rst_link_n) begin
      if (link_cfg_ready === 1'b1) begin
        if ($realtime - later_release > 8.0 * link_period + 0.5)
          fail($sformatf("link_cfg_ready rose %0.1f ns after the later release", $realtime - later_release));
        port_closed = 0;
        port_open_link_edge = link_edges;
      end else begin
        if (link_ro_valid === 1'b1) fail("link_ro_valid rose before link_cfg_ready reopened");
        if ($realtime - later_release > 8.0 * link_period + 0.5
            && $realtime - later_release < 9.0 * link_period)
          fail("link_cfg_ready not reopened 8 link cycles after the later release");
      end
    end
  end

  // CONFIGURATION PACKETS
  // The bench's own decoder follows every word taken, so it knows which
  // packets are carried out and what REJECTS must count.
  function automatic void decoder_reset();
    dec_state = DEC_HUNT;
  endfunction

  function automatic void decoder_feed(bit [15:0] word);
    case (dec_state)
      DEC_HUNT:
        if (word == PACKET_SYNC) begin
          dec_state = DEC_HEADER;
          dec_crc = crc16_word(16'hFFFF, word);
        end
      DEC_HEADER:
        if (word == PACKET_SYNC) begin
          dec_crc = crc16_word(16'hFFFF, word);
        end else if (word[15:14] == 2'b01 || word[15:14] == 2'b10) begin
          dec_header = word;
          dec_crc = crc16_word(dec_crc, word);
          dec_state = word[15:14] == 2'b01 ? DEC_DATA_HIGH : DEC_CRC;
        end else begin
          rejects_model++;
          dec_state = DEC_HUNT;
        end
      DEC_DATA_HIGH: begin
        dec_data[31:16] = word;
        dec_crc = crc16_word(dec_crc, word);
        dec_state = DEC_DATA_LOW;
      end
      DEC_DATA_LOW: begin
        dec_data[15:0] = word;
        dec_crc = crc16_word(dec_crc, word);
        dec_state = DEC_CRC;
      end
      DEC_CRC: begin
        if (word == dec_crc) carry_out(dec_header, dec_data);
        else rejects_model++;
        dec_state = DEC_HUNT;
      end
      default: dec_state = DEC_HUNT;
    endcase
  endfunction

  function automatic bit top_known(int address, output bit [31:0] value);
    value = 0;
    case (address)
      TOP_ID:      value = ID_RELEASE;
      CONTROL:     value = {24'b0, lane_mask, 3'b0, control_enable};
      COMMAND:     value = 0;
      DRAIN_FIRST: begin
        value = 32'(drain_first);
        return drain_first_known;
      end
      STATUS, DRAIN_LAST, LINK_STATUS, REJECTS, LINK_LAST: return 0;
      default:     value = 0;
    endcase
    return 1;
  endfunction

  function automatic void top_write(int address, bit [31:0] data);
    case (address)
      // ENABLE and the mask reach the armed registers at the same edge, so
      // a write of both moves every lane it changes in one cycle, and a
      // lane whose armed state stays the same does not change at all.
      CONTROL: begin
        bit arming = 0;
        control_writes++;
        foreach (ticket_order[i])
          if (!ticket_droppable[ticket_order[i]])
            fail("bench: CONTROL written with a read outstanding, so the edge of its mark is not known");
        if (data[0] != control_enable && data[7:4] != lane_mask) mark_combined++;
        for (int lane = 0; lane < 4; lane++)
          if ((data[0] && !data[4 + lane]) != (control_enable && !lane_mask[lane])) begin
            if (arm_in_clear) begin
              clear_arm(lane, data[0] && !data[4 + lane]);
            end else begin
              arm_change(lane, data[0] && !data[4 + lane]);
              arming = 1;
            end
          end
        mark_write(data[7:4], arming);
        control_enable = data[0];
        lane_mask      = data[7:4];
      end
      COMMAND:
        if (data[1:0] != 0) begin
          if (drain_active || clear_active) status_sticky[5] = 1;
          else if (data[0]) begin
            drain_active          = 1;
            drain_command_cycle   = core_cycle;
            drain_command_time    = $realtime;
            drain_next_first      = int'(drain_first);
            drain_frames_expected = (4096 - int'(drain_first)) / 8;
            drain_frames_got      = 0;
            drain_resend_allowed  = 0;
            drain_last_bin        = -1;
          end else begin
            clear_active = 1;
          end
        end
      STATUS:      status_sticky &= ~(data & 32'h38);
      DRAIN_FIRST: drain_first = {data[11:3], 3'b000};
      LINK_STATUS: if (data[0]) begin
        link_status[0] = 0;
        link_status_maybe = 0;
      end
      default: ;
    endcase
  endfunction

  function automatic void carry_out(bit [15:0] header, bit [31:0] data);
    int target = int'(header[13:11]);
    int address = int'(header[10:0]);
    packets_carried++;
    if (header[15:14] == 2'b01) begin
      if (target < 4) models[target].write(address, data);
      else if (target == TARGET_ALL) for (int lane = 0; lane < 4; lane++) models[lane].write(address, data);
      else if (target == TARGET_TOP) top_write(address, data);
    end else begin
      int ticket = tickets_issued++;
      bit [31:0] value = 0;
      bit known = 1;
      if (target < 4 || target == TARGET_ALL) begin
        int lane = target == TARGET_ALL ? 0 : target;
        known = models[lane].known(address);
        value = models[lane].read(address);
      end else if (target == TARGET_TOP) begin
        known = top_known(address, value);
      end
      ticket_header[ticket]    = header;
      ticket_known[ticket]     = known;
      ticket_expected[ticket]  = value;
      ticket_done[ticket]      = 0;
      ticket_lost[ticket]      = 0;
      ticket_droppable[ticket] = 0;
      ticket_order.push_back(ticket);
      last_ticket = ticket;
    end
  endfunction

  // Presents one word from a falling link edge until a rising edge takes
  // it. The edge at which the link domain enters reset leaves the word
  // presented.
  task automatic send_word(bit [15:0] word);
    int waited = 0;
    bit entering;
    @(negedge clk_link);
    link_cfg_data  = word;
    link_cfg_valid = 1;
    forever begin
      if (link_cfg_ready === 1'b1) begin
        entering = link_enters_next();
        @(posedge clk_link);
        if (link_takes(entering)) begin
          decoder_feed(word);
          break;
        end
      end
      @(negedge clk_link);
      if (++waited > 40000) begin
        fail("link_cfg_ready stayed low for 40,000 link cycles");
        finish_bench();
      end
    end
  endtask

  task automatic send_idle();
    @(negedge clk_link);
    link_cfg_valid = 0;
  endtask

  function automatic void build_packet(int op, int target, int address, bit [31:0] data,
                                       output bit [15:0] words [$]);
    bit [15:0] crc;
    words.delete();
    words.push_back(PACKET_SYNC);
    words.push_back(packet_header(op, target, address));
    if (op == 1) begin
      words.push_back(data[31:16]);
      words.push_back(data[15:0]);
    end
    crc = 16'hFFFF;
    foreach (words[i]) crc = crc16_word(crc, words[i]);
    words.push_back(crc);
  endfunction

  task automatic send_words(bit [15:0] words [$]);
    foreach (words[i]) send_word(words[i]);
    send_idle();
  endtask

  task automatic send_packet(int op, int target, int address, bit [31:0] data);
    bit [15:0] words [$];
    build_packet(op, target, address, data, words);
    send_words(words);
  endtask

  // REGISTER ACCESS
  task automatic wait_ticket(int ticket, output bit [31:0] value, output bit got);
    real start = $realtime;
    got = 0;
    value = 0;
    while (!ticket_done[ticket] && !ticket_lost[ticket]) begin
      @(negedge clk_link);
      if ($realtime - start > 400000.0) begin
        fail($sformatf("no response to the read of header %h", ticket_header[ticket]));
        finish_bench();
      end
    end
    got = ticket_done[ticket];
    value = ticket_value[ticket];
  endtask

  task automatic serve_read(int target, int address, output bit [31:0] value);
    int carried = packets_carried;
    bit got;
    send_packet(2, target, address, 0);
    if (packets_carried != carried + 1) begin
      fail($sformatf("bench: read of %0d:%h not carried out by the packet model", target, address));
      value = 0;
      return;
    end
    wait_ticket(last_ticket, value, got);
    if (!got) fail($sformatf("read of %0d:%h lost without a reset", target, address));
  endtask

  function automatic int hold_for(int target, int address);
    if (target > TARGET_ALL) return HOLD_NONE;
    if (address inside {PHASE_OFFSET, WINDOW_START, RING_BUCKETS}) return HOLD_ALL;
    if (address inside {PED_HG, PED_LG, GAIN_HG, GAIN_LG, CEILING} || (address >= 'h100 && address < 'h400))
      return HOLD_CHARGE;
    return HOLD_NONE;
  endfunction

  // A lane write is read back before its lanes are checked again
  task automatic serve_write(int target, int address, bit [31:0] data, bit read_back);
    int kind = hold_for(target, address);
    int carried = packets_carried;
    bit [31:0] value;
    if (kind != HOLD_NONE)
      for (int lane = 0; lane < 4; lane++)
        if (target == lane || target == TARGET_ALL) hold_begin(lane, kind);
    send_packet(1, target, address, data);
    if (packets_carried != carried + 1)
      fail($sformatf("bench: write of %0d:%h not carried out by the packet model", target, address));
    if (read_back && target != TARGET_TOP) serve_read(target, address, value);
    if (kind != HOLD_NONE && read_back)
      for (int lane = 0; lane < 4; lane++)
        if (target == lane || target == TARGET_ALL) hold_kind[lane] = HOLD_NONE;
    if (target == TARGET_TOP && address == CONTROL) begin
      serve_read(TARGET_TOP, CONTROL, value);
      arm_settle_after(LATENCY + 4);
      if (!arm_in_clear) serve_resolve();
    end
  endtask

  // Splits the samples held across an arming change into unarmed and
  // offered ones. The count that stops growing after the change tells where
  // it fell: UNARMED for arming, ACCEPTED + DROPPED for disarming. The lanes
  // that change in one write, whichever way, must change in one cycle.
  task automatic serve_resolve();
    bit [31:0] unarmed, accepted, dropped;
    bit rising [4], changing [4], any_rising = 0, any_changing = 0;
    int first_offered = 32'h7FFFFFFF, last_unarmed = -1;
    int last_before = -1, first_after = 32'h7FFFFFFF;
    int split [4];
    int edge_sample;
    bit edge_tie;
    while (arm_settle_set) @(negedge clk_core);
    edge_sample = arm_edge_sample;
    edge_tie = arm_edge_tie;
    arm_edge_sample = -1;
    arm_in_clear = 0;
    for (int lane = 0; lane < 4; lane++) begin
      rising[lane] = arm_state[lane] == ARM_RISING;
      changing[lane] = rising[lane] || arm_state[lane] == ARM_FALLING;
      any_rising |= rising[lane];
      any_changing |= changing[lane];
    end
    if (!any_changing) return;
    for (int lane = 0; lane < 4; lane++) begin
      int size = pending_cycle[lane].size();
      if (!changing[lane]) continue;
      if (rising[lane]) begin
        serve_read(lane, UNARMED, unarmed);
        split[lane] = int'(unarmed) - unarmed_count[lane];
      end else begin
        serve_read(lane, ACCEPTED, accepted);
        serve_read(lane, DROPPED, dropped);
        split[lane] = int'(accepted + dropped) - offered_count[lane];
      end
      if (split[lane] < 0 || split[lane] > size) begin
        fail($sformatf("lane %0d counters put the %s at %0d of the %0d in-window samples across it", lane,
                       rising[lane] ? "arming" : "disarming", split[lane], size));
        split[lane] = split[lane] < 0 ? 0 : size;
      end
      // A write's change comes three samples after its first word under the new mask
      if (edge_sample >= 0) begin
        int earlier = 0, earlier_tie = 0;
        foreach (pending_cycle[lane][i]) begin
          if (pending_cycle[lane][i] < edge_sample) earlier++;
          if (pending_cycle[lane][i] < edge_sample - 1) earlier_tie++;
        end
        arm_edge_checks++;
        if (split[lane] != earlier && !(edge_tie && split[lane] == earlier_tie))
          fail($sformatf("lane %0d counters put the %s after %0d of its %0d in-window samples, the write's edge after %0d (sample of cycle %0d first)",
                         lane, rising[lane] ? "arming" : "disarming", split[lane], size, earlier, edge_sample));
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      int size = changing[lane] ? pending_cycle[lane].size() : 0;
      for (int i = 0; i < size; i++) begin
        bit offered = (i >= split[lane]) == rising[lane];
        int cycle = pending_cycle[lane][i];
        if (offered) begin
          offered_count[lane]++;
          score_insert(lane, pending_bin[lane][i], pending_charge[lane][i], cycle);
          if (rising[lane] && cycle < first_offered) first_offered = cycle;
        end else begin
          unarmed_count[lane]++;
          if (rising[lane] && cycle > last_unarmed) last_unarmed = cycle;
        end
        if (offered == rising[lane]) begin
          if (cycle < first_after) first_after = cycle;
        end else if (cycle > last_before) begin
          last_before = cycle;
        end
      end
    end
    if (last_before >= first_after)
      fail($sformatf("lanes disagree on the %s: sample of cycle %0d before the change, one of cycle %0d after it",
                     any_rising ? "arming" : "disarming", last_before, first_after));
    if (any_rising) begin
      if (arm_after_reset && first_offered < 32'h7FFFFFFF) begin
        int after = first_offered + LATENCY + 1 - int'(core_release_cycle);
        if (after < 512)
          fail($sformatf("update offered %0d cycles after the core reset, before the 512-cycle clear ended", after));
        if (last_unarmed + LATENCY + 1 - int'(core_release_cycle) > 600)
          fail($sformatf("histogram not armed %0d cycles after the core reset", last_unarmed + LATENCY + 1 - int'(core_release_cycle)));
      end
      arm_first_cycle = first_offered;
    end
    for (int lane = 0; lane < 4; lane++)
      if (changing[lane]) arm_state[lane] = rising[lane] ? ARM_ON : ARM_OFF;
    arm_clear_pending();
  endtask

  // ACCESS SERVER
  // Tests queue their link accesses for this one process, so the packet
  // machinery is elaborated once and not at every call.
  typedef enum int {ACCESS_WRITE, ACCESS_WRITE_QUIET, ACCESS_READ, ACCESS_READ_ASYNC, ACCESS_RESOLVE,
                    ACCESS_WORDS} access_kind_t;
  typedef struct {
    access_kind_t kind;
    int           target;
    int           address;
    bit [31:0]    data;
  } access_t;
  access_t   access_queue [$];
  bit [15:0] access_words [$];
  int        access_issued = 0;
  int        access_served = 0;
  bit [31:0] access_result [int];
  event      access_posted;
  event      access_finished;

  initial begin : access_server
    access_t   request;
    bit [31:0] value;
    bit [15:0] words [$];
    forever begin
      while (access_queue.size() == 0) @(access_posted);
      request = access_queue[0];
      value = 0;
      case (request.kind)
        ACCESS_WRITE:       serve_write(request.target, request.address, request.data, 1);
        ACCESS_WRITE_QUIET: serve_write(request.target, request.address, request.data, 0);
        ACCESS_READ:        serve_read(request.target, request.address, value);
        ACCESS_READ_ASYNC:  send_packet(2, request.target, request.address, 0);
        ACCESS_RESOLVE:     serve_resolve();
        default: begin
          words.delete();
          for (int i = 0; i < int'(request.data); i++) words.push_back(access_words.pop_front());
          send_words(words);
        end
      endcase
      void'(access_queue.pop_front());
      access_result[access_served] = value;
      access_served++;
      -> access_finished;
    end
  end

  task automatic access(access_kind_t kind, int target, int address, bit [31:0] data, output bit [31:0] value);
    int id = access_issued++;
    access_queue.push_back('{kind, target, address, data});
    -> access_posted;
    while (access_served <= id) @(access_finished);
    value = access_result[id];
    access_result.delete(id);
  endtask

  task automatic reg_write(int target, int address, bit [31:0] data, bit read_back = 1);
    bit [31:0] value;
    access(read_back ? ACCESS_WRITE : ACCESS_WRITE_QUIET, target, address, data, value);
  endtask

  task automatic reg_read(int target, int address, output bit [31:0] value);
    access(ACCESS_READ, target, address, 0, value);
  endtask

  task automatic reg_check(int target, int address, bit [31:0] expected, bit [31:0] mask = 32'hFFFFFFFF);
    bit [31:0] value;
    reg_read(target, address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("register %0d:%h reads %h, expected %h (mask %h)", target, address, value, expected, mask));
  endtask

  // Reads whose expected value the packet model knows are checked as the
  // responses arrive, so they can be sent back to back.
  task automatic read_async(int target, int address);
    bit [31:0] value;
    access(ACCESS_READ_ASYNC, target, address, 0, value);
  endtask

  task automatic send_raw(bit [15:0] words [$]);
    bit [31:0] value;
    foreach (words[i]) access_words.push_back(words[i]);
    access(ACCESS_WORDS, 0, 0, words.size(), value);
  endtask

  task automatic release_holds();
    for (int lane = 0; lane < 4; lane++) hold_kind[lane] = HOLD_NONE;
  endtask

  // READOUT RECEIVER
  function automatic void rx_abort();
    rx_words.delete();
    rx_pending = 0;
  endfunction

  always @(negedge clk_link) begin
    bit ready;
    if (offer_waiting && offer_link_epoch == link_reset_epoch && !link_down() && offer_core_epoch == core_reset_epoch
        && (link_ro_valid !== 1'b1 || link_ro_data !== offer_word))
      fail($sformatf("readout word %h withdrawn or changed before it was taken", offer_word));
    ready = 1;
    case (ready_mode)
      READY_RANDOM: ready = draw_below(rng_link, 100) < ready_percent;
      READY_STALLS: begin
        if (stall_left == 0 && draw_below(rng_link, stall_chance) == 0)
          stall_left = 50 + draw_below(rng_link, stall_longest);
        if (stall_left > 0) begin
          stall_left--;
          ready = 0;
        end else begin
          ready = draw_below(rng_link, 100) < ready_percent;
        end
      end
      default: ;
    endcase
    if (ready_hold) ready = 0;
    if (!ready) stall_cycles++;
    link_ro_ready = ready;
    offer_waiting    = link_ro_valid === 1'b1 && !ready && rst_core_n;
    offer_word       = link_ro_data;
    offer_link_epoch = link_reset_epoch;
    offer_core_epoch = core_reset_epoch;
    rx_pending = 0;
    if (link_ro_valid === 1'b1 && ready) begin
      rx_pending       = 1;
      rx_pending_word  = link_ro_data;
      rx_pending_entering = link_enters_next();
      if ($isunknown(link_ro_data)) fail($sformatf("link_ro_data has unknown bits: %h", link_ro_data));
    end
  end

  always @(posedge clk_link) begin
    if (rx_pending && link_takes(rx_pending_entering)) rx_take(rx_pending_word);
    rx_pending = 0;
  end

  function automatic void rx_take(bit [31:0] word);
    int length;
    rx_words.push_back(word);
    if (rx_words.size() == 1) begin
      rx_start_cycle = core_cycle;
      if (word[31:16] != FRAME_SYNC) begin
        fail($sformatf("readout word %h taken where a frame header was due", word));
        rx_words.delete();
      end
      return;
    end
    if (rx_words.size() == 2) begin
      if (word[7:0] != crc8_header(rx_words[0], word)) begin
        fail($sformatf("frame header %h %h fails its check", rx_words[0], word));
        rx_words.delete();
        return;
      end
      if (!((rx_words[0][15:12] == 1 && word[15:8] == 12 && word[18:16] == 0 && word[31:28] == 0)
            || (rx_words[0][15:12] == 2 && word[15:8] == 1))) begin
        fail($sformatf("frame header %h %h has a bad type, first or length", rx_words[0], word));
        rx_words.delete();
      end
      return;
    end
    length = int'(rx_words[1][15:8]);
    if (rx_words.size() == length + 3) begin
      bit [31:0] crc = 32'hFFFFFFFF;
      for (int i = 0; i < length + 2; i++) crc = crc32_word(crc, rx_words[i]);
      if (~crc != word) fail($sformatf("frame %h %h fails its CRC-32 (%h, expected %h)", rx_words[0], rx_words[1], word, ~crc));
      else if (rx_words[0][15:12] == 1) rx_drain_frame();
      else rx_response_frame();
      rx_words.delete();
    end
  endfunction

  function automatic bit [479:0] frame_bits();
    bit [479:0] bits = 0;
    for (int i = 0; i < 15; i++) bits[32 * i +: 32] = rx_words[i];
    return bits;
  endfunction

  function automatic void rx_drain_frame();
    int seq = int'(rx_words[0][11:0]);
    int first = int'(rx_words[1][31:16]);
    frames_total++;
    if (!drain_active) begin
      fail($sformatf("drain frame %0d (first bin %0d) with no drain running", seq, first));
      return;
    end
    if (seq != drain_seq_next) begin
      if (drain_resend_allowed && frame_store.exists(seq)) begin
        if (frame_store[seq] != frame_bits()) fail($sformatf("drain frame %0d sent again with other content", seq));
        frames_repeated++;
        return;
      end
      fail($sformatf("drain frame sequence %0d, expected %0d", seq, drain_seq_next));
      return;
    end
    if (first != drain_next_first) begin
      fail($sformatf("drain frame %0d starts at bin %0d, expected %0d", seq, first, drain_next_first));
      drain_next_first = first;
    end
    frame_store[seq] = frame_bits();
    if (frame_store.exists((seq + 4096 - 8) % 4096)) frame_store.delete((seq + 4096 - 8) % 4096);
    for (int pair = 0; pair < 4; pair++) begin
      bit [31:0] counts = rx_words[2 + 3 * pair + 2];
      score_drained_bin(first + 2 * pair, rx_words[2 + 3 * pair], counts[15:0], drain_command_cycle, rx_start_cycle);
      score_drained_bin(first + 2 * pair + 1, rx_words[2 + 3 * pair + 1], counts[31:16], drain_command_cycle, rx_start_cycle);
    end
    drain_seq_next   = (seq + 1) % 4096;
    drain_next_first = first + 8;
    drain_last_bin   = first + 7;
    link_last_bin    = first + 7;
    drain_frames_got++;
    if (drain_frames_got == drain_frames_expected) drain_done_time = $realtime;
  endfunction

  function automatic void rx_response_frame();
    int seq = int'(rx_words[0][11:0]);
    bit [15:0] header = rx_words[1][31:16];
    int ticket;
    responses_total++;
    if (seq != response_seq_next)
      fail($sformatf("response frame sequence %0d, expected %0d", seq, response_seq_next));
    response_seq_next = (seq + 1) % 4096;
    forever begin
      if (ticket_order.size() == 0) begin
        fail($sformatf("response to header %h with no read outstanding", header));
        return;
      end
      ticket = ticket_order.pop_front();
      if (ticket_header[ticket] == header) break;
      if (!ticket_droppable[ticket]) begin
        fail($sformatf("response to header %h where %h was due", header, ticket_header[ticket]));
        return;
      end
      ticket_lost[ticket] = 1;
    end
    ticket_done[ticket]  = 1;
    ticket_value[ticket] = rx_words[2];
    if (ticket_known[ticket] && rx_words[2] != ticket_expected[ticket])
      fail($sformatf("read of header %h returned %h, expected %h", header, rx_words[2], ticket_expected[ticket]));
  endfunction

  // Reads that a reset may have lost are given up once the port is open again
  task automatic settle_lost_reads();
    run_link_cycles(60);
    while (ticket_order.size() > 0 && ticket_droppable[ticket_order[0]]) begin
      ticket_lost[ticket_order[0]] = 1;
      void'(ticket_order.pop_front());
    end
  endtask

  // COMMON SEQUENCES
  task automatic wait_port_open();
    real start = $realtime;
    while (link_cfg_ready !== 1'b1) begin
      @(negedge clk_link);
      if ($realtime - start > 20000.0) begin
        fail("link_cfg_ready never rose after reset");
        finish_bench();
      end
    end
  endtask

  task automatic wait_armed();
    bit [31:0] value;
    real start = $realtime;
    forever begin
      reg_read(TARGET_TOP, STATUS, value);
      if (value[0]) break;
      if ($realtime - start > 20000.0) begin
        fail("histogram not armed 20 us after reset");
        break;
      end
      run_link_cycles(40);
    end
    arm_settle_after(LATENCY + 4);
    access(ACCESS_RESOLVE, 0, 0, 0, value);
  endtask

  task automatic check_offsets(string after);
    bit [31:0] value;
    reg_check(TARGET_TOP, TOP_ID, ID_RELEASE);
    for (int lane = 0; lane < 4; lane++) begin
      reg_read(lane, PHASE_OFFSET, value);
      if (value != 32'(models[lane].phase_offset))
        fail($sformatf("lane %0d PHASE_OFFSET reads %0d after %s, expected %0d", lane, value, after,
                       models[lane].phase_offset));
    end
  endtask

  task automatic bring_up();
    stim_mode = STIM_OUT;
    power_on_reset(150.0 + real'(draw_below(rng_test, 150)));
    wait_port_open();
    check_offsets("power-up");
    wait_armed();
  endtask

  task automatic check_status(bit [31:0] expected, bit [31:0] mask);
    reg_check(TARGET_TOP, STATUS, expected, mask);
  endtask

  task automatic start_drain(int first);
    reg_write(TARGET_TOP, DRAIN_FIRST, first);
    reg_write(TARGET_TOP, COMMAND, 1);
    if (!drain_active) fail("bench: drain command not taken by the packet model");
  endtask

  // The drain ends when every frame came and STATUS shows it idle
  task automatic wait_drain_done(real limit_ns, bit expect_whole = 1);
    bit [31:0] value;
    real start = $realtime;
    while (drain_frames_got < drain_frames_expected) begin
      run_link_cycles(16);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("drain gave %0d of %0d frames in %0.0f ns", drain_frames_got, drain_frames_expected, limit_ns));
        break;
      end
    end
    forever begin
      reg_read(TARGET_TOP, STATUS, value);
      if (!value[1]) break;
      if ($realtime - start > limit_ns + 20000.0) begin
        fail("STATUS still shows the drain busy");
        break;
      end
      run_link_cycles(20);
    end
    drain_active = 0;
    if (expect_whole) begin
      reg_check(TARGET_TOP, DRAIN_LAST, 32'h80000000 | 32'(drain_last_bin));
      reg_check(TARGET_TOP, LINK_LAST, 32'h80000000 | 32'(link_last_bin));
    end
  endtask

  task automatic drain_all();
    start_drain(0);
    wait_drain_done(400000.0);
  endtask

  task automatic read_counters(output bit [31:0] accepted [4], output bit [31:0] dropped [4],
                               output bit [31:0] unarmed [4]);
    for (int lane = 0; lane < 4; lane++) begin
      reg_read(lane, ACCEPTED, accepted[lane]);
      reg_read(lane, DROPPED, dropped[lane]);
      reg_read(lane, UNARMED, unarmed[lane]);
    end
  endtask

  longint last_accepted_total = 0;
  longint last_dropped_total  = 0;

  // Stops the traffic, drains every bin and checks the conservation of
  // updates: accepted + dropped = offered, and the histogram holds exactly
  // the accepted ones.
  task automatic final_check();
    bit [31:0] accepted [4], dropped [4], unarmed [4];
    longint accepted_total = 0, dropped_total = 0, leftover = 0;
    int     leftover_lane [4] = '{default: 0};
    stim_mode = STIM_OUT;
    run_core_cycles(60);
    drain_all();
    read_counters(accepted, dropped, unarmed);
    for (int lane = 0; lane < 4; lane++) begin
      accepted_total += accepted[lane];
      dropped_total  += dropped[lane];
      if (accepted[lane] + dropped[lane] != 32'(offered_count[lane]))
        fail($sformatf("lane %0d accepted %0d + dropped %0d, but %0d were offered", lane,
                       accepted[lane], dropped[lane], offered_count[lane]));
      if (unarmed[lane] != 32'(unarmed_count[lane]))
        fail($sformatf("lane %0d UNARMED %0d, bench counted %0d", lane, unarmed[lane], unarmed_count[lane]));
    end
    for (int bin = 0; bin < 4096; bin++) begin
      leftover += sb_cycle[bin].size();
      for (int i = 0; i < sb_lane[bin].size(); i++) leftover_lane[sb_lane[bin][i]]++;
    end
    if (sb_mode == SB_EXACT && leftover != 0)
      fail($sformatf("%0d offered updates never came out of a drain", leftover));
    if (sb_mode == SB_COUNTED)
      for (int lane = 0; lane < 4; lane++)
        if (leftover_lane[lane] != dropped[lane])
          fail($sformatf("lane %0d: %0d updates missing from the histogram, %0d counted as dropped", lane,
                         leftover_lane[lane], dropped[lane]));
    if (sb_mode != SB_RECORD && sb_popped_total + sb_cleared_total != accepted_total)
      fail($sformatf("histogram held %0d updates, lanes accepted %0d", sb_popped_total + sb_cleared_total, accepted_total));
    if (sb_mode == SB_RECORD && drained_total + sb_cleared_total != accepted_total)
      fail($sformatf("drained counts add up to %0d, lanes accepted %0d", drained_total + sb_cleared_total, accepted_total));
    last_accepted_total = accepted_total;
    last_dropped_total  = dropped_total;
    note($sformatf("final: %0d accepted, %0d dropped, %0d frames, %0d responses", accepted_total, dropped_total,
                   frames_total, responses_total));
  endtask

  // TESTS
  task automatic run_test();
    case (test_name)
      "workload":    test_workload();
      "vectors":     test_vectors();
      "drain_stall": test_drain_stall();
      "read_drain":  test_read_drain();
      "core_reset":  test_core_reset();
      "link_reset":  test_link_reset();
      "packets":     test_packets();
      "fixed_phase": test_fixed_phase();
      "resets":      test_resets();
      "saturation":  test_saturation();
      "full_queue":  test_full_queue();
      "ring":        test_ring();
      "mask_mark":   test_mask_mark();
      "mask_reset":  test_mask_reset();
      "drain_in_clear": test_drain_in_clear();
      "spacing_460": test_spacing_460();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  task automatic wait_reads();
    bit [31:0] value;
    bit got;
    if (ticket_order.size() > 0) wait_ticket(ticket_order[$], value, got);
  endtask

  task automatic wait_status_idle(int bit_index, real limit_ns);
    bit [31:0] value;
    real start = $realtime;
    forever begin
      reg_read(TARGET_TOP, STATUS, value);
      if (!value[bit_index]) break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("STATUS bit %0d still set after %0.0f ns", bit_index, limit_ns));
        break;
      end
      run_link_cycles(20);
    end
  endtask

  task automatic workload_run(int cycles);
    stim_mode = STIM_UNIFORM;
    run_core_cycles(cycles);
  endtask

  // WORKLOAD
  task automatic test_workload();
    int unsigned start_cycle, cycles;
    real start_ns, end_ns;
    watchdog_ns = 700000.0;
    bring_up();
    @(negedge clk_core);
    stim_mode = STIM_UNIFORM;
    start_cycle = core_cycle;
    start_ns = $realtime;
    run_core_cycles(20);
    latency_probe_request = 1;
    run_core_cycles(16000);
    stim_mode = STIM_OUT;
    cycles = core_cycle - start_cycle;
    end_ns = $realtime;
    final_check();
    if (latency_measured < 0) fail("latency probe sample never seen at fb_word");
    else if (latency_measured != LATENCY) fail($sformatf("latency %0d cycles, expected %0d", latency_measured, LATENCY));
    $display("FIGURE samples_per_cycle %0.4f", real'(last_accepted_total) / real'(cycles));
    $display("FIGURE drop_ppm %0.1f", last_accepted_total + last_dropped_total == 0 ? 0.0
             : 1.0e6 * real'(last_dropped_total) / real'(last_accepted_total + last_dropped_total));
    $display("FIGURE latency_cycles %0d", latency_measured);
    $display("FIGURE cycles %0d", cycles);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", end_ns);
  endtask

  // VECTORS
  localparam string VECTORS_RESET = "tests/cases/lane_vectors_reset.hex";
  localparam string CONFIG_CAL    = "tests/cases/lane_config_cal.hex";
  localparam string VECTORS_CAL   = "tests/cases/lane_vectors_cal.hex";

  bit [47:0] config_mem [4096];
  int        config_count = 0;

  function automatic bit file_present(string path);
    int handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("data file %s is missing", path));
      return 0;
    end
    $fclose(handle);
    return 1;
  endfunction

  // Unfilled entries keep lane 15, which no vector uses
  function automatic bit load_vectors(string path);
    vector_count = 0;
    vector_index = 0;
    if (!file_present(path)) return 0;
    for (int i = 0; i < VECTOR_MAX; i++) vector_mem[i] = '1;
    $readmemh(path, vector_mem);
    while (vector_count < VECTOR_MAX && vector_mem[vector_count][95:92] != 4'hF) vector_count++;
    if (vector_count == 0 || vector_count % 4 != 0 || vector_count == VECTOR_MAX) begin
      fail($sformatf("%s holds %0d entries, not whole groups of four", path, vector_count));
      return 0;
    end
    for (int i = 0; i < vector_count; i++) begin
      bit [95:0] entry = vector_mem[i];
      if (entry[95:92] != 4'(i % 4) || entry[43:32] != 0 || entry[55:54] != 0
          || entry[67:44] != vector_mem[i - i % 4][67:44]) begin
        fail($sformatf("%s entry %0d is malformed: %h", path, i, entry));
        return 0;
      end
    end
    note($sformatf("%s: %0d cycles", path, vector_count / 4));
    return 1;
  endfunction

  function automatic bit load_config(string path);
    config_count = 0;
    if (!file_present(path)) return 0;
    for (int i = 0; i < 4096; i++) config_mem[i] = '1;
    $readmemh(path, config_mem);
    while (config_count < 4096 && config_mem[config_count][47:44] != 4'hF) config_count++;
    if (config_count == 0 || config_count == 4096) begin
      fail($sformatf("%s holds %0d entries", path, config_count));
      return 0;
    end
    for (int i = 0; i < config_count; i++)
      if (config_mem[i][47:44] > 7 || config_mem[i][43] != 0) begin
        fail($sformatf("%s entry %0d is malformed: %h", path, i, config_mem[i]));
        return 0;
      end
    note($sformatf("%s: %0d writes", path, config_count));
    return 1;
  endfunction

  task automatic play_vectors();
    vector_index = 0;
    stim_mode = STIM_VECTOR;
    while (vector_index < vector_count) @(negedge clk_core);
    stim_mode = STIM_OUT;
    run_core_cycles(LATENCY + 4);
  endtask

  task automatic check_reset_registers();
    int addresses [$] = '{LANE_INFO, PED_HG, PED_LG, GAIN_HG, GAIN_LG, CEILING, PHASE_OFFSET, WINDOW_START,
                          RING_BUCKETS, 'h009, 'h00F, 'h013, 'h0FF, 'h400, 'h7FF};
    for (int target = 0; target <= 6; target++) begin
      foreach (addresses[i]) read_async(target, addresses[i]);
      for (int k = 0; k < SEGMENTS + 1; k++) begin
        read_async(target, LOG_HG_BASE + k);
        read_async(target, LOG_LG_BASE + k);
        read_async(target, EXP_BASE + k);
      end
      read_async(target, EXP_BASE + 'hFF);
    end
    foreach (addresses[i]) read_async(TARGET_TOP, addresses[i]);
    read_async(TARGET_TOP, CONTROL);
    read_async(TARGET_TOP, DRAIN_FIRST);
    read_async(TARGET_TOP, 'h006);
    read_async(TARGET_TOP, 'h03F);
    read_async(TARGET_TOP, 'h043);
    wait_reads();
    check_status(32'h09, 32'h3F);
    reg_check(TARGET_TOP, DRAIN_LAST, 0);
    reg_check(TARGET_TOP, LINK_STATUS, 0);
    reg_check(TARGET_TOP, REJECTS, 0);
    reg_check(TARGET_TOP, LINK_LAST, 0);
    for (int lane = 0; lane < 4; lane++) begin
      reg_check(lane, ACCEPTED, 0);
      reg_check(lane, DROPPED, 0);
      reg_check(lane, UNARMED, 0);
    end
  endtask

  // LANE SPACING
  // With the lanes at their reset offsets, phase_rf sweeps two whole
  // sub-bins at one bucket. Over k whole sub-bins the bin positions of a
  // lane's updates add up to k * (start + offset) + 32 * k * (k - 1), so the
  // offset that the lane bins with comes out exact to the unit. Each lane
  // has a charge of its own, which tells whose updates a bin holds. The
  // drain of the sweep is only recorded, and its bins are compared with the
  // scoreboard after the spacing, so that a lane binned late is reported as
  // such before the bins it missed.
  localparam int SWEEP_LENGTH = 128;
  localparam int SWEEP_BUCKET = 58;

  task automatic check_lane_spacing(string after);
    int     first_bin = SWEEP_BUCKET * 64;
    int     sub_bins = SWEEP_LENGTH / 64;
    int     start = draw_below(rng_test, BUCKET_UNITS - SWEEP_LENGTH + 1);
    int     charges [4], counts [4] = '{default: 0};
    longint positions [4] = '{default: 0};
    real    measured [4];
    bit     saturated, occupied = 0;
    sb_mode_t mode = sb_mode;
    for (int lane = 0; lane < 4; lane++) begin
      if (RESET_OFFSET[lane] != lane_spacing(lane))
        fail($sformatf("bench: lane %0d reset offset %0d, the %0.0f MS/s spacing gives %0d", lane,
                       RESET_OFFSET[lane], SAMPLE_MSPS, lane_spacing(lane)));
      if (models[lane].phase_offset != 14'(RESET_OFFSET[lane]) || models[lane].window_start != 0
          || models[lane].ring() != 1024 || arm_state[lane] != ARM_ON)
        fail($sformatf("bench: lane %0d not at its reset placement or not armed for the spacing sweep", lane));
      fixed_hg[lane] = 400 + 700 * lane;
      fixed_lg[lane] = fixed_hg[lane] / 8;
      charges[lane] = models[lane].charge(fixed_hg[lane], fixed_lg[lane], saturated);
    end

    // Bins of the sweep emptied first
    stim_mode = STIM_OUT;
    run_core_cycles(LATENCY + 20);
    for (int bin = first_bin; bin < 4096; bin++) occupied |= sb_cycle[bin].size() != 0;
    if (occupied) begin
      start_drain(first_bin);
      wait_drain_done(100000.0);
    end

    fixed_bucket = SWEEP_BUCKET;
    sweep_rf  = start;
    sweep_end = start + SWEEP_LENGTH;
    stim_mode = STIM_SWEEP;
    while (stim_mode == STIM_SWEEP) @(negedge clk_core);
    run_core_cycles(LATENCY + 40);
    for (int bin = first_bin; bin < 4096; bin++) drained_seen[bin] = 0;
    sb_mode = SB_RECORD;
    start_drain(first_bin);
    wait_drain_done(100000.0);
    sb_mode = mode;

    for (int bin = first_bin; bin < 4096; bin++) begin
      int owner = -1;
      if (!drained_seen[bin] || drained_count[bin] == 0) continue;
      for (int lane = 0; lane < 4; lane++)
        if (64'(drained_sum[bin]) == longint'(charges[lane]) * drained_count[bin]) owner = lane;
      if (owner < 0) begin
        fail($sformatf("bin %0d drained %0d / %0d, not the charge of one lane of the spacing sweep", bin,
                       drained_sum[bin], drained_count[bin]));
        continue;
      end
      counts[owner] += drained_count[bin];
      positions[owner] += longint'(bin - first_bin) * drained_count[bin];
    end
    for (int lane = 0; lane < 4; lane++) begin
      real error, late;
      if (counts[lane] != SWEEP_LENGTH) begin
        fail($sformatf("lane %0d: %0d of its %0d spacing sweep updates drained after %s", lane, counts[lane],
                       SWEEP_LENGTH, after));
        measured[lane] = -1.0;
        continue;
      end
      measured[lane] = 64.0 * real'(positions[lane]) / real'(SWEEP_LENGTH) - real'(start) - 32.0 * real'(sub_bins - 1);
      error = measured[lane] - real'(lane_spacing(lane));
      late = error / 64.0;
      if (error > 0.25 || error < -0.25)
        fail($sformatf("lane %0d bins %0.1f sub-bins %s after %s: offset %0.1f units, %0d for %0.3f ns at %0.0f MS/s",
                       lane, late < 0.0 ? -late : late, late < 0.0 ? "early" : "late", after, measured[lane],
                       lane_spacing(lane), real'(lane) * SAMPLE_NS, SAMPLE_MSPS));
    end
    note($sformatf("lane offsets binned after %s: %0.1f %0.1f %0.1f %0.1f units (sweep from phase_rf %0d)", after,
                   measured[0], measured[1], measured[2], measured[3], start));

    // Every update of the sweep was offered long before the drain
    check_recorded_bins(first_bin, "the spacing sweep");
  endtask

  // Bins of a recorded drain against every update the scoreboard holds
  function automatic void check_recorded_bins(int first_bin, string after);
    for (int bin = first_bin; bin < 4096; bin++) begin
      longint sum = 0;
      foreach (sb_charge[bin][i]) sum += sb_charge[bin][i];
      if (!drained_seen[bin] || drained_count[bin] != sb_cycle[bin].size() || 64'(drained_sum[bin]) != saturate_sum(sum))
        fail($sformatf("bin %0d drained %0d / %0d after %s, expected %0d / %0d", bin, drained_sum[bin],
                       drained_count[bin], after, saturate_sum(sum), sb_cycle[bin].size()));
      score_pop(bin, sb_cycle[bin].size());
    end
  endfunction

  // A bucket outside every lane's window, before and after a configuration
  function automatic int quiet_bucket(lane_model previous [4], lane_model updated [4]);
    for (int bucket = 0; bucket < 1024; bucket += 7) begin
      bit clear = 1;
      for (int lane = 0; lane < 4 && clear; lane++) begin
        bit window;
        int bin;
        void'(previous[lane].word(0, 0, 0, bucket, window, bin));
        clear &= !window;
        void'(previous[lane].word(0, 0, 4095, bucket, window, bin));
        clear &= !window;
        void'(updated[lane].word(0, 0, 0, bucket, window, bin));
        clear &= !window;
        void'(updated[lane].word(0, 0, 4095, bucket, window, bin));
        clear &= !window;
      end
      if (clear && bucket < models[0].ring() && bucket < updated[0].ring()) return bucket;
    end
    return -1;
  endfunction

  task automatic test_vectors();
    lane_model calibrated [4];
    watchdog_ns = 900000.0;
    bring_up();
    check_reset_registers();
    check_lane_spacing("power-up");
    if (load_vectors(VECTORS_RESET)) play_vectors();

    if (load_config(CONFIG_CAL)) begin
      for (int lane = 0; lane < 4; lane++) begin
        calibrated[lane] = new(lane);
        for (int i = 0; i < config_count; i++)
          if (int'(config_mem[i][47:44]) == lane || config_mem[i][47:44] == TARGET_ALL)
            calibrated[lane].write(int'(config_mem[i][42:32]), config_mem[i][31:0]);
      end
      out_bucket = quiet_bucket(models, calibrated);
      if (out_bucket < 0) begin
        fail("bench: no bucket lies outside the windows of both configurations");
        out_bucket = 0;
      end
      run_core_cycles(LATENCY + 4);
      for (int i = 0; i < config_count; i++)
        reg_write(int'(config_mem[i][47:44]), int'(config_mem[i][42:32]), config_mem[i][31:0], 0);
      for (int i = 0; i < config_count; i++)
        read_async(int'(config_mem[i][47:44]), int'(config_mem[i][42:32]));
      wait_reads();
      release_holds();
      run_core_cycles(LATENCY + 4);
      if (load_vectors(VECTORS_CAL)) play_vectors();
    end
    if (vector_reference_mismatches > 0)
      note($sformatf("bench reference and vectors disagree on %0d words", vector_reference_mismatches));
    note($sformatf("%0d vector words checked", vector_checked));
    sweep_tables();
    workload_run(3000);
    final_check();
  endtask

  // EVERY TABLE ENTRY
  // Each entry of every lane gets its own random word, unused bits
  // included, and is read back before the workload runs on it.
  task automatic sweep_tables();
    int tables [3] = '{LOG_HG_BASE, LOG_LG_BASE, EXP_BASE};
    stim_mode = STIM_UNIFORM;
    for (int lane = 0; lane < 4; lane++)
      for (int k = 0; k < SEGMENTS; k++)
        foreach (tables[t]) reg_write(lane, tables[t] + k, draw(rng_test), 0);
    for (int lane = 0; lane < 4; lane++)
      for (int k = 0; k < SEGMENTS; k++)
        foreach (tables[t]) read_async(lane, tables[t] + k);
    wait_reads();
    release_holds();
  endtask

  // DRAIN UNDER WORKLOAD WITH A STALLING RECEIVER
  task automatic test_drain_stall();
    watchdog_ns = 1500000.0;
    bring_up();
    workload_run(2000);
    ready_mode    = READY_STALLS;
    ready_percent = 60;
    stall_chance  = 700;
    stall_longest = 1500;
    start_drain(3072);
    run_link_cycles(300);
    reg_write(TARGET_TOP, COMMAND, 1);
    reg_write(TARGET_TOP, COMMAND, 2);
    check_status(32'h23, 32'h27);
    reg_write(TARGET_TOP, STATUS, 32'h20);
    check_status(32'h03, 32'h27);
    wait_drain_done(600000.0);
    workload_run(2000);
    ready_percent = 80;
    stall_chance  = 400;
    stall_longest = 600;
    start_drain(2048);
    wait_drain_done(600000.0);
    workload_run(1000);
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    note($sformatf("receiver stalled %0d link cycles", stall_cycles));
    final_check();
  endtask

  // REGISTER READS DURING A DRAIN
  task automatic test_read_drain();
    bit [31:0] value, last_drain = 0;
    int reads = 0;
    int lanes_regs [$] = '{PED_HG, GAIN_LG, CEILING, PHASE_OFFSET, RING_BUCKETS, LOG_HG_BASE + 3, EXP_BASE + 17};
    bit [31:0] counter_last [4] = '{default: 0};
    watchdog_ns = 900000.0;
    bring_up();
    workload_run(2000);
    stim_mode = STIM_UNIFORM;
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    reg_write(TARGET_TOP, CONTROL, 32'h21);
    start_drain(0);
    while (drain_frames_got < drain_frames_expected) begin
      int pick = draw_below(rng_test, 6);
      case (pick)
        0: read_async(TARGET_TOP, TOP_ID);
        1: read_async(draw_below(rng_test, 4), lanes_regs[draw_below(rng_test, lanes_regs.size())]);
        2: begin
          int frames = drain_frames_got;
          reg_read(TARGET_TOP, STATUS, value);
          if (frames + 1 < drain_frames_expected && !value[1])
            fail($sformatf("STATUS %h shows no drain with %0d frames to come", value, drain_frames_expected - frames));
        end
        3: begin
          reg_read(TARGET_TOP, DRAIN_LAST, value);
          if (value[31] && (value[11:0] > 12'(drain_last_bin) || value[11:0] < last_drain[11:0]))
            fail($sformatf("DRAIN_LAST %h with bin %0d delivered last", value, drain_last_bin));
          if (value[31]) last_drain = value;
        end
        4: begin
          int lane = draw_below(rng_test, 4);
          reg_read(lane, ACCEPTED, value);
          if (value < counter_last[lane] || value > 32'(offered_count[lane] + 4 * 64))
            fail($sformatf("lane %0d ACCEPTED %0d during the drain, %0d before, %0d offered", lane, value,
                           counter_last[lane], offered_count[lane]));
          counter_last[lane] = value;
        end
        default: read_async(TARGET_TOP, DRAIN_FIRST);
      endcase
      reads++;
    end
    wait_drain_done(100000.0);
    note($sformatf("%0d register reads during the drain", reads));
    reg_write(TARGET_TOP, CONTROL, 32'h01);
    workload_run(500);
    final_check();
  endtask

  // CORE RESET ALONE IN MID-TRAFFIC AND MID-DRAIN
  task automatic test_core_reset();
    bit [31:0] value;
    real length;
    int frames_before_reset;
    watchdog_ns = 900000.0;
    bring_up();
    // Configuration that the reset must undo
    reg_write(0, GAIN_HG, 32'h00300);
    reg_write(1, PED_LG, 32'h1FF0);
    reg_write(2, LOG_HG_BASE + 5, 32'h00200300);
    reg_write(3, CEILING, 2000);
    reg_write(2, EXP_BASE + 30, 32'h01000F00);
    reg_write(0, PHASE_OFFSET, RESET_OFFSET[3]);
    reg_write(1, PHASE_OFFSET, RESET_OFFSET[2]);
    reg_write(2, PHASE_OFFSET, RESET_OFFSET[1]);
    reg_write(3, PHASE_OFFSET, RESET_OFFSET[0]);
    reg_write(TARGET_ALL, WINDOW_START, 100);
    reg_write(TARGET_TOP, CONTROL, 32'hA1);
    uniform_low = 100;
    workload_run(2000);
    start_drain(0);
    frames_before_reset = 30 + draw_below(rng_test, 60);
    while (drain_frames_got < frames_before_reset) @(negedge clk_link);
    run_link_cycles(draw_below(rng_test, 15));
    @(negedge clk_link);
    #(real'(draw_below(rng_test, 1200)) / 100.0);
    length = 100.0 + real'(draw_below(rng_test, 300));
    uniform_low = 0;
    fork
      pulse_reset(1, 0, length);
      begin
        // The port closes within three link cycles: a read waits on it
        // from then on and must be taken in the first cycle it reopens.
        #(5.0 * link_period);
        reg_read(TARGET_TOP, STATUS, value);
        if ((value & 32'h3B) != 32'h08) fail($sformatf("STATUS %h after the core reset, expected bit 3 alone", value));
        // Nothing is offered before the 512-cycle clear has ended
        for (int lane = 0; lane < 4; lane++) begin
          reg_check(lane, ACCEPTED, 0);
          reg_check(lane, DROPPED, 0);
        end
      end
    join
    if (!drain_cut_seen) note("the core reset fell between drain frames");
    reg_read(TARGET_TOP, LINK_STATUS, value);
    if (value[0] != link_status[0] && !link_status_maybe)
      fail($sformatf("LINK_STATUS %h, expected bit 0 = %0d", value, link_status[0]));
    reg_write(TARGET_TOP, LINK_STATUS, 1);
    reg_check(TARGET_TOP, LINK_STATUS, 0);
    check_offsets("the core reset");
    for (int lane = 0; lane < 4; lane++) begin
      if (models[lane].phase_offset != 14'(RESET_OFFSET[lane]))
        fail($sformatf("bench: lane %0d's model not at its reset offset after the core reset", lane));
      reg_check(lane, DROPPED, 0);
    end
    reg_check(TARGET_TOP, DRAIN_LAST, 0);
    reg_check(TARGET_TOP, CONTROL, 32'h01);
    wait_armed();
    note($sformatf("first update offered %0d cycles after the core reset release",
                   arm_first_cycle + LATENCY + 1 - core_release_cycle));
    reg_check(TARGET_TOP, STATUS, 32'h09, 32'h3F);
    reg_write(TARGET_TOP, STATUS, 32'h08);
    check_status(32'h01, 32'h3F);
    check_lane_spacing("the core reset");
    workload_run(1000);
    // Disarmed, in-window samples count as unarmed and reach no bin
    reg_write(TARGET_TOP, CONTROL, 0);
    check_status(32'h00, 32'h01);
    workload_run(500);
    reg_write(TARGET_TOP, CONTROL, 1);
    check_status(32'h01, 32'h01);
    workload_run(1000);
    mask_sequence();
    final_check();
  endtask

  // LANE MASK
  // With the traffic stopped, the counters of every lane, masked or not,
  // equal the bench's.
  task automatic check_counters();
    bit [31:0] accepted [4], dropped [4], unarmed [4];
    stim_mode = STIM_OUT;
    run_core_cycles(LATENCY + 20);
    read_counters(accepted, dropped, unarmed);
    for (int lane = 0; lane < 4; lane++) begin
      if (unarmed[lane] != 32'(unarmed_count[lane]))
        fail($sformatf("lane %0d UNARMED %0d with mask %b, bench counted %0d", lane, unarmed[lane], lane_mask,
                       unarmed_count[lane]));
      if (accepted[lane] + dropped[lane] != 32'(offered_count[lane]))
        fail($sformatf("lane %0d accepted %0d + dropped %0d with mask %b, but %0d were offered", lane,
                       accepted[lane], dropped[lane], lane_mask, offered_count[lane]));
    end
  endtask

  // Each lane masked alone, the mask moved from one lane to the next in one
  // write, all four masked, and ENABLE cleared and set with lanes masked,
  // every write under traffic
  task automatic mask_sequence();
    for (int lane = 0; lane < 4; lane++) begin
      reg_write(TARGET_TOP, CONTROL, 32'h01 | 32'h10 << lane);
      workload_run(400);
    end
    reg_write(TARGET_TOP, CONTROL, 32'hF1);
    check_status(32'h01, 32'h01);
    workload_run(400);
    check_counters();
    workload_run(200);
    reg_write(TARGET_TOP, CONTROL, 32'hF0);
    check_status(32'h00, 32'h01);
    reg_write(TARGET_TOP, CONTROL, 32'h50);
    workload_run(400);
    reg_write(TARGET_TOP, CONTROL, 32'h51);
    workload_run(400);
    check_counters();
    workload_run(200);
    reg_write(TARGET_TOP, CONTROL, 32'h01);
    workload_run(600);
    for (int lane = 0; lane < 4; lane++)
      if (masked_words[lane] == 0) fail($sformatf("bench: no in-window word of lane %0d was compared while it was masked", lane));
    note($sformatf("in-window words compared while masked: %0d %0d %0d %0d", masked_words[0], masked_words[1],
                   masked_words[2], masked_words[3]));
  endtask

  // LINK RESET ALONE IN MID-DRAIN
  task automatic wait_drain_stopped(real limit_ns);
    wait_status_idle(1, limit_ns);
    drain_active = 0;
  endtask

  task automatic link_reset_in_drain(int frames_before, bit at_boundary, bit again);
    bit [31:0] value;
    int waited = 0;
    while (drain_frames_got < frames_before) @(negedge clk_link);
    if (at_boundary) begin
      // A frame's CRC word is taken at the edge after the fall, so the link
      // domain enters reset right after it
      do begin
        @(negedge clk_link);
        #0.1;
      end while (!(rx_pending && rx_words.size() == 14));
    end else begin
      // In mid-frame. The receiver holds back every word from there on, so
      // the word offered must stand until the link domain enters reset.
      while (rx_words.size() <= 2 || rx_words.size() >= 12) @(posedge clk_link);
      ready_hold = 1;
      #(real'(draw_below(rng_test, 1000)) / 100.0);
    end
    pulse_reset(0, 1, 100.0 + real'(draw_below(rng_test, 200)));
    ready_hold = 0;
    wait_port_open();
    if (again) begin
      // A second link reset while the held frames are sent again
      while (rx_words.size() <= 2 && waited < 200) begin
        @(posedge clk_link);
        waited++;
      end
      if (rx_words.size() > 2) pulse_reset(0, 1, 100.0);
      else note("no frame was sent again after the link reset");
      wait_port_open();
    end
    settle_lost_reads();
    check_offsets("a link reset");
    wait_drain_stopped(200000.0);
    reg_read(TARGET_TOP, STATUS, value);
    if (!value[4]) fail($sformatf("STATUS %h does not report the drain cut by the link reset", value));
    reg_check(TARGET_TOP, DRAIN_LAST, 32'h80000000 | 32'(drain_last_bin));
    reg_check(TARGET_TOP, LINK_LAST, link_last_bin < 0 ? 0 : 32'h80000000 | 32'(link_last_bin));
    reg_check(TARGET_TOP, REJECTS, 0);
    reg_check(TARGET_TOP, LINK_STATUS, 0);
    reg_write(TARGET_TOP, STATUS, 32'h10);
    check_status(32'h00, 32'h32);
  endtask

  task automatic test_link_reset();
    watchdog_ns = 1200000.0;
    bring_up();
    // Lanes 0 and 2 swap their reset offsets, so the four updates of a
    // cycle still meet four banks and none is dropped. Lanes 1 and 3 stay at
    // their reset offsets.
    reg_write(0, PHASE_OFFSET, RESET_OFFSET[2]);
    reg_write(2, PHASE_OFFSET, RESET_OFFSET[0]);
    workload_run(2000);
    stim_mode = STIM_UNIFORM;
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    start_drain(0);
    link_reset_in_drain(60 + draw_below(rng_test, 100), 0, 0);
    start_drain(drain_last_bin + 1);
    link_reset_in_drain(drain_frames_got + 40 + draw_below(rng_test, 60), 1, 0);
    start_drain(drain_last_bin + 1);
    link_reset_in_drain(drain_frames_got + 20 + draw_below(rng_test, 40), 0, 1);
    workload_run(500);
    start_drain(drain_last_bin + 1);
    wait_drain_done(400000.0);
    note($sformatf("%0d drain frames sent again and discarded", frames_repeated));
    final_check();
  endtask

  // PACKETS
  task automatic check_rejects();
    reg_check(TARGET_TOP, REJECTS, 32'(rejects_model & 'hFFFF));
  endtask

  // Sends the words from index first on while a reset of the chosen
  // domains hits before that word is taken. A link reset falls a link cycle
  // ahead of the word, so that its second rising edge is the one that would
  // take it.
  task automatic reset_in_packet(bit [15:0] words [$], int first, bit core, bit link);
    bit [15:0] head [$], rest [$];
    for (int lane = 0; lane < 4; lane++) hold_begin(lane, HOLD_CHARGE);
    for (int i = 0; i < words.size(); i++)
      if (i < first) head.push_back(words[i]);
      else rest.push_back(words[i]);
    if (head.size() > 0) send_raw(head);
    fork
      begin
        if (link) @(negedge clk_link);
        send_raw(rest);
      end
      begin
        @(negedge clk_link);
        #(0.2 + real'(draw_below(rng_test, 500)) / 100.0);
        pulse_reset(core, link, 100.0 + real'(draw_below(rng_test, 100)));
      end
    join
    wait_port_open();
    settle_lost_reads();
  endtask

  task automatic test_packets();
    bit [15:0] words [$];
    bit [31:0] value;
    watchdog_ns = 900000.0;
    bring_up();

    // A reset of each domain before each word of a write
    for (int domain = 0; domain < 3; domain++)
      for (int cut = 0; cut < 5; cut++) begin
        reg_write(TARGET_TOP, DRAIN_FIRST, 32'h100);
        reg_write(2, GAIN_LG, 32'h2800);
        build_packet(1, TARGET_TOP, DRAIN_FIRST, 32'hF00, words);
        reset_in_packet(words, cut, domain != 1, domain != 0);
        reg_check(TARGET_TOP, DRAIN_FIRST, 32'(drain_first));
        check_rejects();
        build_packet(1, 2, GAIN_LG, 32'h3000, words);
        reset_in_packet(words, cut, domain != 1, domain != 0);
        reg_check(2, GAIN_LG, models[2].gain_lg);
        release_holds();
        check_rejects();
        reg_write(TARGET_TOP, DRAIN_FIRST, 32'h208);
        reg_check(TARGET_TOP, DRAIN_FIRST, 32'h208);
      end
    // and before each word of a read
    for (int domain = 0; domain < 3; domain++)
      for (int cut = 0; cut < 3; cut++) begin
        build_packet(2, TARGET_TOP, TOP_ID, 0, words);
        reset_in_packet(words, cut, domain != 1, domain != 0);
        reg_check(TARGET_TOP, TOP_ID, ID_RELEASE);
        check_rejects();
      end
    release_holds();
    wait_armed();

    // Truncated packets, completed by filler words that fail the CRC
    for (int keep = 1; keep < 5; keep++) begin
      build_packet(1, TARGET_TOP, DRAIN_FIRST, 32'hE10, words);
      while (words.size() > keep) void'(words.pop_back());
      while (words.size() < 5) words.push_back(16'(draw(rng_test)) & 16'h7FFF);
      send_raw(words);
      check_rejects();
      reg_check(TARGET_TOP, DRAIN_FIRST, 32'(drain_first));
    end

    // Corrupted packets: one bit of one word flipped
    for (int trial = 0; trial < 40; trial++) begin
      int word_index = draw_below(rng_test, 5);
      build_packet(1, trial % 2 ? 1 : TARGET_TOP, trial % 2 ? PED_HG : DRAIN_FIRST, draw(rng_test) & 32'hFF8, words);
      words[word_index] ^= 16'(1 << draw_below(rng_test, 16));
      send_raw(words);
      send_raw('{16'h0000, 16'h0000, 16'h0000, 16'h0000});
      reg_check(TARGET_TOP, DRAIN_FIRST, 32'(drain_first));
      reg_check(1, PED_HG, models[1].ped_hg);
    end
    check_rejects();

    // Random words, with sync and header words mixed in
    words.delete();
    for (int i = 0; i < 600; i++) begin
      int pick = draw_below(rng_test, 10);
      bit [15:0] word = 16'(draw(rng_test));
      if (pick == 0) word = PACKET_SYNC;
      if (pick == 1) word = packet_header(1 + draw_below(rng_test, 2), draw_below(rng_test, 8), draw_below(rng_test, 16));
      words.push_back(word);
    end
    words.push_back(0);
    words.push_back(0);
    words.push_back(0);
    words.push_back(0);
    hold_begin(0, HOLD_ALL);
    hold_begin(1, HOLD_ALL);
    hold_begin(2, HOLD_ALL);
    hold_begin(3, HOLD_ALL);
    send_raw(words);
    check_rejects();
    note($sformatf("%0d packets carried out, %0d rejected", packets_carried, rejects_model));

    // Register semantics: read-only and unused addresses, reserved targets
    reg_write(TARGET_TOP, TOP_ID, 0);
    reg_check(TARGET_TOP, TOP_ID, ID_RELEASE);
    reg_write(TARGET_TOP, CONTROL, 32'hFFFFFFF1);
    reg_check(TARGET_TOP, CONTROL, 32'h000000F1);
    reg_write(TARGET_TOP, CONTROL, 32'hFFFFFF0F);
    reg_check(TARGET_TOP, CONTROL, 32'h00000001);
    reg_write(0, LANE_INFO, 3);
    reg_write(1, ACCEPTED, 77);
    reg_write(2, 'h009, 32'h1234);
    reg_write(3, LOG_HG_BASE + SEGMENTS, 32'h00010001);
    reg_write(5, PED_HG, 32'h55);
    reg_write(6, PED_LG, 32'h66);
    reg_write(TARGET_ALL, PED_LG, 32'hFFFFFABC);
    reg_write(3, PED_HG, 32'hFFFFFFFF);
    reg_write(TARGET_TOP, LINK_LAST, 32'h80000123);
    reg_write(TARGET_TOP, REJECTS, 0);
    check_rejects();
    reg_check(TARGET_TOP, LINK_LAST, 0);
    for (int lane = 0; lane < 4; lane++) begin
      reg_check(lane, PED_LG, 32'h1ABC);
      reg_check(lane, PED_HG, lane == 3 ? 32'h1FFF : 32'(models[lane].ped_hg));
      reg_check(lane, LANE_INFO, lane);
    end
    reg_check(5, PED_HG, 0);
    reg_check(6, PED_LG, 0);
    // A write and a read of one register, packet after packet
    for (int i = 0; i < 8; i++) begin
      bit [31:0] data = draw(rng_test);
      reg_write(i % 4, CEILING, data, 0);
      read_async(i % 4, CEILING);
      reg_write(TARGET_TOP, DRAIN_FIRST, data, 0);
      read_async(TARGET_TOP, DRAIN_FIRST);
    end
    wait_reads();
    // A lane write and a read of another register of that lane, carried
    // out in consecutive core cycles: with link_ro_ready held low, reads
    // fill the response path and the pairs queue in the command crossing.
    ready_hold = 1;
    for (int i = 0; i < 6; i++) read_async(TARGET_TOP, TOP_ID);
    for (int lane = 1; lane < 4; lane++) begin
      reg_write(lane, CEILING, 3000 + lane, 0);
      read_async(lane, PED_HG);
    end
    ready_hold = 0;
    wait_reads();
    for (int lane = 0; lane < 4; lane++) reg_write(lane, PED_HG, 0);
    reg_write(TARGET_ALL, PED_LG, 0);
    reg_write(TARGET_ALL, CEILING, 3840);
    release_holds();
    workload_run(1000);
    final_check();
  endtask

  // FIXED PHASE WITH A DRAIN
  task automatic test_fixed_phase();
    real bound_ns, took_ns;
    watchdog_ns = 1200000.0;
    bring_up();
    sb_mode = SB_COUNTED;
    fixed_rf     = draw_below(rng_test, 4096);
    fixed_bucket = draw_below(rng_test, 61);
    fixed_codes  = 1;
    for (int lane = 0; lane < 4; lane++) begin
      fixed_hg[lane] = 600 + 900 * lane;
      fixed_lg[lane] = fixed_hg[lane] / 8;
    end
    stim_mode = STIM_FIXED;
    run_core_cycles(300);
    // Each of the 4,096 drains waits at most 8 cycles and issues in the
    // ninth. The bound adds the link time of every frame, with no overlap.
    bound_ns = 4096.0 * 9.0 * core_period + 512.0 * 15.0 * 12.6 + 10000.0;
    start_drain(0);
    wait_drain_done(bound_ns);
    took_ns = drain_done_time - drain_command_time;
    note($sformatf("drain under a fixed phase took %0.0f ns, bound %0.0f ns", took_ns, bound_ns));
    run_core_cycles(300);
    final_check();
    // The first six drains into a bank fill its queue to 7 entries, and
    // every later one costs one update.
    for (int lane = 0; lane < 4; lane++) reg_check(lane, DROPPED, 512 - 6);
  endtask

  // RESETS
  task automatic transfer_reset(int offset_steps, int domain);
    bit core = domain != 1, link = domain != 0;
    #(real'(offset_steps) * core_period / 2.0 + real'(draw_below(rng_test, 100)) / 100.0);
    pulse_reset(core, link, 100.0);
    wait_port_open();
    settle_lost_reads();
  endtask

  task automatic test_resets();
    bit [31:0] value;
    watchdog_ns = 1500000.0;
    // Both resets from an unknown start, at their minimum length
    stim_mode = STIM_OUT;
    #0.5;
    rst_core_n = 0;
    rst_link_n = 0;
    core_quiet = 1;
    arm_state = '{default: ARM_RISING};
    #100.0;
    core_reset_release();
    link_reset_release();
    wait_port_open();
    check_offsets("power-up from a random state");
    wait_armed();
    workload_run(500);

    // Both together in mid-traffic, released in every order
    for (int i = 0; i < 6; i++) begin
      stim_mode = STIM_UNIFORM;
      run_core_cycles(50 + draw_below(rng_test, 200));
      core_reset_assert();
      link_reset_assert();
      #100.0;
      case (i % 3)
        0: begin core_reset_release(); link_reset_release(); end
        1: begin core_reset_release(); #(real'(draw_below(rng_test, 3000)) / 100.0); link_reset_release(); end
        default: begin link_reset_release(); #(real'(draw_below(rng_test, 3000)) / 100.0); core_reset_release(); end
      endcase
      wait_port_open();
      settle_lost_reads();
      reg_check(TARGET_TOP, TOP_ID, ID_RELEASE);
      check_status(32'h08, 32'h3A);
    end
    stim_mode = STIM_OUT;

    // In each cycle of the command and response crossings
    for (int step = 0; step < 16; step++)
      for (int domain = 0; domain < 3; domain++) begin
        bit [31:0] previous;
        reg_write(TARGET_TOP, DRAIN_FIRST, 32'h400);
        previous = 32'(drain_first);
        reg_write(TARGET_TOP, DRAIN_FIRST, 32'hC08, 0);
        transfer_reset(step, domain);
        if (domain == 1) begin
          // Only the link domain was reset: the write landed or was lost whole
          drain_first_known = 0;
          reg_read(TARGET_TOP, DRAIN_FIRST, value);
          if (value != previous && value != 32'hC08)
            fail($sformatf("DRAIN_FIRST %h after a link reset in a write crossing", value));
          drain_first = value[11:0];
          drain_first_known = 1;
        end else begin
          reg_check(TARGET_TOP, DRAIN_FIRST, 0);
        end
        read_async(TARGET_TOP, TOP_ID);
        transfer_reset(step, (domain + 1) % 3);
        reg_check(TARGET_TOP, TOP_ID, ID_RELEASE);
      end

    // In each cycle of a drain frame's crossing
    for (int step = 0; step < 12; step++) begin
      int domain = step % 3;
      wait_armed();
      start_drain(4096 - 8 * 3);
      while (rx_words.size() == 0 && drain_frames_got == 0) @(posedge clk_link);
      #(real'(step) * link_period);
      pulse_reset(domain != 1, domain != 0, 100.0);
      wait_port_open();
      settle_lost_reads();
      if (domain == 1) wait_drain_stopped(100000.0);
      drain_active = 0;
      reg_write(TARGET_TOP, STATUS, 32'h38);
      reg_write(TARGET_TOP, LINK_STATUS, 1);
    end
    // With scan_mode high the resets reach the registers without their
    // synchronizers. The mode changes only while both resets are low.
    core_reset_assert();
    link_reset_assert();
    #50.0;
    scan_mode = 1;
    #50.0;
    core_reset_release();
    link_reset_release();
    wait_port_open();
    settle_lost_reads();
    reg_check(TARGET_TOP, TOP_ID, ID_RELEASE);
    wait_armed();
    workload_run(300);
    core_reset_assert();
    link_reset_assert();
    #50.0;
    scan_mode = 0;
    #50.0;
    core_reset_release();
    link_reset_release();
    wait_port_open();
    settle_lost_reads();
    wait_armed();
    workload_run(1000);
    final_check();
  endtask

  // SATURATION
  task automatic test_saturation();
    watchdog_ns = 1500000.0;
    bring_up();
    reg_write(TARGET_ALL, GAIN_HG, 32'h1FFFF);
    fixed_rf     = 0;
    fixed_bucket = 61;
    fixed_codes  = 1;
    for (int lane = 0; lane < 4; lane++) begin
      fixed_hg[lane] = 2000 + lane;
      fixed_lg[lane] = 300;
    end
    stim_mode = STIM_FIXED;
    run_core_cycles(4200);
    stim_mode = STIM_OUT;
    run_core_cycles(60);
    start_drain(61 * 64);
    wait_drain_done(200000.0);
    for (int lane = 0; lane < 4; lane++) begin
      int bin;
      bit window;
      void'(models[lane].word(0, 0, fixed_rf, fixed_bucket, window, bin));
      if (drained_sum[bin] != 32'hFFFFFFFF || drained_count[bin] < 4150)
        fail($sformatf("lane %0d bin %0d drained %h / %0d, expected a saturated sum", lane, bin,
                       drained_sum[bin], drained_count[bin]));
    end
    stim_mode = STIM_FIXED;
    run_core_cycles(65600);
    stim_mode = STIM_OUT;
    run_core_cycles(60);
    start_drain(61 * 64);
    wait_drain_done(200000.0);
    for (int lane = 0; lane < 4; lane++) begin
      int bin;
      bit window;
      void'(models[lane].word(0, 0, fixed_rf, fixed_bucket, window, bin));
      if (drained_sum[bin] != 32'hFFFFFFFF || drained_count[bin] != 'hFFFF)
        fail($sformatf("lane %0d bin %0d drained %h / %0d, expected both saturated", lane, bin,
                       drained_sum[bin], drained_count[bin]));
    end
    reg_write(TARGET_ALL, GAIN_HG, 0);
    release_holds();
    workload_run(1000);
    final_check();
  endtask

  // FULL QUEUE
  // Replays the logged offers through the allocator and one bank queue, for
  // each alignment of the cycle count, and returns the set of alignments
  // that give the lanes' counts.
  function automatic bit [3:0] allocator_alignments(bit [31:0] accepted [4], bit [31:0] dropped [4]);
    bit [3:0] found = 0;
    for (int align = 0; align < 4; align++) begin
      int taken [4] = '{default: 0};
      int refused [4] = '{default: 0};
      int occupancy = 0;
      int entry = 0;
      bit same = 1;
      for (int unsigned cycle = offer_log[0].cycle; cycle <= offer_log[$].cycle; cycle++) begin
        bit [3:0] lanes = 0;
        int start = int'((cycle + align) % 4);
        int granted = 0;
        if (offer_log[entry].cycle == cycle) lanes = offer_log[entry++].lanes;
        for (int j = 0; j < 4; j++) begin
          int lane = (start + j) % 4;
          if (lanes[lane]) begin
            if (occupancy + granted < 8) begin
              taken[lane]++;
              granted++;
            end else begin
              refused[lane]++;
            end
          end
        end
        occupancy = occupancy + granted - (occupancy > 0 ? 1 : 0);
      end
      for (int lane = 0; lane < 4; lane++)
        if (32'(taken[lane]) != accepted[lane] || 32'(refused[lane]) != dropped[lane]) same = 0;
      found[align] = same;
    end
    return found;
  endfunction

  bit [3:0]  queue_alignments = 4'b1111;
  bit [31:0] queue_accepted_before [4] = '{default: 0};
  bit [31:0] queue_dropped_before  [4] = '{default: 0};

  task automatic queue_phase(string name, int row, int charges [4], bit one_bin);
    bit [31:0] accepted [4], dropped [4], unarmed [4], delta_accepted [4], delta_dropped [4];
    bit [3:0] aligns;
    longint expected_sum = 0, expected_count = 0;
    offer_log.delete();
    offer_logging = 1;
    fixed_bucket = row;
    stim_mode = STIM_FIXED;
    run_core_cycles(800);
    stim_mode = STIM_OUT;
    run_core_cycles(60);
    offer_logging = 0;
    read_counters(accepted, dropped, unarmed);
    for (int lane = 0; lane < 4; lane++) begin
      delta_accepted[lane] = accepted[lane] - queue_accepted_before[lane];
      delta_dropped[lane]  = dropped[lane] - queue_dropped_before[lane];
      queue_accepted_before[lane] = accepted[lane];
      queue_dropped_before[lane]  = dropped[lane];
    end
    if (offer_log.size() == 0) begin
      fail($sformatf("%s: no update offered", name));
      return;
    end
    // The rotation counts every cycle from the core reset, so one alignment
    // must serve every phase of the run.
    aligns = allocator_alignments(delta_accepted, delta_dropped);
    note($sformatf("%s: accepted %0d %0d %0d %0d, dropped %0d %0d %0d %0d, alignments %b", name,
                   delta_accepted[0], delta_accepted[1], delta_accepted[2], delta_accepted[3],
                   delta_dropped[0], delta_dropped[1], delta_dropped[2], delta_dropped[3], aligns));
    queue_alignments &= aligns;
    if (queue_alignments == 0)
      fail($sformatf("%s: no rotation of lane priority from the core reset gives the lanes' accepted and dropped counts", name));
    for (int i = 0; i < 4096; i++) drained_seen[i] = 0;
    start_drain(row * 64);
    wait_drain_done(200000.0);
    for (int lane = 0; lane < 4; lane++) begin
      int bin;
      bit window;
      void'(models[lane].word(0, 0, fixed_rf, row, window, bin));
      if (!window) continue;
      if (one_bin) begin
        expected_sum += longint'(charges[lane]) * delta_accepted[lane];
        expected_count += delta_accepted[lane];
        if (lane < 3) continue;
      end else begin
        expected_sum = longint'(charges[lane]) * delta_accepted[lane];
        expected_count = delta_accepted[lane];
      end
      if (!drained_seen[bin] || 64'(drained_sum[bin]) != expected_sum || drained_count[bin] != expected_count)
        fail($sformatf("%s: bin %0d drained %0d / %0d, expected %0d / %0d", name, bin, drained_sum[bin],
                       drained_count[bin], expected_sum, expected_count));
    end
  endtask

  task automatic test_full_queue();
    int charges [4];
    bit saturated;
    watchdog_ns = 900000.0;
    bring_up();
    sb_mode = SB_RECORD;
    fixed_rf = 8 * draw_below(rng_test, 7);
    fixed_codes = 1;
    for (int lane = 0; lane < 4; lane++) begin
      fixed_hg[lane] = 400 + 700 * lane;
      fixed_lg[lane] = fixed_hg[lane] / 8;
    end
    // Four lanes, four bins of one bank
    for (int lane = 0; lane < 4; lane++) reg_write(lane, PHASE_OFFSET, 64 * lane);
    for (int lane = 0; lane < 4; lane++) charges[lane] = models[lane].charge(fixed_hg[lane], fixed_lg[lane], saturated);
    queue_phase("four lanes, one bank", 20, charges, 0);
    // Lanes 2 and 3 masked: their bins stay empty
    reg_write(TARGET_TOP, CONTROL, 32'hC1);
    queue_phase("lanes 0 and 1, lanes 2 and 3 masked", 27, charges, 0);
    reg_write(TARGET_TOP, CONTROL, 32'h01);
    // Two lanes, so the rotation shows as three grants to one
    reg_write(2, WINDOW_START, 900);
    reg_write(3, WINDOW_START, 900);
    queue_phase("lanes 0 and 1, one bank", 33, charges, 0);
    reg_write(0, WINDOW_START, 900);
    reg_write(1, WINDOW_START, 900);
    reg_write(2, WINDOW_START, 0);
    reg_write(3, WINDOW_START, 0);
    queue_phase("lanes 2 and 3, one bank", 41, charges, 0);
    // Four lanes, one bin
    for (int lane = 0; lane < 4; lane++) begin
      reg_write(lane, WINDOW_START, 0);
      reg_write(lane, PHASE_OFFSET, 0);
    end
    queue_phase("four lanes, one bin", 52, charges, 1);
    for (int lane = 0; lane < 4; lane++) reg_write(lane, PHASE_OFFSET, RESET_OFFSET[lane]);
    workload_run(1000);
    final_check();
  endtask

  // RING WRAP
  task automatic test_ring();
    bit window;
    int bin;
    watchdog_ns = 900000.0;
    bring_up();
    out_bucket = 400;
    reg_write(TARGET_ALL, RING_BUCKETS, 800);
    reg_write(TARGET_ALL, WINDOW_START, 780);
    if (models[2].word(0, 0, 0, 799, window, bin) >> 20 != 12'h400 || models[3].word(0, 0, 0, 799, window, bin) >> 20 != 12'h401)
      fail("bench reference: with 800 buckets, bucket 799 at phase 0 must tag lanes 2 and 3 with 0 and 1");
    fixed_rf = 0;
    fixed_bucket = 799;
    fixed_codes = 0;
    stim_mode = STIM_FIXED;
    run_core_cycles(20);
    uniform_low  = 776;
    uniform_span = 72;
    uniform_ring = 800;
    workload_run(4000);
    uniform_low  = 0;
    uniform_span = 800;
    workload_run(1000);

    // A window start past the ring length: buckets below 50 keep a negative
    // offset and lie outside, buckets 50 to 113 are inside.
    stim_mode = STIM_OUT;
    run_core_cycles(LATENCY + 4);
    reg_write(TARGET_ALL, WINDOW_START, 850);
    uniform_low  = 0;
    uniform_span = 120;
    workload_run(600);

    // 0 and values over 1,024 act as 1,024
    stim_mode = STIM_OUT;
    run_core_cycles(LATENCY + 4);
    reg_write(TARGET_ALL, RING_BUCKETS, 0);
    reg_write(TARGET_ALL, WINDOW_START, 1000);
    uniform_low  = 990;
    uniform_span = 70;
    uniform_ring = 1024;
    workload_run(1500);
    stim_mode = STIM_OUT;
    run_core_cycles(LATENCY + 4);
    reg_write(TARGET_ALL, RING_BUCKETS, 1500);
    workload_run(600);
    stim_mode = STIM_OUT;
    run_core_cycles(LATENCY + 4);
    reg_write(TARGET_ALL, RING_BUCKETS, 2047);
    workload_run(600);

    // A clear empties every bin, with lane 3 masked
    stim_mode = STIM_OUT;
    run_core_cycles(60);
    reg_write(TARGET_TOP, CONTROL, 32'h81);
    reg_write(TARGET_TOP, COMMAND, 2);
    wait_status_idle(2, 100000.0);
    clear_active = 0;
    score_clear_all();
    workload_run(800);
    final_check();
  endtask

  // MASK MARK IN MID-STREAM
  // Every sample lies in every lane's window, so the counters place each
  // arming change at its sample, and each write's edge is checked there as
  // well as in every word around it. In each lane: the mask set and
  // cleared alone, written together with ENABLE in all four ways, written
  // while ENABLE is clear, and moved to the next lane in one write.
  task automatic mask_step(bit [31:0] control);
    workload_run(40 + draw_below(rng_test, 80));
    reg_write(TARGET_TOP, CONTROL, control);
  endtask

  task automatic test_mask_mark();
    watchdog_ns = 900000.0;
    uniform_low  = 0;
    uniform_span = 61;
    bring_up();
    workload_run(300);
    for (int lane = 0; lane < 4; lane++) begin
      bit [31:0] mask = 32'h10 << lane;
      mask_step(32'h01 | mask);
      mask_step(32'h01);
      mask_step(mask);
      mask_step(32'h01);
      mask_step(32'h01 | mask);
      mask_step(32'h00);
      mask_step(mask);
      mask_step(32'h00);
      mask_step(32'h01 | mask);
      mask_step(32'h01 | (32'h10 << ((lane + 1) % 4)));
      mask_step(32'h01);
    end
    mask_step(32'hF1);
    mask_step(32'hF0);
    mask_step(32'h01);
    workload_run(200);
    check_counters();
    for (int lane = 0; lane < 4; lane++) begin
      if (marked_seen[lane] == 0) fail($sformatf("bench: no unsaturated word of lane %0d was seen marked", lane));
      if (edge_seen[lane] < 8)
        fail($sformatf("bench: only %0d changes of lane %0d's mark were seen at their edge", edge_seen[lane], lane));
    end
    if (arm_edge_checks == 0) fail("bench: no arming change was checked against its write's edge");
    note($sformatf("mask_mark summary: %0d CONTROL writes, %0d of them with ENABLE and the mask, %0d mark changes; marked words %0d %0d %0d %0d; changes seen at their edge %0d %0d %0d %0d; %0d lane arming changes found 3 samples after the mark",
                   control_writes, mark_combined, mark_changes, marked_seen[0], marked_seen[1], marked_seen[2],
                   marked_seen[3], edge_seen[0], edge_seen[1], edge_seen[2], edge_seen[3], arm_edge_checks));
    final_check();
  endtask

  // MASK ACROSS A CORE RESET
  // In each lane, a mask set before a reset of the core alone, and the
  // earliest write after it. The write's packet waits at the port, so its
  // words are taken from the first clk_link edge after link_cfg_ready
  // rises. Edges are counted from the rise of rst_core_n, which comes
  // between two rising clk_core edges.
  task automatic core_release_between_edges();
    real offset;
    @(negedge clk_core);
    offset = 0.5 + real'(draw_below(rng_test, 1000)) / 1000.0 * (core_period / 2.0 - 1.0);
    if (draw_below(rng_test, 2) == 0) offset += core_period / 2.0;
    #(offset);
    core_reset_release();
  endtask

  task automatic test_mask_reset();
    int fb_edge [4], ready_edge [4], push_edge [4], mark_edge [4];
    real fb_ns [4], mark_ns [4];
    watchdog_ns = 900000.0;
    uniform_low  = 0;
    uniform_span = 61;
    bring_up();
    reg_check(TARGET_TOP, TOP_ID, ID_RELEASE);
    for (int lane = 0; lane < 4; lane++) begin
      bit [31:0] control = 32'h01 | (32'h10 << lane);
      workload_run(200 + draw_below(rng_test, 200));
      reg_write(TARGET_TOP, CONTROL, control);
      workload_run(300 + draw_below(rng_test, 200));
      if (mark_mask != control[7:4]) fail($sformatf("bench: lane %0d not marked before the core reset", lane));
      core_reset_assert();
      #(100.0 + real'(draw_below(rng_test, 200)));
      core_release_between_edges();
      reg_write(TARGET_TOP, CONTROL, control);
      fb_edge[lane]    = int'(fb_rise_edge - core_release_edge);
      fb_ns[lane]      = fb_rise_time - core_release_time;
      ready_edge[lane] = int'(port_open_link_edge - core_release_link_edge);
      push_edge[lane]  = int'(mark_last_push - core_release_link_edge);
      mark_edge[lane]  = int'(mark_last_edge - core_release_edge);
      mark_ns[lane]    = mark_last_time - core_release_time;
      if (mark_last_edge < core_release_edge || mark_mask != control[7:4])
        fail($sformatf("bench: the write after the core reset has not reached lane %0d's mark", lane));
      if (push_edge[lane] != ready_edge[lane] + 6)
        fail($sformatf("bench: the write after the core reset was pushed at clk_link edge %0d, the port opened at %0d",
                       push_edge[lane], ready_edge[lane]));
      // Two edges of the reset synchronizer and the one that takes the first sample
      if (fb_edge[lane] != LATENCY + 3)
        fail($sformatf("fb_valid rose at clk_core edge %0d after rst_core_n, expected %0d", fb_edge[lane], LATENCY + 3));
      if (mark_edge[lane] <= fb_edge[lane])
        fail($sformatf("lane %0d's first marked word at clk_core edge %0d after rst_core_n, fb_valid rose at %0d",
                       lane, mark_edge[lane], fb_edge[lane]));
      note($sformatf("lane %0d masked again after the core reset: fb_valid at clk_core edge %0d, link_cfg_ready at clk_link edge %0d, command pushed at clk_link edge %0d, lane_mask at clk_core edge %0d, first marked word at edge %0d",
                     lane, fb_edge[lane], ready_edge[lane], push_edge[lane], mark_edge[lane] - 1, mark_edge[lane]));
      reg_check(TARGET_TOP, TOP_ID, ID_RELEASE);
      wait_armed();
      workload_run(300);
      reg_write(TARGET_TOP, CONTROL, 32'h01);
    end
    workload_run(200);
    check_counters();
    note($sformatf("mask_reset summary: from the rise of rst_core_n, fb_valid at clk_core edge %0d %0d %0d %0d (%0.1f %0.1f %0.1f %0.1f ns), lane_mask at edge %0d %0d %0d %0d and first marked word at edge %0d %0d %0d %0d (%0.1f %0.1f %0.1f %0.1f ns), %0d %0d %0d %0d unmarked words first, lanes 0 to 3; ID %h",
                   fb_edge[0], fb_edge[1], fb_edge[2], fb_edge[3], fb_ns[0], fb_ns[1], fb_ns[2], fb_ns[3],
                   mark_edge[0] - 1, mark_edge[1] - 1, mark_edge[2] - 1, mark_edge[3] - 1,
                   mark_edge[0], mark_edge[1], mark_edge[2], mark_edge[3], mark_ns[0], mark_ns[1], mark_ns[2], mark_ns[3],
                   mark_edge[0] - fb_edge[0], mark_edge[1] - fb_edge[1], mark_edge[2] - fb_edge[2],
                   mark_edge[3] - fb_edge[3], ID_RELEASE));
    final_check();
  endtask

  // DRAIN AND CLEAR COMMANDS IN THE CLEAR AFTER A CORE RESET
  // The port opens about five link cycles after the release, and each bank
  // replaces every operation offered before its own clear ends, some 512
  // cycles later. A drain or clear command in that time must wait for the
  // clear and then run whole, and the packets after it wait behind it. No
  // sample lies in a window, so a drain returns the cleared histogram.
  task automatic command_in_clear(int command, int first, int delay_cycles);
    bit [31:0] value;
    int  busy_bit = command == 1 ? 1 : 2;
    int  frames = (4096 - first) / 8;
    int  after;
    real start, limit;
    stim_mode = STIM_OUT;
    fork
      pulse_reset(1, 0, 100.0);
      begin
        #(5.0 * link_period);
        if (delay_cycles > 0) begin
          wait_port_open();
          run_core_cycles(delay_cycles);
        end
        if (command == 1) reg_write(TARGET_TOP, DRAIN_FIRST, first);
        reg_write(TARGET_TOP, COMMAND, command);
        after = int'(core_cycle - core_release_cycle);
        reg_read(TARGET_TOP, STATUS, value);
      end
    join
    start = $realtime;
    note($sformatf("%s from bin %0d commanded %0d cycles after the core reset, STATUS %h", command == 1 ? "drain" : "clear",
                   first, after, value));
    if (after >= 512) fail($sformatf("bench: command taken %0d cycles after the core reset, after the clear", after));
    if (value[5] || !value[busy_bit])
      fail($sformatf("STATUS %h after the %s command of cycle %0d after the core reset, expected bit %0d set and bit 5 clear",
                     value, command == 1 ? "drain" : "clear", after, busy_bit));

    if (command == 1) begin
      for (int bin = first; bin < 4096; bin++) drained_seen[bin] = 0;
      // The first frame follows the end of the clear
      while (drain_frames_got == 0) begin
        run_link_cycles(4);
        if (core_cycle - core_release_cycle > 1200) break;
      end
      if (drain_frames_got == 0) begin
        reg_read(TARGET_TOP, STATUS, value);
        fail($sformatf("no drain frame %0d cycles after the core reset, %0.0f ns after the drain command of cycle %0d (STATUS %h)",
                       core_cycle - core_release_cycle, $realtime - start, after, value));
        drain_active = 0;
        return;
      end
      limit = 12.6 * 15.0 * real'(frames) * 1.5 + 5000.0;
      wait_drain_done(limit);
      for (int bin = first; bin < 4096; bin++)
        if (!drained_seen[bin]) begin
          fail($sformatf("bin %0d missing from the drain commanded in the clear", bin));
          break;
        end
    end else begin
      wait_status_idle(2, 4096.0 * 1.5 * core_period + 10000.0);
      clear_active = 0;
      score_clear_all();
    end
    reg_read(TARGET_TOP, STATUS, value);
    if (value[5] || value[busy_bit])
      fail($sformatf("STATUS %h after the %s commanded in the clear, expected bits %0d and 5 clear", value,
                     command == 1 ? "drain" : "clear", busy_bit));
    wait_armed();
  endtask

  task automatic test_drain_in_clear();
    watchdog_ns = 900000.0;
    bring_up();
    // As soon as the port opens, and some 300 cycles into the clear. Each
    // pass starts with a core reset, which also frees an engine left busy.
    command_in_clear(1, 3584, 0);
    command_in_clear(1, 3584, 300);
    command_in_clear(1, 0, 0);
    command_in_clear(2, 0, 0);
    command_in_clear(2, 0, 300);
    check_status(32'h09, 32'h3F);
    workload_run(1000);
    final_check();
  endtask

  // 460 MS/S LANE PLACEMENT FROM RESET
  // The digitizer samples at 460 MS/s, clk_core runs at 8.70 ns, and lane i
  // samples lane_spacing(i) units after lane 0. After a core reset, with
  // nothing written, every lane must place its samples by its own sampling
  // time: in the histogram under a fixed phase, and in the stream's bucket
  // tags from the first word, over a sweep of phase_rf that crosses each
  // lane's carry into the next bucket.
  localparam real SPACING_PERIOD_NS = 8.70;

  task automatic test_spacing_460();
    int  charges [4], tag [4], bin [4], counts [4] = '{default: 0};
    bit  misplaced [4] = '{default: 0};
    bit  saturated;
    watchdog_ns = 900000.0;
    if (core_period != SPACING_PERIOD_NS)
      fail($sformatf("bench: clk_core at %0.3f ns, the 460 MS/s digitizer gives %0.2f ns", core_period, SPACING_PERIOD_NS));
    fixed_rf     = 100 + draw_below(rng_test, 201);
    fixed_bucket = 5 + draw_below(rng_test, 40);
    fixed_codes  = 1;
    for (int lane = 0; lane < 4; lane++) begin
      if (RESET_OFFSET[lane] != lane_spacing(lane))
        fail($sformatf("bench: lane %0d reset offset %0d, the %0.0f MS/s spacing gives %0d", lane, RESET_OFFSET[lane],
                       SAMPLE_MSPS, lane_spacing(lane)));
      fixed_hg[lane] = 400 + 700 * lane;
      fixed_lg[lane] = fixed_hg[lane] / 8;
      charges[lane] = models[lane].charge(fixed_hg[lane], fixed_lg[lane], saturated);
      timed_place(lane, fixed_rf, fixed_bucket, tag[lane], bin[lane]);
    end
    stim_mode = STIM_FIXED;
    power_on_reset(150.0 + real'(draw_below(rng_test, 150)));
    wait_port_open();

    // A core reset alone, and no write until the drain
    tag_watch = 1;
    pulse_reset(1, 0, 100.0 + real'(draw_below(rng_test, 200)));
    wait_port_open();
    wait_armed();
    run_core_cycles(2000);
    stim_mode = STIM_OUT;
    run_core_cycles(LATENCY + 20);
    for (int bin = 0; bin < 4096; bin++) drained_seen[bin] = 0;
    sb_mode = SB_RECORD;
    start_drain(0);
    wait_drain_done(200000.0);
    sb_mode = SB_EXACT;

    for (int b = 0; b < 4096; b++) begin
      int owner = -1;
      if (!drained_seen[b] || drained_count[b] == 0) continue;
      for (int lane = 0; lane < 4; lane++)
        if (64'(drained_sum[b]) == longint'(charges[lane]) * drained_count[b]) owner = lane;
      if (owner < 0) begin
        fail($sformatf("bin %0d drained %0d / %0d, not the charge of one lane", b, drained_sum[b], drained_count[b]));
      end else if (b == bin[owner]) begin
        counts[owner] += drained_count[b];
      end else begin
        misplaced[owner] = 1;
        fail($sformatf("lane %0d: %0d samples in bin %0d (bucket %0d, sub-bin %0d), where its sampling time, %0.3f ns after lane 0's, gives bin %0d (bucket %0d, sub-bin %0d); phase_rf %0d, phase_bucket %0d",
                       owner, drained_count[b], b, b >> 6, b & 63, real'(owner) * SAMPLE_NS, bin[owner], bin[owner] >> 6,
                       bin[owner] & 63, fixed_rf, fixed_bucket));
      end
    end
    for (int lane = 0; lane < 4; lane++)
      if (counts[lane] != offered_count[lane] && !misplaced[lane])
        fail($sformatf("lane %0d: %0d of its %0d samples in bin %0d", lane, counts[lane], offered_count[lane], bin[lane]));
    note($sformatf("fixed phase_rf %0d, phase_bucket %0d: lanes binned %0d %0d %0d %0d samples in bins %0d %0d %0d %0d",
                   fixed_rf, fixed_bucket, counts[0], counts[1], counts[2], counts[3], bin[0], bin[1], bin[2], bin[3]));
    check_recorded_bins(0, "the fixed phase");

    // Every phase_rf, so that lanes 1 to 3 each carry into the next bucket
    sweep_rf  = 0;
    sweep_end = BUCKET_UNITS;
    stim_mode = STIM_SWEEP;
    while (stim_mode == STIM_SWEEP) @(negedge clk_core);
    run_core_cycles(LATENCY + 4);
    tag_watch = 0;
    for (int lane = 0; lane < 4; lane++)
      if (tag_words[lane] < BUCKET_UNITS + 2000)
        fail($sformatf("bench: only %0d words of lane %0d had their bucket tag checked", tag_words[lane], lane));
    note($sformatf("bucket tags checked from the core reset on: %0d %0d %0d %0d words, %0d %0d %0d %0d wrong",
                   tag_words[0], tag_words[1], tag_words[2], tag_words[3],
                   tag_wrong[0], tag_wrong[1], tag_wrong[2], tag_wrong[3]));
    check_offsets("the core reset");
    final_check();
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.7;
    // The 460 MS/s digitizer clocks the core at 115 MHz
    if (test_name == "spacing_460") core_period = SPACING_PERIOD_NS;
    rng_core = 64'h243F6A8885A308D3 ^ (64'(seed) << 17);
    rng_link = 64'h13198A2E03707344 ^ (64'(seed) << 23);
    rng_test = 64'hA4093822299F31D0 ^ (64'(seed) << 29);
    for (int lane = 0; lane < 4; lane++) models[lane] = new(lane);
    note($sformatf("test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period));
    fork
      run_core_clock();
      run_link_clock();
    join_none
    run_test();
    finish_bench();
  end

  // WATCHDOG
  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
        finish_bench();
      end
      if (errors > error_limit) begin
        note("too many mismatches, stopping");
        finish_bench();
      end
    end
  end

endmodule
