// ----------------------------------------------------------------------
// anemone_pmi_proj_lanes.sv -- half sums of every lane
// ----------------------------------------------------------------------

module anemone_pmi_proj_lanes
  import anemone_pmi_pkg::*;
#(
  parameter int ELEMENTS = 8
) (
  input  logic                               clk,
  input  logic                               hold_clk,
  input  logic signed [ELEMENTS-1:0][17:0]   z_re,
  input  logic signed [ELEMENTS-1:0][17:0]   z_im,
  input  logic signed [ELEMENTS/2-1:0][17:0] odd_re,
  input  logic signed [ELEMENTS/2-1:0][17:0] odd_im,
  input  logic                               half_next,
  output logic signed [LANES-1:0][19:0]      h0_re,
  output logic signed [LANES-1:0][19:0]      h0_im,
  output logic signed [LANES-1:0][19:0]      h1_re,
  output logic signed [LANES-1:0][19:0]      h1_im
);

  localparam int SUM_BITS = 20;

  // Row of +-v with the sign bit flipped, so that it is unsigned. The
  // rows of a sum leave -2^17 each, and one for each negated term, which
  // are gathered into one correction row.
  function automatic logic [SUM_BITS-1:0] term_row(input logic [17:0] v, input logic negative);
    return SUM_BITS'({~v[17] ^ negative, v[16:0] ^ {17{negative}}});
  endfunction

  localparam logic [SUM_BITS-1:0] TERM_CORRECTION = SUM_BITS'(-4 * 131072);

  // j^q (re + j im) as a row of each part: (re, im), (-im, re),
  // (-re, -im) or (im, -re)
  function automatic logic [SUM_BITS-1:0] turned_row(input logic [17:0] re, input logic [17:0] im,
                                                     input int q, input logic imaginary);
    case (q % 4)
      0:       return imaginary ? term_row(im, 1'b0) : term_row(re, 1'b0);
      1:       return imaginary ? term_row(re, 1'b0) : term_row(im, 1'b1);
      2:       return imaginary ? term_row(im, 1'b1) : term_row(re, 1'b1);
      default: return imaginary ? term_row(re, 1'b1) : term_row(im, 1'b0);
    endcase
  endfunction

  function automatic logic [SUM_BITS-1:0] turned_correction(input int q, input logic imaginary);
    return SUM_BITS'(imaginary ? (q % 4 == 2 || q % 4 == 3) : (q % 4 == 1 || q % 4 == 2));
  endfunction

  // ------------------------------------------------------------------
  // Operands of the half sums
  // ------------------------------------------------------------------
  // u[n1] of the even lanes is z[n1], and of the odd lanes the element's
  // R45 output for an odd n1 or z[n1] for an even n1 (whose turn
  // j^(n1 >> 1) the rows apply). With eight elements all of them come
  // straight from the elements. With four, the elements give n1 = 0 to 3
  // in one cycle and 4 to 7 in the next, so the first half is held for
  // the two lane cycles of its pair and the second half is held for the
  // second of them.
  logic [7:0][17:0] u0_re;
  logic [7:0][17:0] u0_im;
  logic [7:0][17:0] u1_re;
  logic [7:0][17:0] u1_im;
  logic [7:0][17:0] held_u0_re;
  logic [7:0][17:0] held_u0_im;
  logic [7:0][17:0] held_u1_re;
  logic [7:0][17:0] held_u1_im;

  if (ELEMENTS == 8) begin : g_direct

    for (genvar n1 = 0; n1 < 8; n1++) begin : g_n1
      assign u0_re[n1] = z_re[n1];
      assign u0_im[n1] = z_im[n1];
      assign u1_re[n1] = (n1 % 2 == 1) ? odd_re[n1 >> 1] : z_re[n1];
      assign u1_im[n1] = (n1 % 2 == 1) ? odd_im[n1 >> 1] : z_im[n1];
    end

    assign held_u0_re = u0_re;
    assign held_u0_im = u0_im;
    assign held_u1_re = u1_re;
    assign held_u1_im = u1_im;

  end else begin : g_held

    logic [3:0][17:0] first_z_re;
    logic [3:0][17:0] first_z_im;
    logic [1:0][17:0] first_odd_re;
    logic [1:0][17:0] first_odd_im;
    logic [3:0][17:0] second_z_re;
    logic [3:0][17:0] second_z_im;
    logic [1:0][17:0] second_odd_re;
    logic [1:0][17:0] second_odd_im;

    always_ff @(posedge hold_clk) begin
      first_z_re   <= z_re;
      first_z_im   <= z_im;
      first_odd_re <= odd_re;
      first_odd_im <= odd_im;
    end

    always_ff @(posedge clk) begin
      second_z_re   <= z_re;
      second_z_im   <= z_im;
      second_odd_re <= odd_re;
      second_odd_im <= odd_im;
    end

    // Lanes of half 0 take the second half from the elements, lanes of
    // half 1 from its register.
    for (genvar n1 = 0; n1 < 8; n1++) begin : g_n1
      localparam int E = n1 % 4;

      if (n1 < 4) begin : g_first
        assign u0_re[n1]      = first_z_re[E];
        assign u0_im[n1]      = first_z_im[E];
        assign u1_re[n1]      = (n1 % 2 == 1) ? first_odd_re[E >> 1] : first_z_re[E];
        assign u1_im[n1]      = (n1 % 2 == 1) ? first_odd_im[E >> 1] : first_z_im[E];
        assign held_u0_re[n1] = u0_re[n1];
        assign held_u0_im[n1] = u0_im[n1];
        assign held_u1_re[n1] = u1_re[n1];
        assign held_u1_im[n1] = u1_im[n1];
      end else begin : g_second
        assign u0_re[n1]      = z_re[E];
        assign u0_im[n1]      = z_im[E];
        assign u1_re[n1]      = (n1 % 2 == 1) ? odd_re[E >> 1] : z_re[E];
        assign u1_im[n1]      = (n1 % 2 == 1) ? odd_im[E >> 1] : z_im[E];
        assign held_u0_re[n1] = second_z_re[E];
        assign held_u0_im[n1] = second_z_im[E];
        assign held_u1_re[n1] = (n1 % 2 == 1) ? second_odd_re[E >> 1] : second_z_re[E];
        assign held_u1_im[n1] = (n1 % 2 == 1) ? second_odd_im[E >> 1] : second_z_im[E];
      end
    end

  end

  // ------------------------------------------------------------------
  // H0 and H1 of each lane
  // ------------------------------------------------------------------
  // Lane k is beam lane i = k (LANES = 8) or 4 half + k (LANES = 4), so
  // e = k & 1 and i' = i >> 1, and H = sum over r of j^(i' r) u[r]. At
  // LANES = 4 each row is one of two fixed turns of one of two sources,
  // chosen by a registered copy of the half.
  for (genvar k = 0; k < LANES; k++) begin : g_lane

    localparam int E     = k & 1;
    localparam int STEP0 = k >> 1;
    localparam int STEP1 = (LANES == 8) ? (k >> 1) : (k >> 1) + 2;

    logic [1:0][4:0][1:0] half;
    logic [SUM_BITS-1:0]  half_sum_re [2];
    logic [SUM_BITS-1:0]  half_carry_re [2];
    logic [SUM_BITS-1:0]  half_sum_im [2];
    logic [SUM_BITS-1:0]  half_carry_im [2];

    // One copy of the half for each row of each part, because one copy
    // for a whole half sum needs a buffer chain as long as the sum.
    if (LANES == 4) begin : g_phase
      (* keep *) always_ff @(posedge clk) begin
        half <= {20{half_next}};
      end
    end else begin : g_single
      assign half = '0;
    end

    for (genvar s = 0; s < 2; s++) begin : g_half

      logic [4:0][SUM_BITS-1:0] rows_re;
      logic [4:0][SUM_BITS-1:0] rows_im;
      logic [SUM_BITS-1:0]      correction0_re;
      logic [SUM_BITS-1:0]      correction0_im;
      logic [SUM_BITS-1:0]      correction1_re;
      logic [SUM_BITS-1:0]      correction1_im;

      // Turn q = i' r plus, for an odd lane and an even n1, n1 >> 1
      function automatic int turn(input int step, input int r);
        return step * r + ((E == 1 && r % 2 == 0) ? ((4 * s + r) >> 1) : 0);
      endfunction

      always_comb begin
        correction0_re = TERM_CORRECTION;
        correction0_im = TERM_CORRECTION;
        correction1_re = TERM_CORRECTION;
        correction1_im = TERM_CORRECTION;
        for (int r = 0; r < 4; r++) begin
          correction0_re = correction0_re + turned_correction(turn(STEP0, r), 1'b0);
          correction0_im = correction0_im + turned_correction(turn(STEP0, r), 1'b1);
          correction1_re = correction1_re + turned_correction(turn(STEP1, r), 1'b0);
          correction1_im = correction1_im + turned_correction(turn(STEP1, r), 1'b1);
        end
      end

      for (genvar r = 0; r < 4; r++) begin : g_row
        localparam int N1 = 4 * s + r;

        logic [17:0] now_re;
        logic [17:0] now_im;
        logic [17:0] held_re;
        logic [17:0] held_im;

        assign now_re  = (E == 1) ? u1_re[N1] : u0_re[N1];
        assign now_im  = (E == 1) ? u1_im[N1] : u0_im[N1];
        assign held_re = (E == 1) ? held_u1_re[N1] : held_u0_re[N1];
        assign held_im = (E == 1) ? held_u1_im[N1] : held_u0_im[N1];

        assign rows_re[r] = half[s][r][0] ? turned_row(held_re, held_im, turn(STEP1, r), 1'b0)
                                          : turned_row(now_re, now_im, turn(STEP0, r), 1'b0);
        assign rows_im[r] = half[s][r][1] ? turned_row(held_re, held_im, turn(STEP1, r), 1'b1)
                                          : turned_row(now_re, now_im, turn(STEP0, r), 1'b1);
      end

      assign rows_re[4] = half[s][4][0] ? correction1_re : correction0_re;
      assign rows_im[4] = half[s][4][1] ? correction1_im : correction0_im;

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
