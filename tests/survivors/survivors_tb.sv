`timescale 1ns/1ps

module survivors_tb;
  import skua_ref_pkg::*;

  // SETTINGS
  int  seed         = 1;
  int  length_us    = 200;
  bit  short_resets = 0;
  int  report_limit = 10;

  // PORTS
  logic        clk_core       = 0;
  logic        clk_link       = 0;
  logic        rst_core_n     = 0;
  logic        rst_link_n     = 0;
  logic [11:0] adc_hg [4]     = '{default: '0};
  logic [11:0] adc_lg [4]     = '{default: '0};
  logic [11:0] phase_rf       = 0;
  logic [9:0]  phase_bucket   = 0;
  logic        link_ro_ready  = 0;
  logic [15:0] link_cfg_data  = 0;
  logic        link_cfg_valid = 0;
  logic        scan_en        = 0;
  logic        scan_mode      = 0;
  logic [39:0] scan_in        = 0;

  // OUTPUTS OF BOTH TOPS
  typedef struct packed {
    logic [31:0] fb_word0;
    logic [31:0] fb_word1;
    logic [31:0] fb_word2;
    logic [31:0] fb_word3;
    logic        fb_valid;
    logic [31:0] link_ro_data;
    logic        link_ro_valid;
    logic        link_cfg_ready;
    logic [39:0] scan_out;
  } outputs_t;

  outputs_t original;
  outputs_t mutated;

  skua_ldm u_original (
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
    .fb_word0       (original.fb_word0),
    .fb_word1       (original.fb_word1),
    .fb_word2       (original.fb_word2),
    .fb_word3       (original.fb_word3),
    .fb_valid       (original.fb_valid),
    .link_ro_data   (original.link_ro_data),
    .link_ro_valid  (original.link_ro_valid),
    .link_ro_ready  (link_ro_ready),
    .link_cfg_data  (link_cfg_data),
    .link_cfg_valid (link_cfg_valid),
    .link_cfg_ready (original.link_cfg_ready),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (original.scan_out)
  );

  skua_ldm_mutant u_mutant (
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
    .fb_word0       (mutated.fb_word0),
    .fb_word1       (mutated.fb_word1),
    .fb_word2       (mutated.fb_word2),
    .fb_word3       (mutated.fb_word3),
    .fb_valid       (mutated.fb_valid),
    .link_ro_data   (mutated.link_ro_data),
    .link_ro_valid  (mutated.link_ro_valid),
    .link_ro_ready  (link_ro_ready),
    .link_cfg_data  (link_cfg_data),
    .link_cfg_valid (link_cfg_valid),
    .link_cfg_ready (mutated.link_cfg_ready),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (mutated.scan_out)
  );

  // RANDOM NUMBERS
  bit [63:0] rng = 64'h1;

  function automatic int unsigned draw();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng[63:32];
  endfunction

  function automatic int draw_below(int limit);
    return int'(draw() % limit);
  endfunction

  // COMPARISON
  // Every port is compared just before each falling edge drives new inputs
  // and 1 ns after each rising edge. An X on either side counts as a
  // difference.
  int unsigned samples     = 0;
  int unsigned differences = 0;

  function automatic string ports_apart();
    string names = "";
    if (original.fb_word0 !== mutated.fb_word0) names = {names, " fb_word0"};
    if (original.fb_word1 !== mutated.fb_word1) names = {names, " fb_word1"};
    if (original.fb_word2 !== mutated.fb_word2) names = {names, " fb_word2"};
    if (original.fb_word3 !== mutated.fb_word3) names = {names, " fb_word3"};
    if (original.fb_valid !== mutated.fb_valid) names = {names, " fb_valid"};
    if (original.link_ro_data !== mutated.link_ro_data) names = {names, " link_ro_data"};
    if (original.link_ro_valid !== mutated.link_ro_valid) names = {names, " link_ro_valid"};
    if (original.link_cfg_ready !== mutated.link_cfg_ready) names = {names, " link_cfg_ready"};
    if (original.scan_out !== mutated.scan_out) names = {names, " scan_out"};
    return names;
  endfunction

  task automatic compare(string edge_name);
    samples++;
    if (original !== mutated) begin
      differences++;
      if (differences <= report_limit)
        $display("[%0.1f ns] DIFFERENT at %s:%s (original %h, mutant %h)", $realtime, edge_name, ports_apart(),
                 original, mutated);
    end
  endtask

  // CLOCKS
  always #4.0 clk_core = ~clk_core;

  initial begin
    #(real'(seed % 125) / 10.0);
    forever #6.25 clk_link = ~clk_link;
  end

  // TRAFFIC COUNTS
  int unsigned core_cycles    = 0;
  int unsigned link_cycles    = 0;
  int unsigned readout_words  = 0;
  int unsigned config_words   = 0;
  int unsigned stream_cycles  = 0;
  int unsigned reset_pulses   = 0;

  // SAMPLES AND READY
  always @(negedge clk_core) begin
    compare("core fall");
    for (int lane = 0; lane < 4; lane++) begin
      adc_hg[lane] <= 12'(draw());
      adc_lg[lane] <= 12'(draw());
    end
    phase_rf     <= 12'(draw());
    phase_bucket <= 10'(draw_below(8) == 0 ? draw_below(1024) : draw_below(64));
  end

  always @(negedge clk_link) begin
    compare("link fall");
    link_ro_ready <= draw_below(100) < 85;
  end

  always @(posedge clk_core) begin
    core_cycles++;
    if (original.fb_valid === 1'b1) stream_cycles++;
    #1 compare("core rise");
  end

  always @(posedge clk_link) begin
    link_cycles++;
    if (original.link_ro_valid === 1'b1 && link_ro_ready) readout_words++;
    if (original.link_cfg_ready === 1'b1 && link_cfg_valid) config_words++;
    #1 compare("link rise");
  end

  // CONFIGURATION PACKETS
  // A word waits at most 4,000 link cycles for ready and is then dropped,
  // because a reset may close the port in the middle of a packet.
  task automatic send_word(bit [15:0] word);
    int waited = 0;
    @(negedge clk_link);
    link_cfg_data  = word;
    link_cfg_valid = 1;
    while (original.link_cfg_ready !== 1'b1 && waited < 4000) begin
      @(negedge clk_link);
      waited++;
    end
    @(posedge clk_link);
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

  // Drains from random first bins, clears, arming, status writes, pedestal
  // writes, lane counter reads and top register reads, in random order.
  initial begin : traffic
    int pick;
    #400;
    forever begin
      pick = draw_below(20);
      if (pick < 3) begin
        send_packet(1, TARGET_TOP, DRAIN_FIRST, 8 * draw_below(512));
        send_packet(1, TARGET_TOP, COMMAND, 1);
      end else if (pick < 4) send_packet(1, TARGET_TOP, COMMAND, 2);
      else if (pick < 5) send_packet(1, TARGET_TOP, CONTROL, draw_below(4) != 0);
      else if (pick < 6) send_packet(1, TARGET_TOP, STATUS, 32'h38);
      else if (pick < 7) send_packet(1, draw_below(5), PED_HG, draw_below(64));
      else if (pick < 14) send_packet(2, draw_below(4), ACCEPTED + draw_below(3), 0);
      else if (pick < 18) send_packet(2, TARGET_TOP, draw_below(6), 0);
      else send_packet(2, TARGET_TOP, LINK_STATUS + draw_below(3), 0);
      repeat (draw_below(40)) @(negedge clk_link);
    end
  end

  // RESETS
  // Core, link and combined pulses at random points of the traffic. A legal
  // pulse lasts 100 to 399 ns. With +short_resets=1 every pulse lasts 3 to
  // 62 ns, under the interface's minimum.
  initial begin : resets
    int  kind;
    real pulse;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("length_us=%d", length_us));
    void'($value$plusargs("short_resets=%d", short_resets));
    rng = 64'h9E3779B97F4A7C15 ^ (64'(seed) << 20);

    #(150 + draw_below(100));
    if (draw_below(2) == 0) begin
      rst_core_n = 1;
      #(draw_below(40));
      rst_link_n = 1;
    end else begin
      rst_link_n = 1;
      #(draw_below(40));
      rst_core_n = 1;
    end

    while ($realtime < length_us * 1000.0) begin
      kind  = draw_below(4);
      pulse = short_resets ? 3.0 + real'(draw_below(60)) : 100.0 + real'(draw_below(300));
      #(2000 + draw_below(12000));
      reset_pulses++;
      case (kind)
        0, 1: begin
          rst_core_n = 0;
          #(pulse);
          rst_core_n = 1;
        end
        2: begin
          rst_link_n = 0;
          #(pulse);
          rst_link_n = 1;
        end
        default: begin
          rst_core_n = 0;
          rst_link_n = 0;
          #(pulse);
          if (draw_below(2) == 0) begin
            rst_core_n = 1;
            #(draw_below(60));
            rst_link_n = 1;
          end else begin
            rst_link_n = 1;
            #(draw_below(60));
            rst_core_n = 1;
          end
        end
      endcase
    end

    $write("lockstep: seed %0d, %0d us, %s resets, %0d core cycles, %0d link cycles, %0d reset pulses, ",
           seed, length_us, short_resets ? "short" : "legal", core_cycles, link_cycles, reset_pulses);
    $display("%0d samples, %0d different, %0d readout words, %0d config words, %0d stream cycles",
             samples, differences, readout_words, config_words, stream_cycles);
    if (differences == 0) $display("LOCKSTEP SAME");
    else $display("LOCKSTEP DIFFERENT");
    $finish;
  end

endmodule
