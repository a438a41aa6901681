// Crossbar and allocator: eight bank queues fed by four lanes and the drain engine.
module xbar_alloc (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [3:0]   upd_valid,
  input  logic [47:0]  upd_bin,
  input  logic [79:0]  upd_charge,
  output logic [3:0]   upd_grant,
  input  logic         de_valid,
  input  logic         de_kind,
  input  logic [11:0]  de_bin,
  output logic         de_ready,
  output logic [7:0]   op_valid,
  output logic [15:0]  op_kind,
  output logic [71:0]  op_addr,
  output logic [159:0] op_charge
);

  localparam int LANES = 4;
  localparam int BANKS = 8;
  localparam int DEPTH = 8;
  localparam int COLUMNS = 4;

  // ROTATING PRIORITY

  logic [1:0] first_lane;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      first_lane <= '0;
    end else begin
      first_lane <= first_lane + 2'd1;
    end
  end

  // LANE DECODE

  logic [2:0]  lane_bank [LANES];
  logic [8:0]  lane_address [LANES];
  logic [19:0] lane_charge [LANES];
  logic [1:0]  lane_position [LANES];
  logic [1:0]  lane_rank [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_bank[lane] = upd_bin[12 * lane + 3 +: 3];
      lane_address[lane] = {upd_bin[12 * lane + 6 +: 6], upd_bin[12 * lane +: 3]};
      lane_charge[lane] = upd_charge[20 * lane +: 20];
      lane_position[lane] = 2'(lane) - first_lane;
    end
  end

  // Updates to one bank ahead of this lane in this cycle's order
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rank[lane] = '0;
      for (int other = 0; other < LANES; other++) begin
        if (upd_valid[other] && lane_bank[other] == lane_bank[lane] && lane_position[other] < lane_position[lane]) begin
          lane_rank[lane] = lane_rank[lane] + 2'd1;
        end
      end
    end
  end

  // QUEUE STATE

  logic [3:0]  count [BANKS];
  logic [2:0]  write_pointer [BANKS];
  logic [2:0]  read_pointer [BANKS];
  logic [8:0]  entry_address [BANKS][DEPTH];
  logic [19:0] entry_charge [BANKS][DEPTH];

  // ALLOCATION

  // Capacity counts from the occupancy at the start of the cycle, so a slot
  // freed by this cycle's issue is offered only in the next cycle.
  logic [LANES-1:0] accept [BANKS];
  logic [2:0]       accepted [BANKS];
  logic [2:0]       target [BANKS][LANES];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      accepted[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        accept[bank][lane] = upd_valid[lane] && lane_bank[lane] == 3'(bank) && {1'b0, count[bank]} + {3'd0, lane_rank[lane]} < 5'(DEPTH);
        target[bank][lane] = write_pointer[bank] + {1'b0, lane_rank[lane]};
        accepted[bank] = accepted[bank] + {2'd0, accept[bank][lane]};
      end
    end
  end

  // Queue writes, at most one lane an entry. Each queue is four columns:
  // entry e belongs to column e mod 4. The lanes accepted into one bank in
  // one cycle have different ranks, so they write consecutive entries from
  // the write pointer on, and each column takes at most one of them: the
  // lane whose target entry lies in that column. One select a column serves
  // both of its entries.
  logic        entry_write [BANKS][DEPTH];
  logic [8:0]  column_address [BANKS][COLUMNS];
  logic [19:0] column_charge [BANKS][COLUMNS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        entry_write[bank][entry] = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (accept[bank][lane] && target[bank][lane] == 3'(entry)) begin
            entry_write[bank][entry] = 1'b1;
          end
        end
      end
      for (int column = 0; column < COLUMNS; column++) begin
        column_address[bank][column] = '0;
        column_charge[bank][column] = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (accept[bank][lane] && target[bank][lane][1:0] == 2'(column)) begin
            column_address[bank][column] = column_address[bank][column] | lane_address[lane];
            column_charge[bank][column] = column_charge[bank][column] | lane_charge[lane];
          end
        end
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      upd_grant <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        upd_grant[lane] <= accept[lane_bank[lane]][lane];
      end
    end
  end

  // WAITING SLOTS

  logic       slot_valid [BANKS];
  logic       slot_kind [BANKS];
  logic [8:0] slot_address [BANKS];
  logic [2:0] slot_waited [BANKS];
  logic [2:0] drain_bank;
  logic [8:0] drain_address;

  assign drain_bank = de_bin[5:3];
  assign drain_address = {de_bin[11:6], de_bin[2:0]};
  assign de_ready = !slot_valid[drain_bank];

  // ISSUE

  // A slot operation leaves when its queue is empty at the start of the
  // cycle or in its eighth cycle of waiting. One taken while the queue is
  // empty leaves at once and never occupies the slot.
  logic slot_issue [BANKS];
  logic take [BANKS];
  logic bypass [BANKS];
  logic queue_issue [BANKS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      slot_issue[bank] = slot_valid[bank] && (count[bank] == 4'd0 || slot_waited[bank] == 3'd7);
      take[bank] = de_valid && !slot_valid[bank] && drain_bank == 3'(bank);
      bypass[bank] = take[bank] && count[bank] == 4'd0;
      queue_issue[bank] = count[bank] != 4'd0 && !slot_issue[bank];
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= '0;
      op_kind <= '0;
      op_addr <= '0;
      op_charge <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        op_valid[bank] <= slot_issue[bank] || bypass[bank] || queue_issue[bank];
        if (slot_issue[bank]) begin
          op_kind[2 * bank +: 2] <= {slot_kind[bank], !slot_kind[bank]};
          op_addr[9 * bank +: 9] <= slot_address[bank];
        end else if (bypass[bank]) begin
          op_kind[2 * bank +: 2] <= {de_kind, !de_kind};
          op_addr[9 * bank +: 9] <= drain_address;
        end else begin
          op_kind[2 * bank +: 2] <= 2'd0;
          op_addr[9 * bank +: 9] <= entry_address[bank][read_pointer[bank]];
        end
        op_charge[20 * bank +: 20] <= queue_issue[bank] ? entry_charge[bank][read_pointer[bank]] : 20'd0;
      end
    end
  end

  // QUEUE AND SLOT UPDATE

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        count[bank] <= '0;
        write_pointer[bank] <= '0;
        read_pointer[bank] <= '0;
        slot_valid[bank] <= 1'b0;
        slot_kind[bank] <= 1'b0;
        slot_address[bank] <= '0;
        slot_waited[bank] <= '0;
      end
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        count[bank] <= count[bank] + {1'b0, accepted[bank]} - {3'd0, queue_issue[bank]};
        write_pointer[bank] <= write_pointer[bank] + accepted[bank];
        read_pointer[bank] <= read_pointer[bank] + {2'd0, queue_issue[bank]};
        if (take[bank] && !bypass[bank]) begin
          slot_valid[bank] <= 1'b1;
          slot_kind[bank] <= de_kind;
          slot_address[bank] <= drain_address;
          slot_waited[bank] <= '0;
        end else if (slot_issue[bank]) begin
          slot_valid[bank] <= 1'b0;
        end else if (slot_valid[bank]) begin
          slot_waited[bank] <= slot_waited[bank] + 3'd1;
        end
      end
    end
  end

  // QUEUE ENTRIES

  // Each entry is a register behind its own clock gate, opened by the
  // entry's write: an entry that holds its value takes no clock edge. The
  // gate is also open in scan shift and while reset is asserted, as every
  // gated register of the block is.
  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
      gated_register #(.WIDTH(29), .RESET_VALUE(29'd0)) u_entry (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .write       (entry_write[bank][entry]),
        .test_enable (test_enable),
        .d           ({column_address[bank][entry % COLUMNS], column_charge[bank][entry % COLUMNS]}),
        .q           ({entry_address[bank][entry], entry_charge[bank][entry]})
      );
    end
  end

endmodule
