// ----------------------------------------------------------------------
// anemone_pmi_proj_power.sv -- beam power sums and power word output
// ----------------------------------------------------------------------

module anemone_pmi_proj_power
  import anemone_pmi_pkg::*;
(
  input  logic                   clk,
  input  logic                   datapath_clk,
  input  logic                   rst,
  input  logic [LANES-1:0][19:0] magnitude_re,
  input  logic [LANES-1:0][19:0] magnitude_im,
  input  logic                   pair_valid,
  input  logic                   pair_first,
  input  logic                   pair_last,
  input  logic [7:0]             block_beam,
  output logic                   power_valid,
  output logic [7:0]             power_beam,
  output logic [42:0]            power_value
);

  // Sum of two unsigned squares as one partial-product tree. Row i of
  // a square holds a[i] at bit 2i and a[i] a[k] at bit i + k + 1 for
  // k > i.
  function automatic logic [40:0] square_sum(input logic [19:0] a, input logic [19:0] b);
    logic [40:0] result;
    result = '0;
    for (int i = 0; i < 20; i++) begin
      result = result + (a[i] ? ((41'(a >> (i + 1)) << (2 * i + 2)) | (41'd1 << (2 * i))) : 41'd0);
      result = result + (b[i] ? ((41'(b >> (i + 1)) << (2 * i + 2)) | (41'd1 << (2 * i))) : 41'd0);
    end
    return result;
  endfunction

  // ------------------------------------------------------------------
  // Stage 9: |y|^2 of each lane, alone in its stage
  // ------------------------------------------------------------------
  logic [LANES-1:0][40:0] pair_power;

  always_ff @(posedge datapath_clk) begin
    for (int k = 0; k < LANES; k++) begin
      pair_power[k] <= square_sum(magnitude_re[k], magnitude_im[k]);
    end
  end

  // ------------------------------------------------------------------
  // Stage 10: sum over the eight pairs of a block
  // ------------------------------------------------------------------
  logic [LANES-1:0][42:0] total;
  logic [LANES-1:0][42:0] accumulator;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      total[k] = (pair_first ? 43'd0 : accumulator[k]) + 43'(pair_power[k]);
    end
  end

  always_ff @(posedge datapath_clk) begin
    accumulator <= total;
  end

  // ------------------------------------------------------------------
  // Power words, one beam per cycle in beam order
  // ------------------------------------------------------------------
  // Entry 0 of the shift register is the output word.
  localparam int COUNT_BITS = (LANES > 4) ? 3 : 2;

  logic [LANES-1:0][42:0]  shift_value;
  logic [COUNT_BITS-1:0]   remaining;
  logic                    load;
  logic                    shift;

  assign load  = pair_valid && pair_last;
  assign shift = (remaining != 0);

  always_ff @(posedge clk) begin
    if (load) begin
      shift_value <= total;
      power_beam  <= block_beam;
    end else if (shift) begin
      shift_value <= shift_value >> 43;
      power_beam  <= power_beam + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      power_valid <= 1'b0;
      remaining   <= '0;
    end else if (load) begin
      power_valid <= 1'b1;
      remaining   <= COUNT_BITS'(LANES - 1);
    end else begin
      power_valid <= shift;
      remaining   <= shift ? remaining - 1'b1 : remaining;
    end
  end

  assign power_value = shift_value[0];

endmodule
