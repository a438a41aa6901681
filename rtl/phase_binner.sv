// Phase binner that tags a lane's sample with its bucket and histogram bin.
module phase_binner (
  input  logic        clk_core,
  input  logic        rst_n,

  input  logic [11:0] phase_rf,
  input  logic [9:0]  phase_bucket,

  input  logic [13:0] phase_offset,
  input  logic [9:0]  window_start,
  input  logic [10:0] ring_buckets,

  output logic [9:0]  bucket,       // cycle 3
  output logic [11:0] bin,          // cycle 3
  output logic        in_window     // cycle 3
);

  // CYCLE 0: WEST INPUT REGISTERS

  logic [11:0] phase_rf_0;
  logic [9:0]  phase_bucket_0;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      phase_rf_0     <= '0;
      phase_bucket_0 <= '0;
    end else begin
      phase_rf_0     <= phase_rf;
      phase_bucket_0 <= phase_bucket;
    end
  end

  // CYCLE 1: PHASE OFFSET

  logic [14:0] lane_phase;
  logic [8:0]  lane_phase_1;     // bits 14:6 of the lane's phase
  logic [9:0]  phase_bucket_1;

  assign lane_phase = 15'(phase_rf_0) + 15'(phase_offset);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      lane_phase_1   <= '0;
      phase_bucket_1 <= '0;
    end else begin
      lane_phase_1   <= lane_phase[14:6];
      phase_bucket_1 <= phase_bucket_0;
    end
  end

  // CYCLE 2: SUB-BIN, BUCKET WRAP

  logic [10:0] ring_length;
  logic [10:0] unwrapped_bucket;
  logic [10:0] wrapped_bucket;

  // 0 and anything over 1024 stand for a full ring of 1024
  assign ring_length      = (ring_buckets == 11'd0 || ring_buckets > 11'd1024) ? 11'd1024 : ring_buckets;
  assign unwrapped_bucket = 11'(phase_bucket_1) + 11'(lane_phase_1[8:6]);
  assign wrapped_bucket   = (unwrapped_bucket >= ring_length) ? unwrapped_bucket - ring_length : unwrapped_bucket;

  logic [5:0]  sub_bin_2;
  logic [10:0] lane_bucket_2;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      sub_bin_2     <= '0;
      lane_bucket_2 <= '0;
    end else begin
      sub_bin_2     <= lane_phase_1[5:0];
      lane_bucket_2 <= wrapped_bucket;
    end
  end

  // CYCLE 3: WINDOW OFFSET

  logic signed [11:0] offset;
  logic signed [12:0] offset_wrapped;
  logic [5:0]         offset_bucket;
  logic               offset_inside;

  // An offset still negative after one turn is added (window start beyond the
  // ring) is taken as outside the window.
  assign offset         = signed'({1'b0, lane_bucket_2}) - signed'({2'b00, window_start});
  assign offset_wrapped = signed'({offset[11], offset}) + signed'({2'b00, ring_length});

  always_comb begin
    if (!offset[11]) begin
      offset_bucket = offset[5:0];
      offset_inside = (offset < 12'sd64);
    end else begin
      offset_bucket = offset_wrapped[5:0];
      offset_inside = !offset_wrapped[12] && (offset_wrapped < 13'sd64);
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      bucket    <= '0;
      bin       <= '0;
      in_window <= 1'b0;
    end else begin
      bucket    <= lane_bucket_2[9:0];
      bin       <= {offset_bucket, sub_bin_2};
      in_window <= offset_inside;
    end
  end

endmodule
