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

  // Multiply
  logic [31:0]       product_1;
  logic signed [8:0] product_exponent_1;
  logic              product_sign_1;
  logic              product_zero_1;
  logic [24:0]       addend_1;
  logic              addend_sign_1;

  always_ff @(posedge clk) begin
    product_1          <= b[15:0] * c[15:0];
    product_exponent_1 <= 9'(signed'(b[23:16])) + 9'(signed'(c[23:16]));
    product_sign_1     <= b[24] ^ c[24] ^ negate_p;
    product_zero_1     <= (b[15:0] == 16'd0) || (c[15:0] == 16'd0);
    addend_1           <= a;
    addend_sign_1      <= a[24] ^ negate_a;
  end

  // Align
  logic [17:0]       product_short;
  logic signed [9:0] product_exponent;
  logic signed [9:0] addend_exponent;
  logic [17:0]       addend_short;
  logic              addend_zero;
  logic [17:0]       product_term;
  logic [17:0]       addend_term;
  logic signed [9:0] larger_exponent;
  logic signed [9:0] product_shift;
  logic signed [9:0] addend_shift;

  always_comb begin
    if (product_1[31]) begin
      product_short    = product_1[31:14];
      product_exponent = 10'(product_exponent_1) + 10'sd1;
    end else begin
      product_short    = product_1[30:13];
      product_exponent = 10'(product_exponent_1);
    end
    addend_zero     = (addend_1[15:0] == 16'd0);
    addend_short    = {addend_1[15:0], 2'b00};
    addend_exponent = 10'(signed'(addend_1[23:16]));
    if (product_zero_1) begin
      larger_exponent = addend_exponent;
    end else if (addend_zero) begin
      larger_exponent = product_exponent;
    end else if (addend_exponent > product_exponent) begin
      larger_exponent = addend_exponent;
    end else begin
      larger_exponent = product_exponent;
    end
    product_shift = larger_exponent - product_exponent;
    addend_shift  = larger_exponent - addend_exponent;
    if (product_zero_1 || product_shift > 10'sd17) begin
      product_term = 18'd0;
    end else begin
      product_term = product_short >> product_shift[4:0];
    end
    if (addend_zero || addend_shift > 10'sd17) begin
      addend_term = 18'd0;
    end else begin
      addend_term = addend_short >> addend_shift[4:0];
    end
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
    exponent_2     <= larger_exponent;
  end

  // Add
  logic signed [19:0] total;
  logic [18:0]        magnitude;
  logic [4:0]         leading;

  always_comb begin
    total = (addend_sign_2 ? -20'(addend_term_2) : 20'(addend_term_2))
          + (product_sign_2 ? -20'(product_term_2) : 20'(product_term_2));
    magnitude = total[19] ? 19'(-total) : 19'(total);
    leading = 5'd0;
    for (int i = 0; i < 19; i++) begin
      if (magnitude[i]) begin
        leading = 5'(i);
      end
    end
  end

  logic [18:0]       magnitude_3;
  logic [4:0]        leading_3;
  logic              sign_3;
  logic signed [9:0] exponent_3;

  always_ff @(posedge clk) begin
    magnitude_3 <= magnitude;
    leading_3   <= leading;
    sign_3      <= total[19];
    exponent_3  <= exponent_2;
  end

  // Normalize, registered by the value register that takes the result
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
