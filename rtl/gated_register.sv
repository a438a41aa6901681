// Register that loads only on the clock edges its own clock gate lets through.
module gated_register #(
  parameter int               WIDTH       = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             write,
  input  logic             test_enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= RESET_VALUE;
    end else begin
      q <= d;
    end
  end

endmodule
