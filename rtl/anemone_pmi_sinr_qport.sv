// ----------------------------------------------------------------------
// anemone_pmi_sinr_qport.sv -- one value of A = 64 Q + v sigma^2 I
// ----------------------------------------------------------------------

module anemone_pmi_sinr_qport #(
  parameter bit ALL_KINDS = 1'b1
) (
  input  logic              clk,
  input  logic [4:0]        kind,
  input  logic              beta,
  input  logic [1:0]        p,
  input  logic              n,
  input  logic [67:0][63:0] entries,
  input  logic [7:0][67:0]  rotated,
  input  logic [3:0][33:0]  floors,
  output logic [24:0]       value
);

  // Four bits per slot: 3 imaginary part, 2:0 coefficient -2 to 2
  logic [39:0] coefficient;

  always_comb begin
    case (kind)
      5'd0  : coefficient = 40'h2222221111;
      5'd1  : coefficient = 40'h6266261111;
      5'd2  : coefficient = 40'h2666621111;
      5'd3  : coefficient = 40'h6622661111;
      5'd4  : coefficient = 40'h0600207171;
      5'd5  : coefficient = 40'ha8ea8a0000;
      5'd6  : coefficient = 40'h6000027711;
      5'd7  : coefficient = 40'h8aaaa80000;
      5'd8  : coefficient = 40'h0026001771;
      5'd9  : coefficient = 40'hae88ae0000;
      5'd10 : coefficient = 40'h0062001771;
      5'd11 : coefficient = 40'hee88aa0000;
      5'd12 : coefficient = 40'h2000067711;
      5'd13 : coefficient = 40'h8aeea80000;
      5'd14 : coefficient = 40'h0200607171;
      5'd15 : coefficient = 40'ha8ae8a0000;
      5'd16 : coefficient = 40'h2222221111;
      5'd17 : coefficient = 40'h6266261111;
      5'd18 : coefficient = 40'h2666621111;
      5'd19 : coefficient = 40'h0000000211;
      5'd20 : coefficient = 40'h0000611000;
      5'd21 : coefficient = 40'h7171000000;
      5'd22 : coefficient = 40'h9f9f000000;
      5'd23 : coefficient = 40'h0000000211;
      default : coefficient = 40'h0;
    endcase
  end

  // Entry of the thread's beam at a constant index. Diagonal entries are
  // real, so their imaginary halves are never read.
  function automatic logic [69:0] beam_entry(input logic [67:0][63:0] entries, input logic beta,
                                             input int index);
    logic [63:0] word;
    word = beta ? entries[34 + index] : entries[index];
    if (index == 0 || index == 1 || index == 3 || index == 4 || index == 6 || index == 7
        || index == 9 || index == 10 || index == 24 || index == 28 || index == 31 || index == 33) begin
      word[63:32] = 32'd0;
    end
    return {35'(signed'(word[63:32])), 35'(signed'(word[31:0]))};
  endfunction

  // R45 copy {im, re} of 34-bit parts as a slot value
  function automatic logic [69:0] widen(input logic [67:0] copy);
    return {35'(signed'(copy[67:34])), 35'(signed'(copy[33:0]))};
  endfunction

  // Slot values {im, re} and angles for each group of kinds
  logic [69:0] slot [10];
  logic [2:0]  slot_angle [10];
  logic [2:0]  phi;
  logic [2:0]  theta;

  always_comb begin
    phi   = {1'b0, n, 1'b0};
    theta = {1'b0, p};
    for (int s = 0; s < 10; s++) begin
      slot[s]       = 70'd0;
      slot_angle[s] = 3'd0;
    end
    if (kind < 5'd19) begin
      slot[0] = beam_entry(entries, beta, 24);
      slot[1] = beam_entry(entries, beta, 28);
      slot[2] = beam_entry(entries, beta, 31);
      slot[3] = beam_entry(entries, beta, 33);
      slot[4] = beam_entry(entries, beta, 25);
      slot[5] = beam_entry(entries, beta, 26);
      slot[6] = beam_entry(entries, beta, 27);
      slot[7] = beam_entry(entries, beta, 29);
      slot[8] = beam_entry(entries, beta, 30);
      slot[9] = beam_entry(entries, beta, 32);
      slot_angle[4] = theta;
      slot_angle[5] = phi;
      slot_angle[6] = phi + theta;
      slot_angle[7] = phi - theta;
      slot_angle[8] = phi;
      slot_angle[9] = theta;
      // R45 copies for odd angles, ahead of the rotation by j^k
      if (theta[0]) begin
        slot[4] = widen(beta ? rotated[4] : rotated[0]);
        slot[6] = widen(beta ? rotated[5] : rotated[1]);
        slot[7] = widen(beta ? rotated[6] : rotated[2]);
        slot[9] = widen(beta ? rotated[7] : rotated[3]);
      end
    end else if (!ALL_KINDS) begin
      slot[0] = 70'd0;
    end else if (kind < 5'd23) begin
      slot[0] = beam_entry(entries, beta, 0);
      slot[1] = beam_entry(entries, beta, 1);
      slot[2] = beam_entry(entries, beta, 2);
      slot_angle[2] = phi;
      slot_angle[5] = phi;
      slot_angle[7] = phi;
      slot_angle[8] = -phi;
      case (p)
        2'd0: begin
          slot[3] = beam_entry(entries, beta, 0);
          slot[4] = beam_entry(entries, beta, 1);
          slot[5] = beam_entry(entries, beta, 2);
          slot[6] = beam_entry(entries, beta, 0);
          slot[7] = beam_entry(entries, beta, 2);
          slot[8] = beam_entry(entries, beta, 2);
          slot[8][69:35] = -slot[8][69:35];
          slot[9] = beam_entry(entries, beta, 1);
        end
        2'd1: begin
          slot[3] = beam_entry(entries, beta, 3);
          slot[4] = beam_entry(entries, beta, 4);
          slot[5] = beam_entry(entries, beta, 5);
          slot[6] = beam_entry(entries, beta, 12);
          slot[7] = beam_entry(entries, beta, 13);
          slot[8] = beam_entry(entries, beta, 14);
          slot[9] = beam_entry(entries, beta, 15);
        end
        2'd2: begin
          slot[3] = beam_entry(entries, beta, 6);
          slot[4] = beam_entry(entries, beta, 7);
          slot[5] = beam_entry(entries, beta, 8);
          slot[6] = beam_entry(entries, beta, 16);
          slot[7] = beam_entry(entries, beta, 17);
          slot[8] = beam_entry(entries, beta, 18);
          slot[9] = beam_entry(entries, beta, 19);
        end
        default: begin
          slot[3] = beam_entry(entries, beta, 9);
          slot[4] = beam_entry(entries, beta, 10);
          slot[5] = beam_entry(entries, beta, 11);
          slot[6] = beam_entry(entries, beta, 20);
          slot[7] = beam_entry(entries, beta, 21);
          slot[8] = beam_entry(entries, beta, 22);
          slot[9] = beam_entry(entries, beta, 23);
        end
      endcase
    end else begin
      slot[0] = beam_entry(entries, beta, 0);
      slot[1] = beam_entry(entries, beta, 1);
      slot[2] = beam_entry(entries, beta, 2);
      slot_angle[2] = {p[0], n, 1'b0};
    end
  end

  // Signed terms: rotated part times coefficient, one negation per term
  logic signed [36:0] term [10];

  always_comb begin
    for (int s = 0; s < 10; s++) begin
      logic signed [34:0] re;
      logic signed [34:0] im;
      logic [1:0]         quarter;
      logic               imaginary;
      logic               negative;
      logic signed [35:0] magnitude;
      logic [2:0]         weight;

      re        = slot[s][34:0];
      im        = slot[s][69:35];
      quarter   = slot_angle[s][2:1];
      imaginary = coefficient[4 * s + 3];
      weight    = coefficient[4 * s +: 3];
      // Part of j^quarter (re + j im): re, -im, -re, im or im, re, -im, -re
      case ({imaginary, quarter})
        3'b000:  magnitude = 36'(re);
        3'b001:  magnitude = 36'(im);
        3'b010:  magnitude = 36'(re);
        3'b011:  magnitude = 36'(im);
        3'b100:  magnitude = 36'(im);
        3'b101:  magnitude = 36'(re);
        3'b110:  magnitude = 36'(im);
        default: magnitude = 36'(re);
      endcase
      case ({imaginary, quarter})
        3'b001, 3'b010, 3'b110, 3'b111: negative = 1'b1;
        default:                        negative = 1'b0;
      endcase
      if (weight[2]) begin
        negative = !negative;
      end
      if (weight == 3'd2 || weight == 3'd6) begin
        magnitude = magnitude <<< 1;
      end
      if (weight == 3'd0) begin
        term[s] = 37'sd0;
      end else if (negative) begin
        term[s] = -37'(magnitude);
      end else begin
        term[s] = 37'(magnitude);
      end
    end
  end

  // Floor of the diagonal: v sigma^2 for the rank of the kind
  logic [33:0] floor_value;

  always_comb begin
    if (kind < 5'd4) begin
      floor_value = floors[3];
    end else if (kind >= 5'd16 && kind < 5'd19) begin
      floor_value = floors[2];
    end else if (kind == 5'd19 || kind == 5'd20) begin
      floor_value = floors[1];
    end else if (kind == 5'd23) begin
      floor_value = floors[0];
    end else begin
      floor_value = 34'd0;
    end
  end

  // Pipeline: terms, partial sums, total, 64 total + floor
  logic signed [36:0] term_1 [10];
  logic [33:0]        floor_1;
  logic signed [38:0] part_2 [3];
  logic [33:0]        floor_2;
  logic signed [39:0] total_3;
  logic [33:0]        floor_3;
  logic signed [47:0] matrix_4;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 10; s++) begin
      term_1[s] <= term[s];
    end
    floor_1   <= floor_value;
    part_2[0] <= (39'(term_1[0]) + 39'(term_1[1])) + (39'(term_1[2]) + 39'(term_1[3]));
    part_2[1] <= (39'(term_1[4]) + 39'(term_1[5])) + (39'(term_1[6]) + 39'(term_1[7]));
    part_2[2] <= 39'(term_1[8]) + 39'(term_1[9]);
    floor_2   <= floor_1;
    total_3   <= (40'(part_2[0]) + 40'(part_2[1])) + 40'(part_2[2]);
    floor_3  <= floor_2;
    matrix_4 <= (48'(total_3) <<< 6) + 48'(signed'({14'd0, floor_3}));
  end

  // Conversion, registered by the value register that takes the result
  anemone_pmi_sinr_tofloat u_tofloat (
    .value (matrix_4),
    .result(value)
  );

endmodule
