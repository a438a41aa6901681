// Configuration packet decoder of the link port, with the link-side registers.
module config_decoder (
  input  logic        clk_link,
  input  logic        rst_n,
  input  logic        port_open,
  input  logic [15:0] link_cfg_data,
  input  logic        link_cfg_valid,
  output logic        link_cfg_ready,
  output logic        command_valid,
  output logic [47:0] command_data,      // {header, data}
  input  logic        command_ready,
  input  logic        link_status,
  input  logic        link_last_valid,
  input  logic [11:0] link_last_bin,
  output logic        link_status_clear
);

  localparam logic [15:0] SYNC = 16'hC35A;
  localparam logic [1:0]  OP_WRITE = 2'b01;
  localparam logic [1:0]  OP_READ = 2'b10;
  localparam logic [2:0]  TARGET_TOP = 3'd7;
  localparam logic [10:0] ADDRESS_LINK_STATUS = 11'h040;
  localparam logic [10:0] ADDRESS_REJECTS = 11'h041;
  localparam logic [10:0] ADDRESS_LINK_LAST = 11'h042;

  typedef enum logic [2:0] {
    SEARCH,
    HEADER,
    DATA_HIGH,
    DATA_LOW,
    CHECK
  } state_t;

  state_t      state;
  logic        word_valid;
  logic [15:0] word;
  logic [15:0] crc_state;
  logic [15:0] crc_next;
  logic [15:0] header;
  logic [31:0] data;
  logic [15:0] rejects;
  logic        word_active;
  logic        header_good;
  logic        packet_good;
  logic        packet_bad;
  logic        top_link_register;
  logic        forward;
  logic [31:0] link_register_value;

  assign link_cfg_ready = port_open && command_ready;

  // INPUT REGISTER
  always_ff @(posedge clk_link or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word <= '0;
    end else begin
      word_valid <= link_cfg_valid && link_cfg_ready;
      if (link_cfg_valid && link_cfg_ready) begin
        word <= link_cfg_data;
      end
    end
  end

  // PACKET SEARCH
  crc #(
    .WIDTH      (16),
    .POLYNOMIAL (16'h1021),
    .REFLECTED  (1'b0),
    .DATA_WIDTH (16)
  ) u_crc (
    .crc_in  (crc_state),
    .data    (word),
    .crc_out (crc_next)
  );

  assign word_active = word_valid && port_open;
  assign header_good = word[15:14] == OP_WRITE || word[15:14] == OP_READ;
  assign packet_good = word_active && state == CHECK && word == crc_state;
  assign packet_bad = word_active && ((state == HEADER && word != SYNC && !header_good)
                                  || (state == CHECK && word != crc_state));

  // A word after sync that is itself sync starts the packet again, and the
  // CRC over one sync word is already in crc_state.
  always_ff @(posedge clk_link or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEARCH;
      crc_state <= 16'hFFFF;
      header <= '0;
      data <= '0;
    end else if (!port_open) begin
      state <= SEARCH;
      crc_state <= 16'hFFFF;
    end else if (word_valid) begin
      case (state)
        SEARCH: begin
          if (word == SYNC) begin
            state <= HEADER;
            crc_state <= crc_next;
          end
        end
        HEADER: begin
          if (word != SYNC) begin
            if (header_good) begin
              header <= word;
              crc_state <= crc_next;
              state <= word[15:14] == OP_WRITE ? DATA_HIGH : CHECK;
            end else begin
              state <= SEARCH;
              crc_state <= 16'hFFFF;
            end
          end
        end
        DATA_HIGH: begin
          data[31:16] <= word;
          crc_state <= crc_next;
          state <= DATA_LOW;
        end
        DATA_LOW: begin
          data[15:0] <= word;
          crc_state <= crc_next;
          state <= CHECK;
        end
        default: begin
          state <= SEARCH;
          crc_state <= 16'hFFFF;
        end
      endcase
    end
  end

  // LINK REGISTERS
  always_ff @(posedge clk_link or negedge rst_n) begin
    if (!rst_n) begin
      rejects <= '0;
    end else if (packet_bad) begin
      rejects <= rejects + 1'b1;
    end
  end

  assign top_link_register = header[13:11] == TARGET_TOP
                             && (header[10:0] == ADDRESS_LINK_STATUS
                                 || header[10:0] == ADDRESS_REJECTS
                                 || header[10:0] == ADDRESS_LINK_LAST);

  always_ff @(posedge clk_link or negedge rst_n) begin
    if (!rst_n) begin
      link_status_clear <= 1'b0;
    end else begin
      link_status_clear <= packet_good && header[15:14] == OP_WRITE
                           && header[13:11] == TARGET_TOP
                           && header[10:0] == ADDRESS_LINK_STATUS
                           && data[0];
    end
  end

  // Reads of link registers take their value here, in packet order, and
  // carry it through the core in the data field.
  always_comb begin
    case (header[1:0])
      2'd0:    link_register_value = {31'b0, link_status};
      2'd1:    link_register_value = {16'b0, rejects};
      default: link_register_value = {link_last_valid, 19'b0, link_last_bin};
    endcase
  end

  // COMMAND FIFO
  // Link register writes stay here
  assign forward = !(header[15:14] == OP_WRITE && top_link_register);
  assign command_valid = packet_good && forward;
  assign command_data = {header,
                         header[15:14] == OP_WRITE ? data
                         : top_link_register ? link_register_value
                         : 32'b0};

  // The port closes while the command FIFO is full, and packets are at least
  // three words apart, so every good packet finds a free entry. The link
  // domain's reset comes through a synchronizer, so after power-up it is
  // unknown until the second clk_link edge.
  assert property (@(posedge clk_link) disable iff (rst_n !== 1'b1) !command_valid || command_ready);

endmodule
