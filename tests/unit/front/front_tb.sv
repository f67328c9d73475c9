// ----------------------------------------------------------------------
// front_tb.sv -- sequencer, estimate buffer and output schedule test
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module front_tb;
  import anemone_pmi_pkg::*;

  // ------------------------------------------------------------------
  // Clock, reset and cycle numbers
  // ------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst;
  int   cycle = -1;

  always #0.58125 clk = ~clk;

  anemone_pmi_sync u_reset_sync (
    .clk(clk),
    .d  (~rst_n),
    .q  (rst)
  );

  // Edge 0 is the first rising edge that samples rst_n high.
  always @(posedge clk) begin
    if (cycle >= 0) begin
      cycle <= cycle + 1;
    end else if (rst_n) begin
      cycle <= 0;
    end
  end

  // ------------------------------------------------------------------
  // Units under test
  // ------------------------------------------------------------------

  logic            est_valid = 1'b0;
  logic            est_ready;
  logic            est_sop = 1'b0;
  logic            est_eop = 1'b0;
  logic [255:0]    est_data = '0;
  logic            rpt_valid;
  logic            rpt_ready = 1'b1;
  logic            rpt_last;
  logic [63:0]     rpt_data;

  logic [3:0]      clear_set = 4'h0;
  logic [3:0]      clear_pending;
  logic [1:0]      outstanding;
  logic            frame_open;
  logic            header_error;
  logic            frame_error;
  logic            stray_beat;
  logic [3:0]      track_valid = 4'h0;

  logic [63:0]     beat_header;
  logic            fill_write;
  logic [6:0]      fill_address;
  logic [1:0]      fill_word;
  logic            load_start;
  logic            load_slot;
  logic            operand_valid;
  logic [5:0]      operand_index;
  logic [63:0]     operand_data;

  logic            xform_start;
  context_t        xform_context;
  logic            cov_start;
  context_t        cov_context;
  logic            sinr_start;
  context_t        sinr_context;
  logic [7:0]      capture_beam_a;
  logic [7:0]      capture_beam_b;
  logic            tail_start;
  context_t        tail_context;
  logic            report_ready;
  logic            report_ready_buffer;

  logic            out_write = 1'b0;
  logic            out_buffer = 1'b0;
  logic [1:0]      out_index = 2'd0;
  logic            out_last = 1'b0;
  logic [63:0]     out_data = '0;
  logic            invalid_write;
  logic            invalid_buffer;
  logic [1:0]      invalid_index;
  logic            invalid_last;
  logic [63:0]     invalid_data;
  logic            report_sent;
  logic            report_sent_buffer;

  anemone_pmi_seq u_seq (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (1'b0),
    .est_valid          (est_valid),
    .est_sop            (est_sop),
    .est_eop            (est_eop),
    .est_ready          (est_ready),
    .beat_header        (beat_header),
    .fill_write         (fill_write),
    .fill_address       (fill_address),
    .fill_word          (fill_word),
    .enable             (1'b1),
    .rank_mask          (4'hF),
    .shift              ({4{3'd2}}),
    .clear_set          (clear_set),
    .clear_pending      (clear_pending),
    .outstanding        (outstanding),
    .frame_open         (frame_open),
    .header_error       (header_error),
    .frame_error        (frame_error),
    .stray_beat         (stray_beat),
    .track_valid        (track_valid),
    .track_beam_a       ({4{8'd9}}),
    .track_beam_b       ({4{8'd7}}),
    .load_start         (load_start),
    .load_slot          (load_slot),
    .xform_start        (xform_start),
    .xform_context      (xform_context),
    .cov_start          (cov_start),
    .cov_context        (cov_context),
    .sinr_start         (sinr_start),
    .sinr_context       (sinr_context),
    .capture_beam_a     (capture_beam_a),
    .capture_beam_b     (capture_beam_b),
    .tail_start         (tail_start),
    .tail_context       (tail_context),
    .report_ready       (report_ready),
    .report_ready_buffer(report_ready_buffer),
    .invalid_write      (invalid_write),
    .invalid_buffer     (invalid_buffer),
    .invalid_index      (invalid_index),
    .invalid_last       (invalid_last),
    .invalid_data       (invalid_data),
    .report_sent        (report_sent)
  );

  anemone_pmi_ebuf u_ebuf (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .est_data     (est_data),
    .capture      (est_ready),
    .beat_header  (beat_header),
    .fill_write   (fill_write),
    .fill_address (fill_address),
    .fill_word    (fill_word),
    .load_start   (load_start),
    .load_slot    (load_slot),
    .operand_valid(operand_valid),
    .operand_index(operand_index),
    .operand_data (operand_data)
  );

  anemone_pmi_out u_out (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (1'b0),
    .out_write          (out_write),
    .out_buffer         (out_buffer),
    .out_index          (out_index),
    .out_last           (out_last),
    .out_data           (out_data),
    .invalid_write      (invalid_write),
    .invalid_buffer     (invalid_buffer),
    .invalid_index      (invalid_index),
    .invalid_last       (invalid_last),
    .invalid_data       (invalid_data),
    .report_ready       (report_ready),
    .report_ready_buffer(report_ready_buffer),
    .rpt_valid          (rpt_valid),
    .rpt_ready          (rpt_ready),
    .rpt_last           (rpt_last),
    .rpt_data           (rpt_data),
    .report_sent        (report_sent),
    .report_sent_buffer (report_sent_buffer)
  );

  // ------------------------------------------------------------------
  // Stimulus and expectations
  // ------------------------------------------------------------------

  typedef struct {
    bit           sop;
    bit           eop;
    logic [255:0] data;
  } beat_t;

  beat_t beats [$];
  int    loaded_subbands [$];  // index of the first beat of each loaded subband
  int    expect_transfers [$]; // transfer edge of every beat
  int    expect_load [$];
  int    expect_tail [$];
  int    expect_ready [$];     // cycle in which report_ready is high
  int    expect_present [$];   // first cycle of each report's rpt_valid
  int    expect_count [$];
  int    hold_from = -1;       // est_ready low from this cycle ...
  int    hold_to = -1;         // ... to this one, and high in the next
  int    stall_until = 0;      // rpt_ready low before this cycle

  int    errors = 0;
  string test_name;
  string case_name;
  bit    replay = 1'b0;
  int    gaps [$];
  bit    ready_values [$];
  int    ready_lengths [$];
  int    ready_record = 0;
  int    ready_end = 0;
  int    events [3] = '{0, 0, 0};

  always @(negedge clk iff cycle >= 0) begin
    events[0] += header_error;
    events[1] += frame_error;
    events[2] += stray_beat;
  end

  // A case of the reference model: beats with their gaps, rpt_ready
  // records and the model's cycle count of each report.
  logic [275:0] case_beats [4096];
  logic [19:0]  case_ready [4096];
  logic [31:0]  case_counts [256];

  task automatic load_case();
    logic [31:0] meta [8];
    string       folder;
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases";
    end
    folder = {folder, "/", case_name, "/seg0"};
    $readmemh({folder, "/meta.hex"}, meta);
    $readmemh({folder, "/beats.hex"}, case_beats);
    if (meta[1] != 0) $readmemh({folder, "/ready.hex"}, case_ready);
    $readmemh({folder, "/counts.hex"}, case_counts);
    for (int i = 0; i < int'(meta[0]); i++) begin
      beats.push_back('{sop: case_beats[i][257], eop: case_beats[i][256], data: case_beats[i][255:0]});
      gaps.push_back(int'(case_beats[i][275:260]));
    end
    for (int i = 0; i < int'(meta[1]); i++) begin
      ready_values.push_back(case_ready[i][16]);
      ready_lengths.push_back(int'(case_ready[i][15:0]));
    end
    for (int i = 0; i < int'(meta[4]); i++) begin
      expect_count.push_back(int'(case_counts[i]));
    end
    beat_due  = gaps[0];
    ready_end = (ready_lengths.size() > 0) ? ready_lengths[0] : 0;
    replay    = 1'b1;
  endtask

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  function automatic logic [255:0] header(input int tag, input int resource, input int subbands,
                                          input int noise);
    logic [255:0] word;
    word        = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, 32'd0, 32'd0};
    word[7:0]   = 8'(tag);
    word[10:8]  = 3'(resource);
    word[20:16] = 5'(subbands);
    word[63:32] = 32'(noise);
    return word;
  endfunction

  task automatic add_header(input int tag, input int resource, input int subbands, input int noise,
                            input bit eop = 1'b0);
    beats.push_back('{sop: 1'b1, eop: eop, data: header(tag, resource, subbands, noise)});
  endtask

  // Data beats of a frame; eop on the beat numbered eop_at
  task automatic add_data(input int count, input int eop_at);
    for (int j = 0; j < count; j++) begin
      beats.push_back('{sop: 1'b0, eop: (j == eop_at),
                        data: {$urandom, $urandom, $urandom, $urandom,
                               $urandom, $urandom, $urandom, $urandom}});
    end
  endtask

  task automatic add_frame(input int tag, input int resource, input int subbands);
    add_header(tag, resource, subbands, 1000);
    for (int s = 0; s < subbands; s++) begin
      loaded_subbands.push_back(beats.size() + 16 * s);
    end
    add_data(16 * subbands, 16 * subbands - 1);
  endtask

  // ------------------------------------------------------------------
  // Cases, with every edge worked out by hand from the schedule rules
  // ------------------------------------------------------------------

  // A lone first frame: header transferred at 3 and decoded at 4, data
  // beats every four cycles from 5, the slot's last write at 69, so the
  // first projection starts at 70.
  localparam int FIRST_LOAD = 70;

  task automatic setup_case();
    case (test_name)

      // E = P + TAIL, two words
      "one_subband": begin
        add_frame(8'h11, 0, 1);
        expect_transfers = {3};
        for (int j = 0; j < 16; j++) expect_transfers.push_back(5 + 4 * j);
        expect_load    = {FIRST_LOAD};
        expect_tail    = {FIRST_LOAD + 3 * PERIOD};
        expect_ready   = {FIRST_LOAD + TAIL - 1};
        expect_present = {FIRST_LOAD + TAIL};
        expect_count   = {FIRST_LOAD + TAIL + 2 - 3};
      end

      // The second subband's first beat waits for the load at 70 to 133
      // and writes from 134, the third fills at once, and the starts
      // follow PERIOD apart.
      "three_subbands": begin
        add_frame(8'h12, 1, 3);
        expect_transfers = {3};
        for (int j = 0; j < 16; j++) expect_transfers.push_back(5 + 4 * j);
        expect_transfers.push_back(69);
        for (int m = 1; m < 16; m++) expect_transfers.push_back(133 + 4 * m);
        for (int m = 0; m < 16; m++) expect_transfers.push_back(197 + 4 * m);
        expect_load    = {FIRST_LOAD, FIRST_LOAD + PERIOD, FIRST_LOAD + 2 * PERIOD};
        expect_tail    = {FIRST_LOAD + 5 * PERIOD};
        expect_ready   = {FIRST_LOAD + 2 * PERIOD + TAIL - 1};
        expect_present = {FIRST_LOAD + 2 * PERIOD + TAIL};
        expect_count   = {FIRST_LOAD + 2 * PERIOD + TAIL + 2 - 3};
      end

      // A (S = 1) then B (S = 2) with no gap: B's header two cycles
      // after A's last beat, its subbands one and two periods after A's.
      "back_to_back": begin
        add_frame(8'h21, 0, 1);
        add_frame(8'h22, 1, 2);
        expect_transfers = {3};
        for (int j = 0; j < 16; j++) expect_transfers.push_back(5 + 4 * j);
        expect_transfers.push_back(69);
        expect_transfers.push_back(71);
        for (int j = 1; j < 16; j++) expect_transfers.push_back(133 + 4 * j);
        for (int m = 0; m < 16; m++) expect_transfers.push_back(197 + 4 * m);
        expect_load    = {FIRST_LOAD, FIRST_LOAD + PERIOD, FIRST_LOAD + 2 * PERIOD};
        expect_tail    = {FIRST_LOAD + 3 * PERIOD, FIRST_LOAD + 5 * PERIOD};
        expect_ready   = {FIRST_LOAD + TAIL - 1, FIRST_LOAD + 2 * PERIOD + TAIL - 1};
        expect_present = {FIRST_LOAD + TAIL, FIRST_LOAD + 2 * PERIOD + TAIL};
        expect_count   = {FIRST_LOAD + TAIL + 2 - 3, FIRST_LOAD + 2 * PERIOD + TAIL + 2 - 69};
        track_valid    = 4'b0010;
      end

      // S = 19 is refused at decode (d = 4, E = 6), and its beats are
      // dropped one per two cycles up to est_eop. The good frame's
      // header follows at 11 and its slot fills at 77.
      "bad_header": begin
        add_header(8'h31, 2, 19, 7);
        add_data(3, 2);
        add_frame(8'h32, 1, 1);
        expect_transfers = {3, 5, 7, 9, 11};
        for (int j = 0; j < 16; j++) expect_transfers.push_back(13 + 4 * j);
        expect_load    = {78};
        expect_tail    = {78 + 3 * PERIOD};
        expect_ready   = {78 + TAIL - 1};
        expect_present = {6, 78 + TAIL};
        expect_count   = {7 - 3, 78 + TAIL + 2 - 11};
      end

      // est_eop on the sixth beat: discarded at d = 26, E = 28. The
      // pending clear of resource 3 is taken, restored and taken again.
      "early_eop": begin
        add_header(8'h41, 3, 1, 5);
        add_data(6, 5);
        add_frame(8'h42, 3, 1);
        expect_transfers = {3};
        for (int j = 0; j < 6; j++) expect_transfers.push_back(5 + 4 * j);
        expect_transfers.push_back(27);
        for (int j = 0; j < 16; j++) expect_transfers.push_back(29 + 4 * j);
        expect_load    = {94};
        expect_tail    = {94 + 3 * PERIOD};
        expect_ready   = {94 + TAIL - 1};
        expect_present = {28, 94 + TAIL};
        expect_count   = {29 - 3, 94 + TAIL + 2 - 27};
      end

      // C arrives inside B's frame while A and B hold both buffers. B
      // ends at d = 146 and is presented after A's last word, at
      // 72 + TAIL. A still counts as outstanding at that edge, so C is
      // decoded one edge later and its beats follow from 74 + TAIL.
      "held_header": begin
        int a_last;
        int c_load;
        a_last = FIRST_LOAD + TAIL + 2;
        c_load = a_last + 67;
        add_frame(8'h51, 0, 1);
        add_header(8'h52, 1, 1, 9);
        add_data(3, -1);
        add_frame(8'h53, 2, 1);
        expect_transfers = {3};
        for (int j = 0; j < 16; j++) expect_transfers.push_back(5 + 4 * j);
        expect_transfers = {expect_transfers, 69, 71, 137, 141, 145};
        for (int j = 0; j < 16; j++) expect_transfers.push_back(a_last + 2 + 4 * j);
        expect_load    = {FIRST_LOAD, c_load};
        expect_tail    = {FIRST_LOAD + 3 * PERIOD, c_load + 3 * PERIOD};
        expect_ready   = {FIRST_LOAD + TAIL - 1, c_load + TAIL - 1};
        expect_present = {FIRST_LOAD + TAIL, a_last, c_load + TAIL};
        expect_count   = {a_last - 3, a_last + 1 - 69, c_load + TAIL + 2 - 145};
        hold_from      = 145;
        hold_to        = a_last;
      end

      // rpt_ready stays low until 34 cycles after B is ready. A's words
      // go at the first two edges after that, and B is presented at the
      // edge of A's last word (n), not at its own E.
      "report_stall": begin
        int b_ready;
        b_ready = FIRST_LOAD + 2 * PERIOD + TAIL;
        add_frame(8'h61, 0, 1);
        add_frame(8'h62, 1, 2);
        expect_transfers = {3};
        for (int j = 0; j < 16; j++) expect_transfers.push_back(5 + 4 * j);
        expect_transfers.push_back(69);
        expect_transfers.push_back(71);
        for (int j = 1; j < 16; j++) expect_transfers.push_back(133 + 4 * j);
        for (int m = 0; m < 16; m++) expect_transfers.push_back(197 + 4 * m);
        stall_until    = b_ready + 34;
        expect_load    = {FIRST_LOAD, FIRST_LOAD + PERIOD, FIRST_LOAD + 2 * PERIOD};
        expect_tail    = {FIRST_LOAD + 3 * PERIOD, FIRST_LOAD + 5 * PERIOD};
        expect_ready   = {FIRST_LOAD + TAIL - 1, b_ready - 1};
        expect_present = {FIRST_LOAD + TAIL, stall_until + 2};
        expect_count   = {stall_until + 2 - 3, stall_until + 4 - 69};
      end

      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
  endtask

  // ------------------------------------------------------------------
  // Estimate stream driver
  // ------------------------------------------------------------------

  int transfers [$];
  int headers [$];
  int next_beat = 0;

  int beat_due = 1;

  always @(negedge clk iff cycle >= 0) begin
    if (cycle >= beat_due && next_beat < beats.size()) begin
      est_valid = 1'b1;
      est_sop   = beats[next_beat].sop;
      est_eop   = beats[next_beat].eop;
      est_data  = beats[next_beat].data;
      if (est_ready) begin
        transfers.push_back(cycle + 1);
        if (est_sop) begin
          headers.push_back(cycle + 1);
        end
        next_beat++;
        if (next_beat < gaps.size()) begin
          beat_due = cycle + 1 + gaps[next_beat];
        end
      end
    end else begin
      est_valid = 1'b0;
    end
  end

  // est_ready holds low while a header waits for a report buffer
  always @(negedge clk iff cycle >= 0) begin
    if (hold_from >= 0 && cycle >= hold_from && cycle <= hold_to) begin
      check(!est_ready, "est_ready high while the header is held");
    end
    if (hold_to >= 0 && cycle == hold_to + 1) begin
      check(est_ready, "est_ready low after the held header's decode");
    end
  end

  // ------------------------------------------------------------------
  // Strobes and operands
  // ------------------------------------------------------------------

  int seen_load [$];
  int seen_xform [$];
  int seen_cov [$];
  int seen_sinr [$];
  int seen_tail [$];
  int seen_ready [$];
  int load_edge;
  int load_number = -1;

  always @(negedge clk iff cycle >= 0) begin
    if (load_start) begin
      seen_load.push_back(cycle);
      load_edge = cycle;
      load_number++;
    end
    if (xform_start) begin
      seen_xform.push_back(cycle);
      check(cycle == load_edge + 64, "xform_start not 64 cycles after load_start");
    end
    if (cov_start) seen_cov.push_back(cycle);
    if (sinr_start) begin
      seen_sinr.push_back(cycle);
      check(sinr_context.first == (sinr_context.take_clear || !track_valid[sinr_context.resource]),
            "first flag");
      check(sinr_context.first ? (capture_beam_a == 8'd0 && capture_beam_b == 8'd1)
                               : (capture_beam_a == 8'd9 && capture_beam_b == 8'd7),
            "capture beams at sinr_start");
    end
    if (tail_start) seen_tail.push_back(cycle);
    if (report_ready) seen_ready.push_back(cycle);
  end

  // Operand word i of a load is word i & 3 of beat i >> 2 of the subband.
  int operands = 0;

  always @(negedge clk iff cycle >= 0) begin
    if (operand_valid && !replay) begin
      int first;
      logic [255:0] beat;
      operands++;
      first = loaded_subbands[load_number];
      beat  = beats[first + (operand_index >> 2)].data;
      check(operand_data == beat[64 * (operand_index & 3) +: 64],
            $sformatf("operand %0d of load %0d", operand_index, load_number));
    end
  end

  // ------------------------------------------------------------------
  // Search tail stand-in
  // ------------------------------------------------------------------

  function automatic logic [63:0] valid_word(input context_t report_context, input int index);
    return (index == 0) ? {24'hC0FFEE, 3'd0, report_context.subbands, 8'h00, report_context.noise[7:0],
                           6'd0, report_context.resource, report_context.tag}
                        : {56'hFACE_0000_0000_00, 8'(index)};
  endfunction

  function automatic logic [63:0] invalid_word(input logic [255:0] header);
    return {31'd0, header[20:16], 1'b1, 17'd0, header[9:8], header[7:0]};
  endfunction

  // Words are written from four cycles after tail_start on.
  always @(negedge clk iff cycle >= 0) begin
    static context_t report_context;
    static int       start = -1000;
    static int       words = 0;
    out_write = 1'b0;
    if (tail_start) begin
      report_context = tail_context;
      start   = cycle + 4;
      words   = 1 + (int'(tail_context.subbands) + 15) / 16;
    end
    if (cycle >= start && cycle < start + words) begin
      out_write  = 1'b1;
      out_buffer = report_context.buffer;
      out_index  = 2'(cycle - start);
      out_last   = (cycle - start) == words - 1;
      out_data   = valid_word(report_context, cycle - start);
    end
  end

  // ------------------------------------------------------------------
  // Report stream monitor
  // ------------------------------------------------------------------

  int presents [$];
  int counts [$];
  int report_number = 0;
  int word_number = 0;

  // Expected words of report k, from the k-th header in stream order
  function automatic logic [63:0] expected_word(input int report, input int index);
    int found = 0;
    for (int b = 0; b < beats.size(); b++) begin
      if (beats[b].sop) begin
        if (found == report) begin
          logic [255:0] h;
          context_t     c;
          h = beats[b].data;
          if (h[10] || h[20:16] == 0 || h[20:16] > 18 || h[63:32] == 0 || beats[b].eop
              || invalid_report(b)) begin
            return invalid_word(h);
          end
          c          = '0;
          c.tag      = h[7:0];
          c.resource = h[9:8];
          c.subbands = h[20:16];
          c.noise    = h[63:32];
          return valid_word(c, index);
        end
        found++;
      end
    end
    return 'x;
  endfunction

  // A frame is invalid when its data beats are not exactly 16 S with
  // est_eop on the last.
  function automatic bit invalid_report(input int header_beat);
    int subbands;
    int count = 0;
    subbands = int'(beats[header_beat].data[20:16]);
    for (int b = header_beat + 1; b < beats.size() && !beats[b].sop; b++) begin
      count++;
      if (beats[b].eop) begin
        return count != 16 * subbands;
      end
    end
    return 1'b1;
  endfunction

  always @(negedge clk iff cycle >= 0) begin
    if (replay) begin
      while (ready_record < ready_values.size() && cycle >= ready_end) begin
        ready_record++;
        if (ready_record < ready_values.size()) begin
          ready_end += ready_lengths[ready_record];
        end
      end
      rpt_ready = (ready_record < ready_values.size()) ? ready_values[ready_record] : 1'b1;
    end else begin
      rpt_ready = cycle >= stall_until;
    end
    if (rpt_valid) begin
      if (word_number == 0 && (presents.size() == report_number)) begin
        presents.push_back(cycle);
      end
      if (rpt_ready) begin
        check(replay || rpt_data === expected_word(report_number, word_number),
              $sformatf("report %0d word %0d is %h", report_number, word_number, rpt_data));
        if (rpt_last) begin
          counts.push_back(cycle + 1 - headers[report_number]);
          report_number++;
          word_number = 0;
        end else begin
          word_number++;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Pending clear of the early est_eop case
  // ------------------------------------------------------------------

  always @(negedge clk iff cycle >= 0) begin
    if (test_name == "early_eop") begin
      clear_set = (cycle == 1) ? 4'b1000 : 4'b0000;
      if (cycle == 3)  check(clear_pending == 4'b1000, "clear not pending before the header");
      if (cycle == 5)  check(clear_pending == 4'b0000, "clear not taken at decode");
      if (cycle == 27) check(clear_pending == 4'b1000, "clear not restored at d");
      if (cycle == 29) check(clear_pending == 4'b0000, "clear not taken again");
      if (xform_start) check(xform_context.take_clear && xform_context.first,
                             "second report not a first report");
      if (frame_error) check(cycle == 26, "frame error not at d = 26");
    end
    if (test_name == "bad_header" && header_error) begin
      check(cycle == 4, "header error not at d = 4");
    end
    if (stray_beat) begin
      check(replay, "unexpected stray beat");
    end
  end

  // ------------------------------------------------------------------
  // Run and compare
  // ------------------------------------------------------------------

  task automatic compare(input string what, input int seen [$], input int expected [$]);
    check(seen.size() == expected.size(),
          $sformatf("%s: %0d events, expected %0d", what, seen.size(), expected.size()));
    for (int i = 0; i < seen.size() && i < expected.size(); i++) begin
      check(seen[i] == expected[i], $sformatf("%s %0d at %0d, expected %0d", what, i, seen[i],
                                              expected[i]));
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "one_subband";
    end
    if ($value$plusargs("case=%s", case_name)) begin
      load_case();
      test_name = case_name;
    end else begin
      setup_case();
    end
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    wait (report_number == expect_count.size() || cycle > 200000);
    repeat (20) @(negedge clk);

    if (replay) begin
      compare("cycle count", counts, expect_count);
      $display("%s: %0d reports, %0d header errors, %0d frame errors, %0d stray beats", case_name,
               counts.size(), events[0], events[1], events[2]);
    end else begin
      compare("transfer", transfers, expect_transfers);
      compare("load_start", seen_load, expect_load);
      compare("tail_start", seen_tail, expect_tail);
      compare("report_ready", seen_ready, expect_ready);
      compare("first word", presents, expect_present);
      compare("cycle count", counts, expect_count);
      for (int i = 0; i < seen_load.size(); i++) begin
        check(seen_cov[i] == seen_load[i] + PERIOD, "cov_start not at P + PERIOD");
        check(seen_sinr[i] == seen_load[i] + 2 * PERIOD, "sinr_start not at P + 2 PERIOD");
      end
      for (int i = 1; i < seen_load.size(); i++) begin
        check(seen_load[i] >= seen_load[i - 1] + PERIOD, "loads closer than PERIOD");
      end
      $display("%s: %0d reports, %0d operands checked, cycle counts:", test_name, counts.size(),
               operands);
      foreach (counts[i]) $display("  report %0d: header at %0d, count %0d", i, headers[i], counts[i]);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
