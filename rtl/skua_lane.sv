// Lane partition: configuration, combiner, phase binner and two histogram banks.
module skua_lane #(
  parameter int LOG_SEGMENTS = 32               // 16, 32 or 64
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [1:0]  lane_id,

  input  logic [11:0] adc_hg,
  input  logic [11:0] adc_lg,
  input  logic [11:0] phase_rf,
  input  logic [9:0]  phase_bucket,

  output logic [31:0] stream_word,
  output logic        stream_valid,
  output logic        upd_valid,
  output logic [11:0] upd_bin,
  output logic [19:0] upd_charge,
  input  logic        upd_grant,
  input  logic        hist_armed,
  output logic        clear_done,

  input  logic [1:0]  op_valid,
  input  logic [3:0]  op_kind,
  input  logic [17:0] op_addr,
  input  logic [39:0] op_charge,
  output logic [1:0]  rd_valid,
  output logic [63:0] rd_sum,
  output logic [31:0] rd_count,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [10:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,                  // stitched by the layout flow
  output logic [7:0]  scan_out
);

  logic rst_n;

  assign rst_n = rst_core_n;

  // Chains are stitched after placement, so the RTL leaves them open.
  assign scan_out = '0;

  // CONFIGURATION

  logic [31:0]                   accepted_count;
  logic [31:0]                   dropped_count;
  logic [31:0]                   unarmed_count;
  logic [12:0]                   ped_hg;
  logic [12:0]                   ped_lg;
  logic [17:0]                   gain_hg;
  logic [17:0]                   gain_lg;
  logic [11:0]                   ceiling;
  logic [13:0]                   phase_offset;
  logic [9:0]                    window_start;
  logic [10:0]                   ring_buckets;
  logic [LOG_SEGMENTS-1:0][21:0] log_hg_table;
  logic [LOG_SEGMENTS-1:0][21:0] log_lg_table;
  logic [LOG_SEGMENTS-1:0][21:0] exp_table;

  lane_config #(.LOG_SEGMENTS(LOG_SEGMENTS)) u_lane_config (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .lane_id        (lane_id),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rdata      (cfg_rdata),
    .accepted_count (accepted_count),
    .dropped_count  (dropped_count),
    .unarmed_count  (unarmed_count),
    .ped_hg         (ped_hg),
    .ped_lg         (ped_lg),
    .gain_hg        (gain_hg),
    .gain_lg        (gain_lg),
    .ceiling        (ceiling),
    .phase_offset   (phase_offset),
    .window_start   (window_start),
    .ring_buckets   (ring_buckets),
    .log_hg_table   (log_hg_table),
    .log_lg_table   (log_lg_table),
    .exp_table      (exp_table)
  );

  // LANE PATH

  logic [19:0] charge_8;
  logic        saturated_8;
  logic [9:0]  bucket_3;
  logic [11:0] bin_3;
  logic        in_window_3;

  lane_combiner #(.LOG_SEGMENTS(LOG_SEGMENTS)) u_lane_combiner (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .adc_hg       (adc_hg),
    .adc_lg       (adc_lg),
    .ped_hg       (ped_hg),
    .ped_lg       (ped_lg),
    .gain_hg      (gain_hg),
    .gain_lg      (gain_lg),
    .ceiling      (ceiling),
    .log_hg_table (log_hg_table),
    .log_lg_table (log_lg_table),
    .exp_table    (exp_table),
    .charge       (charge_8),
    .saturated    (saturated_8)
  );

  phase_binner u_phase_binner (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .phase_rf     (phase_rf),
    .phase_bucket (phase_bucket),
    .phase_offset (phase_offset),
    .window_start (window_start),
    .ring_buckets (ring_buckets),
    .bucket       (bucket_3),
    .bin          (bin_3),
    .in_window    (in_window_3)
  );

  // tag alignment, cycles 4 to 8
  logic [4:0][9:0]  bucket_delay;
  logic [4:0][11:0] bin_delay;
  logic [4:0]       in_window_delay;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      bucket_delay    <= '0;
      bin_delay       <= '0;
      in_window_delay <= '0;
    end else begin
      bucket_delay    <= {bucket_delay[3:0], bucket_3};
      bin_delay       <= {bin_delay[3:0], bin_3};
      in_window_delay <= {in_window_delay[3:0], in_window_3};
    end
  end

  // One bit per cycle 0 to 8 marks the stages that hold a sample taken after reset.
  logic [8:0] sample_valid;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= '0;
    end else begin
      sample_valid <= {sample_valid[7:0], 1'b1};
    end
  end

  // EAST EDGE INPUT REGISTERS

  logic        upd_grant_east;
  logic        hist_armed_east;
  logic [1:0]  op_valid_east;
  logic [3:0]  op_kind_east;
  logic [17:0] op_addr_east;
  logic [39:0] op_charge_east;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      upd_grant_east  <= 1'b0;
      hist_armed_east <= 1'b0;
      op_valid_east   <= '0;
      op_kind_east    <= '0;
      op_addr_east    <= '0;
      op_charge_east  <= '0;
    end else begin
      upd_grant_east  <= upd_grant;
      hist_armed_east <= hist_armed;
      op_valid_east   <= op_valid;
      op_kind_east    <= op_kind;
      op_addr_east    <= op_addr;
      op_charge_east  <= op_charge;
    end
  end

  // CYCLE 9: EAST OUTPUT REGISTERS

  logic sample_in_window;
  logic offer;
  logic unarmed;

  assign sample_in_window = sample_valid[8] & in_window_delay[4];
  assign offer            = sample_in_window & hist_armed_east;
  assign unarmed          = sample_in_window & ~hist_armed_east;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      stream_word  <= '0;
      stream_valid <= 1'b0;
      upd_valid    <= 1'b0;
      upd_bin      <= '0;
      upd_charge   <= '0;
    end else begin
      stream_word  <= sample_valid[8] ? {saturated_8, in_window_delay[4], bucket_delay[4], charge_8} : '0;
      stream_valid <= sample_valid[8];
      upd_valid    <= offer;
      upd_bin      <= bin_delay[4];
      upd_charge   <= charge_8;
    end
  end

  lane_counters u_lane_counters (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .offered        (upd_valid),
    .granted        (upd_grant_east),
    .unarmed        (unarmed),
    .accepted_count (accepted_count),
    .dropped_count  (dropped_count),
    .unarmed_count  (unarmed_count)
  );

  // HISTOGRAM BANKS

  logic [1:0]  bank_rd_valid;
  logic [63:0] bank_rd_sum;
  logic [31:0] bank_rd_count;
  logic [1:0]  bank_clear_done;

  hist_bank u_bank0 (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .op_valid   (op_valid_east[0]),
    .op_kind    (op_kind_east[1:0]),
    .op_addr    (op_addr_east[8:0]),
    .op_charge  (op_charge_east[19:0]),
    .rd_valid   (bank_rd_valid[0]),
    .rd_sum     (bank_rd_sum[31:0]),
    .rd_count   (bank_rd_count[15:0]),
    .clear_done (bank_clear_done[0])
  );

  hist_bank u_bank1 (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .op_valid   (op_valid_east[1]),
    .op_kind    (op_kind_east[3:2]),
    .op_addr    (op_addr_east[17:9]),
    .op_charge  (op_charge_east[39:20]),
    .rd_valid   (bank_rd_valid[1]),
    .rd_sum     (bank_rd_sum[63:32]),
    .rd_count   (bank_rd_count[31:16]),
    .clear_done (bank_clear_done[1])
  );

  // EAST EDGE OUTPUT REGISTERS

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid   <= '0;
      rd_sum     <= '0;
      rd_count   <= '0;
      clear_done <= 1'b0;
    end else begin
      rd_valid   <= bank_rd_valid;
      rd_sum     <= bank_rd_sum;
      rd_count   <= bank_rd_count;
      clear_done <= &bank_clear_done;
    end
  end

endmodule
