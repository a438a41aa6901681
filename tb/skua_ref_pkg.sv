`timescale 1ns/1ps

package skua_ref_pkg;

  localparam int SEGMENTS      = 32;
  localparam int SEGMENT_BITS  = 5;
  localparam int LOG_SHIFT     = 11 - SEGMENT_BITS;
  localparam int EXP_SHIFT     = 12 - SEGMENT_BITS;
  localparam int CHARGE_MAX    = 'hFFFFF;
  localparam int LOG_MAX       = 131071;

  localparam bit [31:0] ID_VALUE      = 32'h534B4C40;
  localparam bit [15:0] PACKET_SYNC   = 16'hC35A;
  localparam bit [15:0] FRAME_SYNC    = 16'hA5C3;

  // Lane register addresses
  localparam int LANE_INFO     = 'h000;
  localparam int PED_HG        = 'h001;
  localparam int PED_LG        = 'h002;
  localparam int GAIN_HG       = 'h003;
  localparam int GAIN_LG       = 'h004;
  localparam int CEILING       = 'h005;
  localparam int PHASE_OFFSET  = 'h006;
  localparam int WINDOW_START  = 'h007;
  localparam int RING_BUCKETS  = 'h008;
  localparam int ACCEPTED      = 'h010;
  localparam int DROPPED       = 'h011;
  localparam int UNARMED       = 'h012;
  localparam int LOG_HG_BASE   = 'h100;
  localparam int LOG_LG_BASE   = 'h200;
  localparam int EXP_BASE      = 'h300;

  // Top register addresses
  localparam int TOP_ID        = 'h000;
  localparam int CONTROL       = 'h001;
  localparam int COMMAND       = 'h002;
  localparam int STATUS        = 'h003;
  localparam int DRAIN_FIRST   = 'h004;
  localparam int DRAIN_LAST    = 'h005;
  localparam int LINK_STATUS   = 'h040;
  localparam int REJECTS       = 'h041;
  localparam int LINK_LAST     = 'h042;

  localparam int TARGET_ALL    = 4;
  localparam int TARGET_TOP    = 7;

  localparam int RESET_OFFSET [4] = '{0, 3562, 7123, 10685};

  // Lane spacing of the 460 MS/s digitizer in phase units of a bucket
  localparam real SAMPLE_MSPS  = 460.0;
  localparam real SAMPLE_NS    = 1000.0 / SAMPLE_MSPS;
  localparam real BUCKET_NS    = 2.5;
  localparam int  BUCKET_UNITS = 4096;

  function automatic int round_half_up(real value);
    return int'($floor(value + 0.5));
  endfunction

  function automatic int ideal_log(int k);
    return round_half_up(4096.0 * $ln(1.0 + real'(k) / SEGMENTS) / $ln(2.0));
  endfunction

  function automatic int ideal_exp(int k);
    return round_half_up(4096.0 * $pow(2.0, real'(k) / SEGMENTS)) - 4096;
  endfunction

  function automatic bit [31:0] table_entry(int base, int slope);
    bit [31:0] entry = 0;
    entry[11:0]  = base[11:0];
    entry[25:16] = slope[9:0];
    return entry;
  endfunction

  function automatic int lane_spacing(int lane);
    return round_half_up(real'(lane) * SAMPLE_NS / BUCKET_NS * real'(BUCKET_UNITS));
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  // CHECK CODES
  function automatic bit [15:0] crc16_word(bit [15:0] crc, bit [15:0] word);
    for (int i = 15; i >= 0; i--) begin
      bit feedback = crc[15] ^ word[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc ^= 16'h1021;
    end
    return crc;
  endfunction

  function automatic bit [7:0] crc8_header(bit [31:0] word0, bit [31:0] word1);
    bit [55:0] bytes = {word0, word1[31:8]};
    bit [7:0]  crc = 0;
    for (int i = 55; i >= 0; i--) begin
      bit feedback = crc[7] ^ bytes[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) crc ^= 8'h07;
    end
    return crc;
  endfunction

  // Reflected CRC-32, fed byte by byte in the order the words are sent
  function automatic bit [31:0] crc32_word(bit [31:0] crc, bit [31:0] word);
    for (int b = 3; b >= 0; b--) begin
      crc ^= 32'(word[8*b +: 8]);
      for (int i = 0; i < 8; i++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return crc;
  endfunction

  function automatic bit [15:0] packet_header(int op, int target, int address);
    return {op[1:0], target[2:0], address[10:0]};
  endfunction

  // LANE REFERENCE
  class lane_model;
    int        lane;
    bit [12:0] ped_hg, ped_lg;
    bit [17:0] gain_hg, gain_lg;
    bit [11:0] ceiling;
    bit [13:0] phase_offset;
    bit [9:0]  window_start;
    bit [10:0] ring_buckets;
    bit [31:0] log_hg [SEGMENTS];
    bit [31:0] log_lg [SEGMENTS];
    bit [31:0] exp_table [SEGMENTS];

    function new(int lane_id);
      lane = lane_id;
      reset();
    endfunction

    function void reset();
      ped_hg       = 0;
      ped_lg       = 0;
      gain_hg      = 0;
      gain_lg      = 12288;
      ceiling      = 3840;
      phase_offset = 14'(RESET_OFFSET[lane]);
      window_start = 0;
      ring_buckets = 1024;
      for (int k = 0; k < SEGMENTS; k++) begin
        log_hg[k]    = table_entry(ideal_log(k), ideal_log(k + 1) - ideal_log(k));
        log_lg[k]    = log_hg[k];
        exp_table[k] = table_entry(ideal_exp(k), ideal_exp(k + 1) - ideal_exp(k));
      end
    endfunction

    // Counters are compared elsewhere, so they are not known here
    function bit known(int address);
      return !(address inside {ACCEPTED, DROPPED, UNARMED});
    endfunction

    function bit [31:0] read(int address);
      int k = address & 'hFF;
      case (address)
        LANE_INFO:    return 32'(lane);
        PED_HG:       return 32'(ped_hg);
        PED_LG:       return 32'(ped_lg);
        GAIN_HG:      return 32'(gain_hg);
        GAIN_LG:      return 32'(gain_lg);
        CEILING:      return 32'(ceiling);
        PHASE_OFFSET: return 32'(phase_offset);
        WINDOW_START: return 32'(window_start);
        RING_BUCKETS: return 32'(ring_buckets);
        default: ;
      endcase
      if (k < SEGMENTS) begin
        if ((address & 'h700) == LOG_HG_BASE) return log_hg[k] & 32'h03FF0FFF;
        if ((address & 'h700) == LOG_LG_BASE) return log_lg[k] & 32'h03FF0FFF;
        if ((address & 'h700) == EXP_BASE)    return exp_table[k] & 32'h03FF0FFF;
      end
      return 0;
    endfunction

    function void write(int address, bit [31:0] data);
      int k = address & 'hFF;
      case (address)
        PED_HG:       ped_hg       = data[12:0];
        PED_LG:       ped_lg       = data[12:0];
        GAIN_HG:      gain_hg      = data[17:0];
        GAIN_LG:      gain_lg      = data[17:0];
        CEILING:      ceiling      = data[11:0];
        PHASE_OFFSET: phase_offset = data[13:0];
        WINDOW_START: window_start = data[9:0];
        RING_BUCKETS: ring_buckets = data[10:0];
        default: ;
      endcase
      if (k < SEGMENTS) begin
        if ((address & 'h700) == LOG_HG_BASE) log_hg[k]    = data & 32'h03FF0FFF;
        if ((address & 'h700) == LOG_LG_BASE) log_lg[k]    = data & 32'h03FF0FFF;
        if ((address & 'h700) == EXP_BASE)    exp_table[k] = data & 32'h03FF0FFF;
      end
    endfunction

    function int ring();
      return (ring_buckets == 0 || ring_buckets > 1024) ? 1024 : int'(ring_buckets);
    endfunction

    function int log_unit(int x, bit low_gain);
      int e, m, k, r;
      bit [31:0] entry;
      if (x == 0) x = 1;
      e = 11;
      while (((x >> e) & 1) == 0) e--;
      m = (x << (11 - e)) & 'h7FF;
      k = m >> LOG_SHIFT;
      r = m & ((1 << LOG_SHIFT) - 1);
      entry = low_gain ? log_lg[k] : log_hg[k];
      return 4096 * e + int'(entry[11:0]) + ((int'(entry[25:16]) * r) >> LOG_SHIFT);
    endfunction

    // Returns the charge, and the saturated flag through its argument
    function int charge(int adc_hg, int adc_lg, output bit saturated);
      int     x_hg, x_lg, high, low, weight, blend, n, g, k, r;
      longint mantissa, full;
      bit [31:0] entry;
      x_hg   = clamp(adc_hg + int'($signed(ped_hg)), 0, 4095);
      x_lg   = clamp(adc_lg + int'($signed(ped_lg)), 0, 4095);
      high   = clamp(log_unit(x_hg, 0) + int'($signed(gain_hg)), 0, LOG_MAX);
      low    = clamp(log_unit(x_lg, 1) + int'($signed(gain_lg)), 0, LOG_MAX);
      weight = clamp(int'(ceiling) - x_hg, 0, 256);
      blend  = low + ((weight * (high - low)) >>> 8);
      n      = blend >> 12;
      g      = blend & 'hFFF;
      k      = g >> EXP_SHIFT;
      r      = g & ((1 << EXP_SHIFT) - 1);
      entry  = exp_table[k];
      mantissa = 4096 + longint'(entry[11:0]) + ((longint'(entry[25:16]) * r) >> EXP_SHIFT);
      full   = (mantissa << n) >> 12;
      if (x_hg == 0 && x_lg == 0) full = 0;
      saturated = (adc_lg == 4095) || (full > CHARGE_MAX);
      return full > CHARGE_MAX ? CHARGE_MAX : int'(full);
    endfunction

    // Tagged word with bit 30 standing for the window alone, and the bin
    function bit [31:0] word(int adc_hg, int adc_lg, int phase_rf, int phase_bucket,
                             output bit in_window, output int bin);
      int t, sub_bin, b, n, q, d, value;
      bit saturated;
      t       = phase_rf + int'(phase_offset);
      sub_bin = (t >> 6) & 63;
      b       = phase_bucket + (t >> 12);
      n       = ring();
      q       = (b >= n) ? b - n : b;
      d       = q - int'(window_start);
      if (d < 0) d += n;
      in_window = d >= 0 && d < 64;
      bin     = ((d & 63) << 6) | sub_bin;
      value   = charge(adc_hg, adc_lg, saturated);
      return {saturated, in_window, q[9:0], value[19:0]};
    endfunction
  endclass

endpackage
