// ----------------------------------------------------------------------
// anemone_pmi_tb.sv -- self-checking top-level testbench
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module anemone_pmi_tb;

  // Table sizes
  localparam int MAX_BEATS     = 32768;
  localparam int MAX_READY     = 65536;
  localparam int MAX_REGISTERS = 8192;
  localparam int MAX_WORDS     = 8192;
  localparam int MAX_REPORTS   = 4096;

  // Times in ns
  localparam real RESET_NS       = 40.0;
  localparam real ACK_TIMEOUT_NS = 2000.0;
  localparam real CORE_TO_REG_NS = 25.0;
  localparam real WATCHDOG_NS    = 400000.0;

  // Times in clk cycles. The quiet time after a segment's last word is
  // longer than the report tail at either lane count (1824 cycles at
  // LANES = 4), so that a report made from a projection still running at
  // that word is seen.
  localparam int  WATCHDOG_CYCLES = 30000;
  localparam int  TAIL_CYCLES     = 2000;

  // Register map
  localparam logic [7:0] ID           = 8'h00;
  localparam logic [7:0] CTRL         = 8'h01;
  localparam logic [7:0] RANK_MASK    = 8'h02;
  localparam logic [7:0] CLEAR        = 8'h03;
  localparam logic [7:0] SHIFT0       = 8'h04;
  localparam logic [7:0] STATUS       = 8'h08;
  localparam logic [7:0] HDR_ERRORS   = 8'h09;
  localparam logic [7:0] FRAME_ERRORS = 8'h0A;
  localparam logic [7:0] STRAY_BEATS  = 8'h0B;
  localparam logic [7:0] REPORTS      = 8'h0C;
  localparam logic [31:0] ID_VALUE    = 32'h504D4931;

  // Segment phases of a case run
  typedef enum logic [2:0] {IDLE, RESET, RUN, TEST, DONE} phase_t;

  // ------------------------------------------------------------------
  // Ports and design
  // ------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         est_valid;
  logic         est_ready;
  logic         est_sop;
  logic         est_eop;
  logic [255:0] est_data;
  logic         rpt_valid;
  logic         rpt_ready;
  logic         rpt_last;
  logic [63:0]  rpt_data;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_we;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  anemone_pmi dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .reg_clk  (reg_clk),
    .reg_rst_n(reg_rst_n),
    .est_valid(est_valid),
    .est_ready(est_ready),
    .est_sop  (est_sop),
    .est_eop  (est_eop),
    .est_data (est_data),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_last (rpt_last),
    .rpt_data (rpt_data),
    .reg_req  (reg_req),
    .reg_ack  (reg_ack),
    .reg_we   (reg_we),
    .reg_addr (reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // ------------------------------------------------------------------
  // Run state
  // ------------------------------------------------------------------

  real    clk_period = 1.1625;
  real    reg_period = 5.0;
  real    reg_phase  = 1.0;
  int     seed       = 1;
  string  case_name  = "";
  string  test_name  = "";
  bit     failed     = 1'b0;
  bit     trace      = 1'b0;
  phase_t phase      = IDLE;

  // Case tables
  logic [275:0] beat_table     [MAX_BEATS];
  logic [19:0]  ready_table    [MAX_READY];
  logic [111:0] register_table [MAX_REGISTERS];
  logic [67:0]  word_table     [MAX_WORDS];
  logic [31:0]  count_table    [MAX_REPORTS];
  logic [67:0]  other_words    [MAX_WORDS];
  logic [31:0]  other_counts   [MAX_REPORTS];
  logic [31:0]  meta_table     [8];
  logic [31:0]  case_table     [1];

  int beat_count     = 0;
  int ready_count    = 0;
  int register_count = 0;
  int word_count     = 0;
  int report_count   = 0;
  int core_reset_at  = 0;
  int reg_reset_at   = 0;
  int reset_length   = 0;
  bit has_other      = 1'b0;
  bit main_matches   = 1'b1;
  bit other_matches  = 1'b0;
  int segment        = 0;
  int segment_serial = 0;

  // Clock edges and segment cycles
  int edge_count    = 0;
  int segment_edge0 = 0;

  // Stream drivers and report checker
  int  beat_index      = 0;
  int  beat_due        = 0;
  int  ready_record    = 0;
  int  ready_end       = 0;
  int  word_index      = 0;
  int  report_index    = 0;
  int  report_cycles   = 0;
  int  tail_left       = 0;
  int  idle_cycles     = 0;
  int  reset_left      = 0;
  int  cut_release     = 0;
  bit  compare_words   = 1'b0;
  bit  stream_enable   = 1'b0;
  bit  segment_cut     = 1'b0;
  bit  hold_ready      = 1'b0;
  int  header_edges [$];
  logic [64:0] word_log [$];

  // Reset monitors
  int  core_low_edges  = 0;
  int  core_high_edges = 0;
  int  core_last_low   = 0;
  bit  core_checks_on  = 1'b0;
  int  reg_low_edges   = 0;
  int  reg_high_edges  = 0;
  bit  reg_checks_on   = 1'b0;
  real core_fall_time  = 0.0;
  int  core_resets     = 0;

  // Report stream history
  logic        last_valid = 1'b0;
  logic        last_ready = 1'b0;
  logic        last_last  = 1'b0;
  logic [63:0] last_data  = '0;

  // Register master
  bit   request_hold      = 1'b0;
  bit   request_raised    = 1'b0;
  bit   ack_seen          = 1'b0;
  real  request_time      = 0.0;
  real  ack_time          = 0.0;
  real  release_time      = 0.0;
  logic reg_req_at_edge   = 1'b0;
  logic last_reg_ack      = 1'b0;
  bit   player_active     = 1'b0;
  bit   player_idle       = 1'b1;
  int   player_index      = 0;

  // ------------------------------------------------------------------
  // Messages
  // ------------------------------------------------------------------

  function automatic int cycle_now();
    return edge_count - segment_edge0;
  endfunction

  function automatic string where();
    if (case_name != "") begin
      return $sformatf("seg %0d cycle %0d", segment, cycle_now());
    end
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s", where(), message);
      $finish;
    end
  endtask

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  // The register clock phase must never land on a core clock edge, so
  // that no crossing depends on the order of events in one time step.
  function automatic real pick_phase(input int value);
    real phase_ns;
    real half;
    real closest;
    half     = clk_period / 2.0;
    phase_ns = 0.5 + (value % 4093) * reg_period / 4093.0;
    for (int attempt = 0; attempt < 100; attempt++) begin
      closest = half;
      for (int n = 0; n < 400; n++) begin
        real offset;
        offset = phase_ns + n * reg_period / 2.0;
        offset = offset - $floor(offset / half) * half;
        if (offset < closest) begin
          closest = offset;
        end
        if (half - offset < closest) begin
          closest = half - offset;
        end
      end
      if (closest >= 0.003) begin
        return phase_ns;
      end
      phase_ns = phase_ns + 0.0017;
    end
    return phase_ns;
  endfunction

  task automatic run_clocks();
    fork
      begin
        longint half = 0;
        forever begin
          half++;
          #(half * clk_period / 2.0 - $realtime) clk = ~clk;
        end
      end
      begin
        longint half = 0;
        #(reg_phase);
        reg_clk = 1'b1;
        forever begin
          half++;
          #(reg_phase + half * reg_period / 2.0 - $realtime) reg_clk = ~reg_clk;
        end
      end
    join_none
  endtask

  // ------------------------------------------------------------------
  // Reset monitors
  // ------------------------------------------------------------------

  always @(posedge clk) begin
    edge_count = edge_count + 1;
    if (!rst_n) begin
      core_low_edges  = core_low_edges + 1;
      core_high_edges = 0;
      if (core_low_edges >= 3) begin
        core_checks_on = 1'b1;
      end
    end else begin
      if (core_high_edges == 0) begin
        core_last_low = core_low_edges;
      end
      core_low_edges  = 0;
      core_high_edges = core_high_edges + 1;
    end
  end

  always @(negedge rst_n) begin
    core_fall_time = $realtime;
  end

  always @(posedge reg_clk) begin
    reg_req_at_edge = reg_req;
    if (!reg_rst_n) begin
      reg_low_edges  = reg_low_edges + 1;
      reg_high_edges = 0;
      if (reg_low_edges >= 3) begin
        reg_checks_on = 1'b1;
      end
    end else begin
      reg_low_edges  = 0;
      reg_high_edges = reg_high_edges + 1;
    end
  end

  // ------------------------------------------------------------------
  // Register port checks
  // ------------------------------------------------------------------

  // Outputs are sampled at the falling edge, half a period after the
  // flip-flops that drive them have changed.
  always @(negedge reg_clk) begin
    bit reg_reset_near;
    reg_reset_near = !reg_rst_n || reg_high_edges < 3;

    if (reg_checks_on && $isunknown(reg_ack)) begin
      fail("reg_ack unknown");
    end

    if (reg_checks_on && reg_low_edges >= 3 && reg_ack) begin
      fail("reg_ack high during register reset");
    end

    if (reg_checks_on && !reg_reset_near) begin
      if (reg_ack && !last_reg_ack && !reg_req_at_edge) begin
        fail("reg_ack rose without reg_req");
      end
      if (!reg_ack && last_reg_ack && reg_req_at_edge) begin
        fail("reg_ack fell while reg_req high");
      end
      if (reg_ack && !last_reg_ack && !rst_n && $realtime - core_fall_time > CORE_TO_REG_NS) begin
        fail("reg_ack rose during core reset");
      end
    end

    last_reg_ack = reg_ack;
  end

  function automatic logic [7:0] shift_address(input int resource);
    return SHIFT0 + 8'(resource);
  endfunction

  // ------------------------------------------------------------------
  // Register master
  // ------------------------------------------------------------------

  // Four-phase access. The master drops reg_req at once when the
  // register reset starts, because it sits in that reset domain.
  task automatic perform_access(
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [31:0] write_data,
    input  bit          immediate,
    output logic [31:0] read_data,
    output bit          acknowledged,
    output bit          aborted
  );
    real start;
    acknowledged   = 1'b0;
    aborted        = 1'b0;
    read_data      = '0;
    request_raised = 1'b0;
    ack_seen       = 1'b0;

    if (!immediate) begin
      @(negedge reg_clk);
    end
    start = $realtime;
    while (reg_ack || !reg_rst_n) begin
      @(negedge reg_clk);
      if ($realtime - start > ACK_TIMEOUT_NS) begin
        fail($sformatf("reg_ack stuck high before access to %h", address));
      end
    end

    reg_we         = write;
    reg_addr       = address;
    reg_wdata      = write_data;
    reg_req        = 1'b1;
    request_raised = 1'b1;
    request_time   = $realtime;

    // Acknowledge
    forever begin
      @(negedge reg_clk or negedge reg_rst_n);
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        aborted = 1'b1;
        return;
      end
      if (reg_ack) begin
        break;
      end
      if ($realtime - request_time > ACK_TIMEOUT_NS) begin
        fail($sformatf("no reg_ack for access to %h", address));
      end
    end
    acknowledged = 1'b1;
    ack_seen     = 1'b1;
    ack_time     = $realtime - reg_period / 2.0;
    read_data    = reg_rdata;
    if (!write && $isunknown(reg_rdata)) begin
      fail($sformatf("reg_rdata unknown, address %h", address));
    end

    // Held request
    while (request_hold) begin
      @(negedge reg_clk or negedge reg_rst_n);
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        aborted = 1'b1;
        return;
      end
      if (!write && reg_ack && reg_rdata !== read_data) begin
        fail($sformatf("reg_rdata changed while reg_ack high, address %h", address));
      end
    end

    reg_req      = 1'b0;
    release_time = $realtime;

    // Acknowledge release
    start = $realtime;
    forever begin
      @(negedge reg_clk or negedge reg_rst_n);
      if (!reg_rst_n) begin
        return;
      end
      if (!reg_ack) begin
        break;
      end
      if (!write && reg_rdata !== read_data) begin
        fail($sformatf("reg_rdata changed while reg_ack high, address %h", address));
      end
      if ($realtime - start > ACK_TIMEOUT_NS) begin
        fail($sformatf("reg_ack stuck high after access to %h", address));
      end
    end
  endtask

  // Every access runs in one master process, and callers hand it over.
  logic        master_write     = 1'b0;
  logic [7:0]  master_address   = '0;
  logic [31:0] master_data      = '0;
  bit          master_immediate = 1'b0;
  logic [31:0] master_read      = '0;
  bit          master_acked     = 1'b0;
  bit          master_aborted   = 1'b0;
  bit          master_start     = 1'b0;
  bit          master_done      = 1'b0;

  initial begin : register_master
    forever begin
      wait (master_start);
      master_start = 1'b0;
      perform_access(master_write, master_address, master_data, master_immediate,
                     master_read, master_acked, master_aborted);
      master_done = 1'b1;
    end
  end

  task automatic register_access(
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [31:0] write_data,
    input  bit          immediate,
    output logic [31:0] read_data,
    output bit          acknowledged,
    output bit          aborted
  );
    master_write     = write;
    master_address   = address;
    master_data      = write_data;
    master_immediate = immediate;
    master_done      = 1'b0;
    master_start     = 1'b1;
    wait (master_done);
    read_data    = master_read;
    acknowledged = master_acked;
    aborted      = master_aborted;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit          acknowledged;
    bit          aborted;
    register_access(1'b1, address, value, 1'b0, unused, acknowledged, aborted);
    if (!acknowledged) begin
      fail($sformatf("write to %h not acknowledged", address));
    end
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    bit acknowledged;
    bit aborted;
    register_access(1'b0, address, '0, 1'b0, value, acknowledged, aborted);
    if (!acknowledged) begin
      fail($sformatf("read of %h not acknowledged", address));
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      fail($sformatf("register %h expected %h got %h", address, expected, value));
    end
  endtask

  // ------------------------------------------------------------------
  // Case register player
  // ------------------------------------------------------------------

  initial begin : register_player
    logic [111:0] record;
    logic [31:0]  value;
    bit           acknowledged;
    bit           aborted;
    int           serial;
    int           resets_before;
    wait (phase != IDLE);
    forever begin
      @(posedge reg_clk);
      player_idle = !(player_active && player_index < register_count);
      if (!player_idle && reg_rst_n) begin
        record = register_table[player_index];
        if (cycle_now() >= int'(record[111:80])) begin
          serial        = segment_serial;
          resets_before = core_resets;
          register_access(record[72], record[71:64], record[63:32], 1'b0, value, acknowledged, aborted);
          if (serial == segment_serial) begin
            if (acknowledged && !aborted && record[73] && !record[72] && core_resets == resets_before) begin
              if (value !== record[31:0]) begin
                fail($sformatf("register access %0d (cycle %0d, address %h) expected %h got %h",
                               player_index, record[111:80], record[71:64], record[31:0], value));
              end
            end
            player_index = player_index + 1;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Core side stimulus and checks
  // ------------------------------------------------------------------

  task automatic take_word(input int transfer_edge, input logic last, input logic [63:0] data);
    int cycles;
    if (trace) begin
      $display("word %0d edge %0d %h last %0d", word_index, transfer_edge, data, last);
    end
    if (compare_words) begin
      if (word_index >= word_count) begin
        fail($sformatf("unexpected report word %h at edge %0d", data, transfer_edge));
      end
      if (word_table[word_index][64:0] !== {last, data}) begin
        main_matches = 1'b0;
      end
      if (other_words[word_index][64:0] !== {last, data}) begin
        other_matches = 1'b0;
      end
      if (!main_matches && !other_matches) begin
        fail($sformatf("report word %0d at edge %0d: expected %h last %0d, got %h last %0d",
                       word_index, transfer_edge, word_table[word_index][63:0],
                       word_table[word_index][64], data, last));
      end
      word_index = word_index + 1;
    end else begin
      word_log.push_back({last, data});
    end

    if (last) begin
      if (header_edges.size() == 0) begin
        fail($sformatf("report %0d ended at edge %0d without a header", report_index, transfer_edge));
      end else begin
        cycles = transfer_edge - header_edges.pop_front();
        if (trace) begin
          $display("report %0d cycles %0d", report_index, cycles);
        end
        if (cycles > report_cycles) begin
          report_cycles = cycles;
        end
        if (compare_words) begin
          if (report_index >= report_count) begin
            fail($sformatf("unexpected report %0d", report_index));
          end
          if (cycles != int'(count_table[report_index])) begin
            main_matches = 1'b0;
          end
          if (cycles != int'(other_counts[report_index])) begin
            other_matches = 1'b0;
          end
          if (!main_matches && !other_matches) begin
            fail($sformatf("report %0d cycle count expected %0d got %0d",
                           report_index, count_table[report_index], cycles));
          end
        end
      end
      report_index = report_index + 1;
    end
  endtask

  function automatic logic [255:0] random_beat();
    logic [255:0] beat;
    for (int k = 0; k < 8; k++) begin
      beat[32 * k +: 32] = $urandom;
    end
    return beat;
  endfunction

  // Reports that the model ends before the reset cycle must have ended.
  task automatic check_cut_segment();
    for (int j = 0; j < header_edges.size(); j++) begin
      int report;
      report = report_index + j;
      if (report < report_count && header_edges[j] + int'(count_table[report]) <= core_reset_at) begin
        fail($sformatf("report %0d not sent before the core reset", report));
      end
    end
  endtask

  // All stimulus of the clk domain changes half a period after the edge
  // that the design samples it on, and every output is read there too.
  always @(negedge clk) begin
    int  cycle;
    bit  progress;
    bit  waiting;
    bit  core_quiet;

    cycle    = cycle_now();
    progress = 1'b0;
    waiting  = 1'b0;

    // Segment phases
    case (phase)
      RESET: begin
        if (reset_left > 0) begin
          rst_n      = 1'b0;
          reg_rst_n  = 1'b0;
          reset_left = reset_left - 1;
        end else begin
          rst_n         = 1'b1;
          reg_rst_n     = 1'b1;
          segment_edge0 = edge_count + 1;
          cycle         = -1;
          stream_enable = 1'b1;
          player_active = 1'b1;
          idle_cycles   = 0;
          phase         = RUN;
        end
      end

      RUN: begin
        if (core_reset_at != 0 && cycle == core_reset_at) begin
          rst_n         = 1'b0;
          stream_enable = 1'b0;
          segment_cut   = 1'b1;
          core_resets   = core_resets + 1;
        end
        if (core_reset_at != 0 && cycle == core_reset_at + reset_length) begin
          rst_n       = 1'b1;
          cut_release = cycle + 1;
        end
        if (reg_reset_at != 0 && cycle == reg_reset_at) begin
          reg_rst_n = 1'b0;
        end
        if (reg_reset_at != 0 && cycle == reg_reset_at + reset_length) begin
          reg_rst_n = 1'b1;
        end
      end

      default: begin
      end
    endcase

    // Estimate beats
    if (stream_enable && rst_n && beat_index < beat_count && cycle >= beat_due) begin
      est_valid = 1'b1;
      est_sop   = beat_table[beat_index][257];
      est_eop   = beat_table[beat_index][256];
      est_data  = beat_table[beat_index][255:0];
    end else begin
      est_valid = 1'b0;
      est_sop   = 1'($urandom);
      est_eop   = 1'($urandom);
      est_data  = random_beat();
      if (stream_enable && beat_index < beat_count) begin
        waiting = 1'b1;
      end
    end

    // Report ready
    if (phase == RUN) begin
      while (ready_record < ready_count && cycle >= ready_end) begin
        ready_record = ready_record + 1;
        if (ready_record < ready_count) begin
          ready_end = ready_end + int'(ready_table[ready_record][15:0]);
        end
      end
      rpt_ready = (ready_record < ready_count) ? ready_table[ready_record][16] : 1'b1;
    end else if (phase == TEST) begin
      rpt_ready = !hold_ready && ($urandom % 4) != 0;
    end else begin
      rpt_ready = 1'b1;
    end
    if (!rpt_ready) begin
      waiting = 1'b1;
    end

    // Output checks
    core_quiet = (core_low_edges >= 3) || (core_last_low >= 3 && rst_n && core_high_edges >= 1 && core_high_edges <= 2);
    if (core_checks_on) begin
      if ($isunknown({est_ready, rpt_valid})) begin
        fail("est_ready or rpt_valid unknown");
      end
      if (rpt_valid && $isunknown({rpt_last, rpt_data})) begin
        fail("rpt_data or rpt_last unknown while rpt_valid");
      end
      if (core_quiet && (est_ready || rpt_valid)) begin
        fail("est_ready or rpt_valid high during core reset");
      end
      if (core_last_low >= 3 && rst_n && core_high_edges == 3 && !est_ready) begin
        fail("est_ready low in cycle 2 after core reset");
      end
      if (last_valid && !last_ready && core_low_edges == 0 && core_high_edges > 3) begin
        if (!rpt_valid || rpt_data !== last_data || rpt_last !== last_last) begin
          fail($sformatf("report word changed while stalled: %h last %0d became valid %0d %h last %0d",
                         last_data, last_last, rpt_valid, rpt_data, rpt_last));
        end
      end
    end

    // Transfers at the next edge
    if (est_valid && est_ready) begin
      if (est_sop) begin
        header_edges.push_back(cycle + 1);
      end
      beat_index = beat_index + 1;
      if (beat_index < beat_count) begin
        beat_due = cycle + 1 + int'(beat_table[beat_index][275:260]);
      end
      progress = 1'b1;
    end
    if (rpt_valid && rpt_ready && core_checks_on) begin
      if (phase == RUN || phase == TEST) begin
        take_word(cycle + 1, rpt_last, rpt_data);
      end else if (phase == DONE) begin
        fail($sformatf("report word %h after the end of the segment", rpt_data));
      end
      progress = 1'b1;
    end
    last_valid = rpt_valid;
    last_ready = rpt_ready;
    last_last  = rpt_last;
    last_data  = rpt_data;

    // Segment end and watchdog
    if (phase == RUN) begin
      if (!player_idle) begin
        waiting = 1'b1;
      end
      if (progress || waiting || !rst_n) begin
        idle_cycles = 0;
      end else begin
        idle_cycles = idle_cycles + 1;
      end
      if (idle_cycles > WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog: no transfer for %0d cycles, beat %0d of %0d, word %0d of %0d",
                       WATCHDOG_CYCLES, beat_index, beat_count, word_index, word_count));
      end

      if (segment_cut) begin
        if (cut_release != 0 && cycle >= cut_release + 3) begin
          check_cut_segment();
          player_active = 1'b0;
          stream_enable = 1'b0;
          phase         = DONE;
        end
      end else if (beat_index == beat_count && word_index == word_count &&
                   report_index == report_count && player_idle) begin
        if (tail_left == 0) begin
          tail_left = TAIL_CYCLES;
        end else begin
          tail_left = tail_left - 1;
          if (tail_left == 0) begin
            player_active = 1'b0;
            stream_enable = 1'b0;
            phase         = DONE;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Case files
  // ------------------------------------------------------------------

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic load_table(input string path, input int count, input int limit, input int kind);
    if (count > limit) begin
      fail($sformatf("%s: %0d records, the testbench holds %0d", path, count, limit));
    end
    if (count == 0) begin
      return;
    end
    if (!file_exists(path)) begin
      fail($sformatf("%s missing", path));
    end
    case (kind)
      0: $readmemh(path, beat_table);
      1: $readmemh(path, ready_table);
      2: $readmemh(path, register_table);
      3: $readmemh(path, word_table);
      4: $readmemh(path, count_table);
      5: $readmemh(path, other_words);
      default: $readmemh(path, other_counts);
    endcase
  endtask

  task automatic load_segment(input int index);
    string folder;
    folder = $sformatf("tests/cases/%s/seg%0d", case_name, index);
    if (!file_exists({folder, "/meta.hex"})) begin
      fail($sformatf("%s/meta.hex missing", folder));
    end
    $readmemh({folder, "/meta.hex"}, meta_table);
    beat_count     = int'(meta_table[0]);
    ready_count    = int'(meta_table[1]);
    register_count = int'(meta_table[2]);
    word_count     = int'(meta_table[3]);
    report_count   = int'(meta_table[4]);
    core_reset_at  = int'(meta_table[5]);
    reg_reset_at   = int'(meta_table[6]);
    reset_length   = int'(meta_table[7]);
    load_table({folder, "/beats.hex"},  beat_count,     MAX_BEATS,     0);
    load_table({folder, "/ready.hex"},  ready_count,    MAX_READY,     1);
    load_table({folder, "/regs.hex"},   register_count, MAX_REGISTERS, 2);
    load_table({folder, "/words.hex"},  word_count,     MAX_WORDS,     3);
    load_table({folder, "/counts.hex"}, report_count,   MAX_REPORTS,   4);

    // A segment whose outcome the interface leaves free holds the second
    // outcome in files of the same format and length.
    has_other     = file_exists({folder, "/alt_words.hex"});
    main_matches  = 1'b1;
    other_matches = has_other;
    if (has_other) begin
      load_table({folder, "/alt_words.hex"},  word_count,   MAX_WORDS,   5);
      load_table({folder, "/alt_counts.hex"}, report_count, MAX_REPORTS, 6);
    end
    if ((core_reset_at != 0 || reg_reset_at != 0) && reset_length == 0) begin
      fail($sformatf("%s: reset cycle without a reset length", folder));
    end
  endtask

  // Both resets for at least 40 ns, released after a falling clk edge so
  // that cycle 0 of the segment is the next rising edge.
  task automatic run_segment(input int index);
    segment        = index;
    segment_serial = segment_serial + 1;
    load_segment(index);

    beat_index   = 0;
    beat_due     = (beat_count > 0) ? int'(beat_table[0][275:260]) : 0;
    ready_record = 0;
    ready_end    = (ready_count > 0) ? int'(ready_table[0][15:0]) : 0;
    word_index   = 0;
    report_index = 0;
    player_index = 0;
    tail_left    = 0;
    cut_release  = 0;
    segment_cut  = 1'b0;
    header_edges.delete();

    reset_left = int'($ceil(RESET_NS / clk_period)) + 1 + int'($urandom % 4);
    phase      = RESET;
    wait (phase == DONE);
  endtask

  task automatic run_case();
    string path;
    path = {"tests/cases/", case_name, "/case.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("%s missing", path));
    end
    $readmemh(path, case_table);
    if (case_table[0] == 0) begin
      fail($sformatf("%s: no segments", path));
    end
    compare_words = 1'b1;
    for (int index = 0; index < int'(case_table[0]); index++) begin
      run_segment(index);
      if (has_other && main_matches) begin
        $display("seg %0d matches the first outcome", index);
      end else if (has_other) begin
        $display("seg %0d matches the second outcome", index);
      end
    end
    if (case_name == "workload") begin
      $display("FIGURE report_cycles %0d", report_cycles);
    end
  endtask

  // ------------------------------------------------------------------
  // Stimulus and report tasks of the own tests
  // ------------------------------------------------------------------

  function automatic logic [255:0] header_beat(
    input logic [7:0]  tag,
    input logic [2:0]  resource,
    input logic [4:0]  subbands,
    input logic [31:0] noise
  );
    logic [255:0] beat;
    beat        = random_beat();
    beat[7:0]   = tag;
    beat[10:8]  = resource;
    beat[20:16] = subbands;
    beat[63:32] = noise;
    return beat;
  endfunction

  task automatic push_beat(input int gap, input bit sop, input bit eop, input logic [255:0] data);
    beat_table[beat_count] = {gap[15:0], 2'b00, sop, eop, data};
    beat_count             = beat_count + 1;
  endtask

  task automatic push_frame(input logic [7:0] tag, input int resource, input int subbands, input logic [31:0] noise);
    push_beat(0, 1'b1, 1'b0, header_beat(tag, resource[2:0], subbands[4:0], noise));
    for (int beat = 0; beat < 16 * subbands; beat++) begin
      push_beat(0, 1'b0, beat == 16 * subbands - 1, random_beat());
    end
  endtask

  task automatic wait_beats_sent(input int cycles);
    int start;
    start = edge_count;
    while (beat_index < beat_count) begin
      @(posedge clk);
      if (edge_count - start > cycles) begin
        fail($sformatf("beat %0d of %0d not accepted", beat_index, beat_count));
      end
    end
    repeat (8) @(posedge clk);
  endtask

  task automatic wait_words(input int count, input int cycles);
    int start;
    start = edge_count;
    while (word_log.size() < count) begin
      @(posedge clk);
      if (edge_count - start > cycles) begin
        fail($sformatf("report word %0d not received", word_log.size()));
      end
    end
  endtask

  task automatic expect_invalid_report(
    input logic [7:0] tag,
    input logic [2:0] resource,
    input logic [4:0] subbands
  );
    logic [64:0] word;
    logic [63:0] expected;
    wait_words(1, 5000);
    word     = word_log.pop_front();
    expected = '0;
    expected[7:0]   = tag;
    expected[9:8]   = resource[1:0];
    expected[27]    = 1'b1;
    expected[32:28] = subbands;
    if (word !== {1'b1, expected}) begin
      fail($sformatf("invalid report expected %h got %h last %0d", expected, word[63:0], word[64]));
    end
  endtask

  // A valid one-subband report: header and one subband word, with the
  // fields that follow from the rank restriction and tracking state.
  task automatic expect_valid_report(
    input logic [7:0] tag,
    input int         resource,
    input int         rank,
    input bit         tracking_valid
  );
    logic [64:0] header;
    logic [64:0] subband;
    wait_words(2, 8000);
    header  = word_log.pop_front();
    subband = word_log.pop_front();
    if (header[64] || header[63:33] != 0 || header[7:0] != tag || header[9:8] != resource[1:0] ||
        header[27] || header[32:28] != 5'd1) begin
      fail($sformatf("report header %h last %0d, tag %h resource %0d expected", header[63:0], header[64], tag, resource));
    end
    if (rank != 0 && header[11:10] != rank[1:0] - 2'd1) begin
      fail($sformatf("report header %h: RI %0d expected", header[63:0], rank));
    end
    if (header[26] != tracking_valid) begin
      fail($sformatf("report header %h: tracking_valid %0d expected", header[63:0], tracking_valid));
    end
    if ((header[11:10] == 2'd0 && header[21:20] != 0) || (header[11:10] >= 2'd2 && header[16] != 1'b0)) begin
      fail($sformatf("report header %h: i1 out of range", header[63:0]));
    end
    if (!subband[64] || subband[63:4] != 0 || (header[11:10] != 2'd0 && subband[1] != 1'b0)) begin
      fail($sformatf("subband word %h last %0d", subband[63:0], subband[64]));
    end
  endtask

  task automatic pulse_resets(input bit core, input bit register, input real length);
    if (core) begin
      rst_n = 1'b0;
    end
    if (register) begin
      reg_rst_n = 1'b0;
    end
    #(length);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // Register port test
  // ------------------------------------------------------------------

  task automatic check_reset_values();
    expect_register(ID,           ID_VALUE);
    expect_register(CTRL,         32'h1);
    expect_register(RANK_MASK,    32'hF);
    expect_register(CLEAR,        32'h0);
    for (int r = 0; r < 4; r++) begin
      expect_register(shift_address(r), 32'h2);
    end
    expect_register(STATUS,       32'h0);
    expect_register(HDR_ERRORS,   32'h0);
    expect_register(FRAME_ERRORS, 32'h0);
    expect_register(STRAY_BEATS,  32'h0);
    expect_register(REPORTS,      32'h0);
  endtask

  task automatic set_registers();
    write_register(CTRL,      32'h0);
    write_register(RANK_MASK, 32'h5);
    write_register(CLEAR,     32'h9);
    for (int r = 0; r < 4; r++) begin
      write_register(shift_address(r), 3 + r);
    end
  endtask

  task automatic check_set_registers();
    expect_register(CTRL,      32'h0);
    expect_register(RANK_MASK, 32'h5);
    expect_register(CLEAR,     32'h9);
    for (int r = 0; r < 4; r++) begin
      expect_register(shift_address(r), 3 + r);
    end
  endtask

  // The first access starts together with the reset release.
  task automatic reset_and_access(input bit core, input bit register, input logic [31:0] expected_shift);
    logic [31:0] value;
    bit          acknowledged;
    bit          aborted;
    @(negedge reg_clk);
    #($urandom_range(100, 2400) / 1000.0);
    pulse_resets(core, register, RESET_NS);
    register_access(1'b0, SHIFT0, '0, 1'b1, value, acknowledged, aborted);
    if (!acknowledged || value !== expected_shift) begin
      fail($sformatf("first access after reset: SHIFT0 expected %h got %h", expected_shift, value));
    end
  endtask

  task automatic test_registers();
    logic [31:0] value;

    // Reset values, first access in the cycle after the reset
    phase = TEST;
    stream_enable = 1'b1;
    pulse_resets(1'b1, 1'b1, RESET_NS);
    begin
      bit acknowledged;
      bit aborted;
      register_access(1'b0, ID, '0, 1'b1, value, acknowledged, aborted);
      if (value !== ID_VALUE) begin
        fail($sformatf("ID expected %h got %h", ID_VALUE, value));
      end
    end
    check_reset_values();

    // Unmapped addresses
    for (int address = 'h0D; address <= 'hFF; address++) begin
      write_register(address[7:0], 32'hFFFFFFFF);
      expect_register(address[7:0], 32'h0);
    end
    check_reset_values();

    // Read-write fields
    write_register(CTRL, 32'hFFFFFFFF);
    expect_register(CTRL, 32'h1);
    write_register(CTRL, 32'hFFFFFFFE);
    expect_register(CTRL, 32'h0);
    write_register(CTRL, 32'h1);
    expect_register(CTRL, 32'h1);
    write_register(RANK_MASK, 32'hFFFFFFFF);
    expect_register(RANK_MASK, 32'hF);
    write_register(RANK_MASK, 32'hFFFFFFF0);
    expect_register(RANK_MASK, 32'h0);
    write_register(RANK_MASK, 32'h0000000A);
    expect_register(RANK_MASK, 32'hA);
    for (int r = 0; r < 4; r++) begin
      write_register(shift_address(r), 32'hFFFFFFFF);
      expect_register(shift_address(r), 32'h7);
      write_register(shift_address(r), 32'hFFFFFFF8);
      expect_register(shift_address(r), 32'h0);
    end
    for (int r = 0; r < 4; r++) begin
      write_register(shift_address(r), 3 + r);
    end
    for (int r = 0; r < 4; r++) begin
      expect_register(shift_address(r), 3 + r);
    end

    // Read-only registers
    write_register(ID, 32'h0);
    expect_register(ID, ID_VALUE);
    write_register(STATUS, 32'hFFFFFFFF);
    expect_register(STATUS, 32'h0);
    write_register(REPORTS, 32'hFFFFFFFF);
    expect_register(REPORTS, 32'h0);

    // Write-one-to-set clears
    write_register(CLEAR, 32'h5);
    expect_register(CLEAR, 32'h5);
    write_register(CLEAR, 32'hFFFFFFF2);
    expect_register(CLEAR, 32'h7);
    write_register(CLEAR, 32'h0);
    expect_register(CLEAR, 32'h7);

    // Each reset alone and both, with an access in the first cycle after
    set_registers();
    reset_and_access(1'b1, 1'b0, 32'h2);
    check_reset_values();
    set_registers();
    reset_and_access(1'b0, 1'b1, 32'h3);
    check_set_registers();
    reset_and_access(1'b1, 1'b1, 32'h2);
    check_reset_values();
  endtask

  // ------------------------------------------------------------------
  // Counters, enable, rank restriction and clears
  // ------------------------------------------------------------------

  task automatic test_stream_registers();
    int reports;

    // Stray beats
    push_beat(0, 1'b0, 1'b0, random_beat());
    push_beat(3, 1'b0, 1'b1, random_beat());
    wait_beats_sent(200);
    expect_register(STRAY_BEATS, 32'h2);
    write_register(STRAY_BEATS, 32'h1234);
    expect_register(STRAY_BEATS, 32'h0);

    // Header fields out of range, each followed by a discarded end beat
    push_beat(0, 1'b1, 1'b0, header_beat(8'h5A, 3'd2, 5'd0, 32'd100));
    push_beat(0, 1'b0, 1'b1, random_beat());
    expect_invalid_report(8'h5A, 3'd2, 5'd0);
    push_beat(0, 1'b1, 1'b0, header_beat(8'h5B, 3'd5, 5'd3, 32'd100));
    push_beat(0, 1'b0, 1'b1, random_beat());
    expect_invalid_report(8'h5B, 3'd5, 5'd3);
    push_beat(0, 1'b1, 1'b0, header_beat(8'h5C, 3'd1, 5'd19, 32'd100));
    push_beat(0, 1'b0, 1'b1, random_beat());
    expect_invalid_report(8'h5C, 3'd1, 5'd19);
    push_beat(0, 1'b1, 1'b0, header_beat(8'h5D, 3'd0, 5'd2, 32'd0));
    push_beat(0, 1'b0, 1'b1, random_beat());
    expect_invalid_report(8'h5D, 3'd0, 5'd2);
    wait_beats_sent(200);
    expect_register(HDR_ERRORS, 32'h4);
    expect_register(FRAME_ERRORS, 32'h0);
    expect_register(STRAY_BEATS, 32'h0);
    write_register(HDR_ERRORS, 32'h0);
    expect_register(HDR_ERRORS, 32'h0);

    // Early end of frame
    push_beat(0, 1'b1, 1'b0, header_beat(8'h61, 3'd3, 5'd1, 32'd100));
    push_beat(0, 1'b0, 1'b1, random_beat());
    expect_invalid_report(8'h61, 3'd3, 5'd1);
    wait_beats_sent(200);
    expect_register(FRAME_ERRORS, 32'h1);
    expect_register(HDR_ERRORS, 32'h0);
    expect_register(STRAY_BEATS, 32'h0);
    write_register(FRAME_ERRORS, 32'hFFFFFFFF);
    expect_register(FRAME_ERRORS, 32'h0);
    reports = 5;
    repeat (20) @(posedge clk);
    expect_register(REPORTS, reports);

    // A header waits while ENABLE is 0
    write_register(CTRL, 32'h0);
    write_register(RANK_MASK, 32'h1);
    push_beat(0, 1'b1, 1'b0, header_beat(8'h11, 3'd1, 5'd1, 32'd4000));
    wait_beats_sent(200);
    repeat (100) begin
      @(negedge clk);
      if (est_ready) begin
        fail("est_ready high while a header waits for ENABLE");
      end
    end
    expect_register(STATUS, 32'h0);
    write_register(CTRL, 32'h1);
    repeat (20) @(posedge clk);
    expect_register(STATUS, 32'h101);
    for (int beat = 0; beat < 16; beat++) begin
      push_beat(0, 1'b0, beat == 15, random_beat());
    end
    expect_valid_report(8'h11, 1, 1, 1'b0);
    reports++;
    repeat (20) @(posedge clk);
    expect_register(STATUS, 32'h020);
    expect_register(REPORTS, reports);

    // Rank restriction, tracking state and a pending clear
    write_register(RANK_MASK, 32'h2);
    push_frame(8'h12, 1, 1, 32'd4000);
    expect_valid_report(8'h12, 1, 2, 1'b1);
    write_register(RANK_MASK, 32'h4);
    push_frame(8'h13, 1, 1, 32'd4000);
    expect_valid_report(8'h13, 1, 3, 1'b1);
    write_register(CLEAR, 32'h2);
    expect_register(CLEAR, 32'h2);
    write_register(RANK_MASK, 32'h8);
    push_frame(8'h14, 1, 1, 32'd4000);
    expect_valid_report(8'h14, 1, 4, 1'b0);
    expect_register(CLEAR, 32'h0);
    write_register(RANK_MASK, 32'h0);
    push_frame(8'h15, 2, 1, 32'd4000);
    expect_valid_report(8'h15, 2, 0, 1'b0);
    reports = reports + 4;
    repeat (20) @(posedge clk);
    expect_register(STATUS, 32'h060);
    expect_register(REPORTS, reports);

    // Core reset while a report word waits for rpt_ready: the report is
    // lost and nothing is presented after the reset.
    hold_ready = 1'b1;
    push_frame(8'h16, 0, 1, 32'd4000);
    begin
      int start;
      start = edge_count;
      while (!rpt_valid) begin
        @(negedge clk);
        if (edge_count - start > 8000) begin
          fail("report 16 not presented");
        end
      end
    end
    repeat (5) @(negedge clk);
    pulse_resets(1'b1, 1'b0, RESET_NS);
    repeat (20) @(posedge clk);
    hold_ready = 1'b0;
    repeat (1500) @(posedge clk);
    if (word_log.size() != 0) begin
      fail($sformatf("report word %h after a core reset", word_log[0][63:0]));
    end
    expect_register(REPORTS, 32'h0);
    expect_register(STATUS, 32'h0);
    push_frame(8'h17, 0, 1, 32'd4000);
    expect_valid_report(8'h17, 0, 0, 1'b0);
    repeat (20) @(posedge clk);
    expect_register(REPORTS, 32'h1);
  endtask

  // ------------------------------------------------------------------
  // Resets across register handshakes
  // ------------------------------------------------------------------

  // One access of SHIFT1 (5 before it, 6 written) met by a 40 ns reset
  // that starts a given number of register cycles after the request.
  task automatic handshake_trial(input bit core, input bit register, input bit write, input int offset);
    logic [31:0] value;
    logic [31:0] after;
    logic [31:0] expected;
    bit          acknowledged;
    bit          aborted;
    bit          follow_acknowledged;
    bit          follow_aborted;
    bit          released;
    real         access_ack_time;
    real         fall_time;
    real         rise_time;
    real         delay;

    write_register(shift_address(1), 32'h5);
    released       = 1'b0;
    request_raised = 1'b0;
    delay          = offset * reg_period + $urandom_range(50, 4950) / 1000.0;
    fork
      begin
        wait (request_raised);
        #(delay);
        fall_time = $realtime;
        pulse_resets(core, register, RESET_NS);
        rise_time = $realtime;
        released  = 1'b1;
      end
    join_none
    register_access(write, shift_address(1), 32'h6, 1'b0, value, acknowledged, aborted);
    access_ack_time = ack_time;

    // The next access starts in the first register cycle after the reset
    // when the interrupted one is over by then.
    if (!released) begin
      wait (released);
      register_access(1'b0, shift_address(1), '0, 1'b1, after, follow_acknowledged, follow_aborted);
    end else begin
      register_access(1'b0, shift_address(1), '0, 1'b0, after, follow_acknowledged, follow_aborted);
    end
    if (!follow_acknowledged) begin
      fail($sformatf("access after reset at offset %0d not acknowledged", offset));
    end

    // Interrupted read: data from before the reset, reset data when the
    // access was held until the core left reset, and either one for an
    // acknowledge already on its way through the synchronizers
    if (!write && acknowledged) begin
      expected = (access_ack_time < rise_time) ? 32'h5 : 32'h2;
      if (core && access_ack_time > fall_time && access_ack_time < rise_time && value === 32'h2) begin
        expected = 32'h2;
      end
      if (value !== expected) begin
        fail($sformatf("read met by reset at offset %0d: expected %h got %h", offset, expected, value));
      end
    end

    // Register value after the reset
    if (core && register) begin
      expected = 32'h2;
    end else if (core) begin
      expected = (!write || (acknowledged && access_ack_time < rise_time)) ? 32'h2 : 32'h6;
    end else begin
      expected = write ? 32'h6 : 32'h5;
      if (write && !acknowledged && after === 32'h5) begin
        expected = 32'h5;
      end
    end
    if (after !== expected) begin
      fail($sformatf("%s reset at offset %0d of a %s: SHIFT1 expected %h got %h",
                     (core && register) ? "both" : (core ? "core" : "register"),
                     offset, write ? "write" : "read", expected, after));
    end
  endtask

  // An acknowledged access whose request stays high across a core reset
  // keeps its acknowledge, is not repeated, and the next access gets its
  // own acknowledge and data.
  task automatic held_request_trial(input bit write, input real drop_after);
    logic [31:0] value;
    logic [31:0] after;
    bit          acknowledged;
    bit          aborted;
    bit          done;

    write_register(shift_address(1), 32'h5);
    request_hold = 1'b1;
    ack_seen     = 1'b0;
    done         = 1'b0;
    fork
      begin
        register_access(write, shift_address(1), 32'h6, 1'b0, value, acknowledged, aborted);
        done = 1'b1;
      end
    join_none
    wait (ack_seen);
    #($urandom_range(0, 10000) / 1000.0);
    rst_n = 1'b0;
    fork
      begin
        #(drop_after);
        request_hold = 1'b0;
      end
    join_none
    #(RESET_NS);
    rst_n = 1'b1;
    wait (done);
    if ($realtime - release_time > 200.0) begin
      fail("reg_ack fell more than 200 ns after reg_req");
    end
    if (!write && value !== 32'h5) begin
      fail($sformatf("held read returned %h", value));
    end
    read_register(shift_address(1), after);
    if (after !== 32'h2) begin
      fail($sformatf("access after held %s: SHIFT1 expected 2 got %h", write ? "write" : "read", after));
    end
  endtask

  task automatic test_handshakes();
    real start;
    int  length;

    // Handshake length in register cycles
    start = $realtime;
    write_register(shift_address(1), 32'h5);
    length = int'(($realtime - start) / reg_period) + 2;
    $display("handshake %0d reg_clk cycles", length);

    for (int kind = 0; kind < 3; kind++) begin
      for (int write = 0; write < 2; write++) begin
        for (int offset = 0; offset <= length; offset++) begin
          handshake_trial(kind != 1, kind != 0, write[0], offset);
        end
      end
    end

    for (int write = 0; write < 2; write++) begin
      held_request_trial(write[0], 15.0);
      held_request_trial(write[0], RESET_NS + 1.0);
      held_request_trial(write[0], RESET_NS + 60.0);
    end

    check_reset_values();
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------

  initial begin : main
    clk       = 1'b0;
    reg_clk   = 1'b0;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    est_valid = 1'b0;
    est_sop   = 1'b0;
    est_eop   = 1'b0;
    est_data  = '0;
    rpt_ready = 1'b1;
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
    scan_en   = 1'b0;
    scan_in   = '0;

    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    begin
      int hash;
      hash = seed * 7919;
      for (int i = 0; i < case_name.len(); i++) begin
        hash = hash * 31 + int'(case_name[i]);
      end
      for (int i = 0; i < test_name.len(); i++) begin
        hash = hash * 31 + int'(test_name[i]);
      end
      hash      = hash & 32'h7FFFFFFF;
      reg_phase = pick_phase(hash);
      $display("reg_clk phase %0.3f ns", reg_phase);
      void'($urandom(hash));
    end
    run_clocks();

    // Assertions judge nothing before both resets have acted, because
    // every flip-flop may start in any state.
    $assertoff;
    fork
      begin
        wait (core_checks_on && reg_checks_on);
        $asserton;
      end
    join_none

    // Case runs watch for progress instead
    if (case_name == "") begin
      fork
        begin
          #(WATCHDOG_NS);
          fail("watchdog");
        end
      join_none
    end

    if (case_name != "") begin
      run_case();
    end else if (test_name == "regport") begin
      test_registers();
      test_stream_registers();
      test_handshakes();
    end else begin
      fail("no +case=NAME or +test=regport");
    end

    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
