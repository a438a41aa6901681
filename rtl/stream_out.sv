// East output registers of the tagged charge stream.
module stream_out (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic [127:0] stream_word,
  input  logic [3:0]   stream_valid,
  input  logic [3:0]   lane_mask,        // LANE_MASK in force, from core_regs
  output logic [31:0]  fb_word0,
  output logic [31:0]  fb_word1,
  output logic [31:0]  fb_word2,
  output logic [31:0]  fb_word3,
  output logic         fb_valid
);

  // The lanes leave reset together, so their valid bits agree
  logic valid;

  assign valid = &stream_valid;

  // From release 2.1 bit 31 of a masked lane's word is 1, so that the
  // feedback does not use it. The mask is combinational from the register
  // beside hist_armed, and the mark shares the word's valid term, so every
  // output stays 0 while fb_valid is low.
  logic [127:0] marked_word;

  always_comb begin
    marked_word = stream_word;
    for (int lane = 0; lane < 4; lane++) begin
      marked_word[32*lane+31] = stream_word[32*lane+31] | lane_mask[lane];
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      fb_valid <= 1'b0;
      fb_word0 <= '0;
      fb_word1 <= '0;
      fb_word2 <= '0;
      fb_word3 <= '0;
    end else begin
      fb_valid <= valid;
      fb_word0 <= valid ? marked_word[31:0] : '0;
      fb_word1 <= valid ? marked_word[63:32] : '0;
      fb_word2 <= valid ? marked_word[95:64] : '0;
      fb_word3 <= valid ? marked_word[127:96] : '0;
    end
  end

endmodule
