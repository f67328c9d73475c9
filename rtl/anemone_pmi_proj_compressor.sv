// ----------------------------------------------------------------------
// anemone_pmi_proj_compressor.sv -- carry-save reduction of unsigned rows
// ----------------------------------------------------------------------

module anemone_pmi_proj_compressor #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 32
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Rows left after a number of full-adder levels, three becoming two
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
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

  // Every level keeps its rows in its own generate block. Verilator
  // takes one array over all levels for a combinational loop and then
  // settles it again on every assignment.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level

    localparam int COUNT = rows_after(level);

    logic [WIDTH-1:0] level_rows [COUNT];

    if (level == 0) begin : g_input
      for (genvar r = 0; r < ROWS; r++) begin : g_row
        assign level_rows[r] = rows[r];
      end
    end else begin : g_reduce
      localparam int PRIOR  = rows_after(level - 1);
      localparam int GROUPS = PRIOR / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-1:0] majority;

        assign a        = g_level[level - 1].level_rows[3 * g];
        assign b        = g_level[level - 1].level_rows[3 * g + 1];
        assign c        = g_level[level - 1].level_rows[3 * g + 2];
        assign majority = (a & b) | (a & c) | (b & c);

        assign level_rows[2 * g]     = a ^ b ^ c;
        assign level_rows[2 * g + 1] = {majority[WIDTH-2:0], 1'b0};
      end

      for (genvar r = 3 * GROUPS; r < PRIOR; r++) begin : g_pass
        assign level_rows[r - GROUPS] = g_level[level - 1].level_rows[r];
      end
    end

  end

  assign sum = g_level[LEVELS].level_rows[0];

  if (rows_after(LEVELS) > 1) begin : g_two
    assign carry = g_level[LEVELS].level_rows[1];
  end else begin : g_one
    assign carry = '0;
  end

endmodule
