`timescale 1ns/1ps

module skua_edges_tb;
  import skua_ref_pkg::*;

  // SETTINGS
  string test_name   = "core_cuts";
  int    seed        = 1;
  real   core_period = 8.7;
  real   link_period = 12.5;
  real   watchdog_ns = 400000.0;
  int    errors      = 0;
  int    error_limit = 30;

  // Base revision 4, metal revision 0
  localparam bit [31:0] RELEASE_ID = 32'h534B4C40;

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

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches in test %s", errors, test_name);
      $error("bench found %0d mismatches", errors);
    end
    $finish;
  endtask

  // RANDOM NUMBERS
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
  // Edges are counted as they come, so a reset released between two edges
  // knows exactly which edge lets the synchronizer go.
  int unsigned core_edges = 0;
  int unsigned link_edges = 0;
  real         link_rise_time = -1.0;

  always @(posedge clk_core) core_edges++;
  always @(posedge clk_link) link_edges++;

  task automatic run_core_clock();
    forever begin
      #(core_period / 2.0) clk_core = 1;
      #(core_period / 2.0) clk_core = 0;
    end
  endtask

  task automatic run_link_clock();
    bit [63:0] state = 64'hC2B2AE3D27D4EB4F ^ (64'(seed) << 7);
    // The first draws of nearby seeds differ only in their low bits
    repeat (8) void'(draw(state));
    #(real'(draw_below(state, 12500)) / 1000.0);
    forever begin
      #(link_period / 2.0);
      link_rise_time = $realtime;
      clk_link = 1;
      #(link_period / 2.0) clk_link = 0;
    end
  endtask

  task automatic run_core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic run_link_cycles(int count);
    repeat (count) @(negedge clk_link);
  endtask

  // LANE REFERENCE
  lane_model models [4];

  // STIMULUS
  // Codes change every cycle in every mode, in reset as well. The phase
  // picks the window: RANDOM lands in and out of it, OUT never in it,
  // WINDOW in it for all four lanes, FILL in its top eighth only
  // (bins 3072 to 4095).
  typedef enum int {STIM_RANDOM, STIM_OUT, STIM_WINDOW, STIM_FILL} stim_t;
  typedef enum int {TAG_NONE, TAG_UNARMED, TAG_FILL} tag_t;

  stim_t       stim_mode    = STIM_RANDOM;
  tag_t        stim_tag     = TAG_NONE;
  int unsigned burst_first  = 0;               // first edge of an unarmed burst
  int unsigned burst_length = 0;

  localparam int HISTORY = 32;
  localparam int LATENCY = 10;

  bit [31:0] hist_word   [HISTORY][4];
  bit        hist_window [HISTORY][4];
  int        hist_bin    [HISTORY][4];
  tag_t      hist_tag    [HISTORY];

  function automatic void drive_inputs();
    int   slot = int'(core_edges % HISTORY);
    int   rf, bucket, hg, lg, bin;
    bit   window;
    tag_t tag = stim_tag;
    stim_t mode = stim_mode;
    // The edge after this one samples what is driven now
    if (burst_length != 0 && core_edges + 1 >= burst_first && core_edges + 1 < burst_first + burst_length) begin
      mode = STIM_WINDOW;
      tag = TAG_UNARMED;
    end
    rf = draw_below(rng_core, 4096);
    case (mode)
      STIM_OUT:    bucket = 200 + draw_below(rng_core, 700);
      STIM_WINDOW: bucket = draw_below(rng_core, 61);
      STIM_FILL:   bucket = 48 + draw_below(rng_core, 13);
      default:     bucket = draw_below(rng_core, 2) == 0 ? draw_below(rng_core, 64) : draw_below(rng_core, 1024);
    endcase
    phase_rf     = 12'(rf);
    phase_bucket = 10'(bucket);
    hist_tag[slot] = tag;
    for (int lane = 0; lane < 4; lane++) begin
      hg = draw_below(rng_core, 4096);
      lg = draw_below(rng_core, 8) == 0 ? 4095 : clamp(hg / 8 + draw_below(rng_core, 17) - 8, 0, 4095);
      if (draw_below(rng_core, 16) == 0) hg = 0;
      adc_hg[lane] = 12'(hg);
      adc_lg[lane] = 12'(lg);
      hist_word[slot][lane]   = models[lane].word(hg, lg, rf, bucket, window, bin);
      hist_window[slot][lane] = window;
      hist_bin[slot][lane]    = bin;
    end
  endfunction

  // RESET STATE
  int unsigned core_fall_link_edge = 0;        // link edges when rst_core_n fell
  real         core_fall_time      = 0;
  int unsigned core_release_edge   = 0;        // core edges when rst_core_n rose
  real         later_release_time  = 0;
  int unsigned later_release_link_edge = 0;
  int          core_epoch          = 0;
  int          link_epoch          = 0;
  bit          core_closure_done   = 1;

  // STREAM MONITOR
  // fb_valid falls with the core reset, which comes once the port has
  // closed and at most five link cycles after the pin. It rises at the
  // thirteenth core edge after rst_core_n rises: two for the synchronizer,
  // one that samples the first input, ten of latency.
  typedef enum int {FB_UNJUDGED, FB_RESET, FB_RISING, FB_LIVE, FB_FALLING} fb_state_t;
  fb_state_t   fb_state   = FB_UNJUDGED;
  int unsigned fb_rise_edge = 0;
  int          unarmed_seen   [4] = '{default: 0};
  int          fill_offered   [4] = '{default: 0};
  longint      expected_sum   [4096];
  int          expected_count [4096];
  longint      fill_total     = 0;

  // LANE MASK MODEL
  // A CONTROL write's command enters the command FIFO at the clk_link edge
  // after the one that took its last word. Counted in clk_core edges after
  // that push, CONTROL takes it at the fourth and lane_mask at the fifth, so
  // the word loaded at the sixth is the first under the new mask.
  localparam int MARK_EDGE = 6;

  typedef struct {
    real      taken;                           // link edge that took the last word
    real      pushed;                          // link edge of the push, 0 before it
    bit       tie;                             // a clk_core edge fell at the push
    int       edges;                           // clk_core edges after the push
    bit [3:0] mask;
  } mask_write_t;

  mask_write_t mask_writes [$];
  real         word_taken_time = 0;
  real         core_edge_time  = -1.0;
  bit [3:0]    mark_model      = 0;            // mask of the words now on the outputs
  bit [3:0]    mark_either     = 0;            // lanes whose word may show either mask
  int          marked_seen [4] = '{default: 0};

  function automatic void mask_write(bit [3:0] mask);
    mask_write_t write;
    write.taken  = word_taken_time;
    write.pushed = 0.0;
    write.tie    = 0;
    write.edges  = 0;
    write.mask   = mask;
    mask_writes.push_back(write);
  endfunction

  // A clk_core edge at the very time of the push may sample the write
  // pointer from before it or after it, so the word loaded one edge early
  // may show either mask.
  always @(posedge clk_link)
    foreach (mask_writes[i])
      if (mask_writes[i].pushed == 0.0 && $realtime > mask_writes[i].taken) begin
        mask_writes[i].pushed = $realtime;
        mask_writes[i].tie    = core_edge_time == $realtime;
      end

  always @(posedge clk_core) begin
    core_edge_time = $realtime;
    foreach (mask_writes[i]) begin
      if (mask_writes[i].pushed == 0.0) continue;
      if (mask_writes[i].pushed == $realtime) mask_writes[i].tie = 1;
      else mask_writes[i].edges++;
    end
  end

  function automatic void step_mask();
    mark_either = 0;
    while (mask_writes.size() > 0 && mask_writes[0].edges >= MARK_EDGE) begin
      mark_model = mask_writes[0].mask;
      void'(mask_writes.pop_front());
    end
    if (mask_writes.size() > 0 && mask_writes[0].tie && mask_writes[0].edges == MARK_EDGE - 1)
      mark_either = mark_model ^ mask_writes[0].mask;
  endfunction

  function automatic void clear_mask();
    mask_writes.delete();
    mark_model  = 0;
    mark_either = 0;
  endfunction

  // Bit 31 is the saturation or the mask in force
  function automatic void check_words(int slot);
    for (int lane = 0; lane < 4; lane++) begin
      bit [31:0] expected = hist_word[slot][lane] | {mark_model[lane], 31'b0};
      if (mark_either[lane] && !expected[31]) expected[31] = fb_word[lane][31];
      if (mark_model[lane]) marked_seen[lane]++;
      if (fb_word[lane] !== expected)
        fail($sformatf("fb_word%0d = %h, expected %h (sample of edge %0d)", lane, fb_word[lane],
                       expected, core_edges - LATENCY));
    end
  endfunction

  function automatic void words_zero();
    for (int lane = 0; lane < 4; lane++)
      if (fb_word[lane] !== 32'h0) fail($sformatf("fb_word%0d = %h while fb_valid is low", lane, fb_word[lane]));
  endfunction

  // Every in-window sample that reached the output is either counted as
  // unarmed or offered, as its tag says.
  function automatic void score_sample(int slot);
    for (int lane = 0; lane < 4; lane++) begin
      if (!hist_window[slot][lane]) continue;
      case (hist_tag[slot])
        TAG_UNARMED: unarmed_seen[lane]++;
        TAG_FILL: begin
          int bin = hist_bin[slot][lane];
          fill_offered[lane]++;
          fill_total++;
          expected_sum[bin]   += hist_word[slot][lane][19:0];
          expected_count[bin] += 1;
        end
        default: ;
      endcase
    end
  endfunction

  function automatic void check_stream();
    int slot = int'((core_edges - LATENCY - 1) % HISTORY);
    if (fb_valid !== 1'b0 && fb_valid !== 1'b1) fail("fb_valid is unknown");
    case (fb_state)
      FB_UNJUDGED: ;
      FB_RESET, FB_RISING: begin
        if (fb_state == FB_RISING && core_edges == fb_rise_edge) begin
          if (fb_valid !== 1'b1) begin
            fail($sformatf("fb_valid low %0d core edges after rst_core_n rose", core_edges - core_release_edge));
            fb_state = FB_RESET;
            return;
          end
          fb_state = FB_LIVE;
          check_words(slot);
          score_sample(slot);
          return;
        end
        if (fb_valid !== 1'b0) fail($sformatf("fb_valid high in reset or before the first sample came through (edge %0d after release)",
                                             core_edges - core_release_edge));
        words_zero();
      end
      FB_LIVE: begin
        if (fb_valid !== 1'b1) begin
          fail("fb_valid fell without a core reset");
          words_zero();
          return;
        end
        check_words(slot);
        score_sample(slot);
      end
      FB_FALLING: begin
        if (fb_valid === 1'b1) begin
          if ($realtime > core_fall_time + 5.0 * link_period + 1.0)
            fail($sformatf("fb_valid still high %0.1f ns after rst_core_n fell", $realtime - core_fall_time));
          check_words(slot);
          score_sample(slot);
        end else begin
          words_zero();
          if (link_cfg_ready !== 1'b0 || link_ro_valid !== 1'b0)
            fail("core logic in reset while the link port is still open");
          fb_state = FB_RESET;
        end
      end
      default: ;
    endcase
  endfunction

  always @(negedge clk_core) begin
    if (fb_state == FB_UNJUDGED && $realtime > 4.0 * link_period && !rst_core_n) fb_state = FB_RESET;
    step_mask();
    check_stream();
    // The core reset clears CONTROL and lane_mask with the stream
    if (fb_state == FB_RESET) clear_mask();
    drive_inputs();
  end

  // LINK DOMAIN RESET
  // rst_link_n reaches the link domain as data through two clk_link flops,
  // so the link domain enters reset at the second rising edge after the
  // fall. Transfers at the edges before it are ordinary, and at that edge
  // both ports close and the framer and link registers reset. The bench
  // lets link resets fall away from rising edges, so the count is exact.
  // After power-up the flops are unknown until the second edge.
  logic link_sync_first = 1'bx;
  logic link_sync_last  = 1'bx;

  // Known from the falling edge before it
  function automatic bit link_enters_next();
    return link_sync_first === 1'b0 && link_sync_last !== 1'b0;
  endfunction

  // No reset reaches a port register without a clk_link edge, so both ports
  // change only at rising edges.
  always @(link_cfg_ready or link_ro_valid)
    if ($realtime > 0.0 && $realtime != link_rise_time)
      fail($sformatf("link_cfg_ready %b and link_ro_valid %b changed %s", link_cfg_ready, link_ro_valid,
                     link_rise_time < 0.0 ? "before the first rising clk_link edge"
                     : $sformatf("%0.3f ns after a rising clk_link edge", $realtime - link_rise_time)));

  // LINK PORT MONITOR
  // The port closes at the edge at which the link domain enters reset, and
  // within three link edges of rst_core_n falling. It reopens at most eight
  // link edges after the later release, and link_ro_valid waits for
  // link_cfg_ready.
  bit          port_closed      = 1;
  bit          port_late_flagged = 0;
  bit          offer_seen       = 0;
  bit [31:0]   offer_word       = 0;
  int          offer_core_epoch = 0;
  int          offer_link_epoch = 0;

  function automatic bit port_must_close();
    return link_sync_last === 1'b0 || (!rst_core_n && link_edges - core_fall_link_edge >= 3);
  endfunction

  function automatic void check_link_port();
    bit must_close = port_must_close();
    if (link_sync_last === 1'bx) return;
    if (offer_seen && offer_link_epoch == link_epoch) begin
      // An offer that was not taken stays, unless a reset ends it
      if (offer_core_epoch == core_epoch && rst_core_n) begin
        if (link_ro_valid !== 1'b1 || link_ro_data !== offer_word)
          fail($sformatf("readout word %h withdrawn or changed before it was taken", offer_word));
      end else if (link_ro_valid === 1'b1 && link_ro_data !== offer_word) begin
        fail($sformatf("readout word %h changed to %h during a reset", offer_word, link_ro_data));
      end
    end
    if (must_close) begin
      if (link_cfg_ready !== 1'b0) fail("link_cfg_ready high while a domain is in reset");
      if (link_ro_valid !== 1'b0) fail("link_ro_valid high while a domain is in reset");
      if (!rst_core_n && !core_closure_done) begin
        core_closure_done = 1;
        core_reset_closes();
      end
      port_closed = 1;
      port_late_flagged = 0;
    end else if (port_closed) begin
      if (link_ro_valid !== 1'b0) fail("link_ro_valid high before link_cfg_ready reopened");
      if (rst_core_n && rst_link_n) begin
        if (link_cfg_ready === 1'b1) begin
          if (link_edges - later_release_link_edge > 8)
            fail($sformatf("link_cfg_ready rose %0d link edges after the later release", link_edges - later_release_link_edge));
          port_closed = 0;
        end else if (link_edges - later_release_link_edge > 8 && !port_late_flagged) begin
          fail("link_cfg_ready still low eight link edges after the later release");
          port_late_flagged = 1;
        end
      end
    end
  endfunction

  // READOUT RECEIVER
  bit          ready_hold      = 0;
  int          ready_percent   = 80;
  bit          snap_valid      = 0;
  bit [31:0]   snap_word       = 0;
  bit          snap_entering   = 0;
  bit [31:0]   rx_words [$];
  int          response_seq_next = 0;
  bit [31:0]   response_header_q [$];
  bit [31:0]   response_value_q [$];

  function automatic void drive_ready();
    bit ready = draw_below(rng_link, 100) < ready_percent;
    if (ready_hold) ready = 0;
    link_ro_ready    = ready;
    snap_valid       = link_ro_valid === 1'b1;
    snap_word        = link_ro_data;
    snap_entering    = link_enters_next();
    offer_seen       = snap_valid && !ready;
    offer_word       = snap_word;
    offer_core_epoch = core_epoch;
    offer_link_epoch = link_epoch;
  endfunction

  always @(negedge clk_link) begin
    check_link_port();
    drive_ready();
  end

  // The bench drives link_ro_ready only at falling edges, and the design
  // changes link_ro_valid only at rising edges, so the values seen at the
  // falling edge are those of the transfer. The edge at which the link
  // domain enters reset takes no word.
  always @(posedge clk_link) begin
    if (snap_valid && link_ro_ready && !snap_entering) rx_take(snap_word);
    snap_valid = 0;
  end

  function automatic bit rx_in_drain_frame();
    return rx_words.size() > 0 && rx_words[0][15:12] == 4'd1;
  endfunction

  function automatic void rx_take(bit [31:0] word);
    int length;
    rx_words.push_back(word);
    if (rx_words.size() == 1) begin
      if (word[31:16] != FRAME_SYNC || !(word[15:12] inside {4'd1, 4'd2})) begin
        fail($sformatf("readout word %h taken where a frame header was due", word));
        rx_words.delete();
      end
      return;
    end
    if (rx_words.size() == 2) begin
      if (word[7:0] != crc8_header(rx_words[0], word))
        fail($sformatf("frame header %h %h fails its check", rx_words[0], word));
      if (!((rx_words[0][15:12] == 1 && word[15:8] == 12 && word[18:16] == 0 && word[31:28] == 0)
            || (rx_words[0][15:12] == 2 && word[15:8] == 1)))
        fail($sformatf("frame header %h %h has a bad first or length", rx_words[0], word));
      if (word[15:8] != 12 && word[15:8] != 1) rx_words.delete();
      return;
    end
    length = int'(rx_words[1][15:8]);
    if (rx_words.size() == length + 3) begin
      bit [31:0] crc = 32'hFFFFFFFF;
      for (int i = 0; i < length + 2; i++) crc = crc32_word(crc, rx_words[i]);
      if (~crc != word) fail($sformatf("frame %h %h fails its CRC-32", rx_words[0], rx_words[1]));
      else if (rx_words[0][15:12] == 1) rx_drain_frame();
      else rx_response_frame();
      rx_words.delete();
    end
  endfunction

  function automatic void rx_response_frame();
    int seq = int'(rx_words[0][11:0]);
    if (seq != response_seq_next)
      fail($sformatf("response frame sequence %0d, expected %0d", seq, response_seq_next));
    response_seq_next = (seq + 1) % 4096;
    response_header_q.push_back(rx_words[1]);
    response_value_q.push_back(rx_words[2]);
  endfunction

  // DRAIN FRAMES
  // A new frame must carry the next sequence number and the next bins. A
  // frame sent again after a link reset must match the copy first taken.
  bit          drain_running      = 0;
  bit          check_content      = 0;
  int          drain_seq_next     = 0;
  int          drain_bin_next     = 0;
  int          frames_in_drain    = 0;         // whole drain frames since the command
  int          frames_since_link  = 0;         // whole drain frames since the link reset
  int          last_bin_core      = -1;        // DRAIN_LAST model
  int          last_bin_link      = -1;        // LINK_LAST model
  bit          link_status_model  = 0;
  bit [479:0]  frame_copy [int];
  bit          bin_drained [4096];
  longint      drained_total      = 0;

  function automatic bit [479:0] frame_bits();
    bit [479:0] bits = 0;
    for (int i = 0; i < 15; i++) bits[32 * i +: 32] = rx_words[i];
    return bits;
  endfunction

  function automatic void check_bin(int bin, bit [31:0] sum, bit [15:0] count);
    longint want_sum = expected_sum[bin] > 64'hFFFFFFFF ? 64'hFFFFFFFF : expected_sum[bin];
    if (bin_drained[bin]) fail($sformatf("bin %0d drained from its bank a second time", bin));
    bin_drained[bin] = 1;
    drained_total += count;
    if (!check_content) return;
    if (64'(sum) != want_sum || int'(count) != expected_count[bin])
      fail($sformatf("bin %0d drained %0d / %0d, expected %0d / %0d", bin, sum, count, want_sum, expected_count[bin]));
  endfunction

  function automatic void rx_drain_frame();
    int seq = int'(rx_words[0][11:0]);
    int first = int'(rx_words[1][31:16]);
    if (!drain_running) fail($sformatf("drain frame %0d with no drain running", seq));
    if (seq == drain_seq_next) begin
      if (first != drain_bin_next)
        fail($sformatf("drain frame %0d starts at bin %0d, expected %0d", seq, first, drain_bin_next));
      frame_copy[seq] = frame_bits();
      for (int pair = 0; pair < 4; pair++) begin
        bit [31:0] counts = rx_words[4 + 3 * pair];
        check_bin(first + 2 * pair, rx_words[2 + 3 * pair], counts[15:0]);
        check_bin(first + 2 * pair + 1, rx_words[3 + 3 * pair], counts[31:16]);
      end
      drain_seq_next = (seq + 1) % 4096;
      drain_bin_next = first + 8;
    end else if (frame_copy.exists(seq)) begin
      if (frame_copy[seq] != frame_bits()) fail($sformatf("drain frame %0d sent again with other content", seq));
    end else begin
      fail($sformatf("drain frame sequence %0d, expected %0d", seq, drain_seq_next));
    end
    frames_in_drain++;
    frames_since_link++;
    last_bin_core = first + 7;
    last_bin_link = first + 7;
  endfunction

  // RESET EVENTS
  function automatic void rx_abort();
    rx_words.delete();
    snap_valid = 0;
  endfunction

  // Called when the port has closed for a core reset: the receiver's partial
  // drain frame is what LINK_STATUS bit 0 reports.
  function automatic void core_reset_closes();
    if (rx_in_drain_frame()) link_status_model = 1;
    rx_abort();
    response_seq_next = 0;
    drain_running  = 0;
    drain_seq_next = 0;
    last_bin_core  = -1;
    frame_copy.delete();
    for (int lane = 0; lane < 4; lane++) models[lane].reset();
    for (int bin = 0; bin < 4096; bin++) begin
      expected_sum[bin]   = 0;
      expected_count[bin] = 0;
      bin_drained[bin]    = 0;
    end
  endfunction

  task automatic core_reset_assert();
    rst_core_n = 0;
    core_fall_time = $realtime;
    core_fall_link_edge = link_edges;
    core_epoch++;
    core_closure_done = 0;
    if (fb_state == FB_LIVE) fb_state = FB_FALLING;
    else if (fb_state == FB_RISING) fb_state = FB_RESET;
  endtask

  // Released away from a rising edge, so the count of synchronizer edges is
  // exact in a two-state simulator. No sample after the release lies in the
  // window until a test puts it there, so UNARMED counts only the burst.
  task automatic core_reset_release();
    real offset;
    @(negedge clk_core);
    offset = 0.5 + real'(draw_below(rng_test, 1000)) / 1000.0 * (core_period / 2.0 - 1.0);
    if (draw_below(rng_test, 2) == 0) offset += core_period / 2.0;
    #(offset);
    if (fb_state == FB_FALLING) fail("rst_core_n released before fb_valid showed the core in reset");
    stim_mode = STIM_OUT;
    stim_tag = TAG_NONE;
    rst_core_n = 1;
    core_release_edge = core_edges;
    fb_state = FB_RISING;
    fb_rise_edge = core_release_edge + 3 + LATENCY;
    if (rst_link_n) mark_later_release();
  endtask

  function automatic void mark_later_release();
    later_release_time = $realtime;
    later_release_link_edge = link_edges;
  endfunction

  task automatic link_reset_assert();
    rst_link_n = 0;
  endtask

  function automatic void link_domain_resets();
    link_epoch++;
    rx_abort();
    response_seq_next = 0;
    link_status_model = 0;
    last_bin_link     = -1;
    frames_since_link = 0;
  endfunction

  always @(posedge clk_link) begin
    if (link_enters_next()) link_domain_resets();
    link_sync_last  = link_sync_first;
    link_sync_first = rst_link_n;
  end

  task automatic link_reset_release();
    rst_link_n = 1;
    if (rst_core_n) mark_later_release();
  endtask

  task automatic hold_reset(int shortest, int longest);
    #(real'(shortest + draw_below(rng_test, longest - shortest + 1)));
  endtask

  // Both resets fall just after time zero and are released in either
  // order. A reset pin that starts low makes no falling edge, and a
  // four-state run then leaves the asynchronously reset registers unknown
  // until their first clock edge.
  task automatic power_on();
    stim_mode = STIM_RANDOM;
    #0.5;
    rst_core_n = 0;
    rst_link_n = 0;
    hold_reset(150, 300);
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

  // CONFIGURATION PACKETS
  // The bench sends no packet across a reset, so a word whose ready was
  // seen at a falling edge is taken at the next rising edge.
  task automatic send_word(bit [15:0] word);
    int waited = 0;
    @(negedge clk_link);
    link_cfg_data  = word;
    link_cfg_valid = 1;
    while (link_cfg_ready !== 1'b1) begin
      @(negedge clk_link);
      if (++waited > 4000) begin
        fail("link_cfg_ready stayed low for 4,000 link cycles");
        finish_bench();
      end
    end
    @(posedge clk_link);
    word_taken_time = $realtime;
  endtask

  task automatic send_packet(int op, int target, int address, bit [31:0] data);
    bit [15:0] words [$];
    bit [15:0] crc = 16'hFFFF;
    words.push_back(PACKET_SYNC);
    words.push_back(packet_header(op, target, address));
    if (op == 1) begin
      words.push_back(data[31:16]);
      words.push_back(data[15:0]);
    end
    foreach (words[i]) crc = crc16_word(crc, words[i]);
    words.push_back(crc);
    foreach (words[i]) send_word(words[i]);
    @(negedge clk_link);
    link_cfg_valid = 0;
  endtask

  task automatic reg_write(int target, int address, bit [31:0] data);
    send_packet(1, target, address, data);
    if (target == TARGET_TOP && address == CONTROL) mask_write(data[7:4]);
  endtask

  task automatic reg_read(int target, int address, output bit [31:0] value);
    bit [15:0] header = packet_header(2, target, address);
    real start;
    send_packet(2, target, address, 0);
    start = $realtime;
    while (response_header_q.size() == 0) begin
      @(negedge clk_link);
      if ($realtime - start > 40000.0) begin
        fail($sformatf("no response to the read of %0d:%h", target, address));
        finish_bench();
      end
    end
    value = response_value_q.pop_front();
    if (response_header_q[0][31:16] != header)
      fail($sformatf("response to header %h where %h was due", response_header_q[0][31:16], header));
    void'(response_header_q.pop_front());
  endtask

  task automatic reg_expect(int target, int address, bit [31:0] expected, bit [31:0] mask = 32'hFFFFFFFF);
    bit [31:0] value;
    reg_read(target, address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("register %0d:%h reads %h, expected %h (mask %h)", target, address, value, expected, mask));
  endtask

  // COMMON SEQUENCES
  task automatic wait_port_open();
    real start = $realtime;
    while (port_closed || link_cfg_ready !== 1'b1) begin
      @(negedge clk_link);
      if ($realtime - start > 5000.0) begin
        fail("link port never reopened after reset");
        finish_bench();
      end
    end
  endtask

  task automatic wait_status(int bit_index, bit level, real limit_ns);
    bit [31:0] value;
    real start = $realtime;
    forever begin
      reg_read(TARGET_TOP, STATUS, value);
      if (value[bit_index] == level) break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("STATUS bit %0d not %0d after %0.0f ns", bit_index, level, limit_ns));
        break;
      end
      run_link_cycles(20);
    end
  endtask

  function automatic bit [31:0] last_value(int bin);
    return bin < 0 ? 32'h0 : 32'h80000000 | 32'(bin);
  endfunction

  task automatic start_drain(int first);
    reg_write(TARGET_TOP, DRAIN_FIRST, first);
    drain_running   = 1;
    drain_bin_next  = first;
    frames_in_drain = 0;
    reg_write(TARGET_TOP, COMMAND, 1);
  endtask

  // Waits at falling link edges until the receiver holds the given number
  // of words of drain frame 'frame' of this drain. Position 0 is the header
  // offered and held back, 15 the whole frame with the next one not begun.
  task automatic wait_cut_point(int position, int frame);
    real start = $realtime;
    forever begin
      @(negedge clk_link);
      if (position == 0 && link_ro_valid === 1'b1) break;
      if (position > 0 && position < 15 && frames_in_drain == frame && rx_in_drain_frame()
          && rx_words.size() == position) break;
      if (position == 15 && frames_in_drain == frame + 1 && rx_words.size() == 0) break;
      if ($realtime - start > 30000.0) begin
        fail($sformatf("drain never reached word %0d of frame %0d", position, frame));
        finish_bench();
      end
    end
    ready_hold = 1;
    link_ro_ready = 0;
  endtask

  // After a core reset the counters hold only what came after the release:
  // no update can be offered before the clear, and the burst of in-window
  // samples is counted as unarmed.
  task automatic check_after_core_reset(int burst);
    while (core_edges < burst_first + burst_length + LATENCY + 2) @(negedge clk_core);
    for (int lane = 0; lane < 4; lane++) begin
      reg_expect(lane, ACCEPTED, 0);
      reg_expect(lane, DROPPED, 0);
      reg_expect(lane, UNARMED, 32'(unarmed_seen[lane]));
    end
    reg_expect(TARGET_TOP, STATUS, 32'h08, 32'h3A);
    reg_expect(TARGET_TOP, CONTROL, 1);
    reg_expect(TARGET_TOP, DRAIN_FIRST, 0);
    reg_expect(TARGET_TOP, DRAIN_LAST, 0);
    reg_expect(TARGET_TOP, LINK_STATUS, 32'(link_status_model));
    reg_expect(TARGET_TOP, LINK_LAST, last_value(last_bin_link));
    reg_expect(TARGET_TOP, REJECTS, 0);
    reg_write(TARGET_TOP, STATUS, 32'h08);
    reg_expect(TARGET_TOP, STATUS, 32'h00, 32'h3A);
    if (link_status_model) begin
      reg_write(TARGET_TOP, LINK_STATUS, 1);
      link_status_model = 0;
      reg_expect(TARGET_TOP, LINK_STATUS, 0);
    end
    for (int lane = 0; lane < 4; lane++)
      if (unarmed_seen[lane] != burst)
        fail($sformatf("bench: lane %0d saw %0d of the %0d burst samples in its window", lane, unarmed_seen[lane], burst));
  endtask

  // A burst of in-window samples soon after the release, well before the
  // 512-cycle clear can end
  function automatic int plan_burst();
    burst_length = 1 + draw_below(rng_test, 40);
    burst_first  = core_release_edge + 8 + draw_below(rng_test, 60);
    return burst_length;
  endfunction

  // A core reset with the inputs running
  task automatic core_reset_pulse(output int burst);
    core_reset_assert();
    stim_mode = STIM_RANDOM;
    stim_tag = TAG_NONE;
    hold_reset(100, 250);
    for (int lane = 0; lane < 4; lane++) unarmed_seen[lane] = 0;
    core_reset_release();
    burst = plan_burst();
    ready_hold = 0;
    wait_port_open();
  endtask

  // TESTS
  // Core resets cut a drain at every word of a frame, with the inputs
  // toggling through each reset.
  task automatic test_core_cuts();
    int positions [$];
    int burst;
    power_on();
    burst = plan_burst();
    wait_port_open();
    reg_expect(TARGET_TOP, TOP_ID, RELEASE_ID);
    check_after_core_reset(burst);
    for (int position = 0; position <= 15; position++) positions.push_back(position);
    positions.shuffle();
    foreach (positions[i]) begin
      int position = positions[i];
      int frame = position == 0 ? 0 : draw_below(rng_test, 2);
      wait_status(0, 1, 20000.0);
      stim_mode = STIM_WINDOW;
      run_core_cycles(100 + draw_below(rng_test, 200));
      // A lane mask that the core reset must clear
      reg_write(TARGET_TOP, CONTROL, 32'h01 | 32'(position % 15 + 1) << 4);
      if (position == 0) ready_hold = 1;
      start_drain(8 * draw_below(rng_test, 500));
      wait_cut_point(position, frame);
      note($sformatf("core reset at word %0d of drain frame %0d", position, frame));
      core_reset_pulse(burst);
      if (link_status_model != (position >= 1 && position <= 14))
        fail($sformatf("bench: LINK_STATUS model %0d after a cut at word %0d", link_status_model, position));
      check_after_core_reset(burst);
    end
    // A clean drain after all the cuts
    wait_status(0, 1, 20000.0);
    stim_mode = STIM_OUT;
    run_core_cycles(40);
    start_drain(4096 - 8 * 6);
    wait_status(1, 0, 20000.0);
    if (frames_in_drain != 6) fail($sformatf("last drain gave %0d frames, expected 6", frames_in_drain));
    reg_expect(TARGET_TOP, DRAIN_LAST, 32'h80000FFF);
    reg_expect(TARGET_TOP, LINK_LAST, 32'h80000FFF);
    note($sformatf("marked words compared, lanes 0 to 3: %0d %0d %0d %0d", marked_seen[0], marked_seen[1],
                   marked_seen[2], marked_seen[3]));
    for (int lane = 0; lane < 4; lane++)
      if (marked_seen[lane] == 0) fail($sformatf("bench: no marked word of lane %0d was compared", lane));
  endtask

  // Link resets cut a drain at every word of a frame. The histogram holds
  // known content, so every bin must leave its bank once with it, and
  // every frame sent again must match its first copy.
  task automatic test_link_cuts();
    int positions [$];
    int resume;
    power_on();
    wait_port_open();
    reg_expect(TARGET_TOP, TOP_ID, RELEASE_ID);
    reg_write(TARGET_TOP, STATUS, 32'h08);
    wait_status(0, 1, 20000.0);
    stim_mode = STIM_FILL;
    stim_tag  = TAG_FILL;
    run_core_cycles(1200 + draw_below(rng_test, 400));
    stim_mode = STIM_OUT;
    stim_tag  = TAG_NONE;
    run_core_cycles(LATENCY + 40);
    for (int lane = 0; lane < 4; lane++) begin
      reg_expect(lane, ACCEPTED, 32'(fill_offered[lane]));
      reg_expect(lane, DROPPED, 0);
    end
    check_content = 1;
    resume = 3072;
    for (int position = 0; position <= 15; position++) positions.push_back(position);
    positions.shuffle();
    foreach (positions[i]) begin
      int position = positions[i];
      int frame = position == 0 ? 0 : draw_below(rng_test, 2);
      if (position == 0) ready_hold = 1;
      start_drain(resume);
      wait_cut_point(position, frame);
      note($sformatf("link reset at word %0d of drain frame %0d", position, frame));
      link_reset_assert();
      hold_reset(100, 250);
      link_reset_release();
      ready_hold = 0;
      wait_port_open();
      wait_status(1, 0, 20000.0);
      if (frames_since_link > 2)
        fail($sformatf("%0d drain frames came after the link reset, at most two are held", frames_since_link));
      reg_expect(TARGET_TOP, STATUS, 32'h10, 32'h3E);
      reg_write(TARGET_TOP, STATUS, 32'h10);
      reg_expect(TARGET_TOP, STATUS, 32'h00, 32'h3E);
      reg_expect(TARGET_TOP, DRAIN_LAST, last_value(last_bin_core));
      reg_expect(TARGET_TOP, LINK_LAST, last_value(last_bin_link));
      reg_expect(TARGET_TOP, LINK_STATUS, 0);
      reg_expect(TARGET_TOP, REJECTS, 0);
      if (last_bin_core >= 0) resume = last_bin_core + 1;
    end
    // The rest in one drain, then every filled bin must have come out
    start_drain(resume);
    wait_status(1, 0, 40000.0);
    reg_expect(TARGET_TOP, STATUS, 32'h00, 32'h3E);
    reg_expect(TARGET_TOP, DRAIN_LAST, 32'h80000FFF);
    for (int bin = 3072; bin < 4096; bin++)
      if (!bin_drained[bin]) fail($sformatf("bin %0d never drained", bin));
    if (drained_total != fill_total)
      fail($sformatf("drained counts add up to %0d, %0d updates were offered", drained_total, fill_total));
    note($sformatf("%0d updates filled, %0d drained", fill_total, drained_total));
  endtask

  task automatic run_test();
    case (test_name)
      "core_cuts": test_core_cuts();
      "link_cuts": test_link_cuts();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "core_cuts";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.7;
    rng_core = 64'h452821E638D01377 ^ (64'(seed) << 17);
    rng_link = 64'hBE5466CF34E90C6C ^ (64'(seed) << 23);
    rng_test = 64'hC0AC29B7C97C50DD ^ (64'(seed) << 29);
    for (int lane = 0; lane < 4; lane++) models[lane] = new(lane);
    for (int bin = 0; bin < 4096; bin++) begin
      expected_sum[bin] = 0;
      expected_count[bin] = 0;
      bin_drained[bin] = 0;
    end
    note($sformatf("test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period));
    fork
      run_core_clock();
      run_link_clock();
    join_none
    run_test();
    note($sformatf("%0d core edges", core_edges));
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
