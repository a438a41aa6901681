// Drain and clear engine: walks the bins and frames the drained values for the link.
module drain_engine (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         xfifo_rst_n,
  input  logic         test_enable,
  input  logic         drain_start,
  input  logic         clear_start,
  input  logic [8:0]   drain_first,
  output logic         drain_busy,
  output logic         clear_busy,
  output logic         drain_cut,
  output logic         last_valid,
  output logic [11:0]  last_bin,
  output logic         de_valid,
  output logic         de_kind,
  output logic [11:0]  de_bin,
  input  logic         de_ready,
  input  logic [7:0]   rd_valid,
  input  logic [255:0] rd_sum,
  input  logic [127:0] rd_count,
  output logic         fifo_valid,
  output logic [32:0]  fifo_data,
  input  logic         fifo_ready,
  input  logic         frame_taken
);

  localparam int BUFFERS = 2;
  localparam int FRAME_BINS = 8;
  localparam int FRAME_WORDS = 12;

  // LINK STATE

  // A link reset is seen here only through the crossing reset
  logic link_down;

  sync_2ff u_link_down (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (!xfifo_rst_n),
    .q     (link_down)
  );

  // The taken toggle restarts at 0 as soon as the link resets, while the
  // crossing reset here follows through a synchronizer. The edge is taken a
  // stage after the synchronizer, so that a restart reaches the acknowledge
  // only once that reset has cleared the detector.
  logic taken_synced;
  logic taken_previous;
  logic taken_older;
  logic taken_edge;

  sync_2ff u_frame_taken (
    .clk   (clk_core),
    .rst_n (xfifo_rst_n),
    .d     (frame_taken),
    .q     (taken_synced)
  );

  always_ff @(posedge clk_core or negedge xfifo_rst_n) begin
    if (!xfifo_rst_n) begin
      taken_previous <= 1'b0;
      taken_older <= 1'b0;
    end else begin
      taken_previous <= taken_synced;
      taken_older <= taken_previous;
    end
  end

  assign taken_edge = taken_previous != taken_older;

  // FRAME BUFFERS

  logic [1:0]  frames;                         // held from first drain to taken
  logic        oldest;
  logic [8:0]  frame_number [BUFFERS];
  logic [11:0] frame_sequence [BUFFERS];
  logic [3:0]  filled [BUFFERS];
  logic [31:0] bin_sum [BUFFERS][FRAME_BINS];
  logic [15:0] bin_count [BUFFERS][FRAME_BINS];
  logic [11:0] sequence_counter;
  logic        next_buffer;
  logic        allocated [BUFFERS];

  assign next_buffer = oldest ^ (frames == 2'd1);

  always_comb begin
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      allocated[buffer] = frames == 2'd2 || (frames == 2'd1 && oldest == 1'(buffer));
    end
  end

  // WALK

  logic        issuing;
  logic        stopping;
  logic [11:0] walk;
  logic        frame_start;
  logic        taken;
  logic        allocate;
  logic        walk_end;

  assign frame_start = walk[2:0] == 3'd0;
  assign walk_end = walk == 12'd4095;

  // A new frame needs a free buffer, and none starts after a link reset
  assign de_valid = clear_busy || (issuing && (!frame_start || (frames != 2'd2 && !stopping)));
  assign de_kind = clear_busy;
  assign de_bin = walk;
  assign taken = de_valid && de_ready;
  assign allocate = taken && !clear_busy && frame_start;

  // SEND

  logic [1:0] copied;                          // frames from the oldest fully in the FIFO
  logic [3:0] word;
  logic       send_buffer;
  logic       frame_sent;
  logic       acknowledge;
  logic [31:0] payload;

  assign send_buffer = oldest ^ copied[0];
  assign fifo_valid = copied < frames && filled[send_buffer][3];
  assign frame_sent = fifo_valid && fifo_ready && word == 4'(FRAME_WORDS);
  assign acknowledge = taken_edge && copied != 2'd0;

  // Payload order: sum(2i), sum(2i+1), {count(2i+1), count(2i)}
  always_comb begin
    payload = '0;
    for (int pair = 0; pair < FRAME_BINS / 2; pair++) begin
      if (word == 4'(3 * pair + 1)) begin
        payload = bin_sum[send_buffer][2 * pair];
      end
      if (word == 4'(3 * pair + 2)) begin
        payload = bin_sum[send_buffer][2 * pair + 1];
      end
      if (word == 4'(3 * pair + 3)) begin
        payload = {bin_count[send_buffer][2 * pair + 1], bin_count[send_buffer][2 * pair]};
      end
    end
  end

  assign fifo_data = word == 4'd0 ? {1'b1, 8'd0, frame_sequence[send_buffer], frame_number[send_buffer], 3'd0} : {1'b0, payload};

  // After a link reset the copy starts again from the oldest held frame
  always_ff @(posedge clk_core or negedge xfifo_rst_n) begin
    if (!xfifo_rst_n) begin
      copied <= '0;
      word <= '0;
    end else begin
      copied <= copied + {1'b0, frame_sent} - {1'b0, acknowledge};
      if (fifo_valid && fifo_ready) begin
        word <= frame_sent ? 4'd0 : word + 4'd1;
      end
    end
  end

  // WALK CONTROL

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      drain_busy <= 1'b0;
      clear_busy <= 1'b0;
      issuing <= 1'b0;
      stopping <= 1'b0;
      drain_cut <= 1'b0;
      walk <= '0;
    end else begin
      drain_cut <= 1'b0;
      if (drain_start) begin
        drain_busy <= 1'b1;
        issuing <= 1'b1;
        walk <= {drain_first, 3'd0};
      end else if (clear_start) begin
        clear_busy <= 1'b1;
        walk <= '0;
      end else begin
        if (taken) begin
          walk <= walk + 12'd1;
        end
        if (taken && walk_end) begin
          clear_busy <= 1'b0;
          issuing <= 1'b0;
        end
        if (issuing && stopping && frame_start) begin
          issuing <= 1'b0;
        end
        if (drain_busy && !issuing && frames == 2'd0) begin
          drain_busy <= 1'b0;
          stopping <= 1'b0;
          drain_cut <= stopping;
        end else if (drain_busy && link_down) begin
          stopping <= 1'b1;
        end
      end
    end
  end

  // BUFFER CONTROL

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      frames <= '0;
      oldest <= 1'b0;
      sequence_counter <= '0;
      last_valid <= 1'b0;
      last_bin <= '0;
      for (int buffer = 0; buffer < BUFFERS; buffer++) begin
        frame_number[buffer] <= '0;
        frame_sequence[buffer] <= '0;
      end
    end else begin
      frames <= frames + {1'b0, allocate} - {1'b0, acknowledge};
      if (allocate) begin
        sequence_counter <= sequence_counter + 12'd1;
        frame_number[next_buffer] <= walk[11:3];
        frame_sequence[next_buffer] <= sequence_counter;
      end
      if (acknowledge) begin
        oldest <= !oldest;
        last_valid <= 1'b1;
        last_bin <= {frame_number[oldest], 3'd7};
      end
    end
  end

  // FILL

  // Drained values return in issue order from the frame's own bank. The
  // two frames in flight always lie in different banks.
  logic        fill [BUFFERS];
  logic [31:0] fill_sum [BUFFERS];
  logic [15:0] fill_count [BUFFERS];

  always_comb begin
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      fill[buffer] = allocated[buffer] && !filled[buffer][3] && rd_valid[frame_number[buffer][2:0]];
      fill_sum[buffer] = rd_sum[32 * frame_number[buffer][2:0] +: 32];
      fill_count[buffer] = rd_count[16 * frame_number[buffer][2:0] +: 16];
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      for (int buffer = 0; buffer < BUFFERS; buffer++) begin
        filled[buffer] <= '0;
      end
    end else begin
      for (int buffer = 0; buffer < BUFFERS; buffer++) begin
        if (allocate && next_buffer == 1'(buffer)) begin
          filled[buffer] <= '0;
        end else if (fill[buffer]) begin
          filled[buffer] <= filled[buffer] + 4'd1;
        end
      end
    end
  end

  // Each bin of a frame buffer is a register behind its own clock gate,
  // opened by the fill of that bin: a held frame takes no clock edge. The
  // gate is also open in scan shift and while reset is asserted.
  for (genvar buffer = 0; buffer < BUFFERS; buffer++) begin : gen_buffer
    for (genvar slot = 0; slot < FRAME_BINS; slot++) begin : gen_slot
      gated_register #(.WIDTH(48), .RESET_VALUE(48'd0)) u_bin (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .write       (fill[buffer] && filled[buffer][2:0] == 3'(slot)),
        .test_enable (test_enable),
        .d           ({fill_sum[buffer], fill_count[buffer]}),
        .q           ({bin_sum[buffer][slot], bin_count[buffer][slot]})
      );
    end
  end

endmodule
