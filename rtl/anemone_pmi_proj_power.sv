// ----------------------------------------------------------------------
// anemone_pmi_proj_power.sv -- beam power sums and power word output
// ----------------------------------------------------------------------

module anemone_pmi_proj_power
  import anemone_pmi_pkg::*;
(
  input  logic                   clk,
  input  logic                   datapath_clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic [LANES-1:0][19:0] h0_re,
  input  logic [LANES-1:0][19:0] h0_im,
  input  logic [LANES-1:0][19:0] h1_re,
  input  logic [LANES-1:0][19:0] h1_im,
  input  logic                   next_valid,
  input  logic                   next_first,
  input  logic                   next_last,
  input  logic                   next_half,
  input  logic [7:0]             next_beam,
  output logic                   power_valid,
  output logic [7:0]             power_beam,
  output logic [42:0]            power_value
);

  localparam int POWER_BITS = 43;

  // ------------------------------------------------------------------
  // Beam values y = H0 + H1 of each lane
  // ------------------------------------------------------------------
  // The beam values are added here rather than with the half sums, so
  // that the half sums fill their stage alone.
  logic [LANES-1:0][20:0] s8_value_re;
  logic [LANES-1:0][20:0] s8_value_im;

  always_ff @(posedge datapath_clk) begin
    for (int k = 0; k < LANES; k++) begin
      s8_value_re[k] <= {h0_re[k][19], h0_re[k]} + {h1_re[k][19], h1_re[k]};
      s8_value_im[k] <= {h0_im[k][19], h0_im[k]} + {h1_im[k][19], h1_im[k]};
    end
  end

  // ------------------------------------------------------------------
  // Squares yr^2 + yi^2 of each lane in carry-save form
  // ------------------------------------------------------------------
  // With y = u - 2^20 s, u = y[19:0] and s = y[20], the square is
  // u^2 + 2^40 s - 2^21 s u. Column c of u^2 holds u[c / 2] for even c
  // and u[i] u[k] for i < k, i + k + 1 = c. The negative term is
  // written as ~(s & u[i]) in column 21 + i, which leaves 2^21 - 2^41
  // for each part. Sums are taken modulo 2^43, the width of the block
  // sums, so the constants of the two parts come to one bit in column 22
  // and one in column 42. No sign fans out to an inversion of the value
  // before the squares. The bits of each column are packed into the
  // lowest rows before the reduction, so that it adds no bits that are
  // known to be zero.
  typedef struct packed {
    logic       present;
    logic       imaginary;
    logic [2:0] kind;
    logic [4:0] first;
    logic [4:0] second;
  } source_t;

  localparam logic [2:0] DIAGONAL = 3'd0;
  localparam logic [2:0] PRODUCT  = 3'd1;
  localparam logic [2:0] SIGN     = 3'd2;
  localparam logic [2:0] NEGATED  = 3'd3;
  localparam logic [2:0] CONSTANT = 3'd4;

  // Bit 'index' of column c, over the real part and then the imaginary
  function automatic source_t column_bit(input int column, input int index);
    source_t source;
    int      found;
    source = '0;
    found  = 0;
    for (int part = 0; part < 2; part++) begin
      if (column % 2 == 0 && column / 2 < 20) begin
        if (found == index) begin
          source = '{1'b1, 1'(part), DIAGONAL, 5'(column / 2), 5'd0};
        end
        found++;
      end
      for (int i = 0; i < 20; i++) begin
        if (column - 1 - i > i && column - 1 - i < 20) begin
          if (found == index) begin
            source = '{1'b1, 1'(part), PRODUCT, 5'(i), 5'(column - 1 - i)};
          end
          found++;
        end
      end
      if (column == 40) begin
        if (found == index) begin
          source = '{1'b1, 1'(part), SIGN, 5'd0, 5'd0};
        end
        found++;
      end
      if (column >= 21 && column - 21 < 20) begin
        if (found == index) begin
          source = '{1'b1, 1'(part), NEGATED, 5'(column - 21), 5'd0};
        end
        found++;
      end
    end
    if (column == 22 || column == 42) begin
      if (found == index) begin
        source = '{1'b1, 1'b0, CONSTANT, 5'd0, 5'd0};
      end
      found++;
    end
    return source;
  endfunction

  // ------------------------------------------------------------------
  // Column reduction to two rows, Dadda schedule
  // ------------------------------------------------------------------
  // Each level brings every column down to the next height of the
  // series 2, 3, 4, 6, 9, 13, 19, 28 with as few full and half adders
  // as that needs. The tables below are fixed when the module is built.
  localparam int MAX_LEVELS = 8;
  localparam int MAX_HEIGHT = 28;

  typedef logic [MAX_LEVELS:0][POWER_BITS-1:0][5:0] level_table_t;

  function automatic int start_height(input int column);
    int height;
    height = 0;
    for (int index = 0; index < MAX_HEIGHT; index++) begin
      height += int'(column_bit(column, index).present);
    end
    return height;
  endfunction

  function automatic int target_height(input int level);
    int series [8];
    series = '{2, 3, 4, 6, 9, 13, 19, 28};
    return series[level];
  endfunction

  function automatic int initial_level();
    int tallest;
    int level;
    tallest = 0;
    for (int column = 0; column < POWER_BITS; column++) begin
      tallest = (start_height(column) > tallest) ? start_height(column) : tallest;
    end
    level = 0;
    while (target_height(level + 1) < tallest) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = initial_level() + 1;

  // Heights, full adders and half adders per level and column. Level l
  // reduces to target_height(LEVELS - 1 - l).
  function automatic level_table_t level_table(input int which);
    level_table_t heights;
    level_table_t fulls;
    level_table_t halves;
    int           target;
    int           incoming;
    int           excess;
    int           available;
    heights = '0;
    fulls   = '0;
    halves  = '0;
    for (int column = 0; column < POWER_BITS; column++) begin
      heights[0][column] = 6'(start_height(column));
    end
    for (int level = 0; level < LEVELS; level++) begin
      target = target_height(LEVELS - 1 - level);
      for (int column = 0; column < POWER_BITS; column++) begin
        incoming  = (column == 0) ? 0 : int'(fulls[level][column - 1]) + int'(halves[level][column - 1]);
        available = int'(heights[level][column]);
        excess    = available + incoming - target;
        for (int step = 0; step < MAX_HEIGHT; step++) begin
          if (excess >= 2 && available >= 3) begin
            fulls[level][column] = fulls[level][column] + 6'd1;
            available = available - 3;
            excess    = excess - 2;
          end else if (excess >= 1 && available >= 2) begin
            halves[level][column] = halves[level][column] + 6'd1;
            available = available - 2;
            excess    = excess - 1;
          end
        end
        heights[level + 1][column] = 6'(int'(heights[level][column]) - 2 * int'(fulls[level][column]) -
                                        int'(halves[level][column]) + incoming);
      end
    end
    case (which)
      0:       return heights;
      1:       return fulls;
      default: return halves;
    endcase
  endfunction

  localparam level_table_t HEIGHTS = level_table(0);
  localparam level_table_t FULLS   = level_table(1);
  localparam level_table_t HALVES  = level_table(2);

  logic [LANES-1:0][POWER_BITS-1:0] square_sum;
  logic [LANES-1:0][POWER_BITS-1:0] square_carry;

  for (genvar k = 0; k < LANES; k++) begin : g_square

    logic [19:0] u_re;
    logic [19:0] u_im;
    logic        sign_re;
    logic        sign_im;
    logic        products [POWER_BITS][MAX_HEIGHT];

    assign sign_re = s8_value_re[k][20];
    assign sign_im = s8_value_im[k][20];
    assign u_re    = s8_value_re[k][19:0];
    assign u_im    = s8_value_im[k][19:0];

    // Partial products, packed into the low bits of each column
    for (genvar column = 0; column < POWER_BITS; column++) begin : g_column
      for (genvar index = 0; index < HEIGHTS[0][column]; index++) begin : g_bit
        localparam source_t SOURCE = column_bit(column, index);

        logic [19:0] u;
        logic        sign;

        assign u    = SOURCE.imaginary ? u_im : u_re;
        assign sign = SOURCE.imaginary ? sign_im : sign_re;

        if (SOURCE.kind == DIAGONAL) begin : g_diagonal
          assign products[column][index] = u[SOURCE.first];
        end else if (SOURCE.kind == PRODUCT) begin : g_product
          assign products[column][index] = u[SOURCE.first] & u[SOURCE.second];
        end else if (SOURCE.kind == SIGN) begin : g_sign
          assign products[column][index] = sign;
        end else if (SOURCE.kind == NEGATED) begin : g_negated
          assign products[column][index] = ~(sign & u[SOURCE.first]);
        end else begin : g_constant
          assign products[column][index] = 1'b1;
        end
      end
    end

    // A column's next bits are its full-adder sums, half-adder sums,
    // untouched bits, then the carries from the column below. Every level
    // keeps its bits in its own generate block, because Verilator takes
    // one array over all levels for a combinational loop.
    for (genvar level = 0; level < LEVELS; level++) begin : g_level

      logic prior [POWER_BITS][MAX_HEIGHT];
      logic bits [POWER_BITS][MAX_HEIGHT];

      if (level == 0) begin : g_first
        assign prior = products;
      end else begin : g_later
        assign prior = g_level[level - 1].bits;
      end

      for (genvar column = 0; column < POWER_BITS; column++) begin : g_column
        localparam int HEIGHT = HEIGHTS[level][column];
        localparam int FULL   = FULLS[level][column];
        localparam int HALF   = HALVES[level][column];
        localparam int KEPT   = HEIGHT - 2 * FULL - HALF;

        for (genvar j = 0; j < FULL; j++) begin : g_full
          logic a;
          logic b;
          logic c;
          assign a = prior[column][3 * j];
          assign b = prior[column][3 * j + 1];
          assign c = prior[column][3 * j + 2];
          assign bits[column][j] = a ^ b ^ c;
          if (column + 1 < POWER_BITS) begin : g_carry
            assign bits[column + 1][HEIGHTS[level][column + 1] - 2 * FULLS[level][column + 1] -
                                    HALVES[level][column + 1] + j] = (a & b) | (a & c) | (b & c);
          end
        end

        for (genvar j = 0; j < HALF; j++) begin : g_half
          logic a;
          logic b;
          assign a = prior[column][3 * FULL + 2 * j];
          assign b = prior[column][3 * FULL + 2 * j + 1];
          assign bits[column][FULL + j] = a ^ b;
          if (column + 1 < POWER_BITS) begin : g_carry
            assign bits[column + 1][HEIGHTS[level][column + 1] - 2 * FULLS[level][column + 1] -
                                    HALVES[level][column + 1] + FULL + j] = a & b;
          end
        end

        for (genvar i = 3 * FULL + 2 * HALF; i < HEIGHT; i++) begin : g_keep
          assign bits[column][i - 2 * FULL - HALF] = prior[column][i];
        end
      end

    end

    for (genvar column = 0; column < POWER_BITS; column++) begin : g_result
      localparam int FINAL = HEIGHTS[LEVELS][column];
      if (FINAL > 0) begin : g_sum
        assign square_sum[k][column] = g_level[LEVELS - 1].bits[column][0];
      end else begin : g_no_sum
        assign square_sum[k][column] = 1'b0;
      end
      if (FINAL > 1) begin : g_carry
        assign square_carry[k][column] = g_level[LEVELS - 1].bits[column][1];
      end else begin : g_no_carry
        assign square_carry[k][column] = 1'b0;
      end
    end

  end

  logic [LANES-1:0][POWER_BITS-1:0] s9_sum;
  logic [LANES-1:0][POWER_BITS-1:0] s9_carry;

  always_ff @(posedge datapath_clk) begin
    s9_sum   <= square_sum;
    s9_carry <= square_carry;
  end

  // ------------------------------------------------------------------
  // Sums over the eight pairs of a block
  // ------------------------------------------------------------------
  // The pair's square in carry-save form and the running sum go through
  // one row of full adders and one add. The first pair of a block adds
  // to zero. At LANES = 4 the two halves of a block alternate, so each
  // lane keeps two sums, and the add takes the sum of the same half two
  // cycles earlier.
  logic [LANES-1:0][42:0] total;
  logic [LANES-1:0][42:0] sum_now;
  logic [LANES-1:0][42:0] sum_prior;
  logic [LANES-1:0][1:0]  keep_prior;
  logic [7:0]             block_beam;

  // The pair of this stage is decoded a cycle ahead, and every lane
  // takes its own copies of the first-pair flag, because one flag
  // ahead of 172 AND gates needs a buffer tree as deep as the adder.
  (* keep *) always_ff @(posedge clk) begin
    keep_prior <= {(2 * LANES){!next_first}};
    block_beam <= next_beam;
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      logic [42:0] prior;
      logic [42:0] row_sum;
      logic [42:0] row_carry;
      prior     = sum_prior[k] & {{22{keep_prior[k][1]}}, {21{keep_prior[k][0]}}};
      row_sum   = prior ^ s9_sum[k] ^ s9_carry[k];
      row_carry = (prior & s9_sum[k]) | (prior & s9_carry[k]) | (s9_sum[k] & s9_carry[k]);
      total[k]  = row_sum + {row_carry[41:0], 1'b0};
    end
  end

  always_ff @(posedge datapath_clk) begin
    sum_now <= total;
  end

  // The second sum is held inverted, so that it takes the first one's
  // inverted flip-flop output and gives its own value true.
  if (LANES == 4) begin : g_two_sums
    logic [LANES-1:0][42:0] sum_prior_inverted;

    always_ff @(posedge datapath_clk) begin
      sum_prior_inverted <= ~sum_now;
    end

    assign sum_prior = ~sum_prior_inverted;
  end else begin : g_one_sum
    assign sum_prior = sum_now;
  end

  // ------------------------------------------------------------------
  // Power words, one beam per cycle in beam order
  // ------------------------------------------------------------------
  // Entry 0 of the word buffer is the output word, and the block's eight
  // words leave in consecutive cycles. At LANES = 4 the half 0 sums load
  // entries 0 to 3 a cycle before the half 1 sums are done. The buffer
  // shifts in that cycle, so the half 1 sums load entries 3 to 6 and
  // seven entries suffice. Even entries are held inverted, so that each
  // shift takes the inverted flip-flop output of the entry above.
  localparam int ENTRIES = (LANES == 8) ? 8 : 7;

  logic [ENTRIES-1:0][42:0] buffer;
  logic [ENTRIES-1:0][42:0] stored;
  logic [2:0]               remaining;
  logic [ENTRIES:0]         load_first;
  logic [ENTRIES:0]         load_second;
  logic                     buffer_enable;
  logic                     buffer_clk;

  // One copy of each load for every entry and one for the control
  (* keep *) always_ff @(posedge clk) begin
    if (rst) begin
      load_first  <= '0;
      load_second <= '0;
    end else begin
      load_first  <= {(ENTRIES + 1){next_valid && next_last && !next_half}};
      load_second <= {(ENTRIES + 1){next_valid && next_last && next_half && (LANES == 4)}};
    end
  end

  assign buffer_enable = load_first[ENTRIES] || load_second[ENTRIES] || power_valid;

  anemone_pmi_clock_gate u_buffer_gate (
    .clk      (clk),
    .enable   (buffer_enable),
    .scan_en  (scan_en),
    .gated_clk(buffer_clk)
  );

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      buffer[k] = (k % 2 == 0) ? ~stored[k] : stored[k];
    end
  end

  if (LANES == 8) begin : g_eight_words

    always_ff @(posedge buffer_clk) begin
      for (int k = 0; k < 8; k++) begin
        logic [42:0] next;
        next      = load_first[k] ? total[k] : buffer[(k + 1) % 8];
        stored[k] <= (k % 2 == 0) ? ~next : next;
      end
    end

  end else begin : g_seven_words

    always_ff @(posedge buffer_clk) begin
      logic [6:0][42:0] next;
      for (int k = 0; k < 3; k++) begin
        next[k] = load_first[k] ? total[k] : buffer[k + 1];
      end
      if (load_first[3]) begin
        next[3] = total[3];
      end else if (load_second[3]) begin
        next[3] = total[0];
      end else begin
        next[3] = buffer[4];
      end
      for (int k = 4; k < 6; k++) begin
        next[k] = load_second[k] ? total[k - 3] : buffer[k + 1];
      end
      next[6] = total[3];
      for (int k = 0; k < 7; k++) begin
        stored[k] <= (k % 2 == 0) ? ~next[k] : next[k];
      end
    end

  end

  always_ff @(posedge clk) begin
    if (load_first[ENTRIES]) begin
      power_beam <= block_beam;
    end else if (power_valid) begin
      power_beam <= power_beam + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      power_valid <= 1'b0;
      remaining   <= '0;
    end else if (load_first[ENTRIES]) begin
      power_valid <= 1'b1;
      remaining   <= 3'd7;
    end else begin
      power_valid <= (remaining != 0);
      remaining   <= remaining - 3'(remaining != 0);
    end
  end

  assign power_value = buffer[0];

endmodule
