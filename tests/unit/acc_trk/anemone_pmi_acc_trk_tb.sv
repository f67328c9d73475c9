// ----------------------------------------------------------------------
// anemone_pmi_acc_trk_tb.sv -- accumulation and tracking unit testbench
// ----------------------------------------------------------------------

`timescale 1ps / 1ps

module anemone_pmi_acc_trk_tb;
  import anemone_pmi_pkg::*;

  localparam int MAX_REPORTS  = 32;
  localparam int MAX_SUBBANDS = 128;
  localparam int FIRST_START  = 20;

  // Beam b leaves the projection at P + POWER_DELAY + b at LANES = 8, and
  // four beams in eight cycles at LANES = 4
  localparam int POWER_DELAY  = 77;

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
  // Devices under test, chained as in the block
  // ------------------------------------------------------------------
  logic            xform_start;
  context_t        xform_context;
  logic            power_valid;
  logic [7:0]      power_beam;
  logic [42:0]     power_value;
  logic            final_valid;
  logic [7:0]      final_beam;
  logic [63:0]     final_power;
  logic [3:0]      track_valid;
  logic [3:0][7:0] track_beam_a;
  logic [3:0][7:0] track_beam_b;

  anemone_pmi_acc dut_acc (
    .clk          (clk),
    .rst          (rst),
    .xform_start  (xform_start),
    .xform_context(xform_context),
    .power_valid  (power_valid),
    .power_beam   (power_beam),
    .power_value  (power_value),
    .final_valid  (final_valid),
    .final_beam   (final_beam),
    .final_power  (final_power)
  );

  anemone_pmi_trk dut_trk (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .xform_start  (xform_start),
    .xform_context(xform_context),
    .final_valid  (final_valid),
    .final_beam   (final_beam),
    .final_power  (final_power),
    .track_valid  (track_valid),
    .track_beam_a (track_beam_a),
    .track_beam_b (track_beam_b)
  );

  // ------------------------------------------------------------------
  // Vectors
  // ------------------------------------------------------------------
  logic [31:0] count_file [1];
  logic [15:0] headers    [MAX_REPORTS];
  logic [42:0] powers     [MAX_SUBBANDS * 256];
  logic [63:0] finals     [MAX_REPORTS * 256];
  logic [63:0] grids      [MAX_REPORTS * 256];
  logic [15:0] tracks     [MAX_REPORTS];
  string       cases;
  int          reports;
  int          report_start [MAX_REPORTS];
  int          last_start   [MAX_REPORTS];
  int          first_subband [MAX_REPORTS];
  int          errors = 0;

  function automatic int subband_count(input int report);
    return int'(headers[report][10:6]);
  endfunction

  function automatic int power_cycle(input int beam);
    if (LANES == 8) begin
      return POWER_DELAY + beam;
    end
    return POWER_DELAY + 8 * (beam >> 2) + (beam & 3);
  endfunction

  // ------------------------------------------------------------------
  // Stimulus: strobes at P + 64 and the powers of u_proj's cadence
  // ------------------------------------------------------------------
  // The schedule is laid out per cycle first, because the powers of a
  // subband run past the start of the next one.
  localparam int MAX_CYCLES = 40000;

  logic        schedule_power   [MAX_CYCLES];
  logic [7:0]  schedule_beam    [MAX_CYCLES];
  logic [42:0] schedule_value   [MAX_CYCLES];
  logic        schedule_start   [MAX_CYCLES];
  context_t    schedule_context [MAX_CYCLES];
  logic        driving = 1'b0;

  initial begin
    int subband;
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/unit_acc_trk";
    end
    $readmemh({cases, "/count.hex"}, count_file);
    $readmemh({cases, "/reports.hex"}, headers);
    $readmemh({cases, "/powers.hex"}, powers);
    $readmemh({cases, "/finals.hex"}, finals);
    $readmemh({cases, "/grid.hex"}, grids);
    $readmemh({cases, "/track.hex"}, tracks);
    reports = count_file[0];

    for (int c = 0; c < MAX_CYCLES; c++) begin
      schedule_power[c] = 1'b0;
      schedule_start[c] = 1'b0;
    end

    subband = 0;
    for (int r = 0; r < reports; r++) begin
      report_start[r]  = (r == 0) ? FIRST_START : last_start[r - 1] + PERIOD;
      last_start[r]    = report_start[r] + (subband_count(r) - 1) * PERIOD;
      first_subband[r] = subband;
      for (int s = 0; s < subband_count(r); s++) begin
        int start;
        context_t context_value;
        start = report_start[r] + s * PERIOD;
        context_value = '0;
        context_value.resource      = headers[r][1:0];
        context_value.shift         = headers[r][4:2];
        context_value.first         = headers[r][5];
        context_value.subbands      = 5'(subband_count(r));
        context_value.subband       = 5'(s);
        context_value.subband_first = (s == 0);
        context_value.subband_last  = (s == subband_count(r) - 1);
        schedule_start[start + 64]   = 1'b1;
        schedule_context[start + 64] = context_value;
        for (int b = 0; b < 256; b++) begin
          schedule_power[start + power_cycle(b)] = 1'b1;
          schedule_beam[start + power_cycle(b)]  = 8'(b);
          schedule_value[start + power_cycle(b)] = powers[256 * (subband + s) + b];
        end
      end
      subband += subband_count(r);
    end

    repeat (4) @(negedge clk);
    rst     = 1'b0;
    driving = 1'b1;
  end

  always @(negedge clk) begin
    xform_start   <= driving && schedule_start[cycle];
    xform_context <= schedule_start[cycle] ? schedule_context[cycle] : '0;
    power_valid   <= driving && schedule_power[cycle];
    power_beam    <= schedule_power[cycle] ? schedule_beam[cycle] : 8'd0;
    power_value   <= schedule_power[cycle] ? schedule_value[cycle] : 43'hx;
  end

  // ------------------------------------------------------------------
  // Final powers: last subband only, beam order, values
  // ------------------------------------------------------------------
  int final_report = 0;
  int final_next   = 0;

  always @(negedge clk) begin
    if (!rst && final_valid) begin
      if (final_report >= reports || cycle < last_start[final_report] + 64) begin
        $display("ERROR final power outside a last subband at cycle %0d", cycle);
        errors++;
      end else if (final_beam != 8'(final_next)) begin
        $display("ERROR final beam %0d, expected %0d", final_beam, final_next);
        errors++;
      end else if (final_power !== finals[256 * final_report + final_next]) begin
        $display("ERROR final power of beam %0d report %0d: %0h, expected %0h", final_next, final_report,
                 final_power, finals[256 * final_report + final_next]);
        errors++;
      end
      final_next++;
      if (final_next == 256) begin
        final_next = 0;
        final_report++;
      end
    end
  end

  // ------------------------------------------------------------------
  // Read-to-write distances at the wrapper inputs
  // ------------------------------------------------------------------
  // A write long after the last read of its word is a plain write (the
  // first subband of a report, or a first report's grid).
  int grid_read_cycle [256];
  int sum_read_cycle  [2][128];
  int grid_writes = 0;
  int sum_writes  = 0;

  initial begin
    for (int a = 0; a < 256; a++) begin
      grid_read_cycle[a] = -1;
    end
    for (int a = 0; a < 128; a++) begin
      sum_read_cycle[0][a] = -1;
      sum_read_cycle[1][a] = -1;
    end
  end

  // Sampled at the rising edge, where the requests of the cycle are settled
  always @(posedge clk) begin
    if (!rst && dut_trk.bank_enable) begin
      if (!dut_trk.bank_write) begin
        grid_read_cycle[dut_trk.bank_address] = cycle;
      end else if (grid_read_cycle[dut_trk.bank_address] >= 0) begin
        if (cycle - grid_read_cycle[dut_trk.bank_address] < 16) begin
          grid_writes++;
          if (cycle - grid_read_cycle[dut_trk.bank_address] > 5) begin
            $display("ERROR grid write %0d cycles after its read", cycle - grid_read_cycle[dut_trk.bank_address]);
            errors++;
          end
        end
        grid_read_cycle[dut_trk.bank_address] = -1;
      end
    end
    for (int bank = 0; bank < 2; bank++) begin
      if (!rst && dut_acc.bank_enable[bank]) begin
        if (!dut_acc.bank_write[bank]) begin
          sum_read_cycle[bank][dut_acc.bank_address[bank]] = cycle;
        end else if (sum_read_cycle[bank][dut_acc.bank_address[bank]] >= 0) begin
          if (cycle - sum_read_cycle[bank][dut_acc.bank_address[bank]] < 16) begin
            sum_writes++;
            if (cycle - sum_read_cycle[bank][dut_acc.bank_address[bank]] > 4) begin
              $display("ERROR sum write %0d cycles after its read", cycle - sum_read_cycle[bank][dut_acc.bank_address[bank]]);
              errors++;
            end
          end
          sum_read_cycle[bank][dut_acc.bank_address[bank]] = -1;
        end
      end
    end
  end

  // Latest tracking update, relative to the last subband's start
  int update_latest = -1;
  int update_report = 0;

  always @(posedge clk) begin
    if (!rst && dut_trk.scan_done) begin
      if (cycle - last_start[update_report] > update_latest) begin
        update_latest = cycle + 1 - last_start[update_report];
      end
      update_report++;
    end
  end

  // ------------------------------------------------------------------
  // Tracking state and grid at the end of each update window
  // ------------------------------------------------------------------
  logic [63:0] grid_word;
  logic [3:0]  expected_valid;
  logic [7:0]  expected_a [4];
  logic [7:0]  expected_b [4];

  function automatic logic [63:0] grid_read(input int bank, input int address);
    case (bank)
      0:       return dut_trk.u_grid_0.u_macro.memory[address];
      1:       return dut_trk.u_grid_1.u_macro.memory[address];
      2:       return dut_trk.u_grid_2.u_macro.memory[address];
      default: return dut_trk.u_grid_3.u_macro.memory[address];
    endcase
  endfunction

  initial begin
    expected_valid = '0;
    wait (reports > 0);
    wait (cycle == 10);
    @(negedge clk);
    if (track_valid !== 4'd0) begin
      $display("ERROR track_valid %b after reset", track_valid);
      errors++;
    end

    for (int r = 0; r < reports; r++) begin
      int resource;
      resource = int'(headers[r][1:0]);

      // Unchanged until the transform of the last subband starts
      wait (cycle == last_start[r] + 64);
      @(negedge clk);
      for (int k = 0; k < 4; k++) begin
        if (track_valid[k] !== expected_valid[k] ||
            (expected_valid[k] && (track_beam_a[k] !== expected_a[k] || track_beam_b[k] !== expected_b[k]))) begin
          $display("ERROR resource %0d tracking changed early in report %0d", k, r);
          errors++;
        end
      end

      // Done by P + PERIOD + 48
      wait (cycle == last_start[r] + PERIOD + 48);
      @(negedge clk);
      expected_valid[resource] = 1'b1;
      expected_a[resource]     = tracks[r][15:8];
      expected_b[resource]     = tracks[r][7:0];
      for (int k = 0; k < 4; k++) begin
        if (track_valid[k] !== expected_valid[k] ||
            (expected_valid[k] && (track_beam_a[k] !== expected_a[k] || track_beam_b[k] !== expected_b[k]))) begin
          $display("ERROR resource %0d after report %0d: valid %b beams %0d %0d, expected %b %0d %0d", k, r,
                   track_valid[k], track_beam_a[k], track_beam_b[k], expected_valid[k], expected_a[k], expected_b[k]);
          errors++;
        end
      end
      for (int b = 0; b < 256; b++) begin
        grid_word = grid_read(b & 3, 64 * resource + (b >> 2));
        if (grid_word !== grids[256 * r + b]) begin
          $display("ERROR grid of beam %0d after report %0d: %0h, expected %0h", b, r, grid_word, grids[256 * r + b]);
          errors++;
        end
      end
    end

    // Reset clears the tracking flags only
    @(negedge clk);
    rst = 1'b1;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    if (track_valid !== 4'd0) begin
      $display("ERROR track_valid %b after the second reset", track_valid);
      errors++;
    end

    if (final_report != reports) begin
      $display("ERROR %0d reports of final powers seen, expected %0d", final_report, reports);
      errors++;
    end
    if (grid_writes == 0 || sum_writes == 0) begin
      $display("ERROR no read-modify-write seen");
      errors++;
    end
    if (errors == 0) begin
      $display("TEST PASS unit_acc_trk lanes %0d reports %0d, %0d grid and %0d sum updates, tracking set by P + %0d",
               LANES, reports, grid_writes, sum_writes, update_latest);
    end else begin
      $display("TEST FAIL unit_acc_trk lanes %0d errors %0d", LANES, errors);
    end
    $finish;
  end

  initial begin
    #100ms;
    $display("TEST FAIL unit_acc_trk watchdog");
    $finish;
  end

endmodule
