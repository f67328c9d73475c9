// ----------------------------------------------------------------------
// anemone_pmi_sinr_fma.sv -- floating multiply-add, four stages
// ----------------------------------------------------------------------

module anemone_pmi_sinr_fma (
  input  logic        clk,
  input  logic [24:0] a,
  input  logic [24:0] b,
  input  logic [24:0] c,
  input  logic        negate_a,
  input  logic        negate_p,
  output logic [24:0] result
);

  // ------------------------------------------------------------------
  // Partial products, and the alignment for either product exponent
  // ------------------------------------------------------------------

  logic [31:0] product_sum;
  logic [31:0] product_carry;

  anemone_pmi_sinr_multiplier u_multiplier (
    .x    (b[15:0]),
    .y    (c[15:0]),
    .sum  (product_sum),
    .carry(product_carry)
  );

  // Case k = 1 is a product of 2^31 or more, one higher in exponent. With
  // d = e_a - e_b - e_c >= 1 both cases shift product bits 31 to 13 right
  // by d, so only the other alignments wait for the product's top bit. The
  // exponent differences are formed from three exponents and a constant.
  logic              product_zero;
  logic              addend_zero;
  logic [9:0]        addend_exponent;
  logic [9:0]        factor_b;
  logic [9:0]        factor_c;
  logic [1:0][9:0]   product_exponent;
  logic [9:0]        difference;
  logic [1:0][9:0]   negated;
  logic [9:0]        down_sum;
  logic [9:0]        down_carry;
  logic [9:0]        up_sum;
  logic [9:0]        up_carry;
  logic              addend_larger;
  logic [1:0][9:0]   larger_exponent;
  logic [4:0]        product_shift;
  logic              product_kill;
  logic [1:0][17:0]  addend_case;

  assign addend_exponent = 10'(signed'(a[23:16]));
  assign factor_b        = 10'(signed'(b[23:16]));
  assign factor_c        = 10'(signed'(c[23:16]));

  // e_a - e_b - e_c and e_b + e_c + k - e_a
  always_comb begin
    down_sum   = addend_exponent ^ ~factor_b ^ ~factor_c;
    down_carry = ((addend_exponent & ~factor_b) | (addend_exponent & ~factor_c) | (~factor_b & ~factor_c)) << 1;
    up_sum     = ~addend_exponent ^ factor_b ^ factor_c;
    up_carry   = ((~addend_exponent & factor_b) | (~addend_exponent & factor_c) | (factor_b & factor_c)) << 1;
  end

  anemone_pmi_sinr_adder #(
    .WIDTH(10)
  ) u_difference (
    .a       (down_sum),
    .b       (down_carry | 10'd1),
    .carry_in(1'b1),
    .sum     (difference)
  );

  for (genvar k = 0; k < 2; k++) begin : g_case
    anemone_pmi_sinr_adder #(
      .WIDTH(10)
    ) u_product (
      .a       (factor_b),
      .b       (factor_c),
      .carry_in(1'(k)),
      .sum     (product_exponent[k])
    );

    anemone_pmi_sinr_adder #(
      .WIDTH(10)
    ) u_negated (
      .a       (up_sum),
      .b       (up_carry | 10'(k)),
      .carry_in(1'b1),
      .sum     (negated[k])
    );
  end

  function automatic logic beyond_term(input logic [9:0] shift);
    return !shift[9] && (shift[8:5] != 4'd0 || shift[4:0] > 5'd17);
  endfunction

  // The addend of both cases is aligned here, so that the product's top
  // bit, the adder's last bit to settle, only picks one in the next stage.
  // A zero product leaves the addend's exponent and alignment.
  always_comb begin
    product_zero  = (b[15:0] == 16'd0) || (c[15:0] == 16'd0);
    addend_zero   = (a[15:0] == 16'd0);
    addend_larger = product_zero || (!addend_zero && !difference[9] && difference != 10'd0);
    product_shift = difference[4:0];
    product_kill  = product_zero || difference[8:5] != 4'd0 || difference[4:0] > 5'd18;
    for (int k = 0; k < 2; k++) begin
      logic [9:0] backward_difference;

      backward_difference = negated[k];
      if (addend_larger) begin
        larger_exponent[k] = addend_exponent;
        addend_case[k]     = {a[15:0], 2'b00};
      end else begin
        larger_exponent[k] = product_exponent[k];
        if (beyond_term(backward_difference)) begin
          addend_case[k] = 18'd0;
        end else begin
          addend_case[k] = {a[15:0], 2'b00} >> backward_difference[4:0];
        end
      end
    end
  end

  // Carry bits 0, 2, 4 and 6 of the product tree are always 0, so they are
  // not stored, and product_carry_low_1 holds carry bits 5, 3 and 1. With
  // no carry out of bit 0, sum bit 0 reaches only product bit 0, which is
  // unused, so it is not stored either.
  logic [31:1]       product_sum_1;
  logic [31:7]       product_carry_high_1;
  logic [2:0]        product_carry_low_1;
  logic              product_sign_1;
  logic              addend_sign_1;
  logic              addend_larger_1;
  logic [4:0]        product_shift_1;
  logic              product_kill_1;
  logic [1:0][17:0]  addend_case_1;
  logic [1:0][9:0]   larger_exponent_1;

  always_ff @(posedge clk) begin
    product_sum_1        <= product_sum[31:1];
    product_carry_high_1 <= product_carry[31:7];
    product_carry_low_1  <= {product_carry[5], product_carry[3], product_carry[1]};
    product_sign_1       <= b[24] ^ c[24] ^ negate_p;
    addend_sign_1        <= a[24] ^ negate_a;
    addend_larger_1      <= addend_larger;
    product_kill_1       <= product_kill;
    product_shift_1      <= product_shift;
    addend_case_1        <= addend_case;
    larger_exponent_1    <= larger_exponent;
  end

  // ------------------------------------------------------------------
  // Product and its alignment
  // ------------------------------------------------------------------

  logic [31:0] product;

  anemone_pmi_sinr_adder #(
    .WIDTH(32)
  ) u_product (
    .a       ({product_sum_1, 1'b0}),
    .b       ({product_carry_high_1, 1'b0, product_carry_low_1[2], 1'b0, product_carry_low_1[1], 1'b0,
               product_carry_low_1[0], 1'b0}),
    .carry_in(1'b0),
    .sum     (product)
  );

  logic [17:0] product_term;
  logic [17:0] addend_term;
  logic [9:0]  larger;

  always_comb begin
    if (!addend_larger_1) begin
      product_term = product[31] ? product[31:14] : product[30:13];
    end else if (product_kill_1) begin
      product_term = 18'd0;
    end else begin
      product_term = 18'(product[31:13] >> product_shift_1);
    end
    addend_term = addend_case_1[product[31]];
    larger      = larger_exponent_1[product[31]];
  end

  logic [17:0]       product_term_2;
  logic [17:0]       addend_term_2;
  logic              product_sign_2;
  logic              addend_sign_2;
  logic signed [9:0] exponent_2;

  always_ff @(posedge clk) begin
    product_term_2 <= product_term;
    addend_term_2  <= addend_term;
    product_sign_2 <= product_sign_1;
    addend_sign_2  <= addend_sign_1;
    exponent_2     <= larger;
  end

  // ------------------------------------------------------------------
  // Signed sum as a magnitude: A + P or A - P, and P - A for a negative
  // difference
  // ------------------------------------------------------------------

  logic        subtract;
  logic [19:0] forward;
  logic [19:0] backward;
  logic [18:0] magnitude;
  logic        sign;
  logic [4:0]  leading;

  assign subtract = addend_sign_2 != product_sign_2;

  anemone_pmi_sinr_adder #(
    .WIDTH(20)
  ) u_forward (
    .a       (20'(addend_term_2)),
    .b       (20'(product_term_2) ^ {20{subtract}}),
    .carry_in(subtract),
    .sum     (forward)
  );

  anemone_pmi_sinr_adder #(
    .WIDTH(20)
  ) u_backward (
    .a       (20'(product_term_2)),
    .b       (~20'(addend_term_2)),
    .carry_in(1'b1),
    .sum     (backward)
  );

  always_comb begin
    if (!subtract || !forward[19]) begin
      magnitude = forward[18:0];
      sign      = addend_sign_2;
    end else begin
      magnitude = backward[18:0];
      sign      = product_sign_2;
    end
  end

  // Leading one by a tree of pairs, on 32 bits padded with zeros
  logic [31:0]      padded;
  logic [31:0]      found [6];
  logic [31:0][4:0] position [6];

  always_comb begin
    padded = 32'(magnitude);
    for (int level = 0; level < 6; level++) begin
      found[level]    = '0;
      position[level] = '0;
    end
    found[0] = padded;
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < (32 >> (level + 1)); i++) begin
        found[level + 1][i] = found[level][2 * i + 1] || found[level][2 * i];
        if (found[level][2 * i + 1]) begin
          position[level + 1][i] = position[level][2 * i + 1] | (5'd1 << level);
        end else begin
          position[level + 1][i] = position[level][2 * i];
        end
      end
    end
    leading = position[5][0];
  end

  logic [18:0]       magnitude_3;
  logic [4:0]        leading_3;
  logic              sign_3;
  logic signed [9:0] exponent_3;

  always_ff @(posedge clk) begin
    magnitude_3 <= magnitude;
    leading_3   <= leading;
    sign_3      <= sign;
    exponent_3  <= exponent_2;
  end

  // ------------------------------------------------------------------
  // Normalize, registered by the value register that takes the result
  // ------------------------------------------------------------------

  logic [15:0]        mantissa;
  logic signed [10:0] exponent;

  always_comb begin
    if (leading_3 >= 5'd15) begin
      mantissa = 16'(magnitude_3 >> (leading_3 - 5'd15));
    end else begin
      mantissa = 16'(magnitude_3 << (5'd15 - leading_3));
    end
    exponent = 11'(exponent_3) + 11'(leading_3) - 11'sd17;
    if (magnitude_3 == 19'd0 || exponent < -11'sd128) begin
      result = 25'd0;
    end else if (exponent > 11'sd127) begin
      result = {sign_3, 8'sd127, 16'hFFFF};
    end else begin
      result = {sign_3, exponent[7:0], mantissa};
    end
  end

endmodule
