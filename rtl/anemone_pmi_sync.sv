// ----------------------------------------------------------------------
// anemone_pmi_sync.sv -- two-stage level synchronizer
// ----------------------------------------------------------------------

module anemone_pmi_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;

  // The first stage is the only flop that may go metastable.
  always_ff @(posedge clk) begin
    stage1 <= d;
    q      <= stage1;
  end

endmodule
