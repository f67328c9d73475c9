// ----------------------------------------------------------------------
// anemone_pmi_sinr_tofloat.sv -- integer to search floating point
// ----------------------------------------------------------------------

module anemone_pmi_sinr_tofloat (
  input  logic signed [47:0] value,
  output logic [24:0]        result
);

  logic [47:0] magnitude;
  logic [5:0]  leading;
  logic [15:0] mantissa;

  always_comb begin
    magnitude = value[47] ? 48'(-value) : 48'(value);
    leading = 6'd0;
    for (int i = 0; i < 48; i++) begin
      if (magnitude[i]) begin
        leading = 6'(i);
      end
    end
    if (leading >= 6'd15) begin
      mantissa = 16'(magnitude >> (leading - 6'd15));
    end else begin
      mantissa = 16'(magnitude << (6'd15 - leading));
    end
    if (magnitude == 48'd0) begin
      result = 25'd0;
    end else begin
      result = {value[47], 2'b00, leading, mantissa};
    end
  end

endmodule
