// ----------------------------------------------------------------------
// anemone_pmi_proj_tb.sv -- projection unit testbench against the model
// ----------------------------------------------------------------------

`timescale 1ps / 1ps

module anemone_pmi_proj_tb;
  import anemone_pmi_pkg::*;

  localparam int MAX_SUBBANDS = 16;
  localparam int FIRST_START  = 20;
  localparam int LANE_CYCLES  = 2048 / LANES;

  // ------------------------------------------------------------------
  // Clock, reset and cycle count
  // ------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #581 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------
  logic                          xform_start;
  context_t                      xform_context;
  logic                          operand_valid;
  logic [5:0]                    operand_index;
  logic [63:0]                   operand_data;
  logic                          power_valid;
  logic [7:0]                    power_beam;
  logic [42:0]                   power_value;
  logic                          lane_valid;
  logic [7:0]                    lane_beam;
  logic [2:0]                    lane_pair;
  logic signed [LANES-1:0][19:0] lane_h0_re;
  logic signed [LANES-1:0][19:0] lane_h0_im;
  logic signed [LANES-1:0][19:0] lane_h1_re;
  logic signed [LANES-1:0][19:0] lane_h1_im;

  anemone_pmi_proj dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .xform_start  (xform_start),
    .xform_context(xform_context),
    .operand_valid(operand_valid),
    .operand_index(operand_index),
    .operand_data (operand_data),
    .power_valid  (power_valid),
    .power_beam   (power_beam),
    .power_value  (power_value),
    .lane_valid   (lane_valid),
    .lane_beam    (lane_beam),
    .lane_pair    (lane_pair),
    .lane_h0_re   (lane_h0_re),
    .lane_h0_im   (lane_h0_im),
    .lane_h1_re   (lane_h1_re),
    .lane_h1_im   (lane_h1_im)
  );

  // ------------------------------------------------------------------
  // Vectors
  // ------------------------------------------------------------------
  logic [31:0] count_file [1];
  logic [63:0] operands   [MAX_SUBBANDS * 64];
  logic [42:0] powers     [MAX_SUBBANDS * 256];
  logic [79:0] lanes      [MAX_SUBBANDS * 2048];
  logic [11:0] order      [LANE_CYCLES];
  int          subbands;
  int          latency;
  int          start [MAX_SUBBANDS];
  string       cases;

  // ------------------------------------------------------------------
  // Stimulus: operand words LATENCY cycles after each read
  // ------------------------------------------------------------------
  // Inputs change and outputs are sampled at the falling edge, so a
  // value seen there is the value of cycle 'cycle'.
  int errors = 0;

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/unit_proj";
    end
    if (!$value$plusargs("latency=%d", latency)) begin
      latency = 3;
    end
    $readmemh({cases, "/count.hex"}, count_file);
    $readmemh({cases, "/operands.hex"}, operands);
    $readmemh({cases, "/power.hex"}, powers);
    $readmemh({cases, "/lanes.hex"}, lanes);
    $readmemh($sformatf("%s/order%0d.hex", cases, LANES), order);
    subbands = count_file[0];

    // Back to back, except a gap before the fourth subband
    start[0] = FIRST_START;
    for (int s = 1; s < subbands; s++) begin
      start[s] = start[s - 1] + PERIOD + ((s == 3) ? 41 : 0);
    end

    xform_start   = 1'b0;
    xform_context = '0;
    operand_valid = 1'b0;
    operand_index = '0;
    operand_data  = '0;

    repeat (4) @(negedge clk);
    rst = 1'b0;

    for (int s = 0; s < subbands; s++) begin
      for (int k = 0; k < 64 + latency; k++) begin
        wait (cycle == start[s] + k);
        @(negedge clk);
        operand_valid = (k >= latency);
        operand_index = 6'(k - latency);
        operand_data  = (k >= latency) ? operands[64 * s + k - latency] : 64'hx;
        xform_start   = (k == 64);
      end
      @(negedge clk);
      operand_valid = 1'b0;
      operand_data  = 64'hx;
      xform_start   = (latency == 0);
      @(negedge clk);
      xform_start   = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Checks: values, order, counts and the output window
  // ------------------------------------------------------------------
  // The lanes follow the model's transform order. The power words of a
  // block of eight beams leave in eight consecutive cycles, and blocks
  // follow each other every 64 / LANES cycles, which is the rate that
  // the accumulators and the tracking filter are built for.
  int power_subband = 0;
  int power_next    = 0;
  int power_first   = 0;
  int lane_subband  = 0;
  int lane_next     = 0;

  function automatic logic [19:0] field(input logic [79:0] word, input int position);
    return word[79 - 20 * position -: 20];
  endfunction

  int earliest = 1 << 30;
  int latest   = -1;

  task automatic check_window(input string what, input int subband);
    if (subband < subbands) begin
      earliest = (cycle - start[subband] < earliest) ? cycle - start[subband] : earliest;
      latest   = (cycle - start[subband] > latest) ? cycle - start[subband] : latest;
    end
    if (subband >= subbands) begin
      $display("ERROR %s output after the last subband at cycle %0d", what, cycle);
      errors++;
    end else if (cycle < start[subband] + 64 || cycle >= start[subband] + PERIOD + 16) begin
      $display("ERROR %s of subband %0d at cycle %0d, window [%0d, %0d)", what, subband, cycle,
               start[subband] + 64, start[subband] + PERIOD + 16);
      errors++;
    end
  endtask

  always @(negedge clk) begin
    if (!rst && power_valid) begin
      check_window("power", power_subband);
      if (power_next == 0) begin
        power_first = cycle;
      end
      if (power_beam != 8'(power_next)) begin
        $display("ERROR power beam %0d, expected %0d (subband %0d)", power_beam, power_next, power_subband);
        errors++;
      end else if (cycle != power_first + (power_next / 8) * (64 / LANES) + power_next % 8) begin
        $display("ERROR power of beam %0d subband %0d at cycle %0d, expected %0d", power_next, power_subband,
                 cycle, power_first + (power_next / 8) * (64 / LANES) + power_next % 8);
        errors++;
      end else if (power_value !== powers[256 * power_subband + power_next]) begin
        $display("ERROR power of beam %0d subband %0d: %0d, expected %0d", power_next, power_subband,
                 power_value, powers[256 * power_subband + power_next]);
        errors++;
      end
      power_next++;
      if (power_next == 256) begin
        power_next = 0;
        power_subband++;
      end
    end

    if (!rst && lane_valid) begin
      int beam;
      int pair;
      check_window("lanes", lane_subband);
      beam = int'(order[lane_next][7:0]);
      pair = int'(order[lane_next][10:8]);
      if (lane_beam != 8'(beam) || lane_pair != 3'(pair)) begin
        $display("ERROR lane beam %0d pair %0d, expected %0d and %0d", lane_beam, lane_pair, beam, pair);
        errors++;
      end else begin
        for (int k = 0; k < LANES; k++) begin
          logic [79:0] expected;
          expected = lanes[(256 * lane_subband + beam + k) * 8 + pair];
          if (lane_h0_re[k] !== field(expected, 0) || lane_h0_im[k] !== field(expected, 1) ||
              lane_h1_re[k] !== field(expected, 2) || lane_h1_im[k] !== field(expected, 3)) begin
            $display("ERROR half sums of beam %0d pair %0d subband %0d: %0d %0d %0d %0d, expected %0d %0d %0d %0d",
                     beam + k, pair, lane_subband,
                     $signed(lane_h0_re[k]), $signed(lane_h0_im[k]), $signed(lane_h1_re[k]), $signed(lane_h1_im[k]),
                     $signed(field(expected, 0)), $signed(field(expected, 1)),
                     $signed(field(expected, 2)), $signed(field(expected, 3)));
            errors++;
          end
        end
      end
      lane_next++;
      if (lane_next == LANE_CYCLES) begin
        lane_next = 0;
        lane_subband++;
      end
    end
  end

  // ------------------------------------------------------------------
  // End of test
  // ------------------------------------------------------------------
  initial begin
    wait (subbands > 0);
    wait (cycle == start[subbands - 1] + PERIOD + 200);
    if (power_subband != subbands || lane_subband != subbands) begin
      $display("ERROR %0d power and %0d lane subbands seen, expected %0d", power_subband, lane_subband, subbands);
      errors++;
    end
    if (errors == 0) begin
      $display("TEST PASS unit_proj lanes %0d latency %0d subbands %0d, outputs from P + %0d to P + %0d",
               LANES, latency, subbands, earliest, latest);
    end else begin
      $display("TEST FAIL unit_proj lanes %0d latency %0d errors %0d", LANES, latency, errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("TEST FAIL unit_proj watchdog");
    $finish;
  end

endmodule
