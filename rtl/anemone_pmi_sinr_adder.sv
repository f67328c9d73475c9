// ----------------------------------------------------------------------
// anemone_pmi_sinr_adder.sv -- Kogge-Stone carry-propagate adder
// ----------------------------------------------------------------------

module anemone_pmi_sinr_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  function automatic int level_count();
    int levels;
    levels = 0;
    while ((1 << levels) < WIDTH) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] generate_bit [LEVELS + 1];
  logic [WIDTH-1:0] group_propagate [LEVELS + 1];
  logic [WIDTH-1:0] carry;

  // Prefix tree over (generate, propagate), carry in folded into bit 0
  always_comb begin
    propagate          = a ^ b;
    generate_bit[0]    = a & b;
    generate_bit[0][0] = (a[0] & b[0]) | (propagate[0] & carry_in);
    group_propagate[0] = propagate;
    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (i >= (1 << level)) begin
          generate_bit[level + 1][i]    = generate_bit[level][i]
                                        | (group_propagate[level][i] & generate_bit[level][i - (1 << level)]);
          group_propagate[level + 1][i] = group_propagate[level][i] & group_propagate[level][i - (1 << level)];
        end else begin
          generate_bit[level + 1][i]    = generate_bit[level][i];
          group_propagate[level + 1][i] = group_propagate[level][i];
        end
      end
    end
    carry = {generate_bit[LEVELS][WIDTH-2:0], carry_in};
    sum   = propagate ^ carry;
  end

endmodule
