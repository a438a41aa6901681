// Command execution in the core domain, for top registers and lane register accesses.
module core_regs (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         xfifo_rst_n,
  input  logic         command_valid,
  input  logic [47:0]  command_data,     // {header, data}
  output logic         command_ready,
  output logic         response_valid,
  output logic [47:0]  response_data,    // {header, value}
  input  logic         response_ready,
  output logic [3:0]   cfg_valid,
  output logic         cfg_write,
  output logic [10:0]  cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_rvalid,
  input  logic [127:0] cfg_rdata,        // lane k in bits 32k+31:32k
  input  logic [3:0]   clear_done,
  output logic         hist_armed,
  output logic [3:0]   lane_mask,        // LANE_MASK, in step with hist_armed
  output logic         drain_start,
  output logic         clear_start,
  output logic [8:0]   drain_first,
  input  logic         drain_busy,
  input  logic         clear_busy,
  input  logic         drain_cut,
  input  logic         last_valid,
  input  logic [11:0]  last_bin
);

  localparam logic [31:0] IDENTIFIER = 32'h534B4C40;
  localparam logic [2:0]  TARGET_ALL = 3'd4;
  localparam logic [2:0]  TARGET_TOP = 3'd7;
  localparam logic [10:0] ADDRESS_ID = 11'h000;
  localparam logic [10:0] ADDRESS_CONTROL = 11'h001;
  localparam logic [10:0] ADDRESS_COMMAND = 11'h002;
  localparam logic [10:0] ADDRESS_STATUS = 11'h003;
  localparam logic [10:0] ADDRESS_DRAIN_FIRST = 11'h004;
  localparam logic [10:0] ADDRESS_DRAIN_LAST = 11'h005;
  localparam logic [10:0] ADDRESS_LINK_STATUS = 11'h040;
  localparam logic [10:0] ADDRESS_LINK_LAST = 11'h042;

  logic        held_valid;
  logic [15:0] held_header;
  logic [31:0] held_data;
  logic        lane_waiting;
  logic [1:0]  read_lane;
  logic [1:0]  start_hold;
  logic        held_write;
  logic [2:0]  held_target;
  logic [10:0] held_address;
  logic        lane_access;
  logic [1:0]  access_lane;
  logic        response_slot;
  logic        command_waits;
  logic        execute;
  logic        top_write;
  logic [31:0] top_value;
  logic        engine_idle;
  logic        command_write;
  logic        start_drain;
  logic        start_clear;
  logic        command_ignored;
  logic        control_enable;
  logic [3:0]  control_mask;
  logic        reset_seen;
  logic        drain_was_cut;
  logic        ignored_seen;
  logic [31:0] status_value;

  // COMMAND DECODE
  assign held_write = held_header[15:14] == 2'b01;
  assign held_target = held_header[13:11];
  assign held_address = held_header[10:0];
  assign lane_access = held_target <= TARGET_ALL;
  assign access_lane = held_target == TARGET_ALL ? 2'd0 : held_target[1:0];

  // A response is pushed one cycle after it is formed, so a read also waits
  // for that push before it counts on a free entry.
  assign response_slot = response_ready && !response_valid;

  // A bank drops every operation offered before its clear after the core
  // reset has ended, so a drain or clear command waits here until all
  // eight banks have cleared.
  assign command_waits = held_write && held_target == TARGET_TOP && held_address == ADDRESS_COMMAND
                         && held_data[1:0] != 2'b00 && !(&clear_done);
  assign execute = held_valid && !lane_waiting && start_hold == 2'b00 && !command_waits
                   && (held_write || response_slot);
  assign top_write = execute && held_write && held_target == TARGET_TOP;
  assign command_ready = !held_valid;

  // SEQUENCER
  always_ff @(posedge clk_core or negedge xfifo_rst_n) begin
    if (!xfifo_rst_n) begin
      held_valid <= 1'b0;
      held_header <= '0;
      held_data <= '0;
      lane_waiting <= 1'b0;
      read_lane <= '0;
      cfg_valid <= '0;
      cfg_write <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
      response_valid <= 1'b0;
      response_data <= '0;
    end else begin
      cfg_valid <= '0;
      response_valid <= 1'b0;
      if (command_valid && command_ready) begin
        held_valid <= 1'b1;
        held_header <= command_data[47:32];
        held_data <= command_data[31:0];
      end
      if (execute) begin
        if (lane_access) begin
          cfg_write <= held_write;
          cfg_addr <= held_address;
          cfg_wdata <= held_data;
          if (held_write && held_target == TARGET_ALL) begin
            cfg_valid <= 4'b1111;
          end else begin
            cfg_valid <= 4'b0001 << access_lane;
          end
        end
        if (lane_access && !held_write) begin
          lane_waiting <= 1'b1;
          read_lane <= access_lane;
        end else begin
          held_valid <= 1'b0;
        end
        if (!lane_access && !held_write) begin
          response_valid <= 1'b1;
          response_data <= {held_header, held_target == TARGET_TOP ? top_value : 32'b0};
        end
      end
      if (lane_waiting && cfg_rvalid[read_lane]) begin
        lane_waiting <= 1'b0;
        held_valid <= 1'b0;
        response_valid <= 1'b1;
        response_data <= {held_header, cfg_rdata[32 * read_lane +: 32]};
      end
    end
  end

  // TOP REGISTER READS
  // Link register values were taken by the decoder and arrive as the data.
  assign status_value = {26'b0, ignored_seen, drain_was_cut, reset_seen, clear_busy, drain_busy, hist_armed};

  always_comb begin
    case (held_address)
      ADDRESS_ID:          top_value = IDENTIFIER;
      ADDRESS_CONTROL:     top_value = {24'b0, control_mask, 3'b0, control_enable};
      ADDRESS_STATUS:      top_value = status_value;
      ADDRESS_DRAIN_FIRST: top_value = {20'b0, drain_first, 3'b000};
      ADDRESS_DRAIN_LAST:  top_value = {last_valid, 19'b0, last_bin};
      default: begin
        if (held_address >= ADDRESS_LINK_STATUS && held_address <= ADDRESS_LINK_LAST) begin
          top_value = held_data;
        end else begin
          top_value = 32'b0;
        end
      end
    endcase
  end

  // DRAIN AND CLEAR COMMANDS
  // A drain wins when both bits are written. The hold keeps the next command
  // off until the engine's busy flags have answered a start.
  assign engine_idle = !drain_busy && !clear_busy;
  assign command_write = top_write && held_address == ADDRESS_COMMAND;
  assign start_drain = command_write && engine_idle && held_data[0];
  assign start_clear = command_write && engine_idle && held_data[1] && !held_data[0];
  assign command_ignored = command_write && held_data[1:0] != 2'b00 && !engine_idle;

  always_ff @(posedge clk_core or negedge xfifo_rst_n) begin
    if (!xfifo_rst_n) begin
      drain_start <= 1'b0;
      clear_start <= 1'b0;
      start_hold <= '0;
    end else begin
      drain_start <= start_drain;
      clear_start <= start_clear;
      start_hold <= {start_hold[0], start_drain || start_clear};
    end
  end

  // TOP REGISTERS
  // CONTROL holds ENABLE and LANE_MASK. ENABLE reaches the lanes through
  // hist_armed, a cycle after the register, so the mask goes out through
  // its own register beside hist_armed: from release 2.0 both take effect
  // in the same cycle, and a write that clears ENABLE and a mask bit
  // together leaves that lane unarmed throughout.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      control_enable <= 1'b1;
      control_mask <= '0;
      lane_mask <= '0;
      drain_first <= '0;
      reset_seen <= 1'b1;
      drain_was_cut <= 1'b0;
      ignored_seen <= 1'b0;
      hist_armed <= 1'b0;
    end else begin
      if (top_write && held_address == ADDRESS_CONTROL) begin
        control_enable <= held_data[0];
        control_mask <= held_data[7:4];
      end
      if (top_write && held_address == ADDRESS_DRAIN_FIRST) begin
        drain_first <= held_data[11:3];
      end
      if (top_write && held_address == ADDRESS_STATUS && held_data[3]) begin
        reset_seen <= 1'b0;
      end
      if (drain_cut) begin
        drain_was_cut <= 1'b1;
      end else if (top_write && held_address == ADDRESS_STATUS && held_data[4]) begin
        drain_was_cut <= 1'b0;
      end
      if (command_ignored) begin
        ignored_seen <= 1'b1;
      end else if (top_write && held_address == ADDRESS_STATUS && held_data[5]) begin
        ignored_seen <= 1'b0;
      end
      hist_armed <= control_enable && &clear_done;
      lane_mask <= control_mask;
    end
  end

endmodule
