// Histogram bank: saturating read-modify-write of 512 sums and counts.
module hist_bank (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        op_valid,
  input  logic [1:0]  op_kind,
  input  logic [8:0]  op_addr,
  input  logic [19:0] op_charge,
  output logic        rd_valid,
  output logic [31:0] rd_sum,
  output logic [15:0] rd_count,
  output logic        clear_done
);

  localparam logic [1:0] KIND_UPDATE = 2'd0;
  localparam logic [1:0] KIND_DRAIN  = 2'd1;
  localparam logic [1:0] KIND_CLEAR  = 2'd2;

  // CLEAR AFTER RESET

  logic [8:0] clear_address;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      clear_address <= '0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
      clear_address <= clear_address + 9'd1;
      if (clear_address == 9'd511) begin
        clear_done <= 1'b1;
      end
    end
  end

  // B1: OPERATION REGISTER

  // Operations offered before clear_done are dropped. The reset clear owns
  // the pipeline until then.
  logic        valid_1;
  logic [1:0]  kind_1;
  logic [8:0]  address_1;
  logic [19:0] charge_1;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      kind_1 <= KIND_UPDATE;
      address_1 <= '0;
      charge_1 <= '0;
    end else begin
      charge_1 <= op_charge;
      if (clear_done) begin
        valid_1 <= op_valid;
        kind_1 <= op_kind;
        address_1 <= op_addr;
      end else begin
        valid_1 <= 1'b1;
        kind_1 <= KIND_CLEAR;
        address_1 <= clear_address;
      end
    end
  end

  // Every valid operation writes its word, so a match needs only the
  // address and the valid bit of the operation ahead.
  logic       valid_2;
  logic       valid_3;
  logic       valid_4;
  logic [8:0] address_2;
  logic [8:0] address_3;
  logic [8:0] address_4;
  logic [3:1] match_1;

  assign match_1[1] = valid_2 && address_2 == address_1;
  assign match_1[2] = valid_3 && address_3 == address_1;
  assign match_1[3] = valid_4 && address_4 == address_1;

  // B2: READ

  logic [1:0]  kind_2;
  logic [19:0] charge_2;
  logic [3:1]  match_2;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      kind_2 <= KIND_UPDATE;
      address_2 <= '0;
      charge_2 <= '0;
      match_2 <= '0;
    end else begin
      valid_2 <= valid_1;
      kind_2 <= kind_1;
      address_2 <= address_1;
      charge_2 <= charge_1;
      match_2 <= match_1;
    end
  end

  // Clears need no old value, and a forwarded word is not read. This also
  // keeps port A off the word that port B writes in the same cycle.
  logic read_2;

  assign read_2 = valid_2 && !kind_2[1] && match_2 == 3'd0;

  // B3: READ DATA AT THE PIN

  logic [1:0]  kind_3;
  logic [19:0] charge_3;
  logic [3:1]  match_3;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
      kind_3 <= KIND_UPDATE;
      address_3 <= '0;
      charge_3 <= '0;
      match_3 <= '0;
    end else begin
      valid_3 <= valid_2;
      kind_3 <= kind_2;
      address_3 <= address_2;
      charge_3 <= charge_2;
      match_3 <= match_2;
    end
  end

  logic [31:0] sram_sum;
  logic [15:0] sram_count;
  logic [31:0] read_sum;
  logic [15:0] read_count;

  // DOUT settles late in the cycle, so it goes into these flops directly.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      read_sum <= '0;
      read_count <= '0;
    end else begin
      read_sum <= sram_sum;
      read_count <= sram_count;
    end
  end

  // Results of the second and third operations ahead are chosen here, a
  // cycle early, so the accumulate loop sees a single select.
  logic [31:0] result_sum;
  logic [15:0] result_count;
  logic [31:0] previous_sum;
  logic [15:0] previous_count;
  logic [31:0] forward_sum;
  logic [15:0] forward_count;
  logic        forward_hit;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      forward_sum <= '0;
      forward_count <= '0;
      forward_hit <= 1'b0;
    end else begin
      forward_hit <= match_3[2] || match_3[3];
      if (match_3[2]) begin
        forward_sum <= result_sum;
        forward_count <= result_count;
      end else begin
        forward_sum <= previous_sum;
        forward_count <= previous_count;
      end
    end
  end

  // B4: SELECT AND ACCUMULATE

  logic [1:0]  kind_4;
  logic [19:0] charge_4;
  logic        match_4;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
      kind_4 <= KIND_UPDATE;
      address_4 <= '0;
      charge_4 <= '0;
      match_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
      kind_4 <= kind_3;
      address_4 <= address_3;
      charge_4 <= charge_3;
      match_4 <= match_3[1];
    end
  end

  logic [31:0] old_sum;
  logic [15:0] old_count;

  always_comb begin
    if (match_4) begin
      old_sum = result_sum;
      old_count = result_count;
    end else if (forward_hit) begin
      old_sum = forward_sum;
      old_count = forward_count;
    end else begin
      old_sum = read_sum;
      old_count = read_count;
    end
  end

  logic        update_4;
  logic        drain_4;
  logic [32:0] sum_total;
  logic [16:0] count_total;
  logic [31:0] new_sum;
  logic [15:0] new_count;

  assign update_4 = valid_4 && kind_4 == KIND_UPDATE;
  assign drain_4 = valid_4 && kind_4 == KIND_DRAIN;

  // Saturating adds
  assign sum_total = {1'b0, old_sum} + {13'd0, charge_4};
  assign count_total = {1'b0, old_count} + 17'd1;
  assign new_sum = sum_total[32] ? '1 : sum_total[31:0];
  assign new_count = count_total[16] ? '1 : count_total[15:0];

  // B5: WRITE AND RETURN

  logic       write_5;
  logic [8:0] address_5;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      write_5 <= 1'b0;
      address_5 <= '0;
      result_sum <= '0;
      result_count <= '0;
      previous_sum <= '0;
      previous_count <= '0;
      rd_valid <= 1'b0;
      rd_sum <= '0;
      rd_count <= '0;
    end else begin
      write_5 <= valid_4;
      address_5 <= address_4;
      result_sum <= update_4 ? new_sum : '0;
      result_count <= update_4 ? new_count : '0;
      previous_sum <= result_sum;
      previous_count <= result_count;
      rd_valid <= drain_4;
      rd_sum <= drain_4 ? old_sum : '0;
      rd_count <= drain_4 ? old_count : '0;
    end
  end

  // MEMORIES

  sram_512x32 u_sums (
    .clk           (clk_core),
    .read_enable   (read_2),
    .read_address  (address_2),
    .read_data     (sram_sum),
    .write_enable  (write_5),
    .write_address (address_5),
    .write_data    (result_sum)
  );

  sram_512x16 u_counts (
    .clk           (clk_core),
    .read_enable   (read_2),
    .read_address  (address_2),
    .read_data     (sram_count),
    .write_enable  (write_5),
    .write_address (address_5),
    .write_data    (result_count)
  );

endmodule
