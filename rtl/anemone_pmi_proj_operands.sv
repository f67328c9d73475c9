// ----------------------------------------------------------------------
// anemone_pmi_proj_operands.sv -- operand file of one subband
// ----------------------------------------------------------------------

module anemone_pmi_proj_operands (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         write,
  input  logic [5:0]   write_index,
  input  logic [63:0]  write_data,
  input  logic [7:0]   read_select,
  output logic [511:0] read_data
);

  logic [63:0] words [64];

  // Word storage, each word on its own gated clock. The words are held
  // inverted, because the mapped flip-flop has only an inverted output,
  // which then feeds the read select without an inverter per bit.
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

  // Pair read, one-hot select
  always_comb begin
    read_data = '0;
    for (int p = 0; p < 8; p++) begin
      for (int o = 0; o < 8; o++) begin
        read_data[64 * o +: 64] = read_data[64 * o +: 64] | (words[8 * p + o] & {64{read_select[p]}});
      end
    end
  end

endmodule
