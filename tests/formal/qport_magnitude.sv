// ----------------------------------------------------------------------
// qport_magnitude.sv -- bound on the load port's magnitude of A
// ----------------------------------------------------------------------

module qport_magnitude #(
  parameter int FREE_BITS = 6
) (
  input  logic              clk,
  input  logic [4:0]        kind,
  input  logic              beta,
  input  logic [1:0]        p,
  input  logic              n,
  input  logic [67:0][63:0] entries,
  input  logic [7:0][77:0]  rotated,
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

  // Every part of a half-array entry below B = 537,126,976, as the
  // covariance engine makes it, and of an R45 copy below 2^8 B
  localparam longint ENTRY_BOUND = 64'd537126976;

  function automatic bit bounded(input logic signed [38:0] part, input longint bound);
    return longint'(part) > -bound && longint'(part) < bound;
  endfunction

  always_comb begin
    for (int e = 24; e < 34; e++) begin
      for (int beam = 0; beam < 2; beam++) begin
        assume (bounded(39'(signed'(entries[34 * beam + e][31:0])), ENTRY_BOUND));
        assume (bounded(39'(signed'(entries[34 * beam + e][63:32])), ENTRY_BOUND));
      end
    end
    for (int r = 0; r < 8; r++) begin
      assume (bounded(rotated[r][38:0], ENTRY_BOUND << 8));
      assume (bounded(rotated[r][77:39], ENTRY_BOUND << 8));
    end
  end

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
