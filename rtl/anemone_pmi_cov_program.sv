// ----------------------------------------------------------------------
// anemone_pmi_cov_program.sv -- entry order of one capture beam
// ----------------------------------------------------------------------

module anemone_pmi_cov_program (
  input  logic [5:0] operation,
  output logic [5:0] entry,
  output logic [1:0] operand_a,
  output logic [1:0] operand_b,
  output logic       diagonal,
  output logic       bubble,
  output logic       advance,
  output logic       hold
);

  logic [13:0] code;

  // The buffer presents the words F0, F1, F2, F3, H0 and H1 of a beam at
  // its head, and holds F0 during F1 to F3 and H0 during H1. Operand
  // codes are 0 and 1 for the head word's polarizations, 2 and 3 for
  // the held word's. The flags are diagonal, bubble, advance and hold.
  always_comb begin
    case (operation)
      // F0: polarization block
      6'd0:    code = {6'd0,  2'd0, 2'd0, 4'b1000};
      6'd1:    code = {6'd1,  2'd1, 2'd1, 4'b1000};
      6'd2:    code = {6'd2,  2'd0, 2'd1, 4'b0011};
      // F1: block and cross terms
      6'd3:    code = {6'd3,  2'd0, 2'd0, 4'b1000};
      6'd4:    code = {6'd4,  2'd1, 2'd1, 4'b1000};
      6'd5:    code = {6'd5,  2'd0, 2'd1, 4'b0000};
      6'd6:    code = {6'd12, 2'd2, 2'd0, 4'b0000};
      6'd7:    code = {6'd13, 2'd2, 2'd1, 4'b0000};
      6'd8:    code = {6'd14, 2'd3, 2'd0, 4'b0000};
      6'd9:    code = {6'd15, 2'd3, 2'd1, 4'b0010};
      // F2
      6'd10:   code = {6'd6,  2'd0, 2'd0, 4'b1000};
      6'd11:   code = {6'd7,  2'd1, 2'd1, 4'b1000};
      6'd12:   code = {6'd8,  2'd0, 2'd1, 4'b0000};
      6'd13:   code = {6'd16, 2'd2, 2'd0, 4'b0000};
      6'd14:   code = {6'd17, 2'd2, 2'd1, 4'b0000};
      6'd15:   code = {6'd18, 2'd3, 2'd0, 4'b0000};
      6'd16:   code = {6'd19, 2'd3, 2'd1, 4'b0010};
      // F3
      6'd17:   code = {6'd9,  2'd0, 2'd0, 4'b1000};
      6'd18:   code = {6'd10, 2'd1, 2'd1, 4'b1000};
      6'd19:   code = {6'd11, 2'd0, 2'd1, 4'b0000};
      6'd20:   code = {6'd20, 2'd2, 2'd0, 4'b0000};
      6'd21:   code = {6'd21, 2'd2, 2'd1, 4'b0000};
      6'd22:   code = {6'd22, 2'd3, 2'd0, 4'b0000};
      6'd23:   code = {6'd23, 2'd3, 2'd1, 4'b0010};
      // H0: held only
      6'd24:   code = {6'd0,  2'd0, 2'd0, 4'b0111};
      // H1: Gram matrix of u0 = held pol 0, u1 = head pol 0,
      // u2 = held pol 1, u3 = head pol 1
      6'd25:   code = {6'd24, 2'd2, 2'd2, 4'b1000};
      6'd26:   code = {6'd25, 2'd2, 2'd0, 4'b0000};
      6'd27:   code = {6'd26, 2'd2, 2'd3, 4'b0000};
      6'd28:   code = {6'd27, 2'd2, 2'd1, 4'b0000};
      6'd29:   code = {6'd28, 2'd0, 2'd0, 4'b1000};
      6'd30:   code = {6'd29, 2'd0, 2'd3, 4'b0000};
      6'd31:   code = {6'd30, 2'd0, 2'd1, 4'b0000};
      6'd32:   code = {6'd31, 2'd3, 2'd3, 4'b1000};
      6'd33:   code = {6'd32, 2'd3, 2'd1, 4'b0000};
      default: code = {6'd33, 2'd1, 2'd1, 4'b1010};
    endcase
  end

  assign entry     = code[13:8];
  assign operand_a = code[7:6];
  assign operand_b = code[5:4];
  assign diagonal  = code[3];
  assign bubble    = code[2];
  assign advance   = code[1];
  assign hold      = code[0];

endmodule
