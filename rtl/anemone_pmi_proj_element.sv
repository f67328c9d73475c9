// ----------------------------------------------------------------------
// anemone_pmi_proj_element.sv -- column combine and twiddles of one or two n1
// ----------------------------------------------------------------------

module anemone_pmi_proj_element #(
  parameter int N1     = 0,
  parameter int SHARED = 0,
  parameter int WORDS  = 8 * (SHARED + 1)
) (
  input  logic                   clk,
  input  logic [WORDS-1:0][63:0] words,
  input  logic [2:0]             pair_next,
  input  logic                   half_next,
  input  logic [2:0]             m_next,
  input  logic                   odd_m,
  input  logic [1:0]             block_t,
  input  logic                   block_half,
  input  logic                   rotate_half,
  output logic signed [17:0]     z_re,
  output logic signed [17:0]     z_im,
  output logic signed [17:0]     odd_re,
  output logic signed [17:0]     odd_im
);

  localparam int R45       = 11585;
  localparam int UNIT      = 16384;
  localparam int SUM_BITS  = 32;
  localparam int DIGITS    = 8;

  // Twiddle table from its entries k = 0 to 8, by symmetry
  function automatic int cosine(input int k);
    int quarter;
    int octant;
    int table_cos [0:8];
    table_cos = '{16384, 16069, 15137, 13623, 11585, 9102, 6270, 3196, 0};
    quarter = (k % 32) / 8;
    octant  = (k % 32) % 8;
    case (quarter)
      0:       return table_cos[octant];
      1:       return -table_cos[8 - octant];
      2:       return -table_cos[octant];
      default: return table_cos[8 - octant];
    endcase
  endfunction

  function automatic int sine(input int k);
    return cosine(k + 24);
  endfunction

  // ------------------------------------------------------------------
  // Constant products as rows of canonical signed digits
  // ------------------------------------------------------------------
  // A product sum v0 K0 + v1 K1 with constant K is the sum of one row
  // per nonzero digit of K. A row holds +-v shifted to its digit, with
  // the sign bit flipped so that it is unsigned, and the constants that
  // this leaves are gathered into one correction row.
  typedef struct packed {
    logic       present;
    logic       negative;
    logic [4:0] position;
  } digit_t;

  function automatic digit_t csd_digit(input int value, input int index);
    int     rest;
    int     found;
    int     step;
    digit_t digit;
    digit = '0;
    rest  = (value < 0) ? -value : value;
    found = 0;
    for (int position = 0; position < 17; position++) begin
      if (rest % 2 != 0) begin
        step = 2 - (rest % 4);
        if (found == index) begin
          digit.present  = 1'b1;
          digit.negative = (step < 0) != (value < 0);
          digit.position = 5'(position);
        end
        found++;
        rest = rest - step;
      end
      rest = rest / 2;
    end
    return digit;
  endfunction

  function automatic int csd_count(input int value);
    int count;
    count = 0;
    for (int index = 0; index < DIGITS; index++) begin
      count += int'(csd_digit(value, index).present);
    end
    return count;
  endfunction

  // Row of +-v 2^position for a signed source of 'bits' bits. It is
  // written on whole words because Verilator runs a bit loop at every
  // evaluation.
  function automatic logic [SUM_BITS-1:0] digit_row(input logic [18:0] v, input int bits, input digit_t digit);
    logic [18:0] low;
    logic [18:0] flipped;
    low     = 19'((20'(1) << bits) - 20'(1));
    flipped = (v ^ {19{digit.negative}} ^ (19'(1) << (bits - 1))) & low;
    return digit.present ? (SUM_BITS'(flipped) << digit.position) : '0;
  endfunction

  // Constant left by that row
  function automatic logic [SUM_BITS-1:0] digit_correction(input int bits, input digit_t digit);
    logic [SUM_BITS-1:0] correction;
    correction = '0;
    if (digit.present) begin
      correction = -(SUM_BITS'(1) << (bits - 1 + int'(digit.position)));
      if (digit.negative) begin
        correction = correction + (SUM_BITS'(1) << digit.position);
      end
    end
    return correction;
  endfunction

  // Digit 'index' of the pair (K0, K1): first the digits of K0, then K1
  function automatic digit_t pair_digit(input int k0, input int k1, input int index);
    int first;
    first = csd_count(k0);
    return (index < first) ? csd_digit(k0, index) : csd_digit(k1, index - first);
  endfunction

  // ------------------------------------------------------------------
  // Twiddle rows of the phases
  // ------------------------------------------------------------------
  // A phase is (half, t). A shared element takes n1 = N1 in half 0 and
  // n1 = N1 + 4 in half 1, so its phases need up to seven distinct
  // twiddles k = t n1 mod 32. Each distinct k is one row of digits.
  localparam int PHASES = 4 * (SHARED + 1);

  function automatic int phase_k(input int phase);
    return ((phase % 4) * (N1 + 4 * (phase / 4))) % 32;
  endfunction

  function automatic int row_count();
    int count;
    bit seen;
    count = 0;
    for (int phase = 0; phase < PHASES; phase++) begin
      seen = 1'b0;
      for (int prior = 0; prior < phase; prior++) begin
        seen = seen | (phase_k(prior) == phase_k(phase));
      end
      count += seen ? 0 : 1;
    end
    return count;
  endfunction

  localparam int ROWS = row_count();

  // Row of a phase, rows numbered in order of first use
  function automatic int phase_row(input int phase);
    int row;
    int first_phase [PHASES];
    row = 0;
    for (int prior = 0; prior < PHASES; prior++) begin
      first_phase[prior] = -1;
    end
    for (int prior = 0; prior < PHASES; prior++) begin
      for (int earlier = 0; earlier < prior; earlier++) begin
        if (first_phase[prior] < 0 && phase_k(earlier) == phase_k(prior)) begin
          first_phase[prior] = first_phase[earlier];
        end
      end
      if (first_phase[prior] < 0) begin
        first_phase[prior] = row;
        row++;
      end
    end
    return first_phase[phase];
  endfunction

  function automatic int row_k(input int row);
    int k;
    k = 0;
    for (int phase = PHASES - 1; phase >= 0; phase--) begin
      if (phase_row(phase) == row) begin
        k = phase_k(phase);
      end
    end
    return k;
  endfunction

  typedef logic [PHASES-1:0][ROWS-1:0] row_select_t;

  function automatic row_select_t row_selects();
    row_select_t selects;
    for (int phase = 0; phase < PHASES; phase++) begin
      selects[phase] = ROWS'(1) << phase_row(phase);
    end
    return selects;
  endfunction

  // Pre-twiddle slots, the most digits over the rows
  function automatic int slot_count();
    int count;
    int digits;
    count = 0;
    for (int row = 0; row < ROWS; row++) begin
      digits = csd_count(cosine(row_k(row))) + csd_count(sine(row_k(row)));
      count  = (digits > count) ? digits : count;
    end
    return count;
  endfunction

  localparam int R_SLOTS = csd_count(R45);

  function automatic logic [SUM_BITS-1:0] r_correction();
    logic [SUM_BITS-1:0] correction;
    correction = '0;
    for (int slot = 0; slot < R_SLOTS; slot++) begin
      correction = correction + digit_correction(19, csd_digit(R45, slot));
    end
    return correction;
  endfunction

  localparam int SLOTS = slot_count();

  // ------------------------------------------------------------------
  // Digits of the rows placed in slots
  // ------------------------------------------------------------------
  // Row digits come from (C, -S) for re and (S, C) for im, the first
  // from xr and the second from xi. A digit equal to one that another
  // row already has in some slot takes that slot, and any other digit
  // prefers a slot whose digits share its source and position, so that
  // each slot chooses among few distinct terms.
  typedef struct packed {
    logic   source;
    digit_t digit;
  } z_digit_t;

  typedef z_digit_t [ROWS-1:0][SLOTS-1:0] z_table_t;

  function automatic z_digit_t row_digit(input int row, input logic imaginary, input int index);
    int       k;
    int       k0;
    int       k1;
    z_digit_t result;
    k             = row_k(row);
    k0            = imaginary ? sine(k) : cosine(k);
    k1            = imaginary ? cosine(k) : -sine(k);
    result.source = (index >= csd_count(k0));
    result.digit  = pair_digit(k0, k1, index);
    return result;
  endfunction

  function automatic int row_digits(input int row);
    return csd_count(cosine(row_k(row))) + csd_count(sine(row_k(row)));
  endfunction

  function automatic z_table_t z_table(input logic imaginary);
    z_table_t         placement;
    logic [ROWS-1:0]  placed;
    logic [SLOTS-1:0] used;
    logic [SLOTS-1:0] done;
    z_digit_t         wanted;
    int               row;
    int               most;
    int               found;
    int               score;
    int               best_score;
    placement = '0;
    placed    = '0;
    for (int pass = 0; pass < ROWS; pass++) begin
      row  = 0;
      most = -1;
      for (int candidate = 0; candidate < ROWS; candidate++) begin
        if (!placed[candidate] && row_digits(candidate) > most) begin
          row  = candidate;
          most = row_digits(candidate);
        end
      end
      used = '0;
      done = '0;
      for (int index = 0; index < SLOTS; index++) begin
        wanted = row_digit(row, imaginary, index);
        found  = -1;
        for (int slot = 0; slot < SLOTS; slot++) begin
          for (int other = 0; other < ROWS; other++) begin
            if (found < 0 && wanted.digit.present && !used[slot] && placed[other]
                && placement[other][slot] == wanted) begin
              found = slot;
            end
          end
        end
        if (found >= 0) begin
          placement[row][found] = wanted;
          used[found]           = 1'b1;
          done[index]           = 1'b1;
        end
      end
      for (int index = 0; index < SLOTS; index++) begin
        wanted = row_digit(row, imaginary, index);
        if (wanted.digit.present && !done[index]) begin
          found      = -1;
          best_score = 3;
          for (int slot = 0; slot < SLOTS; slot++) begin
            score = 2;
            for (int other = 0; other < ROWS; other++) begin
              if (placed[other] && placement[other][slot].digit.present
                  && placement[other][slot].source == wanted.source) begin
                if (placement[other][slot].digit.position == wanted.digit.position) begin
                  score = 0;
                end else if (score > 1) begin
                  score = 1;
                end
              end
            end
            if (!used[slot] && score < best_score) begin
              found      = slot;
              best_score = score;
            end
          end
          placement[row][found] = wanted;
          used[found]           = 1'b1;
        end
      end
      placed[row] = 1'b1;
    end
    return placement;
  endfunction

  // Distinct terms of each slot, and the select bit of each (slot, term)
  // in one vector, in which slot s starts at option_offset(s)
  function automatic bit first_of_kind(input z_table_t placement, input int row, input int slot);
    bit first;
    first = placement[row][slot].digit.present;
    for (int prior = 0; prior < row; prior++) begin
      first = first && (placement[prior][slot] != placement[row][slot]);
    end
    return first;
  endfunction

  function automatic int option_of(input z_table_t placement, input int row, input int slot);
    int first;
    int option;
    first = row;
    for (int prior = row - 1; prior >= 0; prior--) begin
      if (placement[prior][slot] == placement[row][slot]) begin
        first = prior;
      end
    end
    option = 0;
    for (int prior = 0; prior < first; prior++) begin
      option += int'(first_of_kind(placement, prior, slot));
    end
    return placement[row][slot].digit.present ? option : -1;
  endfunction

  function automatic int option_count(input z_table_t placement, input int slot);
    int count;
    count = 0;
    for (int row = 0; row < ROWS; row++) begin
      count = (option_of(placement, row, slot) + 1 > count) ? option_of(placement, row, slot) + 1 : count;
    end
    return count;
  endfunction

  function automatic int option_offset(input z_table_t placement, input int slot);
    int offset;
    offset = 0;
    for (int prior = 0; prior < slot; prior++) begin
      offset += option_count(placement, prior);
    end
    return offset;
  endfunction

  function automatic logic [SUM_BITS-1:0] row_correction(input z_table_t placement, input int row);
    logic [SUM_BITS-1:0] correction;
    correction = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      correction = correction + digit_correction(18, placement[row][slot].digit);
    end
    return correction;
  endfunction

  typedef logic [PHASES-1:0][SLOTS*ROWS-1:0] option_select_t;
  typedef logic [ROWS-1:0][SUM_BITS-1:0]     row_corrections_t;

  function automatic option_select_t phase_options(input z_table_t placement);
    option_select_t options;
    int             row;
    options = '0;
    for (int phase = 0; phase < PHASES; phase++) begin
      row = phase_row(phase);
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (placement[row][slot].digit.present) begin
          options[phase][option_offset(placement, slot) + option_of(placement, row, slot)] = 1'b1;
        end
      end
    end
    return options;
  endfunction

  function automatic row_corrections_t corrections(input z_table_t placement);
    row_corrections_t result;
    for (int row = 0; row < ROWS; row++) begin
      result[row] = row_correction(placement, row);
    end
    return result;
  endfunction

  // Quarter turns of T(k) for the rows of an element whose k are all
  // multiples of 4, where T(k) is j^(k / 8) or j^(k / 8) T(4)
  function automatic logic [PHASES-1:0][1:0] eighth_turns();
    logic [PHASES-1:0][1:0] turns;
    for (int phase = 0; phase < PHASES; phase++) begin
      turns[phase] = 2'(phase_k(phase) / 4);
    end
    return turns;
  endfunction

  // ------------------------------------------------------------------
  // Stage 1: second column rotated by j^(m >> 1), R45 inputs for odd m
  // ------------------------------------------------------------------
  // Each output is +-h1r +- h1i or one of them alone, formed with
  // inverted inputs and carries in one adder rather than a negation
  // followed by an add.
  function automatic logic signed [17:0] combine(input logic signed [15:0] a, input logic use_a,
                                                 input logic negate_a, input logic signed [15:0] b,
                                                 input logic use_b, input logic negate_b);
    logic signed [17:0] term_a;
    logic signed [17:0] term_b;
    term_a = use_a ? (negate_a ? ~18'(a) : 18'(a)) : '0;
    term_b = use_b ? (negate_b ? ~18'(b) : 18'(b)) : '0;
    return term_a + term_b + 18'(use_a && negate_a) + 18'(use_b && negate_b);
  endfunction

  // re and im of j^(m >> 1) h1, and for odd m the R45 inputs (a - b, a + b).
  // The terms are chosen by m ahead of one adder per part.
  typedef struct packed {
    logic use_a;
    logic negate_a;
    logic use_b;
    logic negate_b;
  } terms_t;

  function automatic terms_t m_terms(input logic [2:0] m, input logic imaginary);
    terms_t terms_re;
    terms_t terms_im;
    case (m)
      3'd0: begin
        terms_re = '{1'b1, 1'b0, 1'b0, 1'b0};
        terms_im = '{1'b0, 1'b0, 1'b1, 1'b0};
      end
      3'd1: begin
        terms_re = '{1'b1, 1'b0, 1'b1, 1'b1};
        terms_im = '{1'b1, 1'b0, 1'b1, 1'b0};
      end
      3'd2: begin
        terms_re = '{1'b0, 1'b0, 1'b1, 1'b1};
        terms_im = '{1'b1, 1'b0, 1'b0, 1'b0};
      end
      3'd3: begin
        terms_re = '{1'b1, 1'b1, 1'b1, 1'b1};
        terms_im = '{1'b1, 1'b0, 1'b1, 1'b1};
      end
      3'd4: begin
        terms_re = '{1'b1, 1'b1, 1'b0, 1'b0};
        terms_im = '{1'b0, 1'b0, 1'b1, 1'b1};
      end
      3'd5: begin
        terms_re = '{1'b1, 1'b1, 1'b1, 1'b0};
        terms_im = '{1'b1, 1'b1, 1'b1, 1'b1};
      end
      3'd6: begin
        terms_re = '{1'b0, 1'b0, 1'b1, 1'b0};
        terms_im = '{1'b1, 1'b1, 1'b0, 1'b0};
      end
      default: begin
        terms_re = '{1'b1, 1'b0, 1'b1, 1'b0};
        terms_im = '{1'b1, 1'b1, 1'b1, 1'b0};
      end
    endcase
    return imaginary ? terms_im : terms_re;
  endfunction

  // Word select and terms of the pair read in this cycle, one select
  // copy per column. Every select of the element is a register of its
  // own, kept through synthesis, because flat synthesis merges equal
  // registers and one merged copy then drives all the elements. A
  // shared element's words are 8 half + pair. The selects are held
  // inverted, so that the flip-flop's inverted output gives them true.
  logic [1:0][WORDS-1:0] read_select;
  logic [1:0][WORDS-1:0] read_select_inverted;
  terms_t                terms_re;
  terms_t                terms_im;
  logic [3:0]            read_word;

  assign read_word = (SHARED != 0) ? {half_next, pair_next} : {1'b0, pair_next};

  (* keep *) always_ff @(posedge clk) begin
    read_select_inverted[0] <= ~(WORDS'(1) << read_word);
    read_select_inverted[1] <= ~(WORDS'(1) << read_word);
    terms_re       <= m_terms(m_next, 1'b0);
    terms_im       <= m_terms(m_next, 1'b1);
  end

  assign read_select = ~read_select_inverted;

  // Word read, one-hot select
  logic [31:0] column0;
  logic [31:0] column1;

  always_comb begin
    column0 = '0;
    column1 = '0;
    for (int p = 0; p < WORDS; p++) begin
      column0 = column0 | (words[p][31:0] & {32{read_select[0][p]}});
      column1 = column1 | (words[p][63:32] & {32{read_select[1][p]}});
    end
  end

  logic signed [15:0] h0_re;
  logic signed [15:0] h0_im;
  logic signed [15:0] h1_re;
  logic signed [15:0] h1_im;
  logic signed [17:0] combine_re;
  logic signed [17:0] combine_im;

  assign h0_re = column0[15:0];
  assign h0_im = column0[31:16];
  assign h1_re = column1[15:0];
  assign h1_im = column1[31:16];

  assign combine_re = combine(h1_re, terms_re.use_a, terms_re.negate_a, h1_im, terms_re.use_b, terms_re.negate_b);
  assign combine_im = combine(h1_re, terms_im.use_a, terms_im.negate_a, h1_im, terms_im.use_b, terms_im.negate_b);

  logic signed [15:0] s1_h0_re;
  logic signed [15:0] s1_h0_im;
  logic signed [17:0] s1_combine_re;
  logic signed [17:0] s1_combine_im;

  always_ff @(posedge clk) begin
    s1_h0_re      <= h0_re;
    s1_h0_im      <= h0_im;
    s1_combine_re <= combine_re;
    s1_combine_im <= combine_im;
  end

  // ------------------------------------------------------------------
  // Stage 2: rows of x = (h0 2^14 + r(h1) 2^14) >> 14 in carry-save form
  // ------------------------------------------------------------------
  // For odd m the combined value is scaled by 11585 instead of 2^14,
  // which is R45 with its rounding. The 14 low bits only pass on their
  // carry, so the stage keeps the upper bits and that one carry.
  localparam int X_SLOTS = 1 + csd_count(R45);

  typedef digit_t [X_SLOTS-1:0] x_digits_t;

  function automatic x_digits_t x_digits(input int scale);
    x_digits_t digits;
    for (int slot = 0; slot < X_SLOTS; slot++) begin
      digits[slot] = pair_digit(UNIT, scale, slot);
    end
    return digits;
  endfunction

  function automatic logic [SUM_BITS-1:0] x_correction(input int scale);
    logic [SUM_BITS-1:0] correction;
    correction = digit_correction(16, pair_digit(UNIT, scale, 0));
    for (int slot = 1; slot < X_SLOTS; slot++) begin
      correction = correction + digit_correction(18, pair_digit(UNIT, scale, slot));
    end
    return correction;
  endfunction

  localparam x_digits_t           EVEN_DIGITS     = x_digits(UNIT);
  localparam x_digits_t           ODD_DIGITS      = x_digits(R45);
  localparam logic [SUM_BITS-1:0] EVEN_CORRECTION = x_correction(UNIT);
  localparam logic [SUM_BITS-1:0] ODD_CORRECTION  = x_correction(R45);

  // Copies of odd m, each selecting a group of rows of one part
  localparam int ODD_GROUPS = 3;

  logic [ODD_GROUPS-1:0] odd_m_re;
  logic [ODD_GROUPS-1:0] odd_m_im;

  // One register a copy, because synthesis narrows a register whose
  // bits all repeat one input, as it does a sign extension.
  for (genvar g = 0; g < ODD_GROUPS; g++) begin : g_odd_m
    (* keep *) always_ff @(posedge clk) begin
      odd_m_re[g] <= odd_m;
    end

    (* keep *) always_ff @(posedge clk) begin
      odd_m_im[g] <= odd_m;
    end
  end

  logic [X_SLOTS:0][SUM_BITS-1:0] x_rows_re;
  logic [X_SLOTS:0][SUM_BITS-1:0] x_rows_im;

  always_comb begin
    x_rows_re[0] = digit_row(19'(s1_h0_re), 16, EVEN_DIGITS[0]);
    x_rows_im[0] = digit_row(19'(s1_h0_im), 16, EVEN_DIGITS[0]);
    for (int slot = 1; slot < X_SLOTS; slot++) begin
      x_rows_re[slot] = odd_m_re[slot * ODD_GROUPS / (X_SLOTS + 1)] ? digit_row(19'(s1_combine_re), 18, ODD_DIGITS[slot])
                                                                    : digit_row(19'(s1_combine_re), 18, EVEN_DIGITS[slot]);
      x_rows_im[slot] = odd_m_im[slot * ODD_GROUPS / (X_SLOTS + 1)] ? digit_row(19'(s1_combine_im), 18, ODD_DIGITS[slot])
                                                                    : digit_row(19'(s1_combine_im), 18, EVEN_DIGITS[slot]);
    end
    x_rows_re[X_SLOTS] = odd_m_re[ODD_GROUPS - 1] ? ODD_CORRECTION : EVEN_CORRECTION;
    x_rows_im[X_SLOTS] = odd_m_im[ODD_GROUPS - 1] ? ODD_CORRECTION : EVEN_CORRECTION;
  end

  logic [SUM_BITS-1:0] x_sum_re;
  logic [SUM_BITS-1:0] x_carry_re;
  logic [SUM_BITS-1:0] x_sum_im;
  logic [SUM_BITS-1:0] x_carry_im;

  anemone_pmi_proj_compressor #(
    .ROWS (X_SLOTS + 1),
    .WIDTH(SUM_BITS)
  ) u_x_re (
    .rows (x_rows_re),
    .sum  (x_sum_re),
    .carry(x_carry_re)
  );

  anemone_pmi_proj_compressor #(
    .ROWS (X_SLOTS + 1),
    .WIDTH(SUM_BITS)
  ) u_x_im (
    .rows (x_rows_im),
    .sum  (x_sum_im),
    .carry(x_carry_im)
  );

  logic [17:0] s2_sum_re;
  logic [17:0] s2_carry_re;
  logic        s2_low_re;
  logic [17:0] s2_sum_im;
  logic [17:0] s2_carry_im;
  logic        s2_low_im;

  always_ff @(posedge clk) begin
    logic [14:0] low_re;
    logic [14:0] low_im;
    low_re = 15'(x_sum_re[13:0]) + 15'(x_carry_re[13:0]);
    low_im = 15'(x_sum_im[13:0]) + 15'(x_carry_im[13:0]);
    s2_sum_re   <= x_sum_re[31:14];
    s2_carry_re <= x_carry_re[31:14];
    s2_low_re   <= low_re[14];
    s2_sum_im   <= x_sum_im[31:14];
    s2_carry_im <= x_carry_im[31:14];
    s2_low_im   <= low_im[14];
  end

  // ------------------------------------------------------------------
  // Stage 3: x = h0 + r(h1)
  // ------------------------------------------------------------------
  logic signed [17:0] s3_x_re;
  logic signed [17:0] s3_x_im;

  always_ff @(posedge clk) begin
    logic [18:0] total_re;
    logic [18:0] total_im;
    total_re = {s2_sum_re, 1'b1} + {s2_carry_re, s2_low_re};
    total_im = {s2_sum_im, 1'b1} + {s2_carry_im, s2_low_im};
    s3_x_re <= total_re[18:1];
    s3_x_im <= total_im[18:1];
  end

  // ------------------------------------------------------------------
  // Stages 4 to 6: pre-twiddle T(t n1) and odd-lane twiddle
  // ------------------------------------------------------------------
  logic [2:0]         phase;
  logic signed [17:0] s5_z_re;
  logic signed [17:0] s5_z_im;
  logic signed [17:0] s6_z_inverted_re;
  logic signed [17:0] s6_z_inverted_im;

  assign phase = {block_half & (SHARED != 0), block_t};

  if (ROWS == 1) begin : g_unit

    // T(0) = 1 in every phase
    logic signed [17:0] s4_x_re;
    logic signed [17:0] s4_x_im;

    always_ff @(posedge clk) begin
      s4_x_re <= s3_x_re;
      s4_x_im <= s3_x_im;
      s5_z_re <= s4_x_re;
      s5_z_im <= s4_x_im;
      s6_z_inverted_re <= ~s5_z_re;
      s6_z_inverted_im <= ~s5_z_im;
    end

  end else if (N1 % 4 == 0) begin : g_eighth

    // T(k) for k = 0, 4, 8 or 12 is 1, T(4), j or j T(4), and x T(4) is
    // exactly R45(x). Each part has its own copy of the turn.
    localparam logic [PHASES-1:0][1:0] TURNS = eighth_turns();

    logic [1:0] turn_re;
    logic [1:0] turn_im;

    (* keep *) always_ff @(posedge clk) begin
      turn_re <= TURNS[phase[$clog2(PHASES)-1:0]];
      turn_im <= TURNS[phase[$clog2(PHASES)-1:0]];
    end

    logic signed [18:0] s4_in_re;
    logic signed [18:0] s4_in_im;
    logic               s4_rotate;

    always_ff @(posedge clk) begin
      case (turn_re)
        2'd0:    s4_in_re <= 19'(s3_x_re);
        2'd1:    s4_in_re <= 19'(s3_x_re) - 19'(s3_x_im);
        2'd2:    s4_in_re <= -19'(s3_x_im);
        default: s4_in_re <= -19'(s3_x_re) - 19'(s3_x_im);
      endcase
      case (turn_im)
        2'd0:    s4_in_im <= 19'(s3_x_im);
        2'd1:    s4_in_im <= 19'(s3_x_re) + 19'(s3_x_im);
        2'd2:    s4_in_im <= 19'(s3_x_re);
        default: s4_in_im <= 19'(s3_x_re) - 19'(s3_x_im);
      endcase
      s4_rotate <= turn_re[0];
    end

    logic signed [32:0] r45_re;
    logic signed [32:0] r45_im;

    assign r45_re = 33'(s4_in_re) * 33'(R45);
    assign r45_im = 33'(s4_in_im) * 33'(R45);

    always_ff @(posedge clk) begin
      if (s4_rotate) begin
        s5_z_re <= r45_re[31:14];
        s5_z_im <= r45_im[31:14];
      end else begin
        s5_z_re <= s4_in_re[17:0];
        s5_z_im <= s4_in_im[17:0];
      end
      s6_z_inverted_re <= ~s5_z_re;
      s6_z_inverted_im <= ~s5_z_im;
    end

  end else begin : g_twiddle

    // Stage 4: re = xr C - xi S and im = xr S + xi C for the k of the
    // phase, as rows of digits kept in carry-save form. Each slot takes
    // one of its distinct terms by a registered one-hot select, decoded
    // from the phase a cycle ahead, so the rows see only an AND-OR
    // behind a flip-flop of low fanout.
    localparam z_table_t RE_TABLE   = z_table(1'b0);
    localparam z_table_t IM_TABLE   = z_table(1'b1);
    localparam int       RE_OPTIONS = option_offset(RE_TABLE, SLOTS);
    localparam int       IM_OPTIONS = option_offset(IM_TABLE, SLOTS);

    localparam option_select_t   RE_SELECTS     = phase_options(RE_TABLE);
    localparam option_select_t   IM_SELECTS     = phase_options(IM_TABLE);
    localparam row_corrections_t RE_CORRECTIONS = corrections(RE_TABLE);
    localparam row_corrections_t IM_CORRECTIONS = corrections(IM_TABLE);
    localparam row_select_t      ROW_SELECTS    = row_selects();

    logic [RE_OPTIONS-1:0] option_re;
    logic [IM_OPTIONS-1:0] option_im;
    logic [RE_OPTIONS-1:0] option_inverted_re;
    logic [IM_OPTIONS-1:0] option_inverted_im;
    logic [ROWS-1:0]       correction_re;
    logic [ROWS-1:0]       correction_im;

    (* keep *) always_ff @(posedge clk) begin
      option_inverted_re <= ~RE_SELECTS[phase[$clog2(PHASES)-1:0]][RE_OPTIONS-1:0];
      option_inverted_im <= ~IM_SELECTS[phase[$clog2(PHASES)-1:0]][IM_OPTIONS-1:0];
      correction_re      <= ROW_SELECTS[phase[$clog2(PHASES)-1:0]];
      correction_im      <= ROW_SELECTS[phase[$clog2(PHASES)-1:0]];
    end

    assign option_re = ~option_inverted_re;
    assign option_im = ~option_inverted_im;

    logic [SLOTS:0][SUM_BITS-1:0] z_rows_re;
    logic [SLOTS:0][SUM_BITS-1:0] z_rows_im;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      localparam int RE_FIRST = option_offset(RE_TABLE, slot);
      localparam int RE_COUNT = option_count(RE_TABLE, slot);
      localparam int IM_FIRST = option_offset(IM_TABLE, slot);
      localparam int IM_COUNT = option_count(IM_TABLE, slot);

      logic [RE_COUNT-1:0][SUM_BITS-1:0] terms_re;
      logic [IM_COUNT-1:0][SUM_BITS-1:0] terms_im;

      for (genvar row = 0; row < ROWS; row++) begin : g_row
        localparam z_digit_t RE_DIGIT = RE_TABLE[row][slot];
        localparam z_digit_t IM_DIGIT = IM_TABLE[row][slot];

        if (RE_DIGIT.digit.present && first_of_kind(RE_TABLE, row, slot)) begin : g_re
          assign terms_re[option_of(RE_TABLE, row, slot)] =
            digit_row(RE_DIGIT.source ? 19'(s3_x_im) : 19'(s3_x_re), 18, RE_DIGIT.digit);
        end

        if (IM_DIGIT.digit.present && first_of_kind(IM_TABLE, row, slot)) begin : g_im
          assign terms_im[option_of(IM_TABLE, row, slot)] =
            digit_row(IM_DIGIT.source ? 19'(s3_x_im) : 19'(s3_x_re), 18, IM_DIGIT.digit);
        end
      end

      always_comb begin
        z_rows_re[slot] = '0;
        z_rows_im[slot] = '0;
        for (int option = 0; option < RE_COUNT; option++) begin
          z_rows_re[slot] = z_rows_re[slot] | (terms_re[option] & {SUM_BITS{option_re[RE_FIRST + option]}});
        end
        for (int option = 0; option < IM_COUNT; option++) begin
          z_rows_im[slot] = z_rows_im[slot] | (terms_im[option] & {SUM_BITS{option_im[IM_FIRST + option]}});
        end
      end
    end

    always_comb begin
      z_rows_re[SLOTS] = '0;
      z_rows_im[SLOTS] = '0;
      for (int row = 0; row < ROWS; row++) begin
        z_rows_re[SLOTS] = z_rows_re[SLOTS] | (RE_CORRECTIONS[row] & {SUM_BITS{correction_re[row]}});
        z_rows_im[SLOTS] = z_rows_im[SLOTS] | (IM_CORRECTIONS[row] & {SUM_BITS{correction_im[row]}});
      end
    end

    logic [SUM_BITS-1:0] z_sum_re;
    logic [SUM_BITS-1:0] z_carry_re;
    logic [SUM_BITS-1:0] z_sum_im;
    logic [SUM_BITS-1:0] z_carry_im;

    anemone_pmi_proj_compressor #(
      .ROWS (SLOTS + 1),
      .WIDTH(SUM_BITS)
    ) u_z_re (
      .rows (z_rows_re),
      .sum  (z_sum_re),
      .carry(z_carry_re)
    );

    anemone_pmi_proj_compressor #(
      .ROWS (SLOTS + 1),
      .WIDTH(SUM_BITS)
    ) u_z_im (
      .rows (z_rows_im),
      .sum  (z_sum_im),
      .carry(z_carry_im)
    );

    logic [17:0] s4_sum_re;
    logic [17:0] s4_carry_re;
    logic        s4_low_re;
    logic [17:0] s4_sum_im;
    logic [17:0] s4_carry_im;
    logic        s4_low_im;

    always_ff @(posedge clk) begin
      logic [14:0] low_re;
      logic [14:0] low_im;
      low_re = 15'(z_sum_re[13:0]) + 15'(z_carry_re[13:0]);
      low_im = 15'(z_sum_im[13:0]) + 15'(z_carry_im[13:0]);
      s4_sum_re   <= z_sum_re[31:14];
      s4_carry_re <= z_carry_re[31:14];
      s4_low_re   <= low_re[14];
      s4_sum_im   <= z_sum_im[31:14];
      s4_carry_im <= z_carry_im[31:14];
      s4_low_im   <= low_im[14];
    end

    // Stage 5: z
    logic signed [17:0] z_next_re;
    logic signed [17:0] z_next_im;

    always_comb begin
      logic [18:0] total_re;
      logic [18:0] total_im;
      total_re  = {s4_sum_re, 1'b1} + {s4_carry_re, s4_low_re};
      total_im  = {s4_sum_im, 1'b1} + {s4_carry_im, s4_low_im};
      z_next_re = total_re[18:1];
      z_next_im = total_im[18:1];
    end

    always_ff @(posedge clk) begin
      s5_z_re <= z_next_re;
      s5_z_im <= z_next_im;
      s6_z_inverted_re <= ~s5_z_re;
      s6_z_inverted_im <= ~s5_z_im;
    end

    if (N1 % 2 == 1) begin : g_odd

      // R45 inputs of j^(n1 >> 1) z, each one signed sum of z's parts.
      // In half 1 of a shared element n1 is N1 + 4, whose turn j^2 is
      // applied as a one's complement here and a correction of R45 in
      // stage 6, because -R45(a) is not R45(-a) after the rounding.
      logic [1:0]         negate;
      logic signed [18:0] s5_in_re;
      logic signed [18:0] s5_in_im;
      logic               s5_negate;

      (* keep *) always_ff @(posedge clk) begin
        negate <= {2{rotate_half & (SHARED != 0)}};
      end

      always_ff @(posedge clk) begin
        logic signed [18:0] in_re;
        logic signed [18:0] in_im;
        case ((N1 >> 1) & 3)
          0: begin
            in_re = 19'(z_next_re) - 19'(z_next_im);
            in_im = 19'(z_next_re) + 19'(z_next_im);
          end
          1: begin
            in_re = -19'(z_next_re) - 19'(z_next_im);
            in_im = 19'(z_next_re) - 19'(z_next_im);
          end
          2: begin
            in_re = 19'(z_next_im) - 19'(z_next_re);
            in_im = -19'(z_next_re) - 19'(z_next_im);
          end
          default: begin
            in_re = 19'(z_next_re) + 19'(z_next_im);
            in_im = 19'(z_next_im) - 19'(z_next_re);
          end
        endcase
        s5_in_re  <= in_re ^ {19{negate[0]}};
        s5_in_im  <= in_im ^ {19{negate[1]}};
        s5_negate <= negate[0];
      end

      // Stage 6: R45 as constant rows and one add. A one's complement
      // input lacks 1, so R45 is added to the correction row.
      logic [R_SLOTS:0][SUM_BITS-1:0] r_rows_re;
      logic [R_SLOTS:0][SUM_BITS-1:0] r_rows_im;

      localparam logic [SUM_BITS-1:0] R_CORRECTION         = r_correction();
      localparam logic [SUM_BITS-1:0] R_CORRECTION_NEGATED = r_correction() + SUM_BITS'(R45);

      for (genvar slot = 0; slot < R_SLOTS; slot++) begin : g_slot
        localparam digit_t DIGIT = csd_digit(R45, slot);
        assign r_rows_re[slot] = digit_row(s5_in_re, 19, DIGIT);
        assign r_rows_im[slot] = digit_row(s5_in_im, 19, DIGIT);
      end

      assign r_rows_re[R_SLOTS] = s5_negate ? R_CORRECTION_NEGATED : R_CORRECTION;
      assign r_rows_im[R_SLOTS] = s5_negate ? R_CORRECTION_NEGATED : R_CORRECTION;

      logic [SUM_BITS-1:0] r_sum_re;
      logic [SUM_BITS-1:0] r_carry_re;
      logic [SUM_BITS-1:0] r_sum_im;
      logic [SUM_BITS-1:0] r_carry_im;

      anemone_pmi_proj_compressor #(
        .ROWS (R_SLOTS + 1),
        .WIDTH(SUM_BITS)
      ) u_r_re (
        .rows (r_rows_re),
        .sum  (r_sum_re),
        .carry(r_carry_re)
      );

      anemone_pmi_proj_compressor #(
        .ROWS (R_SLOTS + 1),
        .WIDTH(SUM_BITS)
      ) u_r_im (
        .rows (r_rows_im),
        .sum  (r_sum_im),
        .carry(r_carry_im)
      );

      logic [17:0] odd_inverted_re;
      logic [17:0] odd_inverted_im;

      always_ff @(posedge clk) begin
        logic [SUM_BITS-1:0] total_re;
        logic [SUM_BITS-1:0] total_im;
        total_re = r_sum_re + r_carry_re;
        total_im = r_sum_im + r_carry_im;
        odd_inverted_re <= ~total_re[31:14];
        odd_inverted_im <= ~total_im[31:14];
      end

      assign odd_re = ~odd_inverted_re;
      assign odd_im = ~odd_inverted_im;

    end

  end

  // The lanes turn z of an even n1 by j^(n1 >> 1) themselves
  if (N1 % 2 == 0) begin : g_even
    assign odd_re = '0;
    assign odd_im = '0;
  end

  // z leaves one stage after s5, held inverted so that the flip-flop's
  // inverted output gives it true
  assign z_re = ~s6_z_inverted_re;
  assign z_im = ~s6_z_inverted_im;

endmodule
