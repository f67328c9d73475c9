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

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // Stimulus and expected values
  logic [79:0]  contexts [MAX_SUBBANDS];
  logic [63:0]  entries [MAX_SUBBANDS * 68];
  logic [63:0]  results [MAX_SUBBANDS * 3];
  logic [64:0]  report_words [MAX_WORDS];
  logic [31:0]  meta [2];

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
  // Covariance RAM port: reads return after 4 cycles. The grant drops on
  // every other cycle while the covariance engine writes the next
  // subband's 68 entries, from cycle 40 of the window on, and now and
  // then elsewhere, never two cycles in a row.
  // ------------------------------------------------------------------

  logic [63:0] ram [256];
  logic [15:0] lfsr = 16'hACE1;
  logic [3:0]  read_valid_pipe = '0;
  logic [63:0] read_data_pipe [4];
  logic        taken;
  int          window_cycle = 0;
  int          cycle = 0;
  int          errors = 0;
  int          result_writes = 0;
  int          last_write_cycle = 0;

  assign taken           = sinr_request && sinr_grant;
  assign sinr_read_valid = read_valid_pipe[3];
  assign sinr_read_data  = read_data_pipe[3];

  always_ff @(posedge clk) begin
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    if (rst) begin
      sinr_grant <= 1'b0;
    end else if (window_cycle >= 40 && window_cycle < 40 + 136) begin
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
    if (taken && sinr_write) begin
      ram[sinr_address] <= sinr_write_data;
      result_writes <= result_writes + 1;
      last_write_cycle <= cycle;
    end
  end

  // ------------------------------------------------------------------
  // Report words
  // ------------------------------------------------------------------

  int word_count = 0;
  int tail_edge = 0;
  int longest_tail = 0;
  logic expected_buffer;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (tail_start) begin
      tail_edge <= cycle;
    end
    if (out_write) begin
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

  task automatic check_results(input int index, input context_t value);
    for (int w = 0; w < 3; w++) begin
      if (ram[136 + 3 * int'(value.subband) + w] != results[3 * index + w]) begin
        $display("BENCH FAIL: subband %0d result word %0d is %h, expected %h", index, w,
                 ram[136 + 3 * int'(value.subband) + w], results[3 * index + w]);
        errors = errors + 1;
      end
    end
  endtask

  task automatic load_entries(input int index, input context_t value);
    for (int e = 0; e < 68; e++) begin
      ram[(int'(value.subband) % 2) * 68 + e] = entries[68 * index + e];
    end
  endtask

  initial begin
    context_t current;
    context_t previous;
    int       writes;
    int       start_cycle;
    int       longest;

    $readmemh({CASE, "meta.hex"}, meta);
    $readmemh({CASE, "contexts.hex"}, contexts);
    $readmemh({CASE, "entries.hex"}, entries);
    $readmemh({CASE, "results.hex"}, results);
    $readmemh({CASE, "report.hex"}, report_words);
    for (int i = 0; i < 256; i++) begin
      ram[i] = 64'd0;
    end
    previous = '0;
    longest  = 0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);

    // One subband every PERIOD cycles. The tail of a report starts at the
    // same edge as the next report's first search.
    for (int index = 0; index < int'(meta[0]); index++) begin
      current = decode(contexts[index]);
      load_entries(index, current);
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
      check_results(index, current);
      if (last_write_cycle - start_cycle > longest) begin
        longest = last_write_cycle - start_cycle;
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
    if (errors == 0) begin
      $display("checked %0d subbands and %0d report words", meta[0], meta[1]);
      $display("last result write %0d cycles after sinr_start, last report word %0d after tail_start",
               longest, longest_tail);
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
