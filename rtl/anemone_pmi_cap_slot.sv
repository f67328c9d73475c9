// ----------------------------------------------------------------------
// anemone_pmi_cap_slot.sv -- assembly register of one captured word
// ----------------------------------------------------------------------

module anemone_pmi_cap_slot (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         shift,
  input  logic [31:0]  value,
  output logic [127:0] word_pol0,
  output logic [127:0] word_pol1
);

  logic             gated_clk;
  logic [7:0][31:0] stage;

  anemone_pmi_clock_gate u_gate (
    .clk      (clk),
    .enable   (shift),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  // Pairs shift in at stage 0, so pair p ends in stage 7 - p. Odd
  // stages hold inverted data: each stage then takes the QN output of
  // the kit's flip-flop directly, without an inverter between stages.
  always_ff @(posedge gated_clk) begin
    stage <= {~stage[6:0], value};
  end

  always_comb begin
    for (int rx = 0; rx < 4; rx++) begin
      word_pol0[32 * rx +: 32] = ~stage[7 - 2 * rx];
      word_pol1[32 * rx +: 32] = stage[6 - 2 * rx];
    end
  end

endmodule
