// ----------------------------------------------------------------------
// anemone_pmi_proj_lanes.sv -- half sums and beam magnitudes per lane
// ----------------------------------------------------------------------

module anemone_pmi_proj_lanes
  import anemone_pmi_pkg::*;
(
  input  logic                          clk,
  input  logic signed [7:0][17:0]       z_re,
  input  logic signed [7:0][17:0]       z_im,
  input  logic signed [7:0][17:0]       odd_re,
  input  logic signed [7:0][17:0]       odd_im,
  input  logic                          half,
  output logic signed [LANES-1:0][19:0] h0_re,
  output logic signed [LANES-1:0][19:0] h0_im,
  output logic signed [LANES-1:0][19:0] h1_re,
  output logic signed [LANES-1:0][19:0] h1_im,
  output logic        [LANES-1:0][19:0] magnitude_re,
  output logic        [LANES-1:0][19:0] magnitude_im
);

  // ------------------------------------------------------------------
  // Radix-2 butterflies, by lane parity e and array half s
  // ------------------------------------------------------------------
  logic signed [18:0] sum_even_re     [2][2];
  logic signed [18:0] sum_even_im     [2][2];
  logic signed [18:0] diff_even_re    [2][2];
  logic signed [18:0] diff_even_im    [2][2];
  logic signed [18:0] sum_odd_re      [2][2];
  logic signed [18:0] sum_odd_im      [2][2];
  logic signed [18:0] diff_odd_re     [2][2];
  logic signed [18:0] diff_odd_im     [2][2];

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      for (int s = 0; s < 2; s++) begin
        logic signed [17:0] v_re [4];
        logic signed [17:0] v_im [4];
        for (int r = 0; r < 4; r++) begin
          v_re[r] = (e == 0) ? z_re[4 * s + r] : odd_re[4 * s + r];
          v_im[r] = (e == 0) ? z_im[4 * s + r] : odd_im[4 * s + r];
        end
        sum_even_re[e][s]  = 19'(v_re[0]) + 19'(v_re[2]);
        sum_even_im[e][s]  = 19'(v_im[0]) + 19'(v_im[2]);
        diff_even_re[e][s] = 19'(v_re[0]) - 19'(v_re[2]);
        diff_even_im[e][s] = 19'(v_im[0]) - 19'(v_im[2]);
        sum_odd_re[e][s]   = 19'(v_re[1]) + 19'(v_re[3]);
        sum_odd_im[e][s]   = 19'(v_im[1]) + 19'(v_im[3]);
        diff_odd_re[e][s]  = 19'(v_re[1]) - 19'(v_re[3]);
        diff_odd_im[e][s]  = 19'(v_im[1]) - 19'(v_im[3]);
      end
    end
  end

  // ------------------------------------------------------------------
  // Stage 7: H0 and H1 of each lane
  // ------------------------------------------------------------------
  // Lane k is beam lane i = k (LANES = 8) or 4 half + k (LANES = 4), so
  // e = k & 1 and i' = i >> 1. Bit 1 of i' picks the sign of the
  // second butterfly input, and bit 0 picks j D over C.
  logic signed [LANES-1:0][19:0] half_re [2];
  logic signed [LANES-1:0][19:0] half_im [2];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      int  e;
      int  step_low;
      logic negate;
      e        = k & 1;
      step_low = (k >> 1) & 1;
      negate   = (LANES == 8) ? 1'((k >> 2) & 1) : half;
      for (int s = 0; s < 2; s++) begin
        if (step_low == 0) begin
          if (negate) begin
            half_re[s][k] = 20'(sum_even_re[e][s]) - 20'(sum_odd_re[e][s]);
            half_im[s][k] = 20'(sum_even_im[e][s]) - 20'(sum_odd_im[e][s]);
          end else begin
            half_re[s][k] = 20'(sum_even_re[e][s]) + 20'(sum_odd_re[e][s]);
            half_im[s][k] = 20'(sum_even_im[e][s]) + 20'(sum_odd_im[e][s]);
          end
        end else begin
          if (negate) begin
            half_re[s][k] = 20'(diff_even_re[e][s]) + 20'(diff_odd_im[e][s]);
            half_im[s][k] = 20'(diff_even_im[e][s]) - 20'(diff_odd_re[e][s]);
          end else begin
            half_re[s][k] = 20'(diff_even_re[e][s]) - 20'(diff_odd_im[e][s]);
            half_im[s][k] = 20'(diff_even_im[e][s]) + 20'(diff_odd_re[e][s]);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    h0_re <= half_re[0];
    h0_im <= half_im[0];
    h1_re <= half_re[1];
    h1_im <= half_im[1];
  end

  // ------------------------------------------------------------------
  // Stage 8: beam value y = H0 + H1 and its magnitude per component
  // ------------------------------------------------------------------
  // |y| stays below 2^20 for 16-bit estimates, so 20 bits hold it.
  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      logic signed [20:0] y_re;
      logic signed [20:0] y_im;
      y_re = 21'(signed'(h0_re[k])) + 21'(signed'(h1_re[k]));
      y_im = 21'(signed'(h0_im[k])) + 21'(signed'(h1_im[k]));
      magnitude_re[k] <= y_re[20] ? 20'(-y_re) : 20'(y_re);
      magnitude_im[k] <= y_im[20] ? 20'(-y_im) : 20'(y_im);
    end
  end

endmodule
