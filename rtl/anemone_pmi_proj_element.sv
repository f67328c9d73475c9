// ----------------------------------------------------------------------
// anemone_pmi_proj_element.sv -- column combine and twiddles of one n1
// ----------------------------------------------------------------------

module anemone_pmi_proj_element #(
  parameter int N1 = 0
) (
  input  logic               clk,
  input  logic [31:0]        column0,
  input  logic [31:0]        column1,
  input  logic [2:0]         m,
  input  logic               odd_m,
  input  logic [1:0]         t_prepare,
  input  logic [1:0]         t_product,
  output logic signed [17:0] z_re,
  output logic signed [17:0] z_im,
  output logic signed [17:0] odd_re,
  output logic signed [17:0] odd_im
);

  localparam logic signed [15:0] R45 = 16'sd11585;

  // Twiddle table from its entries k = 0 to 8, by symmetry
  function automatic logic signed [15:0] cosine(input int k);
    int quarter;
    int octant;
    logic signed [15:0] table_cos [0:8];
    table_cos = '{16'sd16384, 16'sd16069, 16'sd15137, 16'sd13623, 16'sd11585,
                  16'sd9102, 16'sd6270, 16'sd3196, 16'sd0};
    quarter = (k % 32) / 8;
    octant  = (k % 32) % 8;
    case (quarter)
      0:       return table_cos[octant];
      1:       return -table_cos[8 - octant];
      2:       return -table_cos[octant];
      default: return table_cos[8 - octant];
    endcase
  endfunction

  function automatic logic signed [15:0] sine(input int k);
    return cosine(k + 24);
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

  // re and im of j^(m >> 1) h1, and for odd m the R45 inputs (a - b, a + b)
  always_comb begin
    case (m)
      3'd0: begin
        combine_re = combine(h1_re, 1'b1, 1'b0, h1_im, 1'b0, 1'b0);
        combine_im = combine(h1_re, 1'b0, 1'b0, h1_im, 1'b1, 1'b0);
      end
      3'd1: begin
        combine_re = combine(h1_re, 1'b1, 1'b0, h1_im, 1'b1, 1'b1);
        combine_im = combine(h1_re, 1'b1, 1'b0, h1_im, 1'b1, 1'b0);
      end
      3'd2: begin
        combine_re = combine(h1_re, 1'b0, 1'b0, h1_im, 1'b1, 1'b1);
        combine_im = combine(h1_re, 1'b1, 1'b0, h1_im, 1'b0, 1'b0);
      end
      3'd3: begin
        combine_re = combine(h1_re, 1'b1, 1'b1, h1_im, 1'b1, 1'b1);
        combine_im = combine(h1_re, 1'b1, 1'b0, h1_im, 1'b1, 1'b1);
      end
      3'd4: begin
        combine_re = combine(h1_re, 1'b1, 1'b1, h1_im, 1'b0, 1'b0);
        combine_im = combine(h1_re, 1'b0, 1'b0, h1_im, 1'b1, 1'b1);
      end
      3'd5: begin
        combine_re = combine(h1_re, 1'b1, 1'b1, h1_im, 1'b1, 1'b0);
        combine_im = combine(h1_re, 1'b1, 1'b1, h1_im, 1'b1, 1'b1);
      end
      3'd6: begin
        combine_re = combine(h1_re, 1'b0, 1'b0, h1_im, 1'b1, 1'b0);
        combine_im = combine(h1_re, 1'b1, 1'b1, h1_im, 1'b0, 1'b0);
      end
      default: begin
        combine_re = combine(h1_re, 1'b1, 1'b0, h1_im, 1'b1, 1'b0);
        combine_im = combine(h1_re, 1'b1, 1'b1, h1_im, 1'b1, 1'b0);
      end
    endcase
  end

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
  // Stage 2: r(h1), R45 for odd m
  // ------------------------------------------------------------------
  logic signed [32:0] r45_combine_re;
  logic signed [32:0] r45_combine_im;
  logic signed [15:0] s2_h0_re;
  logic signed [15:0] s2_h0_im;
  logic signed [17:0] s2_r_re;
  logic signed [17:0] s2_r_im;

  assign r45_combine_re = 33'(s1_combine_re) * 33'(R45);
  assign r45_combine_im = 33'(s1_combine_im) * 33'(R45);

  always_ff @(posedge clk) begin
    s2_h0_re <= s1_h0_re;
    s2_h0_im <= s1_h0_im;
    s2_r_re  <= odd_m ? r45_combine_re[31:14] : s1_combine_re;
    s2_r_im  <= odd_m ? r45_combine_im[31:14] : s1_combine_im;
  end

  // ------------------------------------------------------------------
  // Stage 3: x = h0 + r(h1), and xr + xi for the three-product twiddle
  // ------------------------------------------------------------------
  logic signed [17:0] s3_x_re;
  logic signed [17:0] s3_x_im;
  logic signed [18:0] s3_x_sum;

  always_ff @(posedge clk) begin
    s3_x_re  <= 18'(s2_h0_re) + s2_r_re;
    s3_x_im  <= 18'(s2_h0_im) + s2_r_im;
    s3_x_sum <= 19'(s2_h0_re) + 19'(s2_h0_im) + 19'(s2_r_re) + 19'(s2_r_im);
  end

  // ------------------------------------------------------------------
  // Stages 4 to 6: pre-twiddle T(t n1) and odd-lane twiddle
  // ------------------------------------------------------------------
  logic signed [17:0] s5_z_re;
  logic signed [17:0] s5_z_im;
  logic signed [17:0] s6_z_re;
  logic signed [17:0] s6_z_im;

  if (N1 == 0) begin : g_unit

    // T(0) = 1 for every t
    logic signed [17:0] s4_x_re;
    logic signed [17:0] s4_x_im;

    always_ff @(posedge clk) begin
      s4_x_re <= s3_x_re;
      s4_x_im <= s3_x_im;
      s5_z_re <= s4_x_re;
      s5_z_im <= s4_x_im;
      s6_z_re <= s5_z_re;
      s6_z_im <= s5_z_im;
    end

    assign odd_re = s6_z_re;
    assign odd_im = s6_z_im;

  end else if (N1 == 4) begin : g_eighth

    // T(4 t) is 1, T(4), j or j T(4), and x T(4) is exactly R45(x)
    logic signed [18:0] s4_in_re;
    logic signed [18:0] s4_in_im;
    logic               s4_rotate;

    always_ff @(posedge clk) begin
      case (t_prepare)
        2'd0: begin
          s4_in_re <= 19'(s3_x_re);
          s4_in_im <= 19'(s3_x_im);
        end
        2'd1: begin
          s4_in_re <= 19'(s3_x_re) - 19'(s3_x_im);
          s4_in_im <= 19'(s3_x_re) + 19'(s3_x_im);
        end
        2'd2: begin
          s4_in_re <= -19'(s3_x_im);
          s4_in_im <= 19'(s3_x_re);
        end
        default: begin
          s4_in_re <= -19'(s3_x_re) - 19'(s3_x_im);
          s4_in_im <= 19'(s3_x_re) - 19'(s3_x_im);
        end
      endcase
      s4_rotate <= t_prepare[0];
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
      s6_z_re <= s5_z_re;
      s6_z_im <= s5_z_im;
    end

    // Odd lanes take j^2 z = -z
    always_ff @(posedge clk) begin
      odd_re <= -s5_z_re;
      odd_im <= -s5_z_im;
    end

  end else begin : g_twiddle

    // Three products, k1 = C (xr + xi), k2 = xi (C + S) and
    // k3 = xr (S - C), give re = k1 - k2 and im = k1 + k3 exactly.
    function automatic logic [47:0] coefficients(input int k);
      return {cosine(k), 16'(cosine(k) + sine(k)), 16'(sine(k) - cosine(k))};
    endfunction

    // The coefficients take four values, selected by t, which keeps each
    // product down to a choice of four constant multiplications.
    logic signed [15:0] coef_cos;
    logic signed [15:0] coef_sum;
    logic signed [15:0] coef_difference;

    always_comb begin
      case (t_product)
        2'd0:    {coef_cos, coef_sum, coef_difference} = coefficients(0);
        2'd1:    {coef_cos, coef_sum, coef_difference} = coefficients(N1);
        2'd2:    {coef_cos, coef_sum, coef_difference} = coefficients(2 * N1);
        default: {coef_cos, coef_sum, coef_difference} = coefficients(3 * N1);
      endcase
    end

    // Products alone in their stage
    logic signed [33:0] s4_k1;
    logic signed [33:0] s4_k2;
    logic signed [33:0] s4_k3;

    always_ff @(posedge clk) begin
      s4_k1 <= s3_x_sum * coef_cos;
      s4_k2 <= s3_x_im * coef_sum;
      s4_k3 <= s3_x_re * coef_difference;
    end

    logic signed [33:0] z_full_re;
    logic signed [33:0] z_full_im;
    logic signed [17:0] z_next_re;
    logic signed [17:0] z_next_im;

    assign z_full_re = s4_k1 - s4_k2;
    assign z_full_im = s4_k1 + s4_k3;
    assign z_next_re = z_full_re[31:14];
    assign z_next_im = z_full_im[31:14];

    always_ff @(posedge clk) begin
      s5_z_re <= z_next_re;
      s5_z_im <= z_next_im;
      s6_z_re <= s5_z_re;
      s6_z_im <= s5_z_im;
    end

    if (N1 % 2 == 1) begin : g_odd

      // R45 inputs of j^(n1 >> 1) z, each one signed sum of z's parts
      logic signed [18:0] s5_in_re;
      logic signed [18:0] s5_in_im;

      always_ff @(posedge clk) begin
        case (N1 >> 1)
          0: begin
            s5_in_re <= 19'(z_next_re) - 19'(z_next_im);
            s5_in_im <= 19'(z_next_re) + 19'(z_next_im);
          end
          1: begin
            s5_in_re <= -19'(z_next_re) - 19'(z_next_im);
            s5_in_im <= 19'(z_next_re) - 19'(z_next_im);
          end
          2: begin
            s5_in_re <= 19'(z_next_im) - 19'(z_next_re);
            s5_in_im <= -19'(z_next_re) - 19'(z_next_im);
          end
          default: begin
            s5_in_re <= 19'(z_next_re) + 19'(z_next_im);
            s5_in_im <= 19'(z_next_im) - 19'(z_next_re);
          end
        endcase
      end

      logic signed [32:0] r45_re;
      logic signed [32:0] r45_im;

      assign r45_re = 33'(s5_in_re) * 33'(R45);
      assign r45_im = 33'(s5_in_im) * 33'(R45);

      always_ff @(posedge clk) begin
        odd_re <= r45_re[31:14];
        odd_im <= r45_im[31:14];
      end

    end else begin : g_even

      // Even n1 rotates by j^(n1 >> 1) only
      always_ff @(posedge clk) begin
        if (N1 == 2) begin
          odd_re <= -s5_z_im;
          odd_im <= s5_z_re;
        end else begin
          odd_re <= s5_z_im;
          odd_im <= -s5_z_re;
        end
      end

    end

  end

  assign z_re = s6_z_re;
  assign z_im = s6_z_im;

endmodule
