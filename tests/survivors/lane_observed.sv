// Lane partition whose rd_sum is seen only in the cycles in which the top loads it.
module lane_observed #(
  parameter bit MASK_RD_SUM = 1'b1              // 0 shows rd_sum as the lane drives it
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
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic [63:0] lane_rd_sum;

  skua_lane u_lane (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .lane_id      (lane_id),
    .adc_hg       (adc_hg),
    .adc_lg       (adc_lg),
    .phase_rf     (phase_rf),
    .phase_bucket (phase_bucket),
    .stream_word  (stream_word),
    .stream_valid (stream_valid),
    .upd_valid    (upd_valid),
    .upd_bin      (upd_bin),
    .upd_charge   (upd_charge),
    .upd_grant    (upd_grant),
    .hist_armed   (hist_armed),
    .clear_done   (clear_done),
    .op_valid     (op_valid),
    .op_kind      (op_kind),
    .op_addr      (op_addr),
    .op_charge    (op_charge),
    .rd_valid     (rd_valid),
    .rd_sum       (lane_rd_sum),
    .rd_count     (rd_count),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (cfg_rvalid),
    .cfg_rdata    (cfg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // The top's word register of each bank loads only with that bank's rd_valid
  assign rd_sum = MASK_RD_SUM ? lane_rd_sum & {{32{rd_valid[1]}}, {32{rd_valid[0]}}} : lane_rd_sum;

endmodule
