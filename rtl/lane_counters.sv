// Counters of the lane's accepted, dropped and unarmed histogram updates.
module lane_counters (
  input  logic        clk_core,
  input  logic        rst_n,

  input  logic        offered,         // east output register upd_valid
  input  logic        granted,         // east edge register of upd_grant
  input  logic        unarmed,         // in-window sample while disarmed

  output logic [31:0] accepted_count,
  output logic [31:0] dropped_count,
  output logic [31:0] unarmed_count
);

  // The grant leaves the allocator one cycle after the offer and spends one
  // more in the edge register, so the offer is held two cycles to meet it.
  logic offered_1;
  logic offered_2;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      offered_1 <= 1'b0;
      offered_2 <= 1'b0;
    end else begin
      offered_1 <= offered;
      offered_2 <= offered_1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      accepted_count <= '0;
      dropped_count  <= '0;
      unarmed_count  <= '0;
    end else begin
      if (offered_2 && granted) begin
        accepted_count <= accepted_count + 32'd1;
      end
      if (offered_2 && !granted) begin
        dropped_count <= dropped_count + 32'd1;
      end
      if (unarmed) begin
        unarmed_count <= unarmed_count + 32'd1;
      end
    end
  end

endmodule
