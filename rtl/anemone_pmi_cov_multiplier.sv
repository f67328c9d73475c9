// ----------------------------------------------------------------------
// anemone_pmi_cov_multiplier.sv -- 16 x 16 product in carry-save form
// ----------------------------------------------------------------------

module anemone_pmi_cov_multiplier (
  input  logic signed [15:0] x,
  input  logic signed [15:0] y,
  output logic        [33:0] sum,
  output logic        [33:0] carry
);

  // The product is sum + carry modulo 2^34. The final addition is left to
  // the next stage, because a whole 16 x 16 multiplier with its carry
  // chain takes about 1.3 ns at SS.
  localparam int WIDTH  = 34;
  localparam int ROWS   = 9;
  localparam int LEVELS = 4;

  // Rows left after each level of 3:2 compressors: 9, 6, 4, 3, 2
  function automatic int rows_after(input int level);
    int count;
    count = ROWS;
    for (int n = 0; n < level; n++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  logic [16:0]      y_pad;
  logic [16:0]      x_one;
  logic [16:0]      x_two;
  logic [16:0]      multiple;
  logic [16:0]      term;
  logic [7:0]       one;
  logic [7:0]       two;
  logic [7:0]       negative;
  logic [WIDTH-1:0] row [LEVELS + 1][ROWS];
  logic [WIDTH-1:0] a;
  logic [WIDTH-1:0] b;
  logic [WIDTH-1:0] c;
  int               groups;

  always_comb begin
    for (int level = 0; level <= LEVELS; level++) begin
      for (int r = 0; r < ROWS; r++) begin
        row[level][r] = '0;
      end
    end

    // Radix-4 Booth digits of y
    y_pad = {y, 1'b0};
    for (int i = 0; i < 8; i++) begin
      one[i]      = y_pad[2 * i + 1] ^ y_pad[2 * i];
      two[i]      = (y_pad[2 * i + 2] & ~y_pad[2 * i + 1] & ~y_pad[2 * i])
                  | (~y_pad[2 * i + 2] & y_pad[2 * i + 1] & y_pad[2 * i]);
      negative[i] = y_pad[2 * i + 2];
    end

    // Partial products d x 4^i. A negative one is ~m + 1, its + 1 in the
    // last row. Each 17-bit row keeps its sign bit inverted, and the last
    // row takes the - 2^16 4^i that this adds (0x3aaab0000 in all).
    x_one    = {x[15], x};
    x_two    = {x, 1'b0};
    multiple = '0;
    term     = '0;
    for (int i = 0; i < 8; i++) begin
      multiple  = one[i] ? x_one : (two[i] ? x_two : 17'd0);
      term      = negative[i] ? ~multiple : multiple;
      row[0][i] = WIDTH'({~term[16], term[15:0]}) << (2 * i);
    end
    row[0][8] = 34'h3_aaab_0000;
    for (int i = 0; i < 8; i++) begin
      row[0][8][2 * i] = negative[i];
    end

    // Compressor levels
    a      = '0;
    b      = '0;
    c      = '0;
    groups = 0;
    for (int level = 0; level < LEVELS; level++) begin
      groups = rows_after(level) / 3;
      for (int g = 0; g < ROWS / 3; g++) begin
        if (g < groups) begin
          a = row[level][3 * g];
          b = row[level][3 * g + 1];
          c = row[level][3 * g + 2];
          row[level + 1][2 * g]     = a ^ b ^ c;
          row[level + 1][2 * g + 1] = ((a & b) | (a & c) | (b & c)) << 1;
        end
      end
      for (int r = 0; r < ROWS; r++) begin
        if (r >= 3 * groups && r < rows_after(level)) begin
          row[level + 1][r - groups] = row[level][r];
        end
      end
    end

    sum   = row[LEVELS][0];
    carry = row[LEVELS][1];
  end

endmodule
