// ----------------------------------------------------------------------
// anemone_pmi_sinr_multiplier.sv -- 16 x 16 unsigned product, carry-save
// ----------------------------------------------------------------------

module anemone_pmi_sinr_multiplier (
  input  logic [15:0] x,
  input  logic [15:0] y,
  output logic [31:0] sum,
  output logic [31:0] carry
);

  // The product is sum + carry modulo 2^32, and the final addition is left
  // to the next stage. Radix-4 Booth digits of y, zero-extended, give nine
  // rows of -2 x to 2 x.
  logic [18:0]      y_pad;
  logic [17:0]      x_one;
  logic [17:0]      x_two;
  logic [17:0]      multiple;
  logic [17:0]      term;
  logic [8:0]       one;
  logic [8:0]       two;
  logic [8:0]       negative;
  logic [9:0][31:0] rows;

  always_comb begin
    y_pad = {2'b00, y, 1'b0};
    for (int i = 0; i < 9; i++) begin
      one[i]      = y_pad[2 * i + 1] ^ y_pad[2 * i];
      two[i]      = (y_pad[2 * i + 2] & ~y_pad[2 * i + 1] & ~y_pad[2 * i])
                  | (~y_pad[2 * i + 2] & y_pad[2 * i + 1] & y_pad[2 * i]);
      negative[i] = y_pad[2 * i + 2];
    end

    // A negative row is ~m + 1, its + 1 in the last row. Each 18-bit row
    // keeps its sign bit inverted, and the last row takes the
    // - 2^17 4^i that this adds.
    x_one    = {2'b00, x};
    x_two    = {1'b0, x, 1'b0};
    multiple = '0;
    term     = '0;
    for (int i = 0; i < 9; i++) begin
      multiple = one[i] ? x_one : (two[i] ? x_two : 18'd0);
      term     = negative[i] ? ~multiple : multiple;
      rows[i]  = 32'({~term[17], term[16:0]}) << (2 * i);
    end
    rows[9] = 32'h5556_0000;
    for (int i = 0; i < 9; i++) begin
      rows[9][2 * i] = negative[i];
    end
  end

  anemone_pmi_sinr_compressor #(
    .ROWS (10),
    .WIDTH(32)
  ) u_tree (
    .rows (rows),
    .sum  (sum),
    .carry(carry)
  );

endmodule
