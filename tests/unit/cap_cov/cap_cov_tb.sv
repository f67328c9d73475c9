// ----------------------------------------------------------------------
// cap_cov_tb.sv -- unit testbench of the capture and covariance
// ----------------------------------------------------------------------

module cap_cov_tb;

  import anemone_pmi_pkg::*;

  localparam int MAX_SUBBANDS = 18;
  localparam int CYCLES       = 2048 / LANES;
  localparam int FIRST_P      = 20;
  localparam int RESET_CYCLES = 35;

  // Capture read window of a subband, relative to its P
  localparam int READ_FIRST   = PERIOD + 40;
  localparam int READ_END     = 2 * PERIOD - 48;

  // ------------------------------------------------------------------
  // Case files
  // ------------------------------------------------------------------

  string case_name;
  string folder;

  logic [31:0]        meta       [3];
  logic [79:0]        subbands   [MAX_SUBBANDS];
  logic [35:0]        slot_maps  [MAX_SUBBANDS];
  logic [255:0]       slot_words [MAX_SUBBANDS * 12];
  logic [63:0]        entries    [MAX_SUBBANDS * 68];
  logic [LANES*80+11:0] lanes    [MAX_SUBBANDS * CYCLES];
  int                 count;
  int                 reset_subband = -1;
  int                 reset_cycle = -1;
  int                 least_waits;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "same_block";
    end
    folder = {"tests/cases/unit_cap_cov/", case_name, "/"};
    $readmemh({folder, "meta.hex"}, meta);
    count       = int'(meta[0]);
    least_waits = int'(meta[2]);
    if (meta[1] != 32'hffff_ffff) begin
      reset_subband = int'(meta[1]);
      reset_cycle   = FIRST_P + reset_subband * PERIOD + PERIOD + 100;
    end
    $readmemh({folder, "subbands.hex"}, subbands, 0, count - 1);
    $readmemh({folder, "slotmap.hex"}, slot_maps, 0, count - 1);
    $readmemh({folder, "slots.hex"}, slot_words, 0, 12 * count - 1);
    $readmemh({folder, "entries.hex"}, entries, 0, 68 * count - 1);
    $readmemh({folder, "lanes.hex"}, lanes, 0, CYCLES * count - 1);
  end

  // A core reset in the covariance window of one subband cuts short the
  // subband before it (SINR reads), itself and the one after it (capture).
  function automatic int start_of(int n);
    if (reset_subband >= 0 && n >= reset_subband + 2) begin
      return reset_cycle + RESET_CYCLES + 10 + (n - reset_subband - 2) * PERIOD;
    end
    return FIRST_P + n * PERIOD;
  endfunction

  function automatic bit cut_short(int n);
    return reset_subband >= 0 && n >= reset_subband - 1 && n <= reset_subband + 1;
  endfunction

  function automatic int complete_subbands();
    int total;
    total = 0;
    for (int n = 0; n < count; n++) begin
      total += cut_short(n) ? 0 : 1;
    end
    return total;
  endfunction

  function automatic logic [4:0] subband_of(int n);
    return subbands[n][12:8];
  endfunction

  // ------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------

  logic                          clk = 1'b0;
  logic                          rst = 1'b1;
  int                            cycle = 0;

  logic                          xform_start = 1'b0;
  context_t                      xform_context = '0;
  logic [3:0][7:0]               track_beam_a = '0;
  logic [3:0][7:0]               track_beam_b = '0;
  logic                          lane_valid = 1'b0;
  logic [7:0]                    lane_beam = '0;
  logic [2:0]                    lane_pair = '0;
  logic signed [LANES-1:0][19:0] lane_h0_re = '0;
  logic signed [LANES-1:0][19:0] lane_h0_im = '0;
  logic signed [LANES-1:0][19:0] lane_h1_re = '0;
  logic signed [LANES-1:0][19:0] lane_h1_im = '0;
  logic                          cov_start = 1'b0;
  context_t                      cov_context = '0;

  logic                          capture_read;
  logic [7:0]                    capture_address;
  logic                          capture_ready;
  logic [127:0]                  capture_data_pol0;
  logic [127:0]                  capture_data_pol1;
  logic [7:0][2:0]               capture_slot_map;

  logic                          sinr_request = 1'b0;
  logic                          sinr_write = 1'b0;
  logic [7:0]                    sinr_address = '0;
  logic [63:0]                   sinr_write_data = '0;
  logic                          sinr_grant;
  logic [63:0]                   sinr_read_data;
  logic                          sinr_read_valid;

  always #0.58125 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  anemone_pmi_cap u_cap (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .xform_start      (xform_start),
    .xform_context    (xform_context),
    .track_beam_a     (track_beam_a),
    .track_beam_b     (track_beam_b),
    .lane_valid       (lane_valid),
    .lane_beam        (lane_beam),
    .lane_pair        (lane_pair),
    .lane_h0_re       (lane_h0_re),
    .lane_h0_im       (lane_h0_im),
    .lane_h1_re       (lane_h1_re),
    .lane_h1_im       (lane_h1_im),
    .capture_read     (capture_read),
    .capture_address  (capture_address),
    .capture_ready    (capture_ready),
    .capture_data_pol0(capture_data_pol0),
    .capture_data_pol1(capture_data_pol1),
    .capture_slot_map (capture_slot_map)
  );

  anemone_pmi_cov u_cov (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .cov_start        (cov_start),
    .cov_context      (cov_context),
    .capture_read     (capture_read),
    .capture_address  (capture_address),
    .capture_ready    (capture_ready),
    .capture_data_pol0(capture_data_pol0),
    .capture_data_pol1(capture_data_pol1),
    .capture_slot_map (capture_slot_map),
    .sinr_request     (sinr_request),
    .sinr_write       (sinr_write),
    .sinr_address     (sinr_address),
    .sinr_write_data  (sinr_write_data),
    .sinr_grant       (sinr_grant),
    .sinr_read_data   (sinr_read_data),
    .sinr_read_valid  (sinr_read_valid)
  );

  // ------------------------------------------------------------------
  // Stimulus, changed in the middle of each cycle
  // ------------------------------------------------------------------

  int errors = 0;
  int checked_words = 0;
  int checked_entries = 0;
  int checked_results = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  always @(negedge clk) begin
    xform_start <= 1'b0;
    cov_start   <= 1'b0;
    lane_valid  <= 1'b0;
    if (cycle == 8 || (reset_cycle >= 0 && cycle == reset_cycle + RESET_CYCLES)) begin
      rst <= 1'b0;
    end
    if (cycle == reset_cycle) begin
      rst <= 1'b1;
    end
    for (int n = 0; n < count; n++) begin
      int offset;
      offset = cycle - start_of(n);
      if (cut_short(n) && cycle >= reset_cycle) begin
        continue;
      end
      if (offset == 64) begin
        xform_start                <= 1'b1;
        xform_context              <= '0;
        xform_context.subband      <= subband_of(n);
        xform_context.resource     <= subbands[n][14:13];
        xform_context.first        <= subbands[n][15];
        track_beam_a               <= subbands[n][47:16];
        track_beam_b               <= subbands[n][79:48];
      end
      if (offset >= 64 + int'(subbands[n][7:0]) && offset < 64 + int'(subbands[n][7:0]) + CYCLES) begin
        int index;
        logic [LANES*80+11:0] line;
        index = offset - 64 - int'(subbands[n][7:0]);
        line  = lanes[n * CYCLES + index];
        lane_valid <= 1'b1;
        lane_beam  <= line[LANES * 80 +: 8];
        lane_pair  <= line[LANES * 80 + 8 +: 3];
        for (int i = 0; i < LANES; i++) begin
          lane_h0_re[i] <= line[80 * i +: 20];
          lane_h0_im[i] <= line[80 * i + 20 +: 20];
          lane_h1_re[i] <= line[80 * i + 40 +: 20];
          lane_h1_im[i] <= line[80 * i + 60 +: 20];
        end
      end
      if (offset == PERIOD) begin
        cov_start           <= 1'b1;
        cov_context         <= '0;
        cov_context.subband <= subband_of(n);
      end
    end
  end

  // ------------------------------------------------------------------
  // SINR port traffic
  // ------------------------------------------------------------------

  // Subband n is read back in its SINR window, with result writes and
  // idle cycles between the reads.
  logic [63:0] results [256];
  logic [255:0] result_written = '0;
  int   read_next [MAX_SUBBANDS];
  int   expect_queue_cycle [$];
  logic [63:0] expect_queue_data [$];
  string expect_queue_name [$];
  int unsigned seed = 1;

  initial begin
    for (int n = 0; n < MAX_SUBBANDS; n++) begin
      read_next[n] = 0;
    end
  end

  function automatic int owner_window(int c);
    for (int n = 0; n < count; n++) begin
      if (c >= start_of(n) + 2 * PERIOD && c < start_of(n) + 3 * PERIOD && !cut_short(n)) begin
        return n;
      end
    end
    return -1;
  endfunction

  always @(negedge clk) begin
    int n;
    int unsigned draw;
    n = owner_window(cycle);
    if (!(sinr_request && !sinr_grant)) begin
      sinr_request <= 1'b0;
      seed = seed * 1103515245 + 12345;
      draw = (seed >> 16) % 8;
      if (n >= 0 && draw != 0) begin
        if (draw == 1) begin
          sinr_request    <= 1'b1;
          sinr_write      <= 1'b1;
          sinr_address    <= 8'(136 + (seed >> 8) % 108);
          sinr_write_data <= {seed, ~seed};
        end else if (draw == 2) begin
          sinr_request <= 1'b1;
          sinr_write   <= 1'b0;
          sinr_address <= 8'(136 + (seed >> 8) % 108);
        end else if (read_next[n] < 68) begin
          sinr_request <= 1'b1;
          sinr_write   <= 1'b0;
          sinr_address <= 8'(68 * (subband_of(n) & 5'd1) + read_next[n]);
        end
      end
    end
  end

  // Taken requests and their read data four cycles later
  always @(posedge clk) begin
    if (!rst && sinr_request && sinr_grant) begin
      int n;
      n = owner_window(cycle);
      if (sinr_write) begin
        results[sinr_address]        <= sinr_write_data;
        result_written[sinr_address] <= 1'b1;
      end else if (sinr_address >= 136) begin
        if (result_written[sinr_address]) begin
          expect_queue_cycle.push_back(cycle + 4);
          expect_queue_data.push_back(results[sinr_address]);
          expect_queue_name.push_back("result");
        end else begin
          expect_queue_cycle.push_back(cycle + 4);
          expect_queue_data.push_back('x);
          expect_queue_name.push_back("unwritten");
        end
      end else begin
        expect_queue_cycle.push_back(cycle + 4);
        expect_queue_data.push_back(entries[n * 68 + read_next[n]]);
        expect_queue_name.push_back($sformatf("subband %0d entry %0d", subband_of(n), read_next[n]));
        read_next[n] <= read_next[n] + 1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (sinr_read_valid) begin
        if (expect_queue_cycle.size() == 0 || expect_queue_cycle[0] != cycle) begin
          fail("read data without a read four cycles earlier");
        end else begin
          if (expect_queue_name[0] == "result") begin
            checked_results++;
            if (sinr_read_data !== expect_queue_data[0]) begin
              fail($sformatf("result word %h, expected %h", sinr_read_data, expect_queue_data[0]));
            end
          end else if (expect_queue_name[0] != "unwritten") begin
            checked_entries++;
            if (sinr_read_data !== expect_queue_data[0]) begin
              fail($sformatf("%s is %h, expected %h", expect_queue_name[0], sinr_read_data,
                             expect_queue_data[0]));
            end
          end
          void'(expect_queue_cycle.pop_front());
          void'(expect_queue_data.pop_front());
          void'(expect_queue_name.pop_front());
        end
      end else if (expect_queue_cycle.size() != 0 && expect_queue_cycle[0] <= cycle) begin
        fail("read data missing four cycles after the read");
        void'(expect_queue_cycle.pop_front());
        void'(expect_queue_data.pop_front());
        void'(expect_queue_name.pop_front());
      end
    end
  end

  // ------------------------------------------------------------------
  // Port windows and captured words
  // ------------------------------------------------------------------

  logic last_grant = 1'b1;
  int   last_capture_write = 0;
  int   first_capture_read = 1 << 30;
  int   last_capture_read = 0;
  int   last_entry_write = 0;
  int   read_waits = 0;
  int   capture_check_cycle [$];
  int   capture_check_slot [$];
  int   capture_check_subband [$];

  function automatic int capture_owner(int c, int low, int high);
    for (int n = 0; n < count; n++) begin
      if (c >= start_of(n) + low && c < start_of(n) + high && !(cut_short(n) && c >= reset_cycle)) begin
        return n;
      end
    end
    return -1;
  endfunction

  // Nothing is granted or started while the reset is applied
  always @(posedge clk) begin
    if (rst && cycle > 9 && cycle > reset_cycle + 1) begin
      if (sinr_grant || sinr_read_valid || capture_read || u_cap.u_ram_pol0.enable
          || u_cov.u_ram.enable) begin
        fail("port active during reset");
      end
    end
  end

  always @(posedge clk) begin
    if (!rst) begin

      // Grant at least every other cycle
      if (!sinr_grant && !last_grant) begin
        fail("sinr_grant low two cycles in a row");
      end
      last_grant <= sinr_grant;

      // Capture writes in their window
      if (u_cap.u_ram_pol0.enable && u_cap.u_ram_pol0.write) begin
        int n;
        n = capture_owner(cycle, 64, PERIOD + 40);
        if (n < 0) begin
          fail("capture write outside its window");
        end else if (cycle - start_of(n) > last_capture_write) begin
          last_capture_write = cycle - start_of(n);
        end
        if (n >= 0 && u_cap.u_ram_pol0.address / 12 != 8'(subband_of(n))) begin
          fail($sformatf("capture write to address %0d in subband %0d", u_cap.u_ram_pol0.address,
                         subband_of(n)));
        end
      end

      // Reads held off by capture writes
      if (capture_read && !capture_ready) begin
        read_waits++;
      end

      // Capture reads in their window, data checked three cycles later
      if (u_cap.u_ram_pol0.enable && !u_cap.u_ram_pol0.write) begin
        int n;
        n = capture_owner(cycle, READ_FIRST, READ_END);
        if (n < 0) begin
          fail("capture read outside its window");
        end else begin
          if (cycle - start_of(n) < first_capture_read) begin
            first_capture_read = cycle - start_of(n);
          end
          if (cycle - start_of(n) > last_capture_read) begin
            last_capture_read = cycle - start_of(n);
          end
          capture_check_cycle.push_back(cycle + 3);
          capture_check_slot.push_back(u_cap.u_ram_pol0.address - 12 * subband_of(n));
          capture_check_subband.push_back(n);
        end
      end
      if (capture_check_cycle.size() != 0 && capture_check_cycle[0] == cycle) begin
        int n;
        int slot;
        n    = capture_check_subband.pop_front();
        slot = capture_check_slot.pop_front();
        void'(capture_check_cycle.pop_front());
        checked_words++;
        if (slot < 0 || slot > 11 || !slot_maps[n][24 + slot]) begin
          fail($sformatf("read of unused slot %0d", slot));
        end else if ({capture_data_pol1, capture_data_pol0} !== slot_words[n * 12 + slot]) begin
          fail($sformatf("subband %0d slot %0d word %h, expected %h", subband_of(n), slot,
                         {capture_data_pol1, capture_data_pol0}, slot_words[n * 12 + slot]));
        end
      end

      // Slot map at the covariance start
      if (cov_start) begin
        int n;
        n = capture_owner(cycle, PERIOD, PERIOD + 1);
        if (capture_slot_map !== slot_maps[n][23:0]) begin
          fail($sformatf("slot map %h, expected %h", capture_slot_map, slot_maps[n][23:0]));
        end
      end

      // Covariance writes done before the SINR window
      if (u_cov.u_ram.enable && u_cov.u_ram.write && u_cov.u_ram.address < 136) begin
        int n;
        n = capture_owner(cycle, PERIOD, 2 * PERIOD - 2);
        if (n < 0) begin
          fail("covariance write outside its window");
        end else if (cycle - start_of(n) > last_entry_write) begin
          last_entry_write = cycle - start_of(n);
        end
        if (n >= 0 && u_cov.u_ram.address / 68 != 8'(subband_of(n) & 1)) begin
          fail("covariance write to the other slot");
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // End of the run
  // ------------------------------------------------------------------

  initial begin
    wait (count > 0);
    wait (cycle == start_of(count - 1) + 3 * PERIOD + 8);
    for (int n = 0; n < count; n++) begin
      if (!cut_short(n) && read_next[n] != 68) begin
        fail($sformatf("subband %0d: %0d entries read", subband_of(n), read_next[n]));
      end
    end
    $display("case %s: %0d subbands, %0d capture words, %0d entries, %0d result words checked",
             case_name, count, checked_words, checked_entries, checked_results);
    $display("latest capture write P + %0d, capture reads P + %0d to P + %0d, latest entry write P + %0d",
             last_capture_write, first_capture_read, last_capture_read, last_entry_write);
    $display("%0d cycles of capture reads held off by capture writes", read_waits);
    if (errors == 0 && checked_words >= 12 * complete_subbands()
        && checked_entries == 68 * complete_subbands() && read_waits >= least_waits) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("FAIL (watchdog)");
    $finish;
  end

endmodule
