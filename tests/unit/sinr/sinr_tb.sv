// ----------------------------------------------------------------------
// sinr_tb.sv -- u_sinr unit testbench with a covariance RAM stand-in
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module sinr_tb;
  import anemone_pmi_pkg::*;

  localparam string CASE = "tests/cases/unit_sinr/";
  localparam int    MAX_SUBBANDS = 64;
  localparam int    MAX_WORDS = 64;
  localparam int    WATCHDOG = 2000000;
  localparam int    TAIL_LIMIT = 96 - 2;
  localparam int    PERIOD = anemone_pmi_pkg::PERIOD;
  localparam int    COV_FIRST = 40;
  localparam int    COV_LAST = COV_FIRST + 2 * 68 - 1;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // Stimulus and expected values
  logic [79:0]  contexts [MAX_SUBBANDS];
  logic [63:0]  entries [MAX_SUBBANDS * 68];
  logic [63:0]  results [MAX_SUBBANDS * 3];
  logic [47:0]  capacities [MAX_SUBBANDS * 16];
  logic [16:0]  wideband [MAX_SUBBANDS * 26];
  logic [64:0]  report_words [MAX_WORDS];
  logic [31:0]  meta [2];

  // Grant pattern: mixed gaps, every other cycle from the covariance
  // engine's first write to the end of the window (the interface's worst
  // case), or every other cycle over the whole window, which the
  // interface does not allow and which must fail
  bit alternate = 1'b0;
  bit alternate_whole = 1'b0;

  // Unit under test
  logic        sinr_start = 1'b0;
  context_t    sinr_context;
  logic        tail_start = 1'b0;
  context_t    tail_context;
  logic [7:0]  capture_beam_a;
  logic [7:0]  capture_beam_b;
  logic        sinr_request;
  logic        sinr_write;
  logic [7:0]  sinr_address;
  logic [63:0] sinr_write_data;
  logic        sinr_grant;
  logic [63:0] sinr_read_data;
  logic        sinr_read_valid;
  logic        out_write;
  logic        out_buffer;
  logic [1:0]  out_index;
  logic        out_last;
  logic [63:0] out_data;

  anemone_pmi_sinr dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .sinr_start     (sinr_start),
    .sinr_context   (sinr_context),
    .tail_start     (tail_start),
    .tail_context   (tail_context),
    .capture_beam_a (capture_beam_a),
    .capture_beam_b (capture_beam_b),
    .sinr_request   (sinr_request),
    .sinr_write     (sinr_write),
    .sinr_address   (sinr_address),
    .sinr_write_data(sinr_write_data),
    .sinr_grant     (sinr_grant),
    .sinr_read_data (sinr_read_data),
    .sinr_read_valid(sinr_read_valid),
    .out_write      (out_write),
    .out_buffer     (out_buffer),
    .out_index      (out_index),
    .out_last       (out_last),
    .out_data       (out_data)
  );

  // ------------------------------------------------------------------
  // Covariance RAM port
  // ------------------------------------------------------------------

  // Reads return after 4 cycles. From cycle 40 of each window the
  // covariance engine takes every other cycle for the next subband's 68
  // entries, in its own order, into that subband's slot. Elsewhere the
  // grant drops now and then, never two cycles in a row.
  function automatic int cov_entry(input int index);
    int order [34];
    order = '{0, 1, 2, 3, 4, 5, 12, 13, 14, 15, 6, 7, 8, 16, 17, 18, 19, 9, 10, 11,
              20, 21, 22, 23, 24, 25, 26, 27, 28, 29, 30, 31, 32, 33};
    return 34 * (index / 34) + order[index % 34];
  endfunction

  logic [63:0] ram [256];
  logic [15:0] lfsr = 16'hACE1;
  logic [3:0]  read_valid_pipe = '0;
  logic [63:0] read_data_pipe [4];
  logic        taken;
  logic        cov_window;
  int          window_cycle = 0;
  int          cycle = 0;
  int          errors = 0;
  int          result_writes = 0;
  int          last_write_cycle = 0;
  int          subband_index = 0;
  int          cov_count = 0;
  int          cov_slot = 0;
  bit          cov_active = 1'b0;
  bit          overwritten [136];
  int          read_count [136];

  assign taken           = sinr_request && sinr_grant;
  assign sinr_read_valid = read_valid_pipe[3];
  assign sinr_read_data  = read_data_pipe[3];
  assign cov_window      = window_cycle >= COV_FIRST && window_cycle <= COV_LAST;

  always @(posedge clk) begin
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    if (rst) begin
      sinr_grant <= 1'b0;
    end else if (alternate_whole || (alternate && window_cycle >= COV_FIRST) || cov_window) begin
      sinr_grant <= !sinr_grant;
    end else begin
      sinr_grant <= !sinr_grant || (lfsr[2:0] != 3'd0);
    end
    window_cycle <= sinr_start ? 0 : window_cycle + 1;
    read_valid_pipe <= {read_valid_pipe[2:0], taken && !sinr_write};
    read_data_pipe[0] <= ram[sinr_address];
    for (int i = 1; i < 4; i++) begin
      read_data_pipe[i] <= read_data_pipe[i - 1];
    end

    // Entry reads: each at most once a window, and never after the
    // covariance engine has written the next subband's value there
    if (sinr_start) begin
      for (int a = 0; a < 136; a++) begin
        overwritten[a] = 1'b0;
        read_count[a]  = 0;
      end
    end else if (taken && !sinr_write && sinr_address < 8'd136) begin
      read_count[sinr_address] = read_count[sinr_address] + 1;
      if (read_count[sinr_address] > 1) begin
        $display("BENCH FAIL: subband %0d read entry address %0d twice", subband_index, sinr_address);
        errors <= errors + 1;
      end
      if (overwritten[sinr_address]) begin
        $display("BENCH FAIL: subband %0d read entry address %0d after the next subband wrote it",
                 subband_index, sinr_address);
        errors <= errors + 1;
      end
    end

    if (taken && sinr_write) begin
      ram[sinr_address] <= sinr_write_data;
      result_writes <= result_writes + 1;
      last_write_cycle <= cycle;
    end

    // The covariance engine owns the port while the grant is low
    if (sinr_start) begin
      cov_count <= 0;
    end else if (cov_active && cov_window && !sinr_grant && cov_count < 68) begin
      ram[68 * cov_slot + cov_entry(cov_count)] <= entries[68 * (subband_index + 1) + cov_entry(cov_count)];
      overwritten[68 * cov_slot + cov_entry(cov_count)] = 1'b1;
      cov_count <= cov_count + 1;
    end
  end

  // ------------------------------------------------------------------
  // Capacities of every thread and wideband sums
  // ------------------------------------------------------------------

  int emits = 0;

  // Outputs are judged only once reset has acted, because a register
  // with a synchronous reset holds its start value until the first edge
  always @(posedge clk) begin
    if (sinr_start) begin
      emits <= 0;
    end else if (!rst && dut.u_engine.emit) begin
      if (dut.u_engine.emit_capacity != capacities[16 * subband_index + int'(dut.u_engine.emit_thread)]) begin
        $display("BENCH FAIL: subband %0d thread %0d capacities %h, expected %h", subband_index,
                 dut.u_engine.emit_thread, dut.u_engine.emit_capacity,
                 capacities[16 * subband_index + int'(dut.u_engine.emit_thread)]);
        errors <= errors + 1;
      end
      if (int'(dut.u_engine.emit_thread) != emits) begin
        $display("BENCH FAIL: subband %0d thread %0d out of order", subband_index, dut.u_engine.emit_thread);
        errors <= errors + 1;
      end
      emits <= emits + 1;
    end
  end

  // ------------------------------------------------------------------
  // Report words
  // ------------------------------------------------------------------

  int word_count = 0;
  int tail_edge = 0;
  int longest_tail = 0;
  logic expected_buffer;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (tail_start) begin
      tail_edge <= cycle;
    end
    if (!rst && out_write) begin
      if (word_count >= int'(meta[1])) begin
        $display("BENCH FAIL: unexpected report word %h", out_data);
        errors <= errors + 1;
      end else if ({out_last, out_data} != report_words[word_count] || out_buffer != expected_buffer) begin
        $display("BENCH FAIL: report word %0d is %b %h buffer %b, expected %h", word_count,
                 out_last, out_data, out_buffer, report_words[word_count]);
        errors <= errors + 1;
      end
      if (out_last && cycle - tail_edge >= TAIL_LIMIT) begin
        $display("BENCH FAIL: last report word %0d cycles after tail_start", cycle - tail_edge);
        errors <= errors + 1;
      end
      if (out_last && cycle - tail_edge > longest_tail) begin
        longest_tail <= cycle - tail_edge;
      end
      word_count <= word_count + 1;
    end
  end

  // ------------------------------------------------------------------
  // Sequence of subbands and tails
  // ------------------------------------------------------------------

  function automatic context_t decode(input logic [79:0] line);
    context_t value;
    value               = '0;
    value.noise         = line[31:0];
    value.tag           = line[39:32];
    value.resource      = line[41:40];
    value.subbands      = line[46:42];
    value.subband       = line[51:47];
    value.rank_mask     = line[55:52];
    value.first         = line[56];
    value.buffer        = line[57];
    value.subband_first = line[58];
    value.subband_last  = line[59];
    return value;
  endfunction

  task automatic check_window(input int index, input context_t value);
    for (int w = 0; w < 3; w++) begin
      if (ram[136 + 3 * int'(value.subband) + w] != results[3 * index + w]) begin
        $display("BENCH FAIL: subband %0d result word %0d is %h, expected %h", index, w,
                 ram[136 + 3 * int'(value.subband) + w], results[3 * index + w]);
        errors = errors + 1;
      end
    end
    for (int k = 0; k < 26; k++) begin
      if (dut.wideband[k] != wideband[26 * index + k]) begin
        $display("BENCH FAIL: subband %0d wideband sum %0d is %0d, expected %0d", index, k,
                 dut.wideband[k], wideband[26 * index + k]);
        errors = errors + 1;
      end
    end
    if (emits != 16) begin
      $display("BENCH FAIL: subband %0d emitted %0d threads", index, emits);
      errors = errors + 1;
    end
  endtask

  initial begin
    context_t current;
    context_t previous;
    context_t next;
    int       writes;
    int       start_cycle;
    int       window;
    int       longest;
    int       longest_index;
    int       longest_tailed;
    int       tailed_subbands;
    string    grant_name;

    grant_name = "mixed";
    if ($test$plusargs("alternate_whole")) begin
      alternate_whole = 1'b1;
      grant_name      = "every other cycle of the window";
    end else if ($test$plusargs("alternate")) begin
      alternate  = 1'b1;
      grant_name = "every other cycle from the first covariance write";
    end
    $readmemh({CASE, "meta.hex"}, meta);
    $readmemh({CASE, "contexts.hex"}, contexts);
    $readmemh({CASE, "entries.hex"}, entries);
    $readmemh({CASE, "results.hex"}, results);
    $readmemh({CASE, "capacities.hex"}, capacities);
    $readmemh({CASE, "wideband.hex"}, wideband);
    $readmemh({CASE, "report.hex"}, report_words);
    for (int i = 0; i < 256; i++) begin
      ram[i] = 64'd0;
    end
    for (int e = 0; e < 68; e++) begin
      ram[68 * int'(contexts[0][47]) + e] = entries[e];
    end
    previous        = '0;
    longest         = 0;
    longest_index   = 0;
    longest_tailed  = 0;
    tailed_subbands = 0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);

    // One subband every PERIOD cycles. The tail of a report starts at the
    // same edge as the next report's first search, and the next subband's
    // entries arrive in the same window.
    for (int index = 0; index < int'(meta[0]); index++) begin
      current       = decode(contexts[index]);
      subband_index = index;
      if (index + 1 < int'(meta[0])) begin
        next       = decode(contexts[index + 1]);
        cov_slot   = int'(next.subband[0]);
        cov_active = 1'b1;
      end else begin
        cov_active = 1'b0;
      end
      capture_beam_a <= contexts[index][67:60];
      capture_beam_b <= contexts[index][75:68];
      sinr_context   <= current;
      sinr_start     <= 1'b1;
      if (previous.subband_last) begin
        tail_context    <= previous;
        tail_start      <= 1'b1;
        expected_buffer <= previous.buffer;
      end
      writes = result_writes;
      start_cycle = cycle;
      @(posedge clk);
      sinr_start <= 1'b0;
      tail_start <= 1'b0;
      repeat (PERIOD - 1) @(posedge clk);
      if (result_writes != writes + 3) begin
        $display("BENCH FAIL: subband %0d wrote %0d result words in its window", index,
                 result_writes - writes);
        errors = errors + 1;
      end
      window = last_write_cycle - start_cycle;
      if (window > PERIOD - 1) begin
        $display("BENCH FAIL: subband %0d wrote its last result %0d cycles after sinr_start", index, window);
        errors = errors + 1;
      end
      check_window(index, current);
      if (window > longest) begin
        longest       = window;
        longest_index = index;
      end
      if (previous.subband_last && previous.subbands == 5'd18) begin
        tailed_subbands++;
        if (window > longest_tailed) begin
          longest_tailed = window;
        end
      end
      previous = current;
    end
    tail_context    <= previous;
    tail_start      <= 1'b1;
    expected_buffer <= previous.buffer;
    @(posedge clk);
    tail_start <= 1'b0;

    wait (word_count == int'(meta[1]));
    repeat (20) @(posedge clk);
    if (tailed_subbands == 0) begin
      $display("BENCH FAIL: no window carried an 18-subband tail");
      errors = errors + 1;
    end
    $display("checked %0d subbands, %0d thread capacities and %0d report words, grant %s",
             meta[0], 16 * meta[0], meta[1], grant_name);
    $display("last result write %0d cycles after sinr_start (subband %0d), %0d with an 18-subband tail",
             longest, longest_index, longest_tailed);
    $display("last report word %0d cycles after tail_start", longest_tail);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    repeat (WATCHDOG) @(posedge clk);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
