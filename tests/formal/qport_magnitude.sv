// ----------------------------------------------------------------------
// qport_magnitude.sv -- bound on the load port's magnitude of A
// ----------------------------------------------------------------------

module qport_magnitude #(
  parameter int FREE_BITS = 5
) (
  input  logic              clk,
  input  logic [4:0]        kind,
  input  logic              beta,
  input  logic [1:0]        p,
  input  logic              n,
  input  logic [67:0][63:0] entries,
  input  logic [7:0][67:0]  rotated,
  input  logic [3:0][33:0]  floors
);

  logic [24:0] value;

  anemone_pmi_sinr_qport #(
    .ALL_KINDS(1'b1)
  ) dut (
    .clk    (clk),
    .kind   (kind),
    .beta   (beta),
    .p      (p),
    .n      (n),
    .entries(entries),
    .rotated(rotated),
    .floors (floors),
    .value  (value)
  );

  // The pipeline holds any start state for its first four edges
  logic [2:0] age = 3'd0;

  always_ff @(posedge clk) begin
    if (age != 3'd7) begin
      age <= age + 3'd1;
    end
  end

  always_comb begin
    if (age >= 3'd4) begin
      assert (dut.magnitude_4[47 -: FREE_BITS] == '0);
    end
  end

endmodule
