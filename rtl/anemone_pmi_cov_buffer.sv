// ----------------------------------------------------------------------
// anemone_pmi_cov_buffer.sv -- two-word queue and held word
// ----------------------------------------------------------------------

module anemone_pmi_cov_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         push,
  input  logic [255:0] word,
  input  logic         pop,
  input  logic         hold_load,
  output logic         head_valid,
  output logic [255:0] head,
  output logic [255:0] held
);

  logic [1:0]   count;
  logic         head_load;
  logic         spare_load;
  logic         head_clk;
  logic         spare_clk;
  logic         hold_clk;
  logic [255:0] spare;

  // Queue control
  always_comb begin
    head_load  = (push & ((count == 2'd0) | ((count == 2'd1) & pop)))
               | (pop & (count == 2'd2));
    spare_load = push & (((count == 2'd1) & ~pop) | ((count == 2'd2) & pop));
    head_valid = (count != 2'd0);
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      count <= '0;
    end else begin
      count <= count + 2'(push) - 2'(pop);
    end
  end

  anemone_pmi_clock_gate u_head_gate (
    .clk      (clk),
    .enable   (head_load),
    .scan_en  (scan_en),
    .gated_clk(head_clk)
  );

  anemone_pmi_clock_gate u_spare_gate (
    .clk      (clk),
    .enable   (spare_load),
    .scan_en  (scan_en),
    .gated_clk(spare_clk)
  );

  anemone_pmi_clock_gate u_hold_gate (
    .clk      (clk),
    .enable   (hold_load),
    .scan_en  (scan_en),
    .gated_clk(hold_clk)
  );

  // Word registers
  always_ff @(posedge head_clk) begin
    head <= (count == 2'd2) ? spare : word;
  end

  always_ff @(posedge spare_clk) begin
    spare <= word;
  end

  always_ff @(posedge hold_clk) begin
    held <= head;
  end

endmodule
