// ----------------------------------------------------------------------
// anemone_pmi_proj_operands.sv -- operand file of one subband
// ----------------------------------------------------------------------

module anemone_pmi_proj_operands (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              write,
  input  logic [5:0]        write_index,
  input  logic [63:0]       write_data,
  output logic [63:0][63:0] words
);

  // Word storage, each word on its own gated clock. The words are held
  // inverted, because the mapped flip-flop has only an inverted output,
  // which then feeds the elements' read selects without an inverter per
  // bit. Each element reads its own eight words.
  for (genvar k = 0; k < 64; k++) begin : g_word

    logic        word_enable;
    logic        word_clk;
    logic [63:0] word_inverted;

    assign word_enable = write && (write_index == 6'(k));

    anemone_pmi_clock_gate u_gate (
      .clk      (clk),
      .enable   (word_enable),
      .scan_en  (scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_inverted <= ~write_data;
    end

    assign words[k] = ~word_inverted;

  end

endmodule
