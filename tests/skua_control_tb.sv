`timescale 1ns/1ps

module skua_control_tb;
  import skua_ref_pkg::*;

  // SETTINGS
  real core_period   = 8.0;
  real link_period   = 12.5;
  real link_phase_ns = 3.1;
  real watchdog_ns   = 1.0e6;
  int  errors        = 0;
  int  error_limit   = 400;
  bit  settings_read = 0;

  // The write executes in one core cycle, CONTROL takes it at the next
  // edge, hist_armed and the mask output register at the one after, and
  // lane_hist_armed at the third.
  localparam int ARM_LATENCY = 3;

  // A word's bit 31 takes lane_mask in the cycle before the word is loaded,
  // so the mark moves at the same edge as the armed register. Inputs change
  // just after a rising edge, and the word of what is driven at a falling
  // edge is on the outputs eleven falling edges later.
  localparam int WORD_DELAY = 11;

  // Base revision 4, metal revision 0
  localparam bit [31:0] RELEASE_ID = 32'h534B4C40;

  // PORTS
  logic        clk_core       = 0;
  logic        clk_link       = 0;
  logic        rst_core_n     = 1;
  logic        rst_link_n     = 1;
  logic [11:0] adc_hg [4]     = '{12'd200, 12'd300, 12'd400, 12'd500};
  logic [11:0] adc_lg [4]     = '{default: 12'd25};
  logic [11:0] phase_rf       = 0;
  logic [9:0]  phase_bucket   = 0;
  wire  [31:0] fb_word [4];
  wire         fb_valid;
  wire  [31:0] link_ro_data;
  wire         link_ro_valid;
  logic        link_ro_ready  = 1;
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

  // PROBES
  wire [3:0]  armed_register = dut.lane_hist_armed;
  wire [3:0]  lane_update    = {dut.u_lane3.upd_valid, dut.u_lane2.upd_valid,
                                dut.u_lane1.upd_valid, dut.u_lane0.upd_valid};
  wire        write_executes = dut.u_core_regs.top_write === 1'b1
                               && dut.u_core_regs.held_address === 11'(CONTROL);
  wire [31:0] write_data     = dut.u_core_regs.held_data;

  // LINK RESET ARRIVAL
  // A zero-delay simulation clears every register on core_xfifo_rst_n at
  // one time, while a real reset net reaches each flop at its own time.
  // When that reset falls with the core running and a clk_core edge less
  // than ARRIVAL_WINDOW_NS away, some registers are kept until just after
  // the edge and the rest clear at once: in core_regs the held command is
  // kept and its data clear, and in the drain engine the copied count and
  // the synchronized taken toggle are kept while its previous value clears.
  // A fall at an edge is a full period from the next one and is left alone.
  localparam real ARRIVAL_WINDOW_NS = 1.0;

  real       core_edge_time = -1.0;
  bit        held_valid_before;
  bit [15:0] held_header_before;
  bit [1:0]  copied_before;
  bit        taken_before;
  int        link_falls     = 0;
  int        arrival_splits = 0;

  always @(posedge clk_core) core_edge_time = $realtime;

  // These registers change only at a rising edge or in reset, and a split
  // lies in the second half of a cycle, so the falling edge gives their
  // values from before the reset.
  always @(negedge clk_core) begin
    held_valid_before  = dut.u_core_regs.held_valid;
    held_header_before = dut.u_core_regs.held_header;
    copied_before      = dut.u_drain_engine.copied;
    taken_before       = dut.u_drain_engine.u_frame_taken.q;
  end

  always @(negedge dut.core_xfifo_rst_n) begin
    if (rst_core_n === 1'b1 && dut.core_rst_n === 1'b1) begin
      link_falls++;
      if ($realtime != core_edge_time)
        fail($sformatf("core_xfifo_rst_n fell %0.3f ns after a clk_core edge with the core running",
                       $realtime - core_edge_time));
      if (core_edge_time + core_period - $realtime <= ARRIVAL_WINDOW_NS) begin
        force dut.u_core_regs.held_valid         = held_valid_before;
        force dut.u_core_regs.held_header        = held_header_before;
        force dut.u_drain_engine.copied          = copied_before;
        force dut.u_drain_engine.u_frame_taken.q = taken_before;
        arrival_splits++;
        // Just after the edge the late part takes its reset value, which a
        // released variable keeps until the design next writes it
        @(posedge clk_core);
        #0.1;
        force dut.u_core_regs.held_valid         = 1'b0;
        force dut.u_core_regs.held_header        = '0;
        force dut.u_drain_engine.copied          = '0;
        force dut.u_drain_engine.u_frame_taken.q = 1'b0;
        release dut.u_core_regs.held_valid;
        release dut.u_core_regs.held_header;
        release dut.u_drain_engine.copied;
        release dut.u_drain_engine.u_frame_taken.q;
      end
    end
  end

  // LINK RESET EDGES
  real link_edge_time   = -1.0;
  int  link_resets      = 0;
  int  link_rst_falls   = 0;
  int  link_xfifo_falls = 0;

  always @(posedge clk_link) link_edge_time = $realtime;

  always @(negedge dut.link_rst_n) begin
    if (rst_core_n === 1'b1 && dut.core_rst_n === 1'b1) begin
      link_rst_falls++;
      if ($realtime != link_edge_time)
        fail($sformatf("link_rst_n fell %0.3f ns after a clk_link edge with the core running",
                       $realtime - link_edge_time));
    end
  end

  always @(negedge dut.link_xfifo_rst_n) begin
    if (rst_core_n === 1'b1 && dut.core_rst_n === 1'b1) begin
      link_xfifo_falls++;
      if ($realtime != link_edge_time)
        fail($sformatf("link_xfifo_rst_n fell %0.3f ns after a clk_link edge with the core running",
                       $realtime - link_edge_time));
    end
  end

  // LINK SIDE ARRIVAL
  // The same split in clk_link. When link_rst_n or link_xfifo_rst_n falls
  // with the link running and a clk_link edge less than ARRIVAL_WINDOW_NS
  // away, the command FIFO's write pointer and bits 7:0 of the decoder's
  // data clear at once, while the rest of the decoder and port_open are
  // kept until just after the edge.
  bit        link_running;
  bit        word_valid_before;
  bit [15:0] word_before;
  bit [15:0] crc_state_before;
  bit [15:0] header_before;
  bit [31:0] data_before;
  bit        port_open_before;
  int        link_splits = 0;

  // The decoder's state type is local to it
  var type(dut.u_config_decoder.state) state_before;

  always @(negedge clk_link) begin
    link_running      = dut.link_rst_n === 1'b1;
    word_valid_before = dut.u_config_decoder.word_valid;
    word_before       = dut.u_config_decoder.word;
    state_before      = dut.u_config_decoder.state;
    crc_state_before  = dut.u_config_decoder.crc_state;
    header_before     = dut.u_config_decoder.header;
    data_before       = dut.u_config_decoder.data;
    port_open_before  = dut.u_reset_control.port_open;
  end

  always @(negedge dut.link_rst_n or negedge dut.link_xfifo_rst_n) begin
    if (link_running && $realtime != link_edge_time
        && link_edge_time + link_period - $realtime < ARRIVAL_WINDOW_NS) begin
      // Let the other reset land when both fall in this time step
      #0;
      if (dut.link_rst_n === 1'b0) begin
        force dut.u_config_decoder.word_valid = word_valid_before;
        force dut.u_config_decoder.word       = word_before;
        force dut.u_config_decoder.state      = state_before;
        force dut.u_config_decoder.crc_state  = crc_state_before;
        force dut.u_config_decoder.header     = header_before;
        force dut.u_config_decoder.data       = {data_before[31:8], 8'h00};
        force dut.u_reset_control.port_open   = port_open_before;
        link_splits++;
        @(posedge clk_link);
        #0.1;
        force dut.u_config_decoder.word_valid = 1'b0;
        force dut.u_config_decoder.word       = '0;
        force dut.u_config_decoder.state      = dut.u_config_decoder.SEARCH;
        force dut.u_config_decoder.crc_state  = 16'hFFFF;
        force dut.u_config_decoder.header     = '0;
        force dut.u_config_decoder.data       = '0;
        force dut.u_reset_control.port_open   = 1'b0;
        release dut.u_config_decoder.word_valid;
        release dut.u_config_decoder.word;
        release dut.u_config_decoder.state;
        release dut.u_config_decoder.crc_state;
        release dut.u_config_decoder.header;
        release dut.u_config_decoder.data;
        release dut.u_reset_control.port_open;
      end
    end
  end

  // FIFO WORDS
  // From the fall of rst_link_n in a link reset alone until the ports
  // reopen, a word of a crossing FIFO may change only at an edge of its
  // write clock that writes it, and only to the data written.
  string       fifo_name [3]    = '{"u_command_fifo", "u_drain_fifo", "u_response_fifo"};
  logic [47:0] fifo_word [3][16];
  real         written_time [3] = '{default: -1.0};
  int          written_index [3];
  logic [47:0] written_data [3];
  bit          words_watched    = 0;
  real         link_fall_time   = -1.0;
  int          words_written    = 0;

  function automatic void note_write(int fifo, int index, logic [47:0] data);
    written_time[fifo]  = $realtime;
    written_index[fifo] = index;
    written_data[fifo]  = data;
  endfunction

  function automatic void word_changed(int fifo, int index, logic [47:0] value);
    if (words_watched) begin
      if (written_time[fifo] == $realtime && written_index[fifo] == index && written_data[fifo] === value)
        words_written++;
      else
        fail($sformatf("%s word %0d changed from %h to %h with no write to it, %0.1f ns after rst_link_n fell",
                       fifo_name[fifo], index, fifo_word[fifo][index], value, $realtime - link_fall_time));
    end
    fifo_word[fifo][index] = value;
  endfunction

  always @(posedge clk_link) begin
    if (dut.u_command_fifo.write_enable === 1'b1)
      note_write(0, int'(dut.u_command_fifo.write_binary[2:0]), dut.u_command_fifo.wr_data);
  end

  always @(posedge clk_core) begin
    if (dut.u_drain_fifo.write_enable === 1'b1)
      note_write(1, int'(dut.u_drain_fifo.write_binary[3:0]), 48'(dut.u_drain_fifo.wr_data));
    if (dut.u_response_fifo.write_enable === 1'b1)
      note_write(2, int'(dut.u_response_fifo.write_binary[1:0]), dut.u_response_fifo.wr_data);
  end

  for (genvar index = 0; index < 8; index++) begin : gen_command_word
    always @(dut.u_command_fifo.storage[index]) word_changed(0, index, dut.u_command_fifo.storage[index]);
  end

  for (genvar index = 0; index < 16; index++) begin : gen_drain_word
    always @(dut.u_drain_fifo.storage[index]) word_changed(1, index, 48'(dut.u_drain_fifo.storage[index]));
  end

  for (genvar index = 0; index < 4; index++) begin : gen_response_word
    always @(dut.u_response_fifo.storage[index]) word_changed(2, index, dut.u_response_fifo.storage[index]);
  end

  always @(negedge rst_link_n) begin
    if (rst_core_n === 1'b1 && dut.core_rst_n === 1'b1) begin
      link_resets++;
      link_fall_time = $realtime;
      words_watched  = 1;
      wait (rst_link_n === 1'b1 && dut.port_open === 1'b1);
      words_watched  = 0;
    end
  end

  // CLEAR TIMING
  // X is the clk_core edge after which every clear_done is set, counted
  // in clk_core edges from the rise of rst_core_n.
  int  release_edges   = 0;
  int  clear_edges     = 0;
  real clear_edge_time = -1.0;

  always @(posedge rst_core_n) begin
    release_edges   = 0;
    clear_edge_time = -1.0;
  end

  always @(posedge clk_core) release_edges++;

  always @(negedge clk_core) begin
    if (clear_edge_time < 0.0 && (&dut.clear_done) === 1'b1) begin
      clear_edge_time = core_edge_time;
      clear_edges     = release_edges;
    end
  end

  // OFFER AND TAKE
  // The clk_link edge at which the decoder offers the late DRAIN_FIRST
  // write, whole or with its low byte cleared, and the first clk_core edge
  // after X at which the core takes command FIFO word 0.
  localparam bit [31:0] LATE_FIRST = 32'hFF8;

  bit          offer_watched = 0;
  real         offer_time    = -1.0;
  real         take_time     = -1.0;
  logic [47:0] taken_word;

  always @(posedge clk_link) begin
    if (offer_watched && offer_time < 0.0 && dut.command_push_valid === 1'b1
        && dut.command_push_data[47:8] === {packet_header(1, TARGET_TOP, DRAIN_FIRST), LATE_FIRST[31:8]})
      offer_time = $realtime;
  end

  always @(posedge clk_core) begin
    if (offer_watched && take_time < 0.0 && clear_edge_time >= 0.0 && dut.command_pop_valid === 1'b1
        && dut.command_pop_ready === 1'b1 && dut.u_command_fifo.read_binary[2:0] === 3'd0) begin
      take_time  = $realtime;
      taken_word = dut.command_pop_data;
    end
  end

  // REPORTING
  string group = "setup";

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit)
      $display("[%0.1f ns] MISMATCH check %s: %s", $realtime, group, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  task automatic finish_test();
    if (errors == 0) begin
      $display("CONTROL PASS");
    end else begin
      $display("CONTROL FAIL: %0d mismatches", errors);
      $error("control test found %0d mismatches", errors);
    end
    $finish;
  endtask

  // CLOCKS
  // Both wait for the plusargs, which are read in MAIN at time 0
  initial begin
    wait (settings_read);
    forever begin
      #(core_period / 2.0) clk_core = 1;
      #(core_period / 2.0) clk_core = 0;
    end
  end

  // A stretch set in the high phase lengthens the next low phase once
  real link_stretch_ns = 0.0;

  initial begin
    wait (settings_read);
    #(link_phase_ns);
    forever begin
      #(link_period / 2.0 + link_stretch_ns) clk_link = 1;
      link_stretch_ns = 0.0;
      #(link_period / 2.0) clk_link = 0;
    end
  end

  task automatic run_core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic run_link_cycles(int count);
    repeat (count) @(negedge clk_link);
  endtask

  // ARMED STATE MODEL
  // Every sample of every lane lies in the window, so an armed lane offers
  // an update in every cycle, two edges after its armed register.
  int unsigned cycle          = 0;
  bit          model_on       = 0;
  bit [3:0]    armed_expected = 0;
  bit [3:0]    armed_delayed [2];
  bit [3:0]    armed_due      = 0;
  bit          change_due     = 0;
  int unsigned due_cycle      = 0;
  int          writes_seen    = 0;
  int unsigned write_cycle    = 0;
  bit [3:0]    armed_at_write = 0;
  int          changed_after [4] = '{default: -1};
  longint      cycles_checked = 0;

  // STREAM MODEL
  lane_model   models [4];
  bit [31:0]   driven_word [16][4];
  bit [3:0]    mask_expected  = 0;
  bit [3:0]    mask_due       = 0;
  bit [3:0]    mark_at_write  = 0;
  int          mark_changed_after [4] = '{default: -1};
  longint      marked_words   = 0;
  int          mark_errors [4] = '{default: 0};

  function automatic bit [31:0] reference_word(int lane);
    bit window;
    int bin;
    return models[lane].word(adc_hg[lane], adc_lg[lane], phase_rf, phase_bucket, window, bin);
  endfunction

  // Bit 31 is the saturation or the mask in force
  function automatic void check_words();
    int slot = int'((cycle - WORD_DELAY) % 16);
    if (fb_valid !== 1'b1) fail($sformatf("fb_valid is %b in cycle %0d", fb_valid, cycle));
    for (int lane = 0; lane < 4; lane++) begin
      bit [31:0] expected = driven_word[slot][lane] | {mask_expected[lane], 31'b0};
      if (mask_expected[lane]) marked_words++;
      if (fb_word[lane][31] !== expected[31]) mark_errors[lane]++;
      if (fb_word[lane] !== expected)
        fail($sformatf("lane %0d fb_word%0d is %h in cycle %0d, expected %h (mask %b, write executed in cycle %0d)",
                       lane, lane, fb_word[lane], cycle, expected, mask_expected, write_cycle));
      if (mark_changed_after[lane] < 0 && cycle <= write_cycle + 8 && fb_word[lane][31] !== mark_at_write[lane])
        mark_changed_after[lane] = int'(cycle - write_cycle);
    end
  endfunction

  always @(negedge clk_core) begin
    cycle++;
    if (model_on) begin
      if (change_due && cycle == due_cycle) begin
        armed_expected = armed_due;
        mask_expected  = mask_due;
        change_due = 0;
      end
      check_words();

      for (int lane = 0; lane < 4; lane++) begin
        if (armed_register[lane] !== armed_expected[lane])
          fail($sformatf("lane %0d armed register is %b in cycle %0d, expected %b (write executed in cycle %0d)",
                         lane, armed_register[lane], cycle, armed_expected[lane], write_cycle));
        if (lane_update[lane] !== armed_delayed[1][lane])
          fail($sformatf("lane %0d upd_valid is %b in cycle %0d, expected %b", lane, lane_update[lane], cycle,
                         armed_delayed[1][lane]));
        if (changed_after[lane] < 0 && cycle <= write_cycle + 8
            && armed_register[lane] !== armed_at_write[lane])
          changed_after[lane] = int'(cycle - write_cycle);
      end
      armed_delayed[1] = armed_delayed[0];
      armed_delayed[0] = armed_expected;
      cycles_checked++;
    end

    for (int lane = 0; lane < 4; lane++) driven_word[cycle % 16][lane] = reference_word(lane);

    if (write_executes) begin
      armed_due      = {4{write_data[0]}} & ~write_data[7:4];
      mask_due       = write_data[7:4];
      mark_at_write  = {fb_word[3][31], fb_word[2][31], fb_word[1][31], fb_word[0][31]};
      mark_changed_after = '{default: -1};
      due_cycle      = cycle + ARM_LATENCY;
      change_due     = 1;
      write_cycle    = cycle;
      armed_at_write = armed_register;
      changed_after  = '{default: -1};
      writes_seen++;
    end
  end

  // CONFIGURATION PACKETS
  // A word is presented from a falling link edge and taken at the first
  // rising edge with link_cfg_ready high.
  task automatic send_word(bit [15:0] word);
    int waited = 0;
    @(negedge clk_link);
    link_cfg_data  = word;
    link_cfg_valid = 1;
    forever begin
      @(posedge clk_link);
      if (link_cfg_ready === 1'b1) break;
      if (++waited > 4000) begin
        fail("link_cfg_ready stayed low for 4,000 link cycles");
        finish_test();
      end
    end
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

  // READOUT
  // link_ro_ready stays high, so every word offered is taken. Drain frames
  // are numbered from 0 after the core reset, and after a link reset the
  // frames still held in the core come again with their own numbers.
  bit [31:0] rx_words [$];
  int        responses      = 0;
  bit [15:0] response_header;
  bit [31:0] response_value;
  bit        drain_on       = 0;
  int        drain_first    = 0;
  int        drain_next     = 0;
  int        drain_last_bin = -1;
  int        drain_again    = 0;

  function automatic void drain_frame();
    int seq = int'(rx_words[0][11:0]);
    int first = int'(rx_words[1][31:16]);
    if (!drain_on) begin
      fail($sformatf("drain frame %0d with no drain running", seq));
    end else if (first != drain_first + 8 * seq) begin
      fail($sformatf("drain frame %0d starts at bin %0d, expected %0d", seq, first, drain_first + 8 * seq));
    end else if (seq < drain_next) begin
      drain_again++;
    end else if (seq > drain_next) begin
      fail($sformatf("drain frame %0d follows frame %0d, so frame %0d was lost", seq, drain_next - 1, drain_next));
      drain_next = seq + 1;
      drain_last_bin = first + 7;
    end else begin
      drain_next++;
      drain_last_bin = first + 7;
    end
  endfunction

  always @(posedge clk_link) begin
    if (rst_link_n && link_ro_valid === 1'b1) begin
      rx_words.push_back(link_ro_data);
      if (rx_words.size() == 1 && link_ro_data[31:16] != FRAME_SYNC) begin
        fail($sformatf("readout word %h where a frame header was due", link_ro_data));
        rx_words.delete();
      end else if (rx_words.size() >= 2 && rx_words.size() == int'(rx_words[1][15:8]) + 3) begin
        if (rx_words[0][15:12] == 4'd1) begin
          drain_frame();
        end else if (rx_words[0][15:12] != 4'd2) begin
          fail($sformatf("frame %h %h is neither a drain frame nor a response", rx_words[0], rx_words[1]));
        end else begin
          response_header = rx_words[1][31:16];
          response_value  = rx_words[2];
          responses++;
        end
        rx_words.delete();
      end
    end
  end

  // REGISTER ACCESS
  task automatic reg_read(int target, int address, output bit [31:0] value);
    int responses_before = responses;
    int waited = 0;
    send_packet(2, target, address, 0);
    while (responses == responses_before) begin
      @(negedge clk_link);
      if (++waited > 4000) begin
        fail($sformatf("no response to the read of %0d:%h", target, address));
        finish_test();
      end
    end
    if (response_header != packet_header(2, target, address))
      fail($sformatf("response to header %h, expected %h", response_header, packet_header(2, target, address)));
    value = response_value;
  endtask

  task automatic read_offered(int lane, output longint offered, output longint unarmed);
    bit [31:0] accepted, dropped, unarmed_value;
    reg_read(lane, ACCEPTED, accepted);
    reg_read(lane, DROPPED, dropped);
    reg_read(lane, UNARMED, unarmed_value);
    offered = longint'(accepted) + longint'(dropped);
    unarmed = longint'(unarmed_value);
  endtask

  // One CONTROL write, let its change land, then read it back. Every lane
  // that changes must change at exactly ARM_LATENCY, and no other lane may
  // move.
  task automatic write_control(bit [31:0] data, bit [7:0] reads_back);
    bit [31:0] value;
    bit [3:0]  armed_before = armed_expected;
    bit [3:0]  armed_after  = {4{data[0]}} & ~data[7:4];
    bit [3:0]  saturated    = {driven_word[cycle % 16][3][31], driven_word[cycle % 16][2][31],
                               driven_word[cycle % 16][1][31], driven_word[cycle % 16][0][31]};
    bit [3:0]  marks_before = saturated | mask_expected;
    bit [3:0]  marks_after  = saturated | data[7:4];
    int        writes_before = writes_seen;
    string     lanes = "";
    send_packet(1, TARGET_TOP, CONTROL, data);
    while (writes_seen == writes_before) @(negedge clk_core);
    run_core_cycles(ARM_LATENCY + 6);
    for (int lane = 0; lane < 4; lane++) begin
      if (armed_before[lane] != armed_after[lane]) begin
        lanes = {lanes, $sformatf(" lane %0d %s after %0d", lane, armed_after[lane] ? "armed" : "disarmed",
                                  changed_after[lane])};
        if (changed_after[lane] != ARM_LATENCY)
          fail($sformatf("lane %0d %s %0d edges after the write of %h executed, expected %0d", lane,
                         armed_after[lane] ? "armed" : "disarmed", changed_after[lane], data, ARM_LATENCY));
      end else if (changed_after[lane] >= 0) begin
        fail($sformatf("lane %0d changed %0d edges after the write of %h, which leaves it %s", lane,
                       changed_after[lane], data, armed_after[lane] ? "armed" : "unarmed"));
      end
      if (marks_before[lane] != marks_after[lane]) begin
        lanes = {lanes, $sformatf(" lane %0d %s after %0d", lane, marks_after[lane] ? "marked" : "unmarked",
                                  mark_changed_after[lane])};
        if (mark_changed_after[lane] != ARM_LATENCY)
          fail($sformatf("lane %0d bit 31 %s %0d edges after the write of %h executed, expected %0d", lane,
                         marks_after[lane] ? "set" : "cleared", mark_changed_after[lane], data, ARM_LATENCY));
      end else if (mark_changed_after[lane] >= 0) begin
        fail($sformatf("lane %0d bit 31 changed %0d edges after the write of %h, which leaves it %b", lane,
                       mark_changed_after[lane], data, marks_after[lane]));
      end
    end
    note($sformatf("check %s: CONTROL %h in cycle %0d:%s", group, data, write_cycle,
                   lanes.len() > 0 ? lanes : " no lane changes"));
    reg_read(TARGET_TOP, CONTROL, value);
    if (value !== 32'(reads_back))
      fail($sformatf("CONTROL reads %h after the write of %h, expected %h", value, data, reads_back));
  endtask

  // A combined write must leave the lane's offered count alone and count
  // its samples in UNARMED.
  task automatic combined_write(int lane, bit [7:0] data);
    longint offered_before, offered_after, unarmed_before, unarmed_after;
    read_offered(lane, offered_before, unarmed_before);
    write_control(data, data);
    read_offered(lane, offered_after, unarmed_after);
    if (offered_after != offered_before)
      fail($sformatf("lane %0d ACCEPTED + DROPPED went from %0d to %0d across the write of %h", lane,
                     offered_before, offered_after, data));
    if (unarmed_after <= unarmed_before)
      fail($sformatf("lane %0d UNARMED stayed at %0d across the write of %h", lane, unarmed_before, data));
  endtask

  // A CONTROL write of ENABLE alone while ENABLE is set, with rst_link_n
  // falling lead_ns before the edge that ends the write's execute cycle.
  // Whether the write is carried out or lost, ENABLE stays 1, and the lanes
  // stay armed and keep offering updates.
  task automatic link_reset_at_write(real lead_ns);
    bit [31:0] value;
    longint    offered [4], offered_after [4], unarmed;
    bit [3:0]  armed_low = 0;
    int        waited = 0;
    real       start;
    model_on = 0;
    send_packet(1, TARGET_TOP, CONTROL, 32'h01);
    do begin
      @(negedge clk_core);
      waited++;
    end while (!write_executes && waited < 40);
    if (!write_executes) begin
      fail("the write of CONTROL = 01 did not execute");
      return;
    end
    fork
      begin
        #(core_period / 2.0 - lead_ns);
        rst_link_n = 0;
        #(100.0);
        rst_link_n = 1;
      end
      repeat (40) begin
        @(negedge clk_core);
        armed_low |= ~armed_register;
      end
    join
    if (armed_low != 0)
      fail($sformatf("armed registers of lanes %b fell after a link reset %0.1f ns before the edge of a write of CONTROL = 01",
                     armed_low, lead_ns));
    rx_words.delete();
    start = $realtime;
    while (link_cfg_ready !== 1'b1) begin
      @(negedge clk_link);
      if ($realtime - start > 2000.0) begin
        fail("link_cfg_ready not reopened 2 us after the link reset");
        return;
      end
    end
    reg_read(TARGET_TOP, CONTROL, value);
    if (value !== 32'h01) begin
      fail($sformatf("CONTROL reads %h after a link reset %0.1f ns before the edge of its write of 01", value, lead_ns));
      send_packet(1, TARGET_TOP, CONTROL, 32'h01);
    end
    for (int lane = 0; lane < 4; lane++) read_offered(lane, offered[lane], unarmed);
    run_core_cycles(100);
    for (int lane = 0; lane < 4; lane++) begin
      read_offered(lane, offered_after[lane], unarmed);
      if (offered_after[lane] < offered[lane] + 100)
        fail($sformatf("lane %0d offered %0d updates in over 100 cycles after the link reset", lane,
                       offered_after[lane] - offered[lane]));
    end
    note($sformatf("check %s: link reset %0.1f ns before the edge of a CONTROL write, CONTROL %h after it", group,
                   lead_ns, value));
  endtask

  // A drain of six frames, with rst_link_n falling lead_ns before an edge
  // while a frame is copied whole into the drain FIFO and the taken toggle
  // has stood at 1 for two cycles. That frame is not yet taken, so it must
  // come again after the reset: no frame may be skipped, and DRAIN_LAST
  // must name the last frame taken.
  localparam int DRAIN_FRAMES = 6;

  task automatic link_reset_in_drain(real lead_ns);
    bit [31:0] value;
    int        waited = 0;
    drain_on    = 1;
    drain_first = 4096 - 8 * DRAIN_FRAMES;
    drain_next  = 0;
    send_packet(1, TARGET_TOP, DRAIN_FIRST, drain_first);
    send_packet(1, TARGET_TOP, COMMAND, 32'h1);
    do begin
      @(negedge clk_core);
      waited++;
    end while (!(dut.u_drain_engine.copied !== 2'd0 && dut.u_drain_engine.taken_synced === 1'b1
                 && dut.u_drain_engine.taken_previous === 1'b1) && waited < 4000);
    if (waited >= 4000) begin
      fail("bench: no cycle with a frame copied and the taken toggle at 1 in the drain");
      return;
    end
    #(core_period / 2.0 - lead_ns);
    rst_link_n = 0;
    #(100.0);
    rst_link_n = 1;
    rx_words.delete();
    end_cut_drain(value);
    note($sformatf("check %s: link reset %0.1f ns before an edge in a drain, %0d frames taken, %0d sent again, DRAIN_LAST %h",
                   group, lead_ns, drain_next, drain_again, value));
  endtask

  // Wait for a drain cut by a link reset to end, check STATUS and
  // DRAIN_LAST, and clear the cut flag
  task automatic end_cut_drain(output bit [31:0] last);
    bit [31:0] value;
    bit [31:0] last_expected;
    real       start = $realtime;
    forever begin
      reg_read(TARGET_TOP, STATUS, value);
      if (!value[1]) break;
      if ($realtime - start > 40000.0) begin
        fail($sformatf("STATUS %h: the drain still busy 40 us after the link reset", value));
        break;
      end
      run_link_cycles(20);
    end
    if (!value[4]) fail($sformatf("STATUS %h does not report the drain cut by the link reset", value));
    reg_read(TARGET_TOP, DRAIN_LAST, last);
    last_expected = drain_last_bin < 0 ? 32'h0 : 32'h80000000 | 32'(drain_last_bin);
    if (last !== last_expected)
      fail($sformatf("DRAIN_LAST %h after the link reset, expected %h (%s)", last, last_expected,
                     drain_last_bin < 0 ? "no frame taken" : $sformatf("the last frame taken ends at bin %0d", drain_last_bin)));
    send_packet(1, TARGET_TOP, STATUS, 32'h10);
    drain_on = 0;
  endtask

  // A link reset at the offer of a write behind two waiting ones. After a
  // core reset six writes of DRAIN_FIRST = 008 fill words 0 to 5, COMMAND
  // = 1 waits in the core for the banks' clear, and the writes of 010 and
  // 018 wait behind it in words 7 and 0. The core carries out COMMAND at
  // X+1 and 010 at X+4, and takes word 0 at X+5. The decoder offers
  // DRAIN_FIRST = ff8 to word 1 at the clk_link edge OFFER_LEAD_NS before
  // X+5, and rst_link_n falls RESET_LEAD_NS before that edge. DRAIN_FIRST
  // must then hold a value written whole (010, 018 or ff8). It holds 018
  // when the link domain enters reset at a clk_link edge: that write is
  // carried out at X+6 and ff8 is lost.
  localparam real OFFER_LEAD_NS = 4.65;
  localparam real RESET_LEAD_NS = 0.5;

  function automatic bit same_time(real first, real second);
    return first - second < 0.001 && second - first < 0.001;
  endfunction

  task automatic link_reset_at_offer();
    bit [31:0] value;
    real       clear_planned, offer_planned, shift, reset_time, start;
    string     outcome;

    rst_core_n = 0;
    #(200.0);
    @(negedge clk_core);
    #0.5;
    rst_core_n = 1;
    if (clear_edges == 0) begin
      fail("bench: bring_up measured no X to plan from");
      return;
    end
    clear_planned = core_edge_time + clear_edges * core_period;
    offer_planned = clear_planned + 5.0 * core_period - OFFER_LEAD_NS;

    drain_on       = 1;
    drain_first    = 8;
    drain_next     = 0;
    drain_again    = 0;
    drain_last_bin = -1;
    offer_time     = -1.0;
    take_time      = -1.0;
    offer_watched  = 1;
    repeat (6) send_packet(1, TARGET_TOP, DRAIN_FIRST, 32'h008);
    send_packet(1, TARGET_TOP, COMMAND, 32'h1);
    send_packet(1, TARGET_TOP, DRAIN_FIRST, 32'h010);
    send_packet(1, TARGET_TOP, DRAIN_FIRST, 32'h018);

    // Stretch one low phase of clk_link so that an edge falls at the offer
    @(posedge clk_link);
    shift = offer_planned - $realtime - link_period;
    link_stretch_ns = shift - link_period * $floor(shift / link_period);
    if ($realtime > offer_planned - 7.0 * link_period) begin
      fail($sformatf("bench: the writes ahead of DRAIN_FIRST = %h ended at %0.2f ns, too late for its offer at %0.2f ns",
                     LATE_FIRST, $realtime, offer_planned));
      offer_watched = 0;
      return;
    end

    // Five words taken at consecutive clk_link edges, the offer at the next
    fork
      begin
        #(offer_planned - 6.0 * link_period + 1.0 - $realtime);
        send_packet(1, TARGET_TOP, DRAIN_FIRST, LATE_FIRST);
      end
      begin
        #(offer_planned - RESET_LEAD_NS - $realtime);
        reset_time = $realtime;
        rst_link_n = 0;
        #(100.0);
        rst_link_n = 1;
      end
    join
    rx_words.delete();
    start = $realtime;
    while (link_cfg_ready !== 1'b1) begin
      @(negedge clk_link);
      if ($realtime - start > 2000.0) begin
        fail("link_cfg_ready not reopened 2 us after the link reset");
        offer_watched = 0;
        return;
      end
    end
    offer_watched = 0;

    if (!same_time(clear_edge_time, clear_planned))
      fail($sformatf("bench: X at %0.2f ns, planned at %0.2f ns as %0d clk_core edges after the release of rst_core_n, as in bring_up",
                     clear_edge_time, clear_planned, clear_edges));
    if (take_time < 0.0)
      fail($sformatf("bench: the core took no command FIFO word 0 after X, X+5 is at %0.2f ns",
                     clear_edge_time + 5.0 * core_period));
    else if (!same_time(take_time, clear_edge_time + 5.0 * core_period))
      fail($sformatf("bench: the core took command FIFO word 0 (%h) at %0.2f ns, X+5 is at %0.2f ns",
                     taken_word, take_time, clear_edge_time + 5.0 * core_period));
    if (offer_time < 0.0)
      fail($sformatf("bench: the decoder never offered DRAIN_FIRST = %h", LATE_FIRST));
    else if (!same_time(offer_time, clear_edge_time + 5.0 * core_period - OFFER_LEAD_NS))
      fail($sformatf("bench: the decoder offered DRAIN_FIRST = %h at %0.2f ns, expected %0.2f ns before X+5 at %0.2f ns",
                     LATE_FIRST, offer_time, OFFER_LEAD_NS, clear_edge_time + 5.0 * core_period));
    else if (!same_time(offer_time - reset_time, RESET_LEAD_NS))
      fail($sformatf("bench: rst_link_n fell at %0.2f ns, %0.2f ns before the offer edge at %0.2f ns, expected %0.2f ns",
                     reset_time, offer_time - reset_time, offer_time, RESET_LEAD_NS));

    reg_read(TARGET_TOP, DRAIN_FIRST, value);
    case (value)
      32'h010:    outcome = "018 and ff8 lost";
      32'h018:    outcome = "018 carried out, ff8 lost";
      LATE_FIRST: outcome = "018 and ff8 carried out";
      default: begin
        outcome = "a value never written";
        fail($sformatf("DRAIN_FIRST reads %h after a link reset %0.1f ns before the offer of %h at %0.2f ns with 018 waiting in word 0, a value never written whole (010, 018 or ff8)",
                       value, RESET_LEAD_NS, LATE_FIRST, offer_time));
      end
    endcase
    note($sformatf("check %s: link reset %0.1f ns before the offer of DRAIN_FIRST = %h, %0.2f ns before X+5, DRAIN_FIRST %h after it (%s)",
                   group, RESET_LEAD_NS, LATE_FIRST, OFFER_LEAD_NS, value, outcome));

    // The drain started by COMMAND = 1 is cut by the link reset
    end_cut_drain(value);
    note($sformatf("check %s: drain cut by that link reset, %0d frames taken, %0d sent again, DRAIN_LAST %h",
                   group, drain_next, drain_again, value));
  endtask

  // RESET AND ARMING
  task automatic bring_up();
    bit [31:0] value;
    real start;
    #0.5;
    rst_core_n = 0;
    rst_link_n = 0;
    #(200.0);
    rst_core_n = 1;
    #(17.0);
    rst_link_n = 1;

    start = $realtime;
    while (link_cfg_ready !== 1'b1) begin
      @(negedge clk_link);
      if ($realtime - start > 20000.0) begin
        fail("link_cfg_ready never rose after reset");
        finish_test();
      end
    end

    forever begin
      reg_read(TARGET_TOP, STATUS, value);
      if (value[0] === 1'b1) break;
      if ($realtime - start > 20000.0) begin
        fail("histogram not armed 20 us after reset");
        finish_test();
      end
      run_link_cycles(40);
    end
    run_core_cycles(4);
  endtask

  // TESTS
  task automatic run_test();
    bit [31:0] value;
    bit [7:0]  mask;

    bring_up();
    reg_read(TARGET_TOP, TOP_ID, value);
    if (value !== RELEASE_ID) fail($sformatf("ID reads %h, expected %h", value, RELEASE_ID));
    reg_read(TARGET_TOP, CONTROL, value);
    if (value !== 32'h01) fail($sformatf("CONTROL reads %h after reset, expected 01", value));
    if (armed_register !== 4'hF) fail($sformatf("armed registers %b after arming, expected 1111", armed_register));
    armed_expected = 4'hF;
    armed_delayed  = '{4'hF, 4'hF};
    model_on = 1;

    for (int lane = 0; lane < 4; lane++) begin
      mask = 8'(1 << (4 + lane));

      // Ordinary writes: the mask alone, then ENABLE alone
      group = "c";
      write_control(32'h01 | mask, 8'h01 | mask);

      // From ENABLE with lane masked, clear both in one write
      group = "a";
      combined_write(lane, 8'h00);

      // From disabled and unmasked, set both in one write
      group = "b";
      combined_write(lane, 8'h01 | mask);

      group = "c";
      write_control(32'h01, 8'h01);
      write_control(32'h00, 8'h00);
      write_control(32'h01, 8'h01);

      // The other two combined writes move every lane in one cycle
      group = "d";
      write_control(32'h00 | mask, 8'h00 | mask);
      write_control(32'h01, 8'h01);
    end

    // Reserved bits are ignored on a write and read as 0
    group = "c";
    write_control(32'hFFFFFFF1, 8'hF1);
    write_control(32'hFFFFFF0F, 8'h01);

    // Lanes 0 and 1 saturated, so their bit 31 stays set through the masks
    group = "s";
    @(posedge clk_core);
    #1.0;
    adc_lg[0] = 12'd4095;
    adc_lg[1] = 12'd4095;
    run_core_cycles(WORD_DELAY + 2);
    write_control(32'h31, 8'h31);
    write_control(32'hC1, 8'hC1);
    write_control(32'h01, 8'h01);

    run_core_cycles(20);
    group = "end";
    if (writes_seen != 37) fail($sformatf("%0d CONTROL writes executed, expected 37", writes_seen));
    note($sformatf("%0d CONTROL writes, %0d core cycles checked, %0d marked words", writes_seen, cycles_checked,
                   marked_words));
    note($sformatf("cycles with bit 31 wrong, lanes 0 to 3: %0d %0d %0d %0d", mark_errors[0], mark_errors[1],
                   mark_errors[2], mark_errors[3]));

    // Link resets at the execute edge of a write, inside the arrival window
    // and just outside it
    group = "r";
    link_reset_at_write(0.5);
    link_reset_at_write(0.2);
    link_reset_at_write(0.9);
    link_reset_at_write(2.5);
    link_reset_in_drain(0.5);
    if (link_falls != 5) fail($sformatf("core_xfifo_rst_n fell %0d times on a link reset alone, expected 5", link_falls));
    note($sformatf("link resets: %0d falls of core_xfifo_rst_n, %0d split by the arrival model", link_falls,
                   arrival_splits));

    group = "l";
    link_reset_at_offer();
    if (link_resets != 6 || link_rst_falls != link_resets || link_xfifo_falls != link_resets
        || link_falls != link_resets)
      fail($sformatf("%0d link resets alone with %0d falls of link_rst_n, %0d of link_xfifo_rst_n and %0d of core_xfifo_rst_n, expected 6 of each",
                     link_resets, link_rst_falls, link_xfifo_falls, link_falls));
    if (words_written == 0)
      fail($sformatf("no FIFO word written in %0d link resets, so the word check saw nothing", link_resets));
    note($sformatf("link resets: %0d falls of link_rst_n and %0d of link_xfifo_rst_n, %0d split by the link arrival model, %0d FIFO words written in them",
                   link_rst_falls, link_xfifo_falls, link_splits, words_written));
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.0;
    if (!$value$plusargs("link_phase_ns=%f", link_phase_ns)) link_phase_ns = 3.1;
    void'($value$plusargs("error_limit=%d", error_limit));
    settings_read = 1;
    note($sformatf("core period %0.3f ns, link phase %0.3f ns", core_period, link_phase_ns));
    for (int lane = 0; lane < 4; lane++) models[lane] = new(lane);
    run_test();
    finish_test();
  end

  // WATCHDOG
  initial begin
    #(watchdog_ns);
    fail($sformatf("watchdog: still running at %0.0f ns", $realtime));
    finish_test();
  end

endmodule
