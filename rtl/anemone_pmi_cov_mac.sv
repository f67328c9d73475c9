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
  // Products, terms and accumulation
  // ------------------------------------------------------------------

  logic [4:0]              valid_pipe;
  logic [2:0]              diagonal_pipe;
  logic [3:0]              first_pipe;
  logic [4:0]              last_pipe;
  logic [4:0][7:0]         address_pipe;
  logic [33:0]             partial_sum [4];
  logic [33:0]             partial_carry [4];
  logic [33:0]             product_sum [4];
  logic [33:0]             product_carry [4];
  logic [33:0]             borrow;
  logic [33:0]             negated_sum;
  logic [33:0]             negated_carry;
  logic [33:0]             first_sum_01;
  logic [33:0]             first_carry_01;
  logic [33:0]             second_sum_01;
  logic [33:0]             second_carry_01;
  logic [33:0]             first_sum_23;
  logic [33:0]             first_carry_23;
  logic [33:0]             second_sum_23;
  logic [33:0]             second_carry_23;
  logic [33:0]             sum_01;
  logic [33:0]             pair_23;
  logic signed [33:0]      term_re;
  logic signed [33:0]      term_im;
  logic signed [34:0]      total_re;
  logic signed [34:0]      total_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[3:0], step_valid};
    end
    diagonal_pipe <= {diagonal_pipe[1:0], step_diagonal};
    first_pipe    <= {first_pipe[2:0], step_first};
    last_pipe     <= {last_pipe[3:0], step_last};
    address_pipe  <= {address_pipe[3:0], step_address};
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
      product_sum[k]   <= partial_sum[k];
      product_carry[k] <= partial_carry[k];
    end
  end

  // Four rows to two by 3:2 compressors, then one adder per sum. Sums
  // are taken modulo 2^34, which holds every value exactly. A difference
  // adds the inverted rows, and the two free carry bits take its + 2.
  function automatic logic [33:0] majority(input logic [33:0] a,
                                           input logic [33:0] b,
                                           input logic [33:0] c);
    majority = (a & b) | (a & c) | (b & c);
  endfunction

  always_comb begin
    first_sum_01    = product_sum[0] ^ product_carry[0] ^ product_sum[1];
    first_carry_01  = majority(product_sum[0], product_carry[0], product_sum[1]) << 1;
    second_sum_01   = first_sum_01 ^ first_carry_01 ^ product_carry[1];
    second_carry_01 = majority(first_sum_01, first_carry_01, product_carry[1]) << 1;

    borrow          = {33'd0, ~diagonal_pipe[1]};
    negated_sum     = diagonal_pipe[1] ? product_sum[3] : ~product_sum[3];
    negated_carry   = diagonal_pipe[1] ? product_carry[3] : ~product_carry[3];
    first_sum_23    = product_sum[2] ^ product_carry[2] ^ negated_sum;
    first_carry_23  = (majority(product_sum[2], product_carry[2], negated_sum) << 1) | borrow;
    second_sum_23   = first_sum_23 ^ first_carry_23 ^ negated_carry;
    second_carry_23 = (majority(first_sum_23, first_carry_23, negated_carry) << 1) | borrow;
  end

  always_ff @(posedge clk) begin
    sum_01  <= second_sum_01 + second_carry_01;
    pair_23 <= second_sum_23 + second_carry_23;
  end

  always_ff @(posedge clk) begin
    term_re <= diagonal_pipe[2] ? sum_01 + pair_23 : sum_01;
    term_im <= diagonal_pipe[2] ? 34'd0 : pair_23;
  end

  always_ff @(posedge clk) begin
    if (valid_pipe[3]) begin
      total_re <= (first_pipe[3] ? 35'sd0 : total_re) + 35'(term_re);
      total_im <= (first_pipe[3] ? 35'sd0 : total_im) + 35'(term_im);
    end
  end

  // Entry is the sum >>> 1, kept to 32 bits per part
  assign entry_valid   = valid_pipe[4] & last_pipe[4];
  assign entry_address = address_pipe[4];
  assign entry_data    = {total_im[32:1], total_re[32:1]};

endmodule
