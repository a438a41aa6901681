// One word of a CRC, bytes most significant first, as parallel XOR logic.
module crc #(
  parameter int                WIDTH = 16,
  parameter logic [WIDTH-1:0]  POLYNOMIAL = 16'h1021,
  parameter bit                REFLECTED = 1'b0,
  parameter int                DATA_WIDTH = 16
) (
  input  logic [WIDTH-1:0]      crc_in,
  input  logic [DATA_WIDTH-1:0] data,
  output logic [WIDTH-1:0]      crc_out
);

  // A reflected CRC takes each byte least significant bit first and holds
  // the polynomial reversed, as zlib does.
  always_comb begin
    logic [WIDTH-1:0] state;
    logic             feedback;

    state = crc_in;
    for (int byte_index = DATA_WIDTH / 8 - 1; byte_index >= 0; byte_index--) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if (REFLECTED) begin
          feedback = state[0] ^ data[8 * byte_index + bit_index];
          state = state >> 1;
        end else begin
          feedback = state[WIDTH-1] ^ data[8 * byte_index + 7 - bit_index];
          state = state << 1;
        end
        if (feedback) begin
          state = state ^ POLYNOMIAL;
        end
      end
    end
    crc_out = state;
  end

endmodule
