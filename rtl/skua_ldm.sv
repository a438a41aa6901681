// Top of Skua-LDM with four lane partitions, the histogram crossbar, the drain path and the link.
module skua_ldm (
  input  logic         clk_core,
  input  logic         clk_link,
  input  logic         rst_core_n,
  input  logic         rst_link_n,
  input  logic [11:0]  adc_hg0,
  input  logic [11:0]  adc_hg1,
  input  logic [11:0]  adc_hg2,
  input  logic [11:0]  adc_hg3,
  input  logic [11:0]  adc_lg0,
  input  logic [11:0]  adc_lg1,
  input  logic [11:0]  adc_lg2,
  input  logic [11:0]  adc_lg3,
  input  logic [11:0]  phase_rf,
  input  logic [9:0]   phase_bucket,
  output logic [31:0]  fb_word0,
  output logic [31:0]  fb_word1,
  output logic [31:0]  fb_word2,
  output logic [31:0]  fb_word3,
  output logic         fb_valid,
  output logic [31:0]  link_ro_data,
  output logic         link_ro_valid,
  input  logic         link_ro_ready,
  input  logic [15:0]  link_cfg_data,
  input  logic         link_cfg_valid,
  output logic         link_cfg_ready,
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  scan_in,          // chains 32 to 39 are stitched by the layout flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic link_rst_n;
  logic core_xfifo_rst_n;
  logic link_xfifo_rst_n;
  logic link_storage_rst_n;
  logic port_open;

  // LANE EDGE, LANE SIDE
  logic [127:0] stream_word;
  logic [3:0]   stream_valid;
  logic [3:0]   upd_valid;
  logic [47:0]  upd_bin;
  logic [79:0]  upd_charge;
  logic [3:0]   upd_grant;
  logic [3:0]   lane_clear_done;
  logic [7:0]   lane_rd_valid;
  logic [255:0] lane_rd_sum;
  logic [127:0] lane_rd_count;
  logic [3:0]   lane_cfg_rvalid;
  logic [127:0] lane_cfg_rdata;

  // LANE EDGE, TOP REGISTERS
  logic [3:0]   lane_hist_armed;
  logic [7:0]   lane_op_valid;
  logic [15:0]  lane_op_kind;
  logic [71:0]  lane_op_addr;
  logic [159:0] lane_op_charge;
  logic [3:0]   lane_cfg_valid;
  logic [3:0]   lane_cfg_write;
  logic [10:0]  lane_cfg_addr [4];
  logic [31:0]  lane_cfg_wdata [4];
  logic [3:0]   clear_done;
  logic [7:0]   rd_valid;
  logic [255:0] rd_sum;
  logic [127:0] rd_count;
  logic [3:0]   cfg_rvalid;
  logic [127:0] cfg_rdata;

  // CROSSBAR AND DRAIN
  logic [7:0]   op_valid;
  logic [15:0]  op_kind;
  logic [71:0]  op_addr;
  logic [159:0] op_charge;
  logic         de_valid;
  logic         de_kind;
  logic [11:0]  de_bin;
  logic         de_ready;
  logic         drain_start;
  logic         clear_start;
  logic [8:0]   drain_first;
  logic         drain_busy;
  logic         clear_busy;
  logic         drain_cut;
  logic         last_valid;
  logic [11:0]  last_bin;
  logic         frame_taken;

  // CORE REGISTERS
  logic         hist_armed;
  logic [3:0]   lane_mask;
  logic [3:0]   cfg_valid;
  logic         cfg_write;
  logic [10:0]  cfg_addr;
  logic [31:0]  cfg_wdata;

  // CROSSINGS
  logic         command_push_valid;
  logic [47:0]  command_push_data;
  logic         command_push_ready;
  logic         command_pop_valid;
  logic [47:0]  command_pop_data;
  logic         command_pop_ready;
  logic         drain_push_valid;
  logic [32:0]  drain_push_data;
  logic         drain_push_ready;
  logic         drain_pop_valid;
  logic [32:0]  drain_pop_data;
  logic         drain_pop_ready;
  logic         response_push_valid;
  logic [47:0]  response_push_data;
  logic         response_push_ready;
  logic         response_pop_valid;
  logic [47:0]  response_pop_data;
  logic         response_pop_ready;

  // LINK REGISTERS
  logic         link_status;
  logic         link_status_clear;
  logic         link_last_valid;
  logic [11:0]  link_last_bin;

  reset_control u_reset_control (
    .clk_core         (clk_core),
    .clk_link         (clk_link),
    .rst_core_n       (rst_core_n),
    .rst_link_n       (rst_link_n),
    .scan_mode        (scan_mode),
    .core_rst_n       (core_rst_n),
    .link_rst_n       (link_rst_n),
    .core_xfifo_rst_n (core_xfifo_rst_n),
    .link_xfifo_rst_n   (link_xfifo_rst_n),
    .link_storage_rst_n (link_storage_rst_n),
    .port_open          (port_open)
  );

  // LANES
  skua_lane u_lane0 (
    .clk_core     (clk_core),
    .rst_core_n   (core_rst_n),
    .lane_id      (2'd0),
    .adc_hg       (adc_hg0),
    .adc_lg       (adc_lg0),
    .phase_rf     (phase_rf),
    .phase_bucket (phase_bucket),
    .stream_word  (stream_word[31:0]),
    .stream_valid (stream_valid[0]),
    .upd_valid    (upd_valid[0]),
    .upd_bin      (upd_bin[11:0]),
    .upd_charge   (upd_charge[19:0]),
    .upd_grant    (upd_grant[0]),
    .hist_armed   (lane_hist_armed[0]),
    .clear_done   (lane_clear_done[0]),
    .op_valid     (lane_op_valid[1:0]),
    .op_kind      (lane_op_kind[3:0]),
    .op_addr      (lane_op_addr[17:0]),
    .op_charge    (lane_op_charge[39:0]),
    .rd_valid     (lane_rd_valid[1:0]),
    .rd_sum       (lane_rd_sum[63:0]),
    .rd_count     (lane_rd_count[31:0]),
    .cfg_valid    (lane_cfg_valid[0]),
    .cfg_write    (lane_cfg_write[0]),
    .cfg_addr     (lane_cfg_addr[0]),
    .cfg_wdata    (lane_cfg_wdata[0]),
    .cfg_rvalid   (lane_cfg_rvalid[0]),
    .cfg_rdata    (lane_cfg_rdata[31:0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:0]),
    .scan_out     (scan_out[7:0])
  );

  skua_lane u_lane1 (
    .clk_core     (clk_core),
    .rst_core_n   (core_rst_n),
    .lane_id      (2'd1),
    .adc_hg       (adc_hg1),
    .adc_lg       (adc_lg1),
    .phase_rf     (phase_rf),
    .phase_bucket (phase_bucket),
    .stream_word  (stream_word[63:32]),
    .stream_valid (stream_valid[1]),
    .upd_valid    (upd_valid[1]),
    .upd_bin      (upd_bin[23:12]),
    .upd_charge   (upd_charge[39:20]),
    .upd_grant    (upd_grant[1]),
    .hist_armed   (lane_hist_armed[1]),
    .clear_done   (lane_clear_done[1]),
    .op_valid     (lane_op_valid[3:2]),
    .op_kind      (lane_op_kind[7:4]),
    .op_addr      (lane_op_addr[35:18]),
    .op_charge    (lane_op_charge[79:40]),
    .rd_valid     (lane_rd_valid[3:2]),
    .rd_sum       (lane_rd_sum[127:64]),
    .rd_count     (lane_rd_count[63:32]),
    .cfg_valid    (lane_cfg_valid[1]),
    .cfg_write    (lane_cfg_write[1]),
    .cfg_addr     (lane_cfg_addr[1]),
    .cfg_wdata    (lane_cfg_wdata[1]),
    .cfg_rvalid   (lane_cfg_rvalid[1]),
    .cfg_rdata    (lane_cfg_rdata[63:32]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:8]),
    .scan_out     (scan_out[15:8])
  );

  skua_lane u_lane2 (
    .clk_core     (clk_core),
    .rst_core_n   (core_rst_n),
    .lane_id      (2'd2),
    .adc_hg       (adc_hg2),
    .adc_lg       (adc_lg2),
    .phase_rf     (phase_rf),
    .phase_bucket (phase_bucket),
    .stream_word  (stream_word[95:64]),
    .stream_valid (stream_valid[2]),
    .upd_valid    (upd_valid[2]),
    .upd_bin      (upd_bin[35:24]),
    .upd_charge   (upd_charge[59:40]),
    .upd_grant    (upd_grant[2]),
    .hist_armed   (lane_hist_armed[2]),
    .clear_done   (lane_clear_done[2]),
    .op_valid     (lane_op_valid[5:4]),
    .op_kind      (lane_op_kind[11:8]),
    .op_addr      (lane_op_addr[53:36]),
    .op_charge    (lane_op_charge[119:80]),
    .rd_valid     (lane_rd_valid[5:4]),
    .rd_sum       (lane_rd_sum[191:128]),
    .rd_count     (lane_rd_count[95:64]),
    .cfg_valid    (lane_cfg_valid[2]),
    .cfg_write    (lane_cfg_write[2]),
    .cfg_addr     (lane_cfg_addr[2]),
    .cfg_wdata    (lane_cfg_wdata[2]),
    .cfg_rvalid   (lane_cfg_rvalid[2]),
    .cfg_rdata    (lane_cfg_rdata[95:64]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:16]),
    .scan_out     (scan_out[23:16])
  );

  skua_lane u_lane3 (
    .clk_core     (clk_core),
    .rst_core_n   (core_rst_n),
    .lane_id      (2'd3),
    .adc_hg       (adc_hg3),
    .adc_lg       (adc_lg3),
    .phase_rf     (phase_rf),
    .phase_bucket (phase_bucket),
    .stream_word  (stream_word[127:96]),
    .stream_valid (stream_valid[3]),
    .upd_valid    (upd_valid[3]),
    .upd_bin      (upd_bin[47:36]),
    .upd_charge   (upd_charge[79:60]),
    .upd_grant    (upd_grant[3]),
    .hist_armed   (lane_hist_armed[3]),
    .clear_done   (lane_clear_done[3]),
    .op_valid     (lane_op_valid[7:6]),
    .op_kind      (lane_op_kind[15:12]),
    .op_addr      (lane_op_addr[71:54]),
    .op_charge    (lane_op_charge[159:120]),
    .rd_valid     (lane_rd_valid[7:6]),
    .rd_sum       (lane_rd_sum[255:192]),
    .rd_count     (lane_rd_count[127:96]),
    .cfg_valid    (lane_cfg_valid[3]),
    .cfg_write    (lane_cfg_write[3]),
    .cfg_addr     (lane_cfg_addr[3]),
    .cfg_wdata    (lane_cfg_wdata[3]),
    .cfg_rvalid   (lane_cfg_rvalid[3]),
    .cfg_rdata    (lane_cfg_rdata[127:96]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:24]),
    .scan_out     (scan_out[31:24])
  );

  assign scan_out[39:32] = '0;

  // PARTITION BOUNDARY
  // Updates, grants and stream words pass unregistered: the crossbar's grant
  // register and the stream output register serve as this side's registers.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_hist_armed <= '0;
      lane_op_valid <= '0;
      lane_op_kind <= '0;
      lane_op_addr <= '0;
      lane_op_charge <= '0;
      clear_done <= '0;
      rd_valid <= '0;
      cfg_rvalid <= '0;
    end else begin
      lane_hist_armed <= {4{hist_armed}} & ~lane_mask;
      lane_op_valid <= op_valid;
      lane_op_kind <= op_kind;
      lane_op_addr <= op_addr;
      lane_op_charge <= op_charge;
      clear_done <= lane_clear_done;
      rd_valid <= lane_rd_valid;
      cfg_rvalid <= lane_cfg_rvalid;
    end
  end

  // Gated registers at the boundary: each group loads only with its valid
  // and is read only while that valid is set. Their gates, and every other
  // gate of the top, are also open in scan shift and while their own reset
  // is asserted.
  logic core_gate_test;
  logic link_storage_gate_test;

  assign core_gate_test = scan_en | ~core_rst_n;
  assign link_storage_gate_test = scan_en | ~link_storage_rst_n;

  // A drained word is read by the drain engine only with its bank's valid
  for (genvar bank = 0; bank < 8; bank++) begin : gen_rd_boundary
    gated_register #(.WIDTH(48), .RESET_VALUE(48'd0)) u_rd_word (
      .clk         (clk_core),
      .rst_n       (core_rst_n),
      .write       (lane_rd_valid[bank]),
      .test_enable (core_gate_test),
      .d           ({lane_rd_sum[32 * bank +: 32], lane_rd_count[16 * bank +: 16]}),
      .q           ({rd_sum[32 * bank +: 32], rd_count[16 * bank +: 16]})
    );
  end

  // Configuration bus, one copy a lane. Address and data load with the
  // lane's request, which is the only cycle in which the lane reads them;
  // read data load with the lane's read valid, which is the only cycle in
  // which the core registers read them.
  for (genvar lane = 0; lane < 4; lane++) begin : gen_cfg_boundary
    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        lane_cfg_valid[lane] <= 1'b0;
        lane_cfg_write[lane] <= 1'b0;
      end else begin
        lane_cfg_valid[lane] <= cfg_valid[lane];
        lane_cfg_write[lane] <= cfg_write;
      end
    end

    gated_register #(.WIDTH(43), .RESET_VALUE(43'd0)) u_cfg_request (
      .clk         (clk_core),
      .rst_n       (core_rst_n),
      .write       (cfg_valid[lane]),
      .test_enable (core_gate_test),
      .d           ({cfg_addr, cfg_wdata}),
      .q           ({lane_cfg_addr[lane], lane_cfg_wdata[lane]})
    );

    gated_register #(.WIDTH(32), .RESET_VALUE(32'd0)) u_cfg_response (
      .clk         (clk_core),
      .rst_n       (core_rst_n),
      .write       (lane_cfg_rvalid[lane]),
      .test_enable (core_gate_test),
      .d           (lane_cfg_rdata[32 * lane +: 32]),
      .q           (cfg_rdata[32 * lane +: 32])
    );
  end

  // HISTOGRAM
  xbar_alloc u_xbar_alloc (
    .clk_core    (clk_core),
    .rst_n       (core_rst_n),
    .test_enable (core_gate_test),
    .upd_valid   (upd_valid),
    .upd_bin     (upd_bin),
    .upd_charge  (upd_charge),
    .upd_grant   (upd_grant),
    .de_valid    (de_valid),
    .de_kind     (de_kind),
    .de_bin      (de_bin),
    .de_ready    (de_ready),
    .op_valid    (op_valid),
    .op_kind     (op_kind),
    .op_addr     (op_addr),
    .op_charge   (op_charge)
  );

  drain_engine u_drain_engine (
    .clk_core    (clk_core),
    .rst_n       (core_rst_n),
    .xfifo_rst_n (core_xfifo_rst_n),
    .test_enable (core_gate_test),
    .drain_start (drain_start),
    .clear_start (clear_start),
    .drain_first (drain_first),
    .drain_busy  (drain_busy),
    .clear_busy  (clear_busy),
    .drain_cut   (drain_cut),
    .last_valid  (last_valid),
    .last_bin    (last_bin),
    .de_valid    (de_valid),
    .de_kind     (de_kind),
    .de_bin      (de_bin),
    .de_ready    (de_ready),
    .rd_valid    (rd_valid),
    .rd_sum      (rd_sum),
    .rd_count    (rd_count),
    .fifo_valid  (drain_push_valid),
    .fifo_data   (drain_push_data),
    .fifo_ready  (drain_push_ready),
    .frame_taken (frame_taken)
  );

  // STREAM
  stream_out u_stream_out (
    .clk_core     (clk_core),
    .rst_n        (core_rst_n),
    .stream_word  (stream_word),
    .stream_valid (stream_valid),
    .lane_mask    (lane_mask),
    .fb_word0     (fb_word0),
    .fb_word1     (fb_word1),
    .fb_word2     (fb_word2),
    .fb_word3     (fb_word3),
    .fb_valid     (fb_valid)
  );

  // CORE REGISTERS
  core_regs u_core_regs (
    .clk_core       (clk_core),
    .rst_n          (core_rst_n),
    .xfifo_rst_n    (core_xfifo_rst_n),
    .command_valid  (command_pop_valid),
    .command_data   (command_pop_data),
    .command_ready  (command_pop_ready),
    .response_valid (response_push_valid),
    .response_data  (response_push_data),
    .response_ready (response_push_ready),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rdata      (cfg_rdata),
    .clear_done     (clear_done),
    .hist_armed     (hist_armed),
    .lane_mask      (lane_mask),
    .drain_start    (drain_start),
    .clear_start    (clear_start),
    .drain_first    (drain_first),
    .drain_busy     (drain_busy),
    .clear_busy     (clear_busy),
    .drain_cut      (drain_cut),
    .last_valid     (last_valid),
    .last_bin       (last_bin)
  );

  // CROSSINGS
  // The words of each FIFO are read by the other clock's side, so a link
  // reset alone clears none of them: the command FIFO's words are reset with
  // the core reset request in clk_link, and the drain and response FIFOs'
  // words with the core reset. Either side's pointers enter reset just after
  // an edge of its own clock.
  async_fifo #(
    .WIDTH      (48),
    .DEPTH_LOG2 (3)
  ) u_command_fifo (
    .wr_clk           (clk_link),
    .wr_rst_n         (link_xfifo_rst_n),
    .wr_storage_rst_n (link_storage_rst_n),
    .wr_test_enable   (link_storage_gate_test),
    .wr_valid         (command_push_valid),
    .wr_data          (command_push_data),
    .wr_ready         (command_push_ready),
    .rd_clk           (clk_core),
    .rd_rst_n         (core_xfifo_rst_n),
    .rd_valid         (command_pop_valid),
    .rd_data          (command_pop_data),
    .rd_ready         (command_pop_ready)
  );

  async_fifo #(
    .WIDTH      (33),
    .DEPTH_LOG2 (4)
  ) u_drain_fifo (
    .wr_clk           (clk_core),
    .wr_rst_n         (core_xfifo_rst_n),
    .wr_storage_rst_n (core_rst_n),
    .wr_test_enable   (core_gate_test),
    .wr_valid         (drain_push_valid),
    .wr_data          (drain_push_data),
    .wr_ready         (drain_push_ready),
    .rd_clk           (clk_link),
    .rd_rst_n         (link_xfifo_rst_n),
    .rd_valid         (drain_pop_valid),
    .rd_data          (drain_pop_data),
    .rd_ready         (drain_pop_ready)
  );

  async_fifo #(
    .WIDTH      (48),
    .DEPTH_LOG2 (2)
  ) u_response_fifo (
    .wr_clk           (clk_core),
    .wr_rst_n         (core_xfifo_rst_n),
    .wr_storage_rst_n (core_rst_n),
    .wr_test_enable   (core_gate_test),
    .wr_valid         (response_push_valid),
    .wr_data          (response_push_data),
    .wr_ready         (response_push_ready),
    .rd_clk           (clk_link),
    .rd_rst_n         (link_xfifo_rst_n),
    .rd_valid         (response_pop_valid),
    .rd_data          (response_pop_data),
    .rd_ready         (response_pop_ready)
  );

  // LINK
  config_decoder u_config_decoder (
    .clk_link          (clk_link),
    .rst_n             (link_rst_n),
    .port_open         (port_open),
    .link_cfg_data     (link_cfg_data),
    .link_cfg_valid    (link_cfg_valid),
    .link_cfg_ready    (link_cfg_ready),
    .command_valid     (command_push_valid),
    .command_data      (command_push_data),
    .command_ready     (command_push_ready),
    .link_status       (link_status),
    .link_last_valid   (link_last_valid),
    .link_last_bin     (link_last_bin),
    .link_status_clear (link_status_clear)
  );

  readout_framer u_readout_framer (
    .clk_link          (clk_link),
    .rst_n             (link_rst_n),
    .port_open         (port_open),
    .drain_valid       (drain_pop_valid),
    .drain_data        (drain_pop_data),
    .drain_ready       (drain_pop_ready),
    .response_valid    (response_pop_valid),
    .response_data     (response_pop_data),
    .response_ready    (response_pop_ready),
    .link_ro_data      (link_ro_data),
    .link_ro_valid     (link_ro_valid),
    .link_ro_ready     (link_ro_ready),
    .link_status_clear (link_status_clear),
    .link_status       (link_status),
    .link_last_valid   (link_last_valid),
    .link_last_bin     (link_last_bin),
    .frame_taken       (frame_taken)
  );

endmodule
