// ----------------------------------------------------------------------
// anemone_pmi_sinr_tofloat.sv -- integer to search floating point
// ----------------------------------------------------------------------

module anemone_pmi_sinr_tofloat (
  input  logic [47:0] magnitude,
  input  logic        sign,
  input  logic [2:0]  point,
  output logic [24:0] result
);

  // Leading zeros by a tree of pairs, on 64 bits padded with ones
  logic [63:0]      padded;
  logic [63:0]      zero [7];
  logic [63:0][5:0] count [7];
  logic [5:0]       zeros;
  logic [7:0]       exponent;
  logic [47:0]      shifted;

  always_comb begin
    padded = {magnitude, 16'hFFFF};
    for (int level = 0; level < 7; level++) begin
      zero[level]  = '0;
      count[level] = '0;
    end
    for (int i = 0; i < 64; i++) begin
      zero[0][i] = !padded[i];
    end
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < (64 >> (level + 1)); i++) begin
        zero[level + 1][i] = zero[level][2 * i + 1] && zero[level][2 * i];
        if (zero[level][2 * i + 1]) begin
          count[level + 1][i] = count[level][2 * i] | (6'd1 << level);
        end else begin
          count[level + 1][i] = count[level][2 * i + 1];
        end
      end
    end
    zeros    = count[6][0];
    exponent = 8'd47 - 8'(zeros) - 8'(point);
    shifted  = magnitude << zeros;
    if (magnitude == 48'd0) begin
      result = 25'd0;
    end else begin
      result = {sign, exponent, shifted[47:32]};
    end
  end

endmodule
