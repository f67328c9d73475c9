// ----------------------------------------------------------------------
// anemone_pmi_proj_lanes.sv -- half sums of every lane
// ----------------------------------------------------------------------

module anemone_pmi_proj_lanes
  import anemone_pmi_pkg::*;
(
  input  logic                          clk,
  input  logic signed [7:0][17:0]       z_re,
  input  logic signed [7:0][17:0]       z_im,
  input  logic signed [3:0][17:0]       odd_re,
  input  logic signed [3:0][17:0]       odd_im,
  input  logic                          half,
  output logic signed [LANES-1:0][19:0] h0_re,
  output logic signed [LANES-1:0][19:0] h0_im,
  output logic signed [LANES-1:0][19:0] h1_re,
  output logic signed [LANES-1:0][19:0] h1_im
);

  localparam int SUM_BITS = 20;

  // Row of +-v with the sign bit flipped, so that it is unsigned. The
  // rows of a sum leave -2^17 each, and one for each negated term, which
  // are gathered into one correction row.
  function automatic logic [SUM_BITS-1:0] term_row(input logic [17:0] v, input logic negative);
    return SUM_BITS'({~v[17] ^ negative, v[16:0] ^ {17{negative}}});
  endfunction

  localparam logic [SUM_BITS-1:0] TERM_CORRECTION = SUM_BITS'(-4 * 131072);

  // ------------------------------------------------------------------
  // Stage 7: H0 and H1 of each lane
  // ------------------------------------------------------------------
  // Lane k is beam lane i = k (LANES = 8) or 4 half + k (LANES = 4), so
  // e = k & 1 and i' = i >> 1, and H = sum over r of j^(i' r) u[r].
  for (genvar k = 0; k < LANES; k++) begin : g_lane

    localparam int E        = k & 1;
    localparam int STEP_LOW = (k >> 1) & 1;

    logic              negate;
    logic [1:0]        step;
    logic [SUM_BITS-1:0] half_sum_re [2];
    logic [SUM_BITS-1:0] half_carry_re [2];
    logic [SUM_BITS-1:0] half_sum_im [2];
    logic [SUM_BITS-1:0] half_carry_im [2];

    assign negate = (LANES == 8) ? 1'((k >> 2) & 1) : half;
    assign step   = {negate, 1'(STEP_LOW)};

    for (genvar s = 0; s < 2; s++) begin : g_half

      logic [3:0][17:0] u_re;
      logic [3:0][17:0] u_im;
      logic [4:0][SUM_BITS-1:0] rows_re;
      logic [4:0][SUM_BITS-1:0] rows_im;

      // Odd lanes take u of an odd n1 = 4 s + r from the element's R45
      // output (odd_re[n1 >> 1]), and of an even n1 from z, which their
      // rotation turns by j^(n1 >> 1) as well.
      for (genvar r = 0; r < 4; r++) begin : g_input
        localparam int N1 = 4 * s + r;

        if (E == 1 && N1 % 2 == 1) begin : g_odd
          assign u_re[r] = odd_re[N1 >> 1];
          assign u_im[r] = odd_im[N1 >> 1];
        end else begin : g_z
          assign u_re[r] = z_re[N1];
          assign u_im[r] = z_im[N1];
        end
      end

      function automatic logic [1:0] extra_turn(input int r);
        return (E == 1 && r % 2 == 0) ? 2'((4 * s + r) >> 1) : 2'd0;
      endfunction

      // j^(i' r) u[r] for r = 0 to 3: the power j^q with q = i' r mod 4,
      // and the extra turn of an odd lane, takes (re, im) to (re, im),
      // (-im, re), (-re, -im) or (im, -re).
      always_comb begin
        rows_re[4] = TERM_CORRECTION;
        rows_im[4] = TERM_CORRECTION;
        for (int r = 0; r < 4; r++) begin
          logic [1:0] q;
          q = 2'(int'(step) * r) + extra_turn(r);
          case (q)
            2'd0: begin
              rows_re[r] = term_row(u_re[r], 1'b0);
              rows_im[r] = term_row(u_im[r], 1'b0);
            end
            2'd1: begin
              rows_re[r] = term_row(u_im[r], 1'b1);
              rows_im[r] = term_row(u_re[r], 1'b0);
            end
            2'd2: begin
              rows_re[r] = term_row(u_re[r], 1'b1);
              rows_im[r] = term_row(u_im[r], 1'b1);
            end
            default: begin
              rows_re[r] = term_row(u_im[r], 1'b0);
              rows_im[r] = term_row(u_re[r], 1'b1);
            end
          endcase
          rows_re[4] = rows_re[4] + SUM_BITS'(q == 2'd1 || q == 2'd2);
          rows_im[4] = rows_im[4] + SUM_BITS'(q == 2'd2 || q == 2'd3);
        end
      end

      anemone_pmi_proj_compressor #(
        .ROWS (5),
        .WIDTH(SUM_BITS)
      ) u_half_re (
        .rows (rows_re),
        .sum  (half_sum_re[s]),
        .carry(half_carry_re[s])
      );

      anemone_pmi_proj_compressor #(
        .ROWS (5),
        .WIDTH(SUM_BITS)
      ) u_half_im (
        .rows (rows_im),
        .sum  (half_sum_im[s]),
        .carry(half_carry_im[s])
      );

    end

    // The half sums are held inverted, because the mapped flip-flop has
    // only an inverted output, which then drives the ports directly.
    logic [19:0] h0_inverted_re;
    logic [19:0] h0_inverted_im;
    logic [19:0] h1_inverted_re;
    logic [19:0] h1_inverted_im;

    always_ff @(posedge clk) begin
      logic [SUM_BITS-1:0] h0_total_re;
      logic [SUM_BITS-1:0] h0_total_im;
      logic [SUM_BITS-1:0] h1_total_re;
      logic [SUM_BITS-1:0] h1_total_im;
      h0_total_re = half_sum_re[0] + half_carry_re[0];
      h0_total_im = half_sum_im[0] + half_carry_im[0];
      h1_total_re = half_sum_re[1] + half_carry_re[1];
      h1_total_im = half_sum_im[1] + half_carry_im[1];
      h0_inverted_re <= ~h0_total_re[19:0];
      h0_inverted_im <= ~h0_total_im[19:0];
      h1_inverted_re <= ~h1_total_re[19:0];
      h1_inverted_im <= ~h1_total_im[19:0];
    end

    assign h0_re[k] = ~h0_inverted_re;
    assign h0_im[k] = ~h0_inverted_im;
    assign h1_re[k] = ~h1_inverted_re;
    assign h1_im[k] = ~h1_inverted_im;

  end

endmodule
