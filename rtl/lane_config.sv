// Lane registers and calibration tables, every one behind its own clock gate.
module lane_config #(
  parameter int LOG_SEGMENTS = 32               // 16, 32 or 64
) (
  input  logic                         clk_core,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [1:0]                   lane_id,

  input  logic                         cfg_valid,
  input  logic                         cfg_write,
  input  logic [10:0]                  cfg_addr,
  input  logic [31:0]                  cfg_wdata,
  output logic                         cfg_rvalid,
  output logic [31:0]                  cfg_rdata,

  input  logic [31:0]                  accepted_count,
  input  logic [31:0]                  dropped_count,
  input  logic [31:0]                  unarmed_count,

  output logic [12:0]                  ped_hg,
  output logic [12:0]                  ped_lg,
  output logic [17:0]                  gain_hg,
  output logic [17:0]                  gain_lg,
  output logic [11:0]                  ceiling,
  output logic [13:0]                  phase_offset,
  output logic [9:0]                   window_start,
  output logic [10:0]                  ring_buckets,
  output logic [LOG_SEGMENTS-1:0][21:0] log_hg_table,  // {slope, base}
  output logic [LOG_SEGMENTS-1:0][21:0] log_lg_table,
  output logic [LOG_SEGMENTS-1:0][21:0] exp_table
);

  localparam int SEGMENT_BITS = (LOG_SEGMENTS == 16) ? 4 : (LOG_SEGMENTS == 32) ? 5 : 6;

  localparam logic [10:0] ADDRESS_LANE_INFO    = 11'h000;
  localparam logic [10:0] ADDRESS_PED_HG       = 11'h001;
  localparam logic [10:0] ADDRESS_PED_LG       = 11'h002;
  localparam logic [10:0] ADDRESS_GAIN_HG      = 11'h003;
  localparam logic [10:0] ADDRESS_GAIN_LG      = 11'h004;
  localparam logic [10:0] ADDRESS_CEILING      = 11'h005;
  localparam logic [10:0] ADDRESS_PHASE_OFFSET = 11'h006;
  localparam logic [10:0] ADDRESS_WINDOW_START = 11'h007;
  localparam logic [10:0] ADDRESS_RING_BUCKETS = 11'h008;
  localparam logic [10:0] ADDRESS_ACCEPTED     = 11'h010;
  localparam logic [10:0] ADDRESS_DROPPED      = 11'h011;
  localparam logic [10:0] ADDRESS_UNARMED      = 11'h012;

  // TABLE RESET VALUES

  // 4096 * log2(1 + k / LOG_SEGMENTS), rounded, by repeated squaring in 30-bit fixed point
  function automatic int log_point(int k);
    longint unsigned value;
    int              bits;
    value = (longint'(LOG_SEGMENTS) + longint'(k)) << (30 - SEGMENT_BITS);
    bits  = 0;
    for (int i = 0; i < 24; i++) begin
      value = (value * value) >> 30;
      bits  = bits << 1;
      if (value >= (64'd2 << 30)) begin
        value = value >> 1;
        bits  = bits | 1;
      end
    end
    return (bits + 2048) >> 12;
  endfunction

  function automatic longint unsigned square_root(longint unsigned value);
    longint unsigned root;
    longint unsigned trial;
    root = 0;
    for (int b = 31; b >= 0; b--) begin
      trial = root | (64'd1 << b);
      if (trial * trial <= value) begin
        root = trial;
      end
    end
    return root;
  endfunction

  // 4096 * 2^(k / LOG_SEGMENTS), rounded, as a product of the roots 2^(2^-i)
  function automatic int exp_point(int k);
    longint unsigned product;
    longint unsigned root;
    if (k >= LOG_SEGMENTS) begin
      return 8192;
    end
    product = 64'd1 << 30;
    root    = square_root(64'd2 << 60);
    for (int i = 1; i <= SEGMENT_BITS; i++) begin
      if (((k >> (SEGMENT_BITS - i)) & 1) != 0) begin
        product = (product * root) >> 30;
      end
      root = square_root(root << 30);
    end
    return int'((product + (64'd1 << 17)) >> 18);
  endfunction

  function automatic logic [21:0] log_entry(int k);
    logic [11:0] base;
    logic [9:0]  slope;
    base  = 12'(log_point(k));
    slope = 10'(log_point(k + 1) - log_point(k));
    return {slope, base};
  endfunction

  function automatic logic [21:0] exp_entry(int k);
    logic [11:0] base;
    logic [9:0]  slope;
    base  = 12'(exp_point(k) - 4096);
    slope = 10'(exp_point(k + 1) - exp_point(k));
    return {slope, base};
  endfunction

  // EAST EDGE REQUEST REGISTERS

  logic        request_valid;
  logic        request_write;
  logic [10:0] request_address;
  logic [25:0] request_data;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      request_valid   <= 1'b0;
      request_write   <= 1'b0;
      request_address <= '0;
      request_data    <= '0;
    end else begin
      request_valid   <= cfg_valid;
      request_write   <= cfg_write;
      request_address <= cfg_addr;
      request_data    <= cfg_wdata[25:0];
    end
  end

  // DECODE

  logic                    write_strobe;
  logic                    read_strobe;
  logic [SEGMENT_BITS-1:0] table_index;
  logic                    table_hit;
  logic                    log_hg_select;
  logic                    log_lg_select;
  logic                    exp_select;
  logic [21:0]             entry_data;

  assign write_strobe  = request_valid & request_write;
  assign read_strobe   = request_valid & ~request_write;
  assign table_index   = request_address[SEGMENT_BITS-1:0];
  assign table_hit     = (request_address[7:SEGMENT_BITS] == '0);
  assign log_hg_select = table_hit & (request_address[10:8] == 3'd1);
  assign log_lg_select = table_hit & (request_address[10:8] == 3'd2);
  assign exp_select    = table_hit & (request_address[10:8] == 3'd3);
  assign entry_data    = {request_data[25:16], request_data[11:0]};

  // The gates also open while reset is asserted. A reset held low from
  // power-up has no falling edge, and a two-state simulator then loads these
  // registers only on a clock edge seen during reset.
  logic gate_test;

  assign gate_test = scan_en | ~rst_n;

  // CALIBRATION REGISTERS

  gated_register #(.WIDTH(13), .RESET_VALUE(13'd0)) u_ped_hg (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .write       (write_strobe && request_address == ADDRESS_PED_HG),
    .test_enable (gate_test),
    .d           (request_data[12:0]),
    .q           (ped_hg)
  );

  gated_register #(.WIDTH(13), .RESET_VALUE(13'd0)) u_ped_lg (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .write       (write_strobe && request_address == ADDRESS_PED_LG),
    .test_enable (gate_test),
    .d           (request_data[12:0]),
    .q           (ped_lg)
  );

  gated_register #(.WIDTH(18), .RESET_VALUE(18'd0)) u_gain_hg (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .write       (write_strobe && request_address == ADDRESS_GAIN_HG),
    .test_enable (gate_test),
    .d           (request_data[17:0]),
    .q           (gain_hg)
  );

  // three octaves, the nominal gain ratio of eight
  gated_register #(.WIDTH(18), .RESET_VALUE(18'd12288)) u_gain_lg (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .write       (write_strobe && request_address == ADDRESS_GAIN_LG),
    .test_enable (gate_test),
    .d           (request_data[17:0]),
    .q           (gain_lg)
  );

  gated_register #(.WIDTH(12), .RESET_VALUE(12'd3840)) u_ceiling (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .write       (write_strobe && request_address == ADDRESS_CEILING),
    .test_enable (gate_test),
    .d           (request_data[11:0]),
    .q           (ceiling)
  );

  // The reset value depends on lane_id, an input, so the flops hold the
  // offset XOR the lane's default and can keep a constant reset of zero.
  logic [13:0] lane_phase_default;
  logic [13:0] phase_offset_stored;

  always_comb begin
    case (lane_id)
      2'd0:    lane_phase_default = 14'd0;
      2'd1:    lane_phase_default = 14'd3562;
      2'd2:    lane_phase_default = 14'd7123;
      default: lane_phase_default = 14'd10685;
    endcase
  end

  gated_register #(.WIDTH(14), .RESET_VALUE(14'd0)) u_phase_offset (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .write       (write_strobe && request_address == ADDRESS_PHASE_OFFSET),
    .test_enable (gate_test),
    .d           (request_data[13:0] ^ lane_phase_default),
    .q           (phase_offset_stored)
  );

  assign phase_offset = phase_offset_stored ^ lane_phase_default;

  gated_register #(.WIDTH(10), .RESET_VALUE(10'd0)) u_window_start (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .write       (write_strobe && request_address == ADDRESS_WINDOW_START),
    .test_enable (gate_test),
    .d           (request_data[9:0]),
    .q           (window_start)
  );

  gated_register #(.WIDTH(11), .RESET_VALUE(11'd1024)) u_ring_buckets (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .write       (write_strobe && request_address == ADDRESS_RING_BUCKETS),
    .test_enable (gate_test),
    .d           (request_data[10:0]),
    .q           (ring_buckets)
  );

  // TABLES

  for (genvar k = 0; k < LOG_SEGMENTS; k++) begin : g_entry
    gated_register #(.WIDTH(22), .RESET_VALUE(log_entry(k))) u_log_hg (
      .clk         (clk_core),
      .rst_n       (rst_n),
      .write       (write_strobe && log_hg_select && table_index == SEGMENT_BITS'(k)),
      .test_enable (gate_test),
      .d           (entry_data),
      .q           (log_hg_table[k])
    );

    gated_register #(.WIDTH(22), .RESET_VALUE(log_entry(k))) u_log_lg (
      .clk         (clk_core),
      .rst_n       (rst_n),
      .write       (write_strobe && log_lg_select && table_index == SEGMENT_BITS'(k)),
      .test_enable (gate_test),
      .d           (entry_data),
      .q           (log_lg_table[k])
    );

    gated_register #(.WIDTH(22), .RESET_VALUE(exp_entry(k))) u_exp (
      .clk         (clk_core),
      .rst_n       (rst_n),
      .write       (write_strobe && exp_select && table_index == SEGMENT_BITS'(k)),
      .test_enable (gate_test),
      .d           (entry_data),
      .q           (exp_table[k])
    );
  end

  // READ

  logic [21:0] table_entry;
  logic [31:0] read_data;

  always_comb begin
    case (request_address[9:8])
      2'd1:    table_entry = log_hg_table[table_index];
      2'd2:    table_entry = log_lg_table[table_index];
      default: table_entry = exp_table[table_index];
    endcase
  end

  always_comb begin
    read_data = '0;
    case (request_address)
      ADDRESS_LANE_INFO:    read_data[1:0]  = lane_id;
      ADDRESS_PED_HG:       read_data[12:0] = ped_hg;
      ADDRESS_PED_LG:       read_data[12:0] = ped_lg;
      ADDRESS_GAIN_HG:      read_data[17:0] = gain_hg;
      ADDRESS_GAIN_LG:      read_data[17:0] = gain_lg;
      ADDRESS_CEILING:      read_data[11:0] = ceiling;
      ADDRESS_PHASE_OFFSET: read_data[13:0] = phase_offset;
      ADDRESS_WINDOW_START: read_data[9:0]  = window_start;
      ADDRESS_RING_BUCKETS: read_data[10:0] = ring_buckets;
      ADDRESS_ACCEPTED:     read_data       = accepted_count;
      ADDRESS_DROPPED:      read_data       = dropped_count;
      ADDRESS_UNARMED:      read_data       = unarmed_count;
      default: begin
        if (log_hg_select || log_lg_select || exp_select) begin
          read_data[25:16] = table_entry[21:12];
          read_data[11:0]  = table_entry[11:0];
        end
      end
    endcase
  end

  // EAST EDGE RESPONSE REGISTERS

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata  <= '0;
    end else begin
      cfg_rvalid <= read_strobe;
      cfg_rdata  <= read_strobe ? read_data : '0;
    end
  end

endmodule
