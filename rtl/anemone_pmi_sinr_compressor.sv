// ----------------------------------------------------------------------
// anemone_pmi_sinr_compressor.sv -- carry-save tree of 3:2 compressors
// ----------------------------------------------------------------------

module anemone_pmi_sinr_compressor #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Rows left after each level
  function automatic int rows_after(input int level);
    int count;
    count = ROWS;
    for (int n = 0; n < level; n++) begin
      if (count > 2) begin
        count = 2 * (count / 3) + count % 3;
      end
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // The sum is sum + carry modulo 2^WIDTH
  logic [WIDTH-1:0] row [LEVELS + 1][ROWS + 2];

  always_comb begin
    for (int level = 0; level <= LEVELS; level++) begin
      for (int r = 0; r < ROWS + 2; r++) begin
        row[level][r] = '0;
      end
    end
    for (int r = 0; r < ROWS; r++) begin
      row[0][r] = rows[r];
    end

    for (int level = 0; level < LEVELS; level++) begin
      for (int g = 0; g < (ROWS + 2) / 3; g++) begin
        if (g < rows_after(level) / 3) begin
          row[level + 1][2 * g]     = row[level][3 * g] ^ row[level][3 * g + 1] ^ row[level][3 * g + 2];
          row[level + 1][2 * g + 1] = ((row[level][3 * g] & row[level][3 * g + 1])
                                      | (row[level][3 * g] & row[level][3 * g + 2])
                                      | (row[level][3 * g + 1] & row[level][3 * g + 2])) << 1;
        end
      end
      for (int r = 0; r < ROWS; r++) begin
        if (r >= 3 * (rows_after(level) / 3) && r < rows_after(level)) begin
          row[level + 1][r - rows_after(level) / 3] = row[level][r];
        end
      end
    end

    sum   = row[LEVELS][0];
    carry = row[LEVELS][1];
  end

endmodule
