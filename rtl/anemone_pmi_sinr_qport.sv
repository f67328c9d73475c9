// ----------------------------------------------------------------------
// anemone_pmi_sinr_qport.sv -- one value of A for the load port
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
  input  logic [7:0][77:0]  rotated,
  input  logic [3:0][33:0]  floors,
  output logic [24:0]       value
);

  // ------------------------------------------------------------------
  // Kind decode, registered
  // ------------------------------------------------------------------

  // Four bits per slot: 3 imaginary part, 2:0 coefficient -2 to 2
  logic [39:0] coefficient_0;

  always_comb begin
    case (kind)
      5'd0  : coefficient_0 = 40'h2222221111;
      5'd1  : coefficient_0 = 40'h6266261111;
      5'd2  : coefficient_0 = 40'h2666621111;
      5'd3  : coefficient_0 = 40'h6622661111;
      5'd4  : coefficient_0 = 40'h0600207171;
      5'd5  : coefficient_0 = 40'ha8ea8a0000;
      5'd6  : coefficient_0 = 40'h6000027711;
      5'd7  : coefficient_0 = 40'h8aaaa80000;
      5'd8  : coefficient_0 = 40'h0026001771;
      5'd9  : coefficient_0 = 40'hae88ae0000;
      5'd10 : coefficient_0 = 40'h0062001771;
      5'd11 : coefficient_0 = 40'hee88aa0000;
      5'd12 : coefficient_0 = 40'h2000067711;
      5'd13 : coefficient_0 = 40'h8aeea80000;
      5'd14 : coefficient_0 = 40'h0200607171;
      5'd15 : coefficient_0 = 40'ha8ae8a0000;
      5'd16 : coefficient_0 = 40'h2222221111;
      5'd17 : coefficient_0 = 40'h6266261111;
      5'd18 : coefficient_0 = 40'h2666621111;
      5'd19 : coefficient_0 = 40'h0000000211;
      5'd20 : coefficient_0 = 40'h0000611000;
      5'd21 : coefficient_0 = 40'h7171000000;
      5'd22 : coefficient_0 = 40'h9f9f000000;
      5'd23 : coefficient_0 = 40'h0000000211;
      default : coefficient_0 = 40'h0;
    endcase
  end

  // Floor of the diagonal: v sigma^2 for the rank of the kind. Ranks 3
  // and 4 (kinds 0 to 18) form their values with 8 fraction bits.
  logic [33:0] floor_0;
  logic        fraction_0;

  assign fraction_0 = (kind < 5'd19);

  always_comb begin
    if (kind < 5'd4) begin
      floor_0 = floors[3];
    end else if (kind >= 5'd16 && kind < 5'd19) begin
      floor_0 = floors[2];
    end else if (kind == 5'd19 || kind == 5'd20) begin
      floor_0 = floors[1];
    end else if (kind == 5'd23) begin
      floor_0 = floors[0];
    end else begin
      floor_0 = 34'd0;
    end
  end

  // Kept out of FSM extraction, because a recoded register no longer
  // pairs with the RTL's in the equivalence check against the RTL
  (* fsm_encoding = "none" *)
  logic        n_1;
  logic [33:0] floor_1;
  logic        fraction_1;

  always_ff @(posedge clk) begin
    n_1         <= n;
    floor_1     <= floor_0;
    fraction_1  <= fraction_0;
  end

  // Slot selects, one copy per slot, each a register of its own kept
  // through synthesis. Flat synthesis would merge the copies, and one
  // register would then drive all ten slot multiplexers through a
  // buffer tree.
  // rank_1: kinds 0 to 18; pair_1: kinds 19 to 22; otherwise kind 23
  // or no kind.
  logic [9:0]      rank_1;
  logic [9:0]      pair_1;
  logic [9:0]      beta_1;
  logic [9:0][1:0] p_1;

  for (genvar s = 0; s < 10; s++) begin : g_select
    (* keep *) always_ff @(posedge clk) begin
      rank_1[s] <= (kind < 5'd19);
      pair_1[s] <= (kind >= 5'd19 && kind < 5'd23);
      beta_1[s] <= beta;
      p_1[s]    <= p;
    end
  end

  // ------------------------------------------------------------------
  // Slot selection and signed rows
  // ------------------------------------------------------------------

  // Entry of the thread's beam at a constant index, shifted up by the
  // fraction bits. Diagonal entries are real, so their imaginary halves
  // are never read.
  function automatic logic [79:0] beam_entry(input logic [67:0][63:0] entries, input logic beta,
                                             input int index, input int fraction);
    logic [63:0] word;
    word = beta ? entries[34 + index] : entries[index];
    if (index == 0 || index == 1 || index == 3 || index == 4 || index == 6 || index == 7
        || index == 9 || index == 10 || index == 24 || index == 28 || index == 31 || index == 33) begin
      word[63:32] = 32'd0;
    end
    return {40'(signed'(word[63:32])) << fraction, 40'(signed'(word[31:0])) << fraction};
  endfunction

  // R45 copy {im, re} of 39-bit parts as a slot value
  function automatic logic [79:0] widen(input logic [77:0] copy);
    return {40'(signed'(copy[77:39])), 40'(signed'(copy[38:0]))};
  endfunction

  // Slot angles and conjugation by kind, for the controls of each row
  logic [2:0]  slot_angle [10];
  logic [9:0]  slot_conjugate;
  logic [2:0]  phi;
  logic [2:0]  theta;

  always_comb begin
    phi            = {1'b0, n, 1'b0};
    theta          = {1'b0, p};
    slot_conjugate = 10'd0;
    for (int s = 0; s < 10; s++) begin
      slot_angle[s] = 3'd0;
    end
    if (kind < 5'd19) begin
      slot_angle[4] = theta;
      slot_angle[5] = phi;
      slot_angle[6] = phi + theta;
      slot_angle[7] = phi - theta;
      slot_angle[8] = phi;
      slot_angle[9] = theta;
    end else if (kind < 5'd23) begin
      slot_angle[2]     = phi;
      slot_angle[5]     = phi;
      slot_angle[7]     = phi;
      slot_angle[8]     = -phi;
      slot_conjugate[8] = (p == 2'd0);
    end else begin
      slot_angle[2] = {p[0], n, 1'b0};
    end
  end

  // Row controls: part of j^quarter (re + j im) is re, -im, -re, im or
  // im, re, -im, -re, then the coefficient's sign and doubling
  logic [9:0] pick_0;
  logic [9:0] negative_0;
  logic [9:0] double_0;
  logic [9:0] zero_0;
  logic [3:0] inverted_0;

  always_comb begin
    inverted_0 = 4'd0;
    for (int s = 0; s < 10; s++) begin
      logic [1:0] quarter;
      logic       imaginary;
      logic [2:0] weight;

      quarter   = slot_angle[s][2:1];
      imaginary = coefficient_0[4 * s + 3];
      weight    = coefficient_0[4 * s +: 3];
      pick_0[s] = imaginary ^ quarter[0];
      case ({imaginary, quarter})
        3'b001, 3'b010, 3'b110, 3'b111: negative_0[s] = 1'b1;
        default:                        negative_0[s] = 1'b0;
      endcase
      // A conjugated slot negates its imaginary part
      negative_0[s] = negative_0[s] ^ weight[2] ^ (slot_conjugate[s] && pick_0[s]);
      double_0[s]   = (weight == 3'd2 || weight == 3'd6);
      zero_0[s]     = (weight == 3'd0);
      if (!zero_0[s] && negative_0[s]) begin
        inverted_0 = inverted_0 + 4'd1;
      end
    end
  end

  logic [9:0] pick_1;
  logic [9:0] negative_1;
  logic [9:0] double_1;
  logic [9:0] zero_1;
  logic [3:0] inverted_1;

  always_ff @(posedge clk) begin
    pick_1     <= pick_0;
    negative_1 <= negative_0;
    double_1   <= double_0;
    zero_1     <= zero_0;
    inverted_1 <= inverted_0;
  end

  // Slot values {im, re} for each group of kinds. Kinds 0 to 18 read
  // the entries of rank_index with 8 fraction bits, and the slots of
  // rotates take the R45 copy rotated_copy for odd angles, ahead of the
  // rotation by j^k. Kinds 19 to 22 read pair_index by p, and kind 23
  // slots 0 to 2.
  function automatic int rank_index(input int s);
    case (s)
      0: return 24;
      1: return 28;
      2: return 31;
      3: return 33;
      4: return 25;
      5: return 26;
      6: return 27;
      7: return 29;
      8: return 30;
      default: return 32;
    endcase
  endfunction

  function automatic bit rotates(input int s);
    return s == 4 || s == 6 || s == 7 || s == 9;
  endfunction

  function automatic int rotated_copy(input int s);
    case (s)
      6: return 1;
      7: return 2;
      9: return 3;
      default: return 0;
    endcase
  endfunction

  // Slots 0 to 2 read entries 0 to 2 for every p
  function automatic int pair_index(input int p, input int s);
    int table_0 [10];
    int table_1 [10];
    int table_2 [10];
    int table_3 [10];
    table_0 = '{0, 1, 2, 0, 1, 2, 0, 2, 2, 1};
    table_1 = '{0, 1, 2, 3, 4, 5, 12, 13, 14, 15};
    table_2 = '{0, 1, 2, 6, 7, 8, 16, 17, 18, 19};
    table_3 = '{0, 1, 2, 9, 10, 11, 20, 21, 22, 23};
    case (p)
      0: return table_0[s];
      1: return table_1[s];
      2: return table_2[s];
      default: return table_3[s];
    endcase
  endfunction

  logic [79:0] slot [10];

  for (genvar s = 0; s < 10; s++) begin : g_slot
    // The copy index is a localparam, not a call in the select. With line
    // coverage on, Verilator 5.046 computes the offset of this wide select
    // before the call that sets it, so the first rotated read was wrong.
    localparam int COPY = rotated_copy(s);

    always_comb begin
      slot[s] = 80'd0;
      if (rank_1[s]) begin
        if (rotates(s) && p_1[s][0]) begin
          slot[s] = widen(beta_1[s] ? rotated[4 + COPY] : rotated[COPY]);
        end else begin
          slot[s] = beam_entry(entries, beta_1[s], rank_index(s), 8);
        end
      end else if (!ALL_KINDS) begin
        slot[s] = 80'd0;
      end else if (pair_1[s]) begin
        case (p_1[s])
          2'd0:    slot[s] = beam_entry(entries, beta_1[s], pair_index(0, s), 0);
          2'd1:    slot[s] = beam_entry(entries, beta_1[s], pair_index(1, s), 0);
          2'd2:    slot[s] = beam_entry(entries, beta_1[s], pair_index(2, s), 0);
          default: slot[s] = beam_entry(entries, beta_1[s], pair_index(3, s), 0);
        endcase
      end else if (s < 3) begin
        slot[s] = beam_entry(entries, beta_1[s], s, 0);
      end
    end
  end

  // Each row is the term sign-extended to 44 bits, inverted when negative.
  // The count of inverted rows is added back in the carry-save tree.
  logic [9:0][43:0] row;

  always_comb begin
    for (int s = 0; s < 10; s++) begin
      logic signed [40:0] magnitude;

      magnitude = pick_1[s] ? 41'(signed'(slot[s][79:40])) : 41'(signed'(slot[s][39:0]));
      if (double_1[s]) begin
        magnitude = magnitude <<< 1;
      end
      if (zero_1[s]) begin
        row[s] = 44'd0;
      end else if (negative_1[s]) begin
        row[s] = ~44'(magnitude);
      end else begin
        row[s] = 44'(magnitude);
      end
    end
  end

  // Floor row: v sigma^2 above its low six bits, or 8 v sigma^2 beside
  // a sum with 8 fraction bits
  logic [9:0][43:0] row_2;
  logic [3:0]       inverted_2;
  logic [43:0]      floor_row_2;
  logic [5:0]       floor_low_2;
  logic             fraction_2;

  always_ff @(posedge clk) begin
    row_2       <= row;
    inverted_2  <= inverted_1;
    floor_row_2 <= fraction_1 ? 44'(floor_1) << 3 : 44'(floor_1[33:6]);
    floor_low_2 <= fraction_1 ? 6'd0 : floor_1[5:0];
    fraction_2  <= fraction_1;
  end

  // ------------------------------------------------------------------
  // Sum of the rows and the floor row
  // ------------------------------------------------------------------

  // Ranks 1 and 2: A = 64 M + floor[5:0]. Ranks 3 and 4: A8 = 32 M, so
  // the port converts M with 3 fraction bits. M is the tree's sum.
  logic [11:0][43:0] tree_rows;
  logic [43:0]       tree_sum;
  logic [43:0]       tree_carry;

  always_comb begin
    for (int s = 0; s < 10; s++) begin
      tree_rows[s] = row_2[s];
    end
    tree_rows[10] = floor_row_2;
    tree_rows[11] = 44'(inverted_2);
  end

  anemone_pmi_sinr_compressor #(
    .ROWS (12),
    .WIDTH(44)
  ) u_tree (
    .rows (tree_rows),
    .sum  (tree_sum),
    .carry(tree_carry)
  );

  logic [43:0] tree_sum_3;
  logic [43:0] tree_carry_3;
  logic [5:0]  floor_low_3;
  logic        fraction_3;

  always_ff @(posedge clk) begin
    tree_sum_3   <= tree_sum;
    tree_carry_3 <= tree_carry;
    floor_low_3  <= floor_low_2;
    fraction_3   <= fraction_2;
  end

  // ------------------------------------------------------------------
  // Magnitude: M and M - 1 formed at once
  // ------------------------------------------------------------------

  logic [43:0] before_sum;
  logic [43:0] before_carry;
  logic [43:0] total;
  logic [43:0] total_less;
  logic [47:0] magnitude;

  always_comb begin
    before_sum   = tree_sum_3 ^ tree_carry_3 ^ {44{1'b1}};
    before_carry = (tree_sum_3 | tree_carry_3) << 1;
  end

  anemone_pmi_sinr_adder #(
    .WIDTH(44)
  ) u_total (
    .a       (tree_sum_3),
    .b       (tree_carry_3),
    .carry_in(1'b0),
    .sum     (total)
  );

  anemone_pmi_sinr_adder #(
    .WIDTH(44)
  ) u_total_less (
    .a       (before_sum),
    .b       (before_carry),
    .carry_in(1'b0),
    .sum     (total_less)
  );

  // -M = ~(M - 1). For ranks 1 and 2 with A < 0,
  // -A = 64 (-M - 1) + (64 - floor[5:0]), or 64 (-M) when the low bits
  // are zero.
  always_comb begin
    if (fraction_3) begin
      magnitude = total[43] ? {4'd0, ~total_less} : {4'd0, total};
    end else if (!total[43]) begin
      magnitude = {total[41:0], floor_low_3};
    end else if (floor_low_3 == 6'd0) begin
      magnitude = {~total_less[41:0], 6'd0};
    end else begin
      magnitude = {~total[41:0], 6'(-floor_low_3)};
    end
  end

  logic [47:0] magnitude_4;
  logic        sign_4;
  logic        fraction_4;

  always_ff @(posedge clk) begin
    magnitude_4 <= magnitude;
    sign_4      <= total[43];
    fraction_4  <= fraction_3;
  end

  // ------------------------------------------------------------------
  // Conversion, registered next to the port
  // ------------------------------------------------------------------

  // The value registers that take a load are spread over the whole value
  // file, so the conversion ends in a register and the long wires to them
  // get a stage without logic.
  logic [24:0] converted;

  anemone_pmi_sinr_tofloat u_tofloat (
    .magnitude(magnitude_4),
    .sign     (sign_4),
    .point    (fraction_4 ? 3'd3 : 3'd0),
    .result   (converted)
  );

  always_ff @(posedge clk) begin
    value <= converted;
  end

endmodule
