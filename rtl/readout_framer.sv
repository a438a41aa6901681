// Readout framer for drain and read response frames, with their header check and CRC.
module readout_framer (
  input  logic        clk_link,
  input  logic        rst_n,
  input  logic        port_open,
  input  logic        drain_valid,
  input  logic [32:0] drain_data,
  output logic        drain_ready,
  input  logic        response_valid,
  input  logic [47:0] response_data,     // {header, value}
  output logic        response_ready,
  output logic [31:0] link_ro_data,
  output logic        link_ro_valid,
  input  logic        link_ro_ready,
  input  logic        link_status_clear,
  output logic        link_status,
  output logic        link_last_valid,
  output logic [11:0] link_last_bin,
  output logic        frame_taken        // toggles when a drain frame's CRC word is taken
);

  localparam logic [15:0] SYNC = 16'hA5C3;
  localparam logic [3:0]  TYPE_DRAIN = 4'd1;
  localparam logic [3:0]  TYPE_RESPONSE = 4'd2;
  localparam logic [7:0]  DRAIN_LENGTH = 8'd12;
  localparam logic [7:0]  RESPONSE_LENGTH = 8'd1;
  localparam logic [3:0]  DRAIN_CRC_POSITION = 4'd14;
  localparam logic [3:0]  RESPONSE_CRC_POSITION = 4'd3;

  logic        output_valid;
  logic [31:0] output_word;
  logic        output_drain;         // the output holds a word of a drain frame
  logic [3:0]  position;             // next word of the frame to load
  logic        frame_drain;
  logic [31:0] header_second;
  logic [31:0] response_value;
  logic [11:0] response_sequence;
  logic [31:0] crc_state;            // CRC of the frame's words before the output word
  logic [31:0] crc_next;
  logic        crc_word_waiting;     // the output holds a CRC word
  logic [8:0]  crc_word_frame;
  logic        drain_on_link;        // a drain frame has words taken but not its CRC word
  logic        drain_crc_taken;
  logic        taken;
  logic        load_slot;
  logic        load;
  logic        load_crc;
  logic        word_available;
  logic        payload_drain;
  logic        start_response;
  logic        start_drain;
  logic        discard_drain;
  logic [31:0] next_word;
  logic [7:0]  header_check;
  logic [3:0]  start_type;
  logic [11:0] start_sequence;
  logic [15:0] start_first;
  logic [7:0]  start_length;

  // OUTPUT
  assign link_ro_valid = output_valid && port_open;
  assign link_ro_data = output_word;
  assign taken = link_ro_valid && link_ro_ready;
  assign load_slot = port_open && (!output_valid || link_ro_ready);

  // FRAME START
  // Responses go first at a frame boundary, so a drain cannot hold them back
  // for its whole length.
  assign start_response = load_slot && position == 4'd0 && response_valid;
  assign start_drain = load_slot && position == 4'd0 && !response_valid
                       && drain_valid && drain_data[32];
  assign discard_drain = port_open && position == 4'd0 && !response_valid
                         && drain_valid && !drain_data[32];

  assign start_type = response_valid ? TYPE_RESPONSE : TYPE_DRAIN;
  assign start_sequence = response_valid ? response_sequence : drain_data[23:12];
  assign start_first = response_valid ? response_data[47:32] : {4'b0, drain_data[11:0]};
  assign start_length = response_valid ? RESPONSE_LENGTH : DRAIN_LENGTH;

  crc #(
    .WIDTH      (8),
    .POLYNOMIAL (8'h07),
    .REFLECTED  (1'b0),
    .DATA_WIDTH (56)
  ) u_header_check (
    .crc_in  (8'h00),
    .data    ({SYNC, start_type, start_sequence, start_first, start_length}),
    .crc_out (header_check)
  );

  // FRAME CRC
  // The CRC takes each word from the output register as the next one
  // replaces it, so no FIFO word feeds the CRC logic directly.
  crc #(
    .WIDTH      (32),
    .POLYNOMIAL (32'hEDB88320),
    .REFLECTED  (1'b1),
    .DATA_WIDTH (32)
  ) u_frame_crc (
    .crc_in  (position == 4'd1 ? 32'hFFFFFFFF : crc_state),
    .data    (output_word),
    .crc_out (crc_next)
  );

  // WORD SELECT
  assign load_crc = position == (frame_drain ? DRAIN_CRC_POSITION : RESPONSE_CRC_POSITION);

  always_comb begin
    if (position == 4'd0) begin
      next_word = {SYNC, start_type, start_sequence};
      word_available = response_valid || (drain_valid && drain_data[32]);
    end else if (position == 4'd1) begin
      next_word = header_second;
      word_available = 1'b1;
    end else if (load_crc) begin
      next_word = ~crc_next;
      word_available = 1'b1;
    end else if (frame_drain) begin
      next_word = drain_data[31:0];
      word_available = drain_valid;
    end else begin
      next_word = response_value;
      word_available = 1'b1;
    end
  end

  assign load = load_slot && word_available;
  assign payload_drain = position != 4'd0 && position != 4'd1 && !load_crc && frame_drain;
  assign drain_ready = start_drain || discard_drain || (load && payload_drain);
  assign response_ready = start_response;

  // FRAME STATE
  // The frame's header and response value follow the FIFO heads until the
  // first word loads, and then hold.
  always_ff @(posedge clk_link or negedge rst_n) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      output_word <= '0;
      output_drain <= 1'b0;
      position <= '0;
      frame_drain <= 1'b0;
      header_second <= '0;
      response_value <= '0;
      response_sequence <= '0;
      crc_state <= '0;
      crc_word_waiting <= 1'b0;
      crc_word_frame <= '0;
      drain_on_link <= 1'b0;
    end else if (!port_open) begin
      output_valid <= 1'b0;
      position <= '0;
      response_sequence <= '0;
      crc_word_waiting <= 1'b0;
      drain_on_link <= 1'b0;
    end else begin
      if (load_slot) begin
        output_valid <= load;
      end
      if (load) begin
        output_word <= next_word;
        output_drain <= position == 4'd0 ? start_drain : frame_drain;
        position <= load_crc ? 4'd0 : position + 1'b1;
        crc_word_waiting <= load_crc;
      end else if (taken) begin
        crc_word_waiting <= 1'b0;
      end
      if (load && position != 4'd0) begin
        crc_state <= crc_next;
      end
      if (position == 4'd0) begin
        frame_drain <= !response_valid;
        header_second <= {start_first, start_length, header_check};
        response_value <= response_data[31:0];
      end else begin
        crc_word_frame <= header_second[27:19];
      end
      if (start_response) begin
        response_sequence <= response_sequence + 1'b1;
      end
      if (taken) begin
        drain_on_link <= output_drain && !crc_word_waiting;
      end
    end
  end

  // LINK REGISTERS
  // A core reset cuts a drain frame when the port closes after some of its
  // words were taken.
  assign drain_crc_taken = taken && crc_word_waiting && output_drain;

  always_ff @(posedge clk_link or negedge rst_n) begin
    if (!rst_n) begin
      link_status <= 1'b0;
      link_last_valid <= 1'b0;
      link_last_bin <= '0;
      frame_taken <= 1'b0;
    end else begin
      if (!port_open && drain_on_link) begin
        link_status <= 1'b1;
      end else if (link_status_clear) begin
        link_status <= 1'b0;
      end
      if (drain_crc_taken) begin
        link_last_valid <= 1'b1;
        link_last_bin <= {crc_word_frame, 3'b111};
      end
      if (!port_open) begin
        frame_taken <= 1'b0;
      end else if (drain_crc_taken) begin
        frame_taken <= !frame_taken;
      end
    end
  end

endmodule
