// ----------------------------------------------------------------------
// anemone_pmi_scan_tb.sv -- scan shift through every chain of the netlist
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module anemone_pmi_scan_tb;

  localparam int CHAINS = 16;
  localparam int DEPTH  = 8192;

  // Shift clock of 100 MHz on both clock ports
  localparam realtime HALF_PERIOD = 5ns;

  logic              clk      = 1'b0;
  logic              reg_clk  = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  logic [CHAINS-1:0] scan_out;

  anemone_pmi_ports dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .reg_clk   (reg_clk),
    .reg_rst_n (1'b1),
    .est_valid (1'b0),
    .est_ready (),
    .est_sop   (1'b0),
    .est_eop   (1'b0),
    .est_data  ('0),
    .rpt_valid (),
    .rpt_ready (1'b0),
    .rpt_last  (),
    .rpt_data  (),
    .reg_req   (1'b0),
    .reg_ack   (),
    .reg_we    (1'b0),
    .reg_addr  ('0),
    .reg_wdata ('0),
    .reg_rdata (),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Chain table: length and output parity of each chain
  logic [31:0] table_words [2*CHAINS];
  int          length      [CHAINS];
  logic        parity      [CHAINS];

  logic [31:0]      pattern  [CHAINS];
  logic [DEPTH-1:0] history  [CHAINS];
  int               compared [CHAINS];
  int               errors   [CHAINS];

  string table_file;
  int    longest;
  int    cycles;
  int    passed;
  int    failed;
  logic  expected;

  // Galois LFSR, x^32 + x^22 + x^2 + x + 1
  function automatic logic [31:0] next_pattern(logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
  endfunction

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "no +chains= table");
    end
    $readmemh(table_file, table_words);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = int'(table_words[2*k]);
      parity[k] = table_words[2*k+1][0];
      if (length[k] < 1 || length[k] >= DEPTH) begin
        $fatal(1, "chain %0d has length %0d", k, length[k]);
      end
      if (length[k] > longest) begin
        longest = length[k];
      end
      pattern[k]  = 32'h1234_5678 + 32'h9E37_79B9 * k;
      compared[k] = 0;
      errors[k]   = 0;
    end

    // Every flop sees a whole chain's worth of pattern after the flush
    cycles = 2 * longest + 16;

    // Bit n is set up before rising edge n
    for (int k = 0; k < CHAINS; k++) begin
      scan_in[k]    = pattern[k][0];
      history[k][0] = pattern[k][0];
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #HALF_PERIOD;
      clk     = 1'b1;
      reg_clk = 1'b1;
      #HALF_PERIOD;
      clk     = 1'b0;
      reg_clk = 1'b0;

      // After edge m the last flop holds bit m - length + 1
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length[k] - 1) begin
          expected = history[k][(cycle - length[k] + 1) % DEPTH] ^ parity[k];
          compared[k]++;
          if (scan_out[k] !== expected) begin
            if (errors[k] < 3) begin
              $display("ERROR chain %0d cycle %0d: scan_out %b, expected %b", k, cycle, scan_out[k], expected);
            end
            errors[k]++;
          end
        end
      end

      for (int k = 0; k < CHAINS; k++) begin
        pattern[k] = next_pattern(pattern[k]);
        scan_in[k] = pattern[k][0];
        history[k][(cycle + 1) % DEPTH] = pattern[k][0];
      end
    end

    passed = 0;
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %2d  length %5d  parity %0d  compared %5d  errors %5d", k, length[k], parity[k],
               compared[k], errors[k]);
      if (errors[k] == 0 && compared[k] >= length[k]) begin
        passed++;
      end else begin
        failed++;
      end
    end
    $display("scan shift: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
