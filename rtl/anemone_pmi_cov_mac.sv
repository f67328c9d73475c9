// ----------------------------------------------------------------------
// anemone_pmi_cov_mac.sv -- covariance products and rx accumulation
// ----------------------------------------------------------------------

module anemone_pmi_cov_mac (
  input  logic         clk,
  input  logic         rst,

  input  logic [255:0] head,
  input  logic [255:0] held,

  input  logic         step_valid,
  input  logic [1:0]   step_operand_a,
  input  logic [1:0]   step_operand_b,
  input  logic [1:0]   step_rx_a,
  input  logic [1:0]   step_rx_b,
  input  logic         step_diagonal,
  input  logic         step_first,
  input  logic         step_last,
  input  logic         step_half,
  input  logic [7:0]   step_address,

  output logic         entry_valid,
  output logic [7:0]   entry_address,
  output logic [63:0]  entry_data
);

  // ------------------------------------------------------------------
  // Operand selection
  // ------------------------------------------------------------------

  logic [3:0][127:0]       port;
  logic [127:0]            word_a;
  logic [127:0]            word_b;
  logic [31:0]             value_a;
  logic [31:0]             value_b;
  logic signed [15:0]      a_re;
  logic signed [15:0]      a_im;
  logic signed [15:0]      b_re;
  logic signed [15:0]      b_im;
  logic signed [15:0]      factor_x [4];
  logic signed [15:0]      factor_y [4];

  always_comb begin
    port[0] = head[127:0];
    port[1] = head[255:128];
    port[2] = held[127:0];
    port[3] = held[255:128];
    word_a  = port[step_operand_a];
    word_b  = port[step_operand_b];
    value_a = word_a[32 * step_rx_a +: 32];
    value_b = word_b[32 * step_rx_b +: 32];
    a_re    = value_a[15:0];
    a_im    = value_a[31:16];
    b_re    = value_b[15:0];
    b_im    = value_b[31:16];
  end

  // conj(a) b, or |a|^2 + |b|^2 for two rx of a diagonal entry
  always_ff @(posedge clk) begin
    factor_x[0] <= a_re;
    factor_y[0] <= step_diagonal ? a_re : b_re;
    factor_x[1] <= a_im;
    factor_y[1] <= step_diagonal ? a_im : b_im;
    factor_x[2] <= step_diagonal ? b_re : a_re;
    factor_y[2] <= step_diagonal ? b_re : b_im;
    factor_x[3] <= step_diagonal ? b_im : a_im;
    factor_y[3] <= step_diagonal ? b_im : b_re;
  end

  // ------------------------------------------------------------------
  // Products and carry-save accumulation
  // ------------------------------------------------------------------

  // Sums are kept modulo 2^33, since an entry takes bits 32 to 1 of the
  // exact total, or bits 31 to 0 for a half-array entry. Each part
  // accumulates as a sum and a carry row, and only the last step of an
  // entry resolves it, in two adder halves.
  localparam int WIDTH = 33;
  localparam int LOW   = 17;
  localparam int ROWS  = 10;

  logic [3:0]                    valid_pipe;
  logic [1:0]                    diagonal_pipe;
  logic [1:0]                    first_pipe;
  logic [3:0]                    last_pipe;
  logic [3:0]                    half_pipe;
  logic [3:0][7:0]               address_pipe;
  logic [33:0]                   partial_sum [4];
  logic [33:0]                   partial_carry [4];
  logic [3:0][WIDTH-1:0]         product_sum;
  logic [3:0][WIDTH-1:0]         product_carry;
  logic [ROWS-1:0][WIDTH-1:0]    rows_re;
  logic [ROWS-1:0][WIDTH-1:0]    rows_im;
  logic [1:0][WIDTH-1:0]         next_re;
  logic [1:0][WIDTH-1:0]         next_im;
  logic [1:0][WIDTH-1:0]         total_re;
  logic [1:0][WIDTH-1:0]         total_im;
  logic [LOW:0]                  low_re;
  logic [LOW:0]                  low_im;
  logic [LOW-1:0]                resolved_low_re;
  logic [LOW-1:0]                resolved_low_im;
  logic                          resolved_carry_re;
  logic                          resolved_carry_im;
  logic [1:0][WIDTH-1:LOW]       resolved_high_re;
  logic [1:0][WIDTH-1:LOW]       resolved_high_im;
  logic [WIDTH-1:LOW]            high_re;
  logic [WIDTH-1:LOW]            high_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[2:0], step_valid};
    end
    diagonal_pipe <= {diagonal_pipe[0], step_diagonal};
    first_pipe    <= {first_pipe[0], step_first};
    last_pipe     <= {last_pipe[2:0], step_last};
    half_pipe     <= {half_pipe[2:0], step_half};
    address_pipe  <= {address_pipe[2:0], step_address};
  end

  // Multipliers alone in their stage, in carry-save form
  for (genvar k = 0; k < 4; k++) begin : g_multiplier
    anemone_pmi_cov_multiplier u_multiplier (
      .x    (factor_x[k]),
      .y    (factor_y[k]),
      .sum  (partial_sum[k]),
      .carry(partial_carry[k])
    );
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      product_sum[k]   <= partial_sum[k][WIDTH-1:0];
      product_carry[k] <= partial_carry[k][WIDTH-1:0];
    end
  end

  // Rows of 3:2 compressors down to a sum and a carry row
  function automatic logic [1:0][WIDTH-1:0] compress(input logic [ROWS-1:0][WIDTH-1:0] rows);
    logic [ROWS-1:0][WIDTH-1:0] level;
    logic [ROWS-1:0][WIDTH-1:0] next;
    logic [WIDTH-1:0]           a;
    logic [WIDTH-1:0]           b;
    logic [WIDTH-1:0]           c;
    int                         count;
    int                         groups;
    level = rows;
    count = ROWS;
    while (count > 2) begin
      groups = count / 3;
      next  = '0;
      for (int g = 0; g < groups; g++) begin
        a               = level[3 * g];
        b               = level[3 * g + 1];
        c               = level[3 * g + 2];
        next[2 * g]     = a ^ b ^ c;
        next[2 * g + 1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (int r = 3 * groups; r < count; r++) begin
        next[r - groups] = level[r];
      end
      level = next;
      count = count - groups;
    end
    compress = {level[1], level[0]};
  endfunction

  // Real part p0 + p1 (+ p2 + p3 on a diagonal), imaginary part p2 - p3
  // as p2 + ~p3 + 2. A first step drops the running total.
  always_comb begin
    rows_re    = '0;
    rows_im    = '0;
    rows_re[0] = product_sum[0];
    rows_re[1] = product_carry[0];
    rows_re[2] = product_sum[1];
    rows_re[3] = product_carry[1];
    rows_re[4] = first_pipe[1] ? '0 : total_re[0];
    rows_re[5] = first_pipe[1] ? '0 : total_re[1];
    rows_re[6] = diagonal_pipe[1] ? product_sum[2] : '0;
    rows_re[7] = diagonal_pipe[1] ? product_carry[2] : '0;
    rows_re[8] = diagonal_pipe[1] ? product_sum[3] : '0;
    rows_re[9] = diagonal_pipe[1] ? product_carry[3] : '0;

    rows_im[0] = diagonal_pipe[1] ? '0 : product_sum[2];
    rows_im[1] = diagonal_pipe[1] ? '0 : product_carry[2];
    rows_im[2] = diagonal_pipe[1] ? '0 : ~product_sum[3];
    rows_im[3] = diagonal_pipe[1] ? '0 : ~product_carry[3];
    rows_im[4] = first_pipe[1] ? '0 : total_im[0];
    rows_im[5] = first_pipe[1] ? '0 : total_im[1];
    rows_im[6] = WIDTH'({~diagonal_pipe[1], 1'b0});

    next_re = compress(rows_re);
    next_im = compress(rows_im);
  end

  always_ff @(posedge clk) begin
    if (valid_pipe[1]) begin
      total_re <= next_re;
      total_im <= next_im;
    end
  end

  // Low half of the resolving addition
  always_comb begin
    low_re = {1'b0, total_re[0][LOW-1:0]} + {1'b0, total_re[1][LOW-1:0]};
    low_im = {1'b0, total_im[0][LOW-1:0]} + {1'b0, total_im[1][LOW-1:0]};
  end

  always_ff @(posedge clk) begin
    resolved_low_re   <= low_re[LOW-1:0];
    resolved_low_im   <= low_im[LOW-1:0];
    resolved_carry_re <= low_re[LOW];
    resolved_carry_im <= low_im[LOW];
    resolved_high_re  <= {total_re[1][WIDTH-1:LOW], total_re[0][WIDTH-1:LOW]};
    resolved_high_im  <= {total_im[1][WIDTH-1:LOW], total_im[0][WIDTH-1:LOW]};
  end

  // High half, and the entry as the sum >>> 1, or the sum for a
  // half-array entry
  always_comb begin
    high_re = resolved_high_re[0] + resolved_high_re[1] + (WIDTH - LOW)'(resolved_carry_re);
    high_im = resolved_high_im[0] + resolved_high_im[1] + (WIDTH - LOW)'(resolved_carry_im);
    if (half_pipe[3]) begin
      entry_data = {high_im[WIDTH-2:LOW], resolved_low_im, high_re[WIDTH-2:LOW], resolved_low_re};
    end else begin
      entry_data = {high_im, resolved_low_im[LOW-1:1], high_re, resolved_low_re[LOW-1:1]};
    end
  end

  assign entry_valid   = valid_pipe[3] & last_pipe[3];
  assign entry_address = address_pipe[3];

endmodule
