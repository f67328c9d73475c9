// ----------------------------------------------------------------------
// anemone_pmi_sinr_schedule_pkg.sv -- schedule tables of the search datapath
// ----------------------------------------------------------------------

// Written by tests/unit/sinr/schedule.py --package from the reference model.

package anemone_pmi_sinr_schedule_pkg;

  // Sizes
  localparam int STEPS        = 24;
  localparam int FMAS         = 5;
  localparam int VALUES       = 158;
  localparam int TERMS        = 12;
  localparam int EMIT         = 91;
  localparam int SOURCE_RECIP = 5;
  localparam int SOURCE_LOAD  = 6;
  localparam int SOURCE_CHAIN = 7;

  // Value registers: write phase and source (0 to 4 multiply-add unit,
  // 5 reciprocal, 6 load port, 7 previous register)
  localparam logic [789:0] VALUE_PHASE = {5'd11, 5'd6, 5'd11, 5'd6, 5'd17, 5'd10, 5'd5, 5'd13, 5'd13, 5'd7, 5'd7, 5'd10, 5'd5, 5'd12, 5'd16, 5'd10, 5'd5, 5'd10, 5'd10, 5'd5, 5'd16, 5'd0, 5'd12, 5'd0, 5'd12, 5'd3, 5'd19, 5'd12, 5'd7, 5'd7, 5'd2, 5'd2, 5'd19, 5'd14, 5'd0, 5'd16, 5'd19, 5'd14, 5'd19, 5'd14, 5'd10, 5'd9, 5'd9, 5'd9, 5'd9, 5'd9, 5'd4, 5'd4, 5'd11, 5'd0, 5'd19, 5'd14, 5'd9, 5'd4, 5'd13, 5'd5, 5'd0, 5'd14, 5'd9, 5'd4, 5'd17, 5'd12, 5'd7, 5'd15, 5'd4, 5'd22, 5'd23, 5'd18, 5'd23, 5'd18, 5'd23, 5'd18, 5'd23, 5'd18, 5'd4, 5'd21, 5'd4, 5'd21, 5'd3, 5'd21, 5'd2, 5'd21, 5'd6, 5'd23, 5'd18, 5'd13, 5'd13, 5'd8, 5'd2, 5'd20, 5'd2, 5'd20, 5'd1, 5'd20, 5'd1, 5'd20, 5'd15, 5'd15, 5'd15, 5'd15, 5'd15, 5'd15, 5'd10, 5'd6, 5'd1, 5'd7, 5'd2, 5'd6, 5'd1, 5'd7, 5'd2, 5'd6, 5'd1, 5'd3, 5'd22, 5'd3, 5'd22, 5'd3, 5'd22, 5'd3, 5'd22, 5'd21, 5'd20, 5'd17, 5'd17, 5'd17, 5'd17, 5'd17, 5'd17, 5'd12, 5'd4, 5'd3, 5'd3, 5'd2, 5'd1, 5'd0, 5'd23, 5'd22, 5'd21, 5'd20, 5'd19, 5'd18, 5'd17, 5'd16, 5'd15, 5'd14, 5'd13, 5'd12, 5'd12, 5'd11, 5'd10, 5'd10, 5'd9, 5'd9, 5'd8, 5'd7, 5'd6, 5'd5};
  localparam logic [473:0] VALUE_SOURCE = {3'd5, 3'd3, 3'd4, 3'd4, 3'd5, 3'd4, 3'd4, 3'd3, 3'd4, 3'd7, 3'd5, 3'd2, 3'd3, 3'd4, 3'd0, 3'd0, 3'd2, 3'd7, 3'd3, 3'd1, 3'd1, 3'd4, 3'd2, 3'd3, 3'd1, 3'd5, 3'd4, 3'd3, 3'd4, 3'd3, 3'd7, 3'd5, 3'd3, 3'd4, 3'd1, 3'd2, 3'd2, 3'd3, 3'd1, 3'd2, 3'd1, 3'd4, 3'd7, 3'd3, 3'd7, 3'd2, 3'd7, 3'd5, 3'd0, 3'd0, 3'd0, 3'd1, 3'd1, 3'd4, 3'd2, 3'd0, 3'd2, 3'd0, 3'd0, 3'd3, 3'd3, 3'd0, 3'd2, 3'd4, 3'd2, 3'd3, 3'd4, 3'd4, 3'd3, 3'd3, 3'd2, 3'd1, 3'd0, 3'd2, 3'd1, 3'd4, 3'd0, 3'd1, 3'd4, 3'd2, 3'd4, 3'd3, 3'd5, 3'd1, 3'd0, 3'd1, 3'd0, 3'd5, 3'd2, 3'd4, 3'd3, 3'd2, 3'd3, 3'd1, 3'd4, 3'd3, 3'd3, 3'd2, 3'd7, 3'd1, 3'd7, 3'd0, 3'd5, 3'd2, 3'd2, 3'd1, 3'd1, 3'd1, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0, 3'd1, 3'd4, 3'd2, 3'd0, 3'd3, 3'd2, 3'd0, 3'd1, 3'd0, 3'd0, 3'd1, 3'd4, 3'd7, 3'd0, 3'd7, 3'd2, 3'd5, 3'd6, 3'd7, 3'd6, 3'd6, 3'd6, 3'd6, 3'd6, 3'd6, 3'd6, 3'd6, 3'd6, 3'd6, 3'd6, 3'd6, 3'd6, 3'd6, 3'd6, 3'd7, 3'd6, 3'd6, 3'd7, 3'd6, 3'd7, 3'd6, 3'd6, 3'd6, 3'd6, 3'd6};

  // Term registers: write phase, and 1 for the log unit or 0 for the previous register
  localparam logic [59:0] TERM_PHASE = {5'd14, 5'd14, 5'd14, 5'd19, 5'd9, 5'd5, 5'd12, 5'd18, 5'd8, 5'd13, 5'd17, 5'd16};
  localparam logic [11:0] TERM_FROM_LOG = {1'd0, 1'd0, 1'd1, 1'd1, 1'd1, 1'd1, 1'd1, 1'd1, 1'd1, 1'd1, 1'd1, 1'd1};

  // Multiply-add operands per unit and phase: a, a is zero, b, c, negate a, negate product
  localparam logic [959:0] FMA_A = {
    8'd78, 8'd76, 8'd62, 8'd135, 8'd90, 8'd2, 8'd36, 8'd54, 8'd130, 8'd61, 8'd0, 8'd0, 8'd28, 8'd21, 8'd0, 8'd0, 8'd154, 8'd151, 8'd0, 8'd0, 8'd0, 8'd0, 8'd23, 8'd0,
    8'd39, 8'd66, 8'd64, 8'd133, 8'd88, 8'd0, 8'd33, 8'd44, 8'd124, 8'd60, 8'd94, 8'd0, 8'd0, 8'd11, 8'd0, 8'd125, 8'd0, 8'd111, 8'd0, 8'd0, 8'd0, 8'd148, 8'd144, 8'd0,
    8'd41, 8'd68, 8'd3, 8'd0, 8'd86, 8'd11, 8'd34, 8'd52, 8'd120, 8'd81, 8'd0, 8'd12, 8'd0, 8'd20, 8'd55, 8'd117, 8'd92, 8'd127, 8'd0, 8'd92, 8'd0, 8'd53, 8'd0, 8'd92,
    8'd43, 8'd18, 8'd17, 8'd122, 8'd73, 8'd1, 8'd35, 8'd50, 8'd118, 8'd83, 8'd0, 8'd0, 8'd0, 8'd103, 8'd0, 8'd116, 8'd82, 8'd0, 8'd104, 8'd82, 8'd51, 8'd49, 8'd137, 8'd82,
    8'd37, 8'd16, 8'd15, 8'd107, 8'd84, 8'd12, 8'd0, 8'd0, 8'd0, 8'd69, 8'd0, 8'd140, 8'd0, 8'd97, 8'd0, 8'd95, 8'd70, 8'd141, 8'd98, 8'd80, 8'd47, 8'd45, 8'd101, 8'd80};
  localparam logic [119:0] FMA_A_ZERO = {
    1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd1, 1'd1, 1'd0, 1'd0, 1'd1, 1'd1, 1'd0, 1'd0, 1'd1, 1'd1, 1'd1, 1'd1, 1'd0, 1'd1,
    1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd1, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd1, 1'd1, 1'd0, 1'd1, 1'd0, 1'd1, 1'd0, 1'd1, 1'd1, 1'd1, 1'd0, 1'd0, 1'd1,
    1'd0, 1'd0, 1'd0, 1'd1, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd1, 1'd0, 1'd1, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd1, 1'd0, 1'd1, 1'd0, 1'd1, 1'd0,
    1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd1, 1'd1, 1'd1, 1'd0, 1'd1, 1'd0, 1'd0, 1'd1, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0,
    1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd1, 1'd1, 1'd1, 1'd0, 1'd1, 1'd0, 1'd1, 1'd0, 1'd1, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0};
  localparam logic [959:0] FMA_B = {
    8'd30, 8'd32, 8'd42, 8'd113, 8'd72, 8'd8, 8'd60, 8'd60, 8'd123, 8'd71, 8'd8, 8'd89, 8'd93, 8'd8, 8'd147, 8'd128, 8'd150, 8'd150, 8'd8, 8'd89, 8'd123, 8'd149, 8'd149, 8'd89,
    8'd6, 8'd60, 8'd61, 8'd129, 8'd72, 8'd29, 8'd29, 8'd40, 8'd117, 8'd71, 8'd96, 8'd85, 8'd48, 8'd116, 8'd25, 8'd121, 8'd85, 8'd138, 8'd6, 8'd85, 8'd121, 8'd155, 8'd129, 8'd85,
    8'd6, 8'd61, 8'd35, 8'd56, 8'd72, 8'd4, 8'd56, 8'd61, 8'd117, 8'd71, 8'd4, 8'd117, 8'd46, 8'd112, 8'd102, 8'd128, 8'd31, 8'd145, 8'd4, 8'd31, 8'd77, 8'd36, 8'd134, 8'd31,
    8'd34, 8'd36, 8'd35, 8'd116, 8'd67, 8'd4, 8'd60, 8'd60, 8'd114, 8'd71, 8'd28, 8'd112, 8'd42, 8'd105, 8'd67, 8'd128, 8'd61, 8'd110, 8'd91, 8'd61, 8'd35, 8'd36, 8'd114, 8'd61,
    8'd31, 8'd36, 8'd35, 8'd72, 8'd72, 8'd34, 8'd28, 8'd28, 8'd71, 8'd65, 8'd28, 8'd142, 8'd40, 8'd99, 8'd65, 8'd79, 8'd108, 8'd136, 8'd87, 8'd61, 8'd35, 8'd36, 8'd58, 8'd61};
  localparam logic [959:0] FMA_C = {
    8'd58, 8'd58, 8'd58, 8'd129, 8'd57, 8'd33, 8'd31, 8'd46, 8'd129, 8'd58, 8'd28, 8'd89, 8'd55, 8'd116, 8'd24, 8'd128, 8'd150, 8'd26, 8'd110, 8'd89, 8'd126, 8'd149, 8'd24, 8'd89,
    8'd34, 8'd42, 8'd42, 8'd115, 8'd59, 8'd29, 8'd56, 8'd56, 8'd10, 8'd56, 8'd70, 8'd85, 8'd55, 8'd5, 8'd147, 8'd128, 8'd85, 8'd126, 8'd110, 8'd85, 8'd126, 8'd153, 8'd129, 8'd85,
    8'd33, 8'd48, 8'd13, 8'd56, 8'd77, 8'd33, 8'd31, 8'd40, 8'd7, 8'd77, 8'd28, 8'd5, 8'd55, 8'd5, 8'd70, 8'd114, 8'd31, 8'd132, 8'd110, 8'd31, 8'd77, 8'd14, 8'd134, 8'd31,
    8'd9, 8'd8, 8'd8, 8'd7, 8'd72, 8'd29, 8'd29, 8'd40, 8'd7, 8'd79, 8'd9, 8'd112, 8'd55, 8'd75, 8'd70, 8'd112, 8'd30, 8'd9, 8'd91, 8'd30, 8'd9, 8'd9, 8'd114, 8'd30,
    8'd6, 8'd4, 8'd4, 8'd72, 8'd79, 8'd4, 8'd14, 8'd13, 8'd71, 8'd71, 8'd6, 8'd132, 8'd55, 8'd75, 8'd70, 8'd79, 8'd75, 8'd136, 8'd87, 8'd32, 8'd6, 8'd6, 8'd58, 8'd32};
  localparam logic [119:0] FMA_NEGATE_A = {
    1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd1, 1'd0, 1'd0, 1'd1, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0,
    1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd1, 1'd0, 1'd0, 1'd1, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0,
    1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd1, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd1, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0,
    1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd1, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd1, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0,
    1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0};
  localparam logic [119:0] FMA_NEGATE_P = {
    1'd0, 1'd1, 1'd1, 1'd0, 1'd0, 1'd1, 1'd0, 1'd1, 1'd1, 1'd0, 1'd0, 1'd0, 1'd0, 1'd1, 1'd0, 1'd0, 1'd0, 1'd1, 1'd0, 1'd0, 1'd0, 1'd0, 1'd1, 1'd0,
    1'd1, 1'd0, 1'd1, 1'd1, 1'd1, 1'd0, 1'd0, 1'd1, 1'd1, 1'd0, 1'd0, 1'd0, 1'd0, 1'd1, 1'd0, 1'd1, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0,
    1'd0, 1'd1, 1'd1, 1'd0, 1'd1, 1'd1, 1'd0, 1'd1, 1'd1, 1'd1, 1'd0, 1'd1, 1'd0, 1'd1, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd1, 1'd0, 1'd0,
    1'd1, 1'd1, 1'd1, 1'd0, 1'd1, 1'd1, 1'd0, 1'd1, 1'd1, 1'd1, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd1, 1'd0, 1'd0,
    1'd1, 1'd1, 1'd1, 1'd0, 1'd0, 1'd1, 1'd0, 1'd0, 1'd0, 1'd1, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd1, 1'd0, 1'd1, 1'd0, 1'd1};

  // Reciprocal and log2 operands and ranks per phase
  localparam logic [191:0] RECIP_SOURCE = {8'd74, 8'd19, 8'd131, 8'd119, 8'd74, 8'd74, 8'd74, 8'd74, 8'd74, 8'd74, 8'd74, 8'd74, 8'd152, 8'd74, 8'd74, 8'd74, 8'd74, 8'd0, 8'd27, 8'd38, 8'd74, 8'd63, 8'd22, 8'd74};
  localparam logic [71:0] RECIP_RANK = {3'd4, 3'd3, 3'd3, 3'd3, 3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd2, 3'd4, 3'd4, 3'd4, 3'd4, 3'd4, 3'd1, 3'd4, 3'd4, 3'd4, 3'd2, 3'd4};
  localparam logic [191:0] LOG_SOURCE = {8'd132, 8'd132, 8'd132, 8'd132, 8'd132, 8'd153, 8'd143, 8'd106, 8'd100, 8'd132, 8'd157, 8'd109, 8'd146, 8'd132, 8'd132, 8'd156, 8'd75, 8'd132, 8'd132, 8'd132, 8'd132, 8'd132, 8'd132, 8'd132};
  localparam logic [71:0] LOG_RANK = {3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd2, 3'd3, 3'd4, 3'd4, 3'd3, 3'd1, 3'd4, 3'd3, 3'd3, 3'd3, 3'd2, 3'd4, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3};

  // Load kind (31 for none) and thread stage per phase
  localparam logic [119:0] LOAD_KIND = {5'd23, 5'd22, 5'd21, 5'd20, 5'd19, 5'd18, 5'd17, 5'd16, 5'd15, 5'd14, 5'd13, 5'd12, 5'd11, 5'd10, 5'd9, 5'd8, 5'd7, 5'd6, 5'd5, 5'd4, 5'd3, 5'd2, 5'd1, 5'd0};
  localparam logic [95:0] LOAD_STAGE = {4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0};

  // Term register of each (rank, layer) at the emit step, rank 1 first
  localparam logic [59:0] TERM_INDEX = {6'd3, 6'd2, 6'd1, 6'd0, 6'd6, 6'd5, 6'd4, 6'd8, 6'd7, 6'd11};

  // Fields of the tables
  function automatic logic [4:0] value_phase(input int i);
    return VALUE_PHASE[5 * i +: 5];
  endfunction

  function automatic logic [2:0] value_source(input int i);
    return VALUE_SOURCE[3 * i +: 3];
  endfunction

  function automatic logic [4:0] term_phase(input int i);
    return TERM_PHASE[5 * i +: 5];
  endfunction

  function automatic logic [0:0] term_from_log(input int i);
    return TERM_FROM_LOG[1 * i +: 1];
  endfunction

  function automatic logic [7:0] recip_source(input int i);
    return RECIP_SOURCE[8 * i +: 8];
  endfunction

  function automatic logic [2:0] recip_rank(input int i);
    return RECIP_RANK[3 * i +: 3];
  endfunction

  function automatic logic [7:0] log_source(input int i);
    return LOG_SOURCE[8 * i +: 8];
  endfunction

  function automatic logic [2:0] log_rank(input int i);
    return LOG_RANK[3 * i +: 3];
  endfunction

  function automatic logic [4:0] load_kind(input int i);
    return LOAD_KIND[5 * i +: 5];
  endfunction

  function automatic logic [3:0] load_stage(input int i);
    return LOAD_STAGE[4 * i +: 4];
  endfunction

  function automatic logic [5:0] term_index(input int i);
    return TERM_INDEX[6 * i +: 6];
  endfunction

  function automatic logic [7:0] fma_a(input int unit, input int phase);
    return FMA_A[8 * (STEPS * unit + phase) +: 8];
  endfunction

  function automatic logic [0:0] fma_a_zero(input int unit, input int phase);
    return FMA_A_ZERO[1 * (STEPS * unit + phase) +: 1];
  endfunction

  function automatic logic [7:0] fma_b(input int unit, input int phase);
    return FMA_B[8 * (STEPS * unit + phase) +: 8];
  endfunction

  function automatic logic [7:0] fma_c(input int unit, input int phase);
    return FMA_C[8 * (STEPS * unit + phase) +: 8];
  endfunction

  function automatic logic [0:0] fma_negate_a(input int unit, input int phase);
    return FMA_NEGATE_A[1 * (STEPS * unit + phase) +: 1];
  endfunction

  function automatic logic [0:0] fma_negate_p(input int unit, input int phase);
    return FMA_NEGATE_P[1 * (STEPS * unit + phase) +: 1];
  endfunction

endpackage
