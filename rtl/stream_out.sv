// East output registers of the tagged charge stream.
module stream_out (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic [127:0] stream_word,
  input  logic [3:0]   stream_valid,
  output logic [31:0]  fb_word0,
  output logic [31:0]  fb_word1,
  output logic [31:0]  fb_word2,
  output logic [31:0]  fb_word3,
  output logic         fb_valid
);

  // The lanes leave reset together, so their valid bits agree
  logic valid;

  assign valid = &stream_valid;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      fb_valid <= 1'b0;
      fb_word0 <= '0;
      fb_word1 <= '0;
      fb_word2 <= '0;
      fb_word3 <= '0;
    end else begin
      fb_valid <= valid;
      fb_word0 <= valid ? stream_word[31:0] : '0;
      fb_word1 <= valid ? stream_word[63:32] : '0;
      fb_word2 <= valid ? stream_word[95:64] : '0;
      fb_word3 <= valid ? stream_word[127:96] : '0;
    end
  end

endmodule
