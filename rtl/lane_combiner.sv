// Log-domain combiner of a lane's high-gain and low-gain codes into one charge.
module lane_combiner #(
  parameter int LOG_SEGMENTS = 32               // 16, 32 or 64
) (
  input  logic                          clk_core,
  input  logic                          rst_n,

  input  logic [11:0]                   adc_hg,
  input  logic [11:0]                   adc_lg,

  input  logic [12:0]                   ped_hg,
  input  logic [12:0]                   ped_lg,
  input  logic [17:0]                   gain_hg,
  input  logic [17:0]                   gain_lg,
  input  logic [11:0]                   ceiling,
  input  logic [LOG_SEGMENTS-1:0][21:0] log_hg_table,  // {slope, base}
  input  logic [LOG_SEGMENTS-1:0][21:0] log_lg_table,
  input  logic [LOG_SEGMENTS-1:0][21:0] exp_table,

  output logic [19:0]                   charge,        // cycle 8
  output logic                          saturated      // cycle 8
);

  localparam int SEGMENT_BITS      = (LOG_SEGMENTS == 16) ? 4 : (LOG_SEGMENTS == 32) ? 5 : 6;
  localparam int LOG_RESIDUAL_BITS = 11 - SEGMENT_BITS;
  localparam int EXP_RESIDUAL_BITS = 12 - SEGMENT_BITS;

  // pedestal correction limited to the code range
  function automatic logic [11:0] corrected_code(logic [11:0] code, logic [12:0] pedestal);
    logic signed [13:0] sum;
    sum = signed'({2'b00, code}) + signed'({pedestal[12], pedestal});
    if (sum[13]) begin
      return 12'd0;
    end else if (sum[12]) begin
      return 12'd4095;
    end else begin
      return sum[11:0];
    end
  endfunction

  // position of the leading one; a code of 0 is taken as 1
  function automatic logic [3:0] leading_one(logic [11:0] code);
    logic [3:0] position;
    position = 4'd0;
    for (int i = 1; i < 12; i++) begin
      if (code[i]) begin
        position = 4'(i);
      end
    end
    return position;
  endfunction

  // log offset added and the result limited to 0 .. 131071
  function automatic logic [16:0] offset_log(logic [15:0] log_value, logic [17:0] gain);
    logic signed [18:0] sum;
    sum = signed'({3'b000, log_value}) + signed'({gain[17], gain});
    if (sum[18]) begin
      return 17'd0;
    end else if (sum[17]) begin
      return 17'h1FFFF;
    end else begin
      return sum[16:0];
    end
  endfunction

  // CYCLE 0: WEST INPUT REGISTERS

  logic [11:0] adc_hg_0;
  logic [11:0] adc_lg_0;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      adc_hg_0 <= '0;
      adc_lg_0 <= '0;
    end else begin
      adc_hg_0 <= adc_hg;
      adc_lg_0 <= adc_lg;
    end
  end

  // CYCLE 1: PEDESTAL, LEADING ONE, NORMALIZE

  logic [11:0] x_hg;
  logic [11:0] x_lg;
  logic [3:0]  exponent_hg;
  logic [3:0]  exponent_lg;
  logic [10:0] fraction_hg;
  logic [10:0] fraction_lg;

  assign x_hg        = corrected_code(adc_hg_0, ped_hg);
  assign x_lg        = corrected_code(adc_lg_0, ped_lg);
  assign exponent_hg = leading_one(x_hg);
  assign exponent_lg = leading_one(x_lg);
  assign fraction_hg = 11'(x_hg << (4'd11 - exponent_hg));
  assign fraction_lg = 11'(x_lg << (4'd11 - exponent_lg));

  logic [11:0] x_hg_1;
  logic [3:0]  exponent_hg_1;
  logic [3:0]  exponent_lg_1;
  logic [10:0] fraction_hg_1;
  logic [10:0] fraction_lg_1;
  logic        lg_full_1;
  logic        zero_1;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      x_hg_1        <= '0;
      exponent_hg_1 <= '0;
      exponent_lg_1 <= '0;
      fraction_hg_1 <= '0;
      fraction_lg_1 <= '0;
      lg_full_1     <= 1'b0;
      zero_1        <= 1'b0;
    end else begin
      x_hg_1        <= x_hg;
      exponent_hg_1 <= exponent_hg;
      exponent_lg_1 <= exponent_lg;
      fraction_hg_1 <= fraction_hg;
      fraction_lg_1 <= fraction_lg;
      lg_full_1     <= (adc_lg_0 == 12'd4095);
      zero_1        <= (x_hg == 12'd0) && (x_lg == 12'd0);
    end
  end

  // CYCLE 2: LOG SEGMENT SELECT

  logic [21:0] log_entry_hg;
  logic [21:0] log_entry_lg;

  assign log_entry_hg = log_hg_table[fraction_hg_1[10:LOG_RESIDUAL_BITS]];
  assign log_entry_lg = log_lg_table[fraction_lg_1[10:LOG_RESIDUAL_BITS]];

  logic [11:0]                  x_hg_2;
  logic [3:0]                   exponent_hg_2;
  logic [3:0]                   exponent_lg_2;
  logic [11:0]                  base_hg_2;
  logic [11:0]                  base_lg_2;
  logic [9:0]                   slope_hg_2;
  logic [9:0]                   slope_lg_2;
  logic [LOG_RESIDUAL_BITS-1:0] residual_hg_2;
  logic [LOG_RESIDUAL_BITS-1:0] residual_lg_2;
  logic                         lg_full_2;
  logic                         zero_2;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      x_hg_2        <= '0;
      exponent_hg_2 <= '0;
      exponent_lg_2 <= '0;
      base_hg_2     <= '0;
      base_lg_2     <= '0;
      slope_hg_2    <= '0;
      slope_lg_2    <= '0;
      residual_hg_2 <= '0;
      residual_lg_2 <= '0;
      lg_full_2     <= 1'b0;
      zero_2        <= 1'b0;
    end else begin
      x_hg_2        <= x_hg_1;
      exponent_hg_2 <= exponent_hg_1;
      exponent_lg_2 <= exponent_lg_1;
      base_hg_2     <= log_entry_hg[11:0];
      base_lg_2     <= log_entry_lg[11:0];
      slope_hg_2    <= log_entry_hg[21:12];
      slope_lg_2    <= log_entry_lg[21:12];
      residual_hg_2 <= fraction_hg_1[LOG_RESIDUAL_BITS-1:0];
      residual_lg_2 <= fraction_lg_1[LOG_RESIDUAL_BITS-1:0];
      lg_full_2     <= lg_full_1;
      zero_2        <= zero_1;
    end
  end

  // CYCLE 3: LOG INTERPOLATION

  logic [LOG_RESIDUAL_BITS+9:0] step_hg;
  logic [LOG_RESIDUAL_BITS+9:0] step_lg;
  logic [15:0]                  log_hg;
  logic [15:0]                  log_lg;

  assign step_hg = slope_hg_2 * residual_hg_2;
  assign step_lg = slope_lg_2 * residual_lg_2;
  assign log_hg  = {exponent_hg_2, 12'd0} + 16'(base_hg_2) + 16'(step_hg[LOG_RESIDUAL_BITS+9:LOG_RESIDUAL_BITS]);
  assign log_lg  = {exponent_lg_2, 12'd0} + 16'(base_lg_2) + 16'(step_lg[LOG_RESIDUAL_BITS+9:LOG_RESIDUAL_BITS]);

  logic [11:0] x_hg_3;
  logic [15:0] log_hg_3;
  logic [15:0] log_lg_3;
  logic        lg_full_3;
  logic        zero_3;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      x_hg_3    <= '0;
      log_hg_3  <= '0;
      log_lg_3  <= '0;
      lg_full_3 <= 1'b0;
      zero_3    <= 1'b0;
    end else begin
      x_hg_3    <= x_hg_2;
      log_hg_3  <= log_hg;
      log_lg_3  <= log_lg;
      lg_full_3 <= lg_full_2;
      zero_3    <= zero_2;
    end
  end

  // CYCLE 4: GAIN OFFSETS, CROSSFADE WEIGHT, BLEND DIFFERENCE

  logic signed [12:0] headroom;
  logic [8:0]         weight;

  assign headroom = signed'({1'b0, ceiling}) - signed'({1'b0, x_hg_3});

  always_comb begin
    if (headroom[12]) begin
      weight = 9'd0;
    end else if (headroom > 13'sd256) begin
      weight = 9'd256;
    end else begin
      weight = headroom[8:0];
    end
  end

  // The blend's difference is taken one cycle early, so that cycle 5 holds
  // only the multiply and its add.
  logic [16:0]        high_log;
  logic [16:0]        low_log;
  logic signed [17:0] difference;

  assign high_log   = offset_log(log_hg_3, gain_hg);
  assign low_log    = offset_log(log_lg_3, gain_lg);
  assign difference = signed'({1'b0, high_log}) - signed'({1'b0, low_log});

  logic [16:0]        low_log_4;
  logic signed [17:0] difference_4;
  logic [8:0]         weight_4;
  logic               lg_full_4;
  logic               zero_4;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      low_log_4    <= '0;
      difference_4 <= '0;
      weight_4     <= '0;
      lg_full_4    <= 1'b0;
      zero_4       <= 1'b0;
    end else begin
      low_log_4    <= low_log;
      difference_4 <= difference;
      weight_4     <= weight;
      lg_full_4    <= lg_full_3;
      zero_4       <= zero_3;
    end
  end

  // CYCLE 5: CROSSFADE BLEND

  logic signed [9:0]  weight_signed;
  logic signed [27:0] blend_product;
  logic [19:0]        blend;

  assign weight_signed = signed'({1'b0, weight_4});
  assign blend_product = weight_signed * difference_4;
  assign blend         = {3'b000, low_log_4} + blend_product[27:8];

  logic [16:0] blend_5;
  logic        lg_full_5;
  logic        zero_5;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      blend_5   <= '0;
      lg_full_5 <= 1'b0;
      zero_5    <= 1'b0;
    end else begin
      blend_5   <= blend[16:0];
      lg_full_5 <= lg_full_4;
      zero_5    <= zero_4;
    end
  end

  // CYCLE 6: ANTILOG SEGMENT SELECT

  logic [21:0] exp_entry;

  assign exp_entry = exp_table[blend_5[11:EXP_RESIDUAL_BITS]];

  logic [4:0]                   octave_6;
  logic [11:0]                  exp_base_6;
  logic [9:0]                   exp_slope_6;
  logic [EXP_RESIDUAL_BITS-1:0] exp_residual_6;
  logic                         lg_full_6;
  logic                         zero_6;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      octave_6       <= '0;
      exp_base_6     <= '0;
      exp_slope_6    <= '0;
      exp_residual_6 <= '0;
      lg_full_6      <= 1'b0;
      zero_6         <= 1'b0;
    end else begin
      octave_6       <= blend_5[16:12];
      exp_base_6     <= exp_entry[11:0];
      exp_slope_6    <= exp_entry[21:12];
      exp_residual_6 <= blend_5[EXP_RESIDUAL_BITS-1:0];
      lg_full_6      <= lg_full_5;
      zero_6         <= zero_5;
    end
  end

  // CYCLE 7: ANTILOG INTERPOLATION

  logic [EXP_RESIDUAL_BITS+9:0] exp_step;
  logic [13:0]                  mantissa;

  assign exp_step = exp_slope_6 * exp_residual_6;
  assign mantissa = 14'd4096 + 14'(exp_base_6) + 14'(exp_step[EXP_RESIDUAL_BITS+9:EXP_RESIDUAL_BITS]);

  logic [4:0]  octave_7;
  logic [13:0] mantissa_7;
  logic        lg_full_7;
  logic        zero_7;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      octave_7   <= '0;
      mantissa_7 <= '0;
      lg_full_7  <= 1'b0;
      zero_7     <= 1'b0;
    end else begin
      octave_7   <= octave_6;
      mantissa_7 <= mantissa;
      lg_full_7  <= lg_full_6;
      zero_7     <= zero_6;
    end
  end

  // CYCLE 8: SHIFT AND SATURATE

  logic [44:0] scaled;
  logic        overflow;

  assign scaled   = 45'(mantissa_7) << octave_7;
  assign overflow = (scaled[44:32] != '0);

  // Both codes at 0 give charge 0, and nothing is counted as over the limit.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      charge    <= '0;
      saturated <= 1'b0;
    end else begin
      if (zero_7) begin
        charge <= '0;
      end else if (overflow) begin
        charge <= 20'hFFFFF;
      end else begin
        charge <= scaled[31:12];
      end
      saturated <= lg_full_7 || (overflow && !zero_7);
    end
  end

endmodule
