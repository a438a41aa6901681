// Dual-clock FIFO with Gray-coded pointers crossing through two-flop synchronizers.
module async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_storage_rst_n,
  input  logic             wr_test_enable,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_ready
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  // Full when the pointers differ in their two top Gray bits only
  localparam logic [DEPTH_LOG2:0] FULL_DIFFERENCE = (DEPTH_LOG2 + 1)'(3) << (DEPTH_LOG2 - 1);

  logic [WIDTH-1:0]    storage [DEPTH];
  logic [DEPTH_LOG2:0] write_binary;
  logic [DEPTH_LOG2:0] write_gray;
  logic [DEPTH_LOG2:0] write_binary_next;
  logic [DEPTH_LOG2:0] read_gray_synced;
  logic [DEPTH_LOG2:0] read_binary;
  logic [DEPTH_LOG2:0] read_gray;
  logic [DEPTH_LOG2:0] read_binary_next;
  logic [DEPTH_LOG2:0] write_gray_synced;
  logic                write_enable;
  logic                read_enable;

  // WRITE SIDE
  assign wr_ready = (write_gray ^ read_gray_synced) != FULL_DIFFERENCE;
  assign write_enable = wr_valid && wr_ready;
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Each word of the storage is a register behind its own clock gate,
  // opened by the write to that word: a held word takes no clock edge. The
  // gate is also open in scan shift and while the storage's reset is
  // asserted.
  for (genvar index = 0; index < DEPTH; index++) begin : gen_word
    gated_register #(.WIDTH(WIDTH), .RESET_VALUE('0)) u_word (
      .clk         (wr_clk),
      .rst_n       (wr_storage_rst_n),
      .write       (write_enable && write_binary[DEPTH_LOG2-1:0] == DEPTH_LOG2'(index)),
      .test_enable (wr_test_enable),
      .d           (wr_data),
      .q           (storage[index])
    );
  end

  sync_2ff #(.WIDTH(DEPTH_LOG2 + 1)) u_read_pointer_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  // READ SIDE
  assign rd_valid = read_gray != write_gray_synced;
  assign rd_data = storage[read_binary[DEPTH_LOG2-1:0]];
  assign read_enable = rd_valid && rd_ready;
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  sync_2ff #(.WIDTH(DEPTH_LOG2 + 1)) u_write_pointer_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

endmodule
