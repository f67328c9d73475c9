// ----------------------------------------------------------------------
// anemone_pmi_cov_buffer.sv -- captured words of one subband
// ----------------------------------------------------------------------

module anemone_pmi_cov_buffer (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         shift,
  input  logic [255:0] word,
  input  logic         hold_load,
  output logic [255:0] head,
  output logic [255:0] held
);

  localparam int WORDS = 12;

  logic                    shift_clk;
  logic                    hold_clk;
  logic [WORDS-1:0][255:0] stage;

  anemone_pmi_clock_gate u_shift_gate (
    .clk      (clk),
    .enable   (shift),
    .scan_en  (scan_en),
    .gated_clk(shift_clk)
  );

  anemone_pmi_clock_gate u_hold_gate (
    .clk      (clk),
    .enable   (hold_load),
    .scan_en  (scan_en),
    .gated_clk(hold_clk)
  );

  // Words enter at the tail and leave at stage 0, both by one shift.
  // Stages alternate in polarity, so that each one takes the QN output
  // of the kit's flip-flop directly. Stage 0 holds inverted data.
  always_ff @(posedge shift_clk) begin
    stage <= {word, ~stage[WORDS-1:1]};
  end

  always_ff @(posedge hold_clk) begin
    held <= ~stage[0];
  end

  assign head = ~stage[0];

endmodule
