// ----------------------------------------------------------------------
// regs_tb.sv -- register port crossing, register file and resets
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module regs_tb;

  // ------------------------------------------------------------------
  // Clocks, resets and synchronizers as in the top level
  // ------------------------------------------------------------------

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic rst;
  logic reg_rst;
  logic core_reset_seen;
  logic register_reset_seen;

  always #0.58125 clk = ~clk;

  initial begin
    #1.3;
    forever #2.5 reg_clk = ~reg_clk;
  end

  anemone_pmi_sync u_core_reset_sync (.clk(clk), .d(~rst_n), .q(rst));
  anemone_pmi_sync u_register_reset_sync (.clk(reg_clk), .d(~reg_rst_n), .q(reg_rst));
  anemone_pmi_sync u_core_reset_to_register (.clk(reg_clk), .d(rst), .q(core_reset_seen));
  anemone_pmi_sync u_register_reset_to_core (.clk(clk), .d(reg_rst), .q(register_reset_seen));

  // ------------------------------------------------------------------
  // Unit under test
  // ------------------------------------------------------------------

  logic            reg_req;
  logic            reg_ack;
  logic            reg_we = 1'b0;
  logic [7:0]      reg_addr = 8'd0;
  logic [31:0]     reg_wdata = 32'd0;
  logic [31:0]     reg_rdata;
  logic            enable;
  logic [3:0]      rank_mask;
  logic [3:0][2:0] shift;
  logic [3:0]      clear_set;
  logic [3:0]      clear_pending = 4'b1010;
  logic [1:0]      outstanding = 2'd2;
  logic [3:0]      track_valid = 4'b0110;
  logic            frame_open = 1'b1;
  logic            header_error = 1'b0;
  logic            frame_error = 1'b0;
  logic            stray_beat = 1'b0;
  logic            report_sent = 1'b0;

  anemone_pmi_regs dut (
    .clk                (clk),
    .rst                (rst),
    .reg_clk            (reg_clk),
    .reg_rst            (reg_rst),
    .scan_en            (1'b0),
    .core_reset_seen    (core_reset_seen),
    .register_reset_seen(register_reset_seen),
    .reg_req            (reg_req),
    .reg_ack            (reg_ack),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .enable             (enable),
    .rank_mask          (rank_mask),
    .shift              (shift),
    .clear_set          (clear_set),
    .clear_pending      (clear_pending),
    .outstanding        (outstanding),
    .track_valid        (track_valid),
    .frame_open         (frame_open),
    .header_error       (header_error),
    .frame_error        (frame_error),
    .stray_beat         (stray_beat),
    .report_sent        (report_sent)
  );

  int errors = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // ------------------------------------------------------------------
  // Register master, reset with the register side
  // ------------------------------------------------------------------

  typedef enum logic [1:0] {IDLE, WAIT, HOLD, DROP} master_t;

  master_t     state = IDLE;
  logic        request = 1'b0;
  bit          go = 1'b0;
  bit          go_write;
  logic [7:0]  go_address;
  logic [31:0] go_data;
  int          go_hold;
  int          hold_left;
  logic [31:0] read_data;
  realtime     request_time;
  realtime     ack_time;

  // The master drops its request as soon as its own reset arrives,
  // unless it sits outside that reset and holds the request through it.
  bit outside_master = 1'b0;

  assign reg_req = request & (reg_rst_n | outside_master);

  always @(posedge reg_clk) begin
    if (!reg_rst_n && !outside_master) begin
      state   <= IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: if (go) begin
          go           = 1'b0;
          request      <= 1'b1;
          reg_we       <= go_write;
          reg_addr     <= go_address;
          reg_wdata    <= go_data;
          request_time = $realtime;
          state        <= WAIT;
        end
        WAIT: if (reg_ack) begin
          read_data <= reg_rdata;
          ack_time  = $realtime;
          hold_left <= go_hold;
          state     <= HOLD;
        end
        HOLD: if (hold_left == 0) begin
          request <= 1'b0;
          state   <= DROP;
        end else begin
          hold_left <= hold_left - 1;
        end
        DROP: if (!reg_ack) begin
          state <= IDLE;
        end
      endcase
    end
  end

  task automatic launch(input bit write, input logic [7:0] address, input logic [31:0] data,
                        input int hold = 0);
    wait (state == IDLE && !go);
    go_write   = write;
    go_address = address;
    go_data    = data;
    go_hold    = hold;
    go         = 1'b1;
    wait (!go);
  endtask

  task automatic finish_access();
    int cycles = 0;
    @(posedge reg_clk);
    while (state != IDLE && cycles < 400) begin
      @(posedge reg_clk);
      cycles++;
    end
    check(state == IDLE, "access never completed");
    #0.01;
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    launch(1'b1, address, data);
    finish_access();
  endtask

  task automatic read_check(input logic [7:0] address, input logic [31:0] expected,
                            input string what);
    launch(1'b0, address, 32'd0);
    finish_access();
    check(read_data === expected, $sformatf("%s: read %h from %h, expected %h", what, read_data,
                                            address, expected));
  endtask

  // ------------------------------------------------------------------
  // Monitors
  // ------------------------------------------------------------------

  // reg_ack falls only after reg_req has fallen, or in a register reset.
  logic previous_ack = 1'b0;
  logic previous_req = 1'b0;

  int          ack_rises = 0;
  realtime     ack_rise_time;
  logic [31:0] ack_rise_data;

  always @(negedge reg_clk) begin
    if (reg_ack && !previous_ack) begin
      ack_rises++;
      ack_rise_time = $realtime;
      ack_rise_data = reg_rdata;
    end
    if (previous_ack && !reg_ack && previous_req && reg_rst_n && !reg_rst) begin
      check(1'b0, "reg_ack fell while reg_req was high");
    end
    if (!previous_req && reg_req && reg_ack) begin
      check(1'b0, "request raised while reg_ack high");
    end
    previous_ack = reg_ack;
    previous_req = reg_req;
  end

  // The core side holds its acknowledge until the register-side reset
  // has ended and the request level has fallen. At these clock periods
  // the register side would take the acknowledge even without the hold,
  // so the level is checked inside the unit.
  logic previous_core_ack = 1'b0;
  logic previous_core_hold = 1'b0;

  always @(negedge clk) begin
    if (previous_core_ack && !dut.core_ack && previous_core_hold) begin
      check(1'b0, "core acknowledge fell before the register-side reset and the request ended");
    end
    previous_core_ack  = dut.core_ack;
    previous_core_hold = !rst && (dut.request_seen || register_reset_seen);
  end

  // Accesses performed by the core, by address
  int      accesses [256];
  realtime access_time;

  always @(negedge clk) begin
    if (dut.access) begin
      accesses[dut.hold_address]++;
      access_time = $realtime;
      check(!rst, "access performed in a core reset");
    end
  end

  // Core release time
  realtime release_time;

  always @(negedge rst) begin
    release_time = $realtime;
  end

  // clear_set pulses
  logic [3:0] clear_seen = 4'h0;

  int         clear_pulses [4] = '{0, 0, 0, 0};

  always @(negedge clk) begin
    clear_seen |= clear_set;
    for (int r = 0; r < 4; r++) begin
      if (clear_set[r]) clear_pulses[r]++;
    end
  end

  task automatic pulse(ref logic event_line, input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      event_line = 1'b1;
      @(negedge clk);
      event_line = 1'b0;
    end
  endtask

  task automatic reset_both();
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #40;
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    #30;
  endtask

  // ------------------------------------------------------------------
  // Register file
  // ------------------------------------------------------------------

  task automatic test_registers();
    read_check(8'h00, 32'h504D4931, "ID");
    read_check(8'h01, 32'h1, "CTRL reset");
    read_check(8'h02, 32'hF, "RANK_MASK reset");
    for (int r = 0; r < 4; r++) read_check(8'(4 + r), 32'h2, "SHIFT reset");
    read_check(8'h08, 32'h0000_0162, "STATUS");
    read_check(8'h03, 32'hA, "CLEAR read");
    write(8'h01, 32'hFFFF_FFFE);
    read_check(8'h01, 32'h0, "CTRL write");
    check(!enable, "ENABLE output");
    write(8'h02, 32'hFFFF_FFF6);
    read_check(8'h02, 32'h6, "RANK_MASK write");
    for (int r = 0; r < 4; r++) write(8'(4 + r), 32'(8 + r + 3));
    for (int r = 0; r < 4; r++) read_check(8'(4 + r), 32'((r + 3) & 7), "SHIFT write");
    check(shift[2] == 3'd5, "SHIFT output");
    write(8'h03, 32'h0000_0005);
    check(clear_seen == 4'h5, "CLEAR pulse");
    write(8'h00, 32'h0);
    read_check(8'h00, 32'h504D4931, "ID after write");
    write(8'h0D, 32'hFFFF_FFFF);
    write(8'hFF, 32'hFFFF_FFFF);
    read_check(8'h0D, 32'h0, "unmapped 0x0D");
    read_check(8'hFF, 32'h0, "unmapped 0xFF");
    read_check(8'h02, 32'h6, "RANK_MASK after unmapped writes");

    // Error counters and reports
    pulse(header_error, 5);
    pulse(stray_beat, 3);
    pulse(report_sent, 7);
    read_check(8'h09, 32'd5, "HDR_ERRORS");
    read_check(8'h0B, 32'd3, "STRAY_BEATS");
    read_check(8'h0C, 32'd7, "REPORTS");
    write(8'h09, 32'd1234);
    write(8'h0C, 32'd0);
    read_check(8'h09, 32'd0, "HDR_ERRORS cleared");
    read_check(8'h0B, 32'd3, "STRAY_BEATS kept");
    read_check(8'h0C, 32'd7, "REPORTS not writable");
    pulse(report_sent, 65530);
    read_check(8'h0C, 32'h0001_0001, "REPORTS past 16 bits");
    pulse(frame_error, 65537);
    read_check(8'h0A, 32'hFFFF, "FRAME_ERRORS saturated");
    write(8'h0A, 32'd0);
    read_check(8'h0A, 32'd0, "FRAME_ERRORS cleared");
  endtask

  // ------------------------------------------------------------------
  // Core reset in each cycle of a handshake
  // ------------------------------------------------------------------

  // Reset value of RANK_MASK is F. The interrupted access writes A or
  // reads the 5 written count_before it.
  task automatic core_reset_sweep(input bit write_access);
    int outcome [2] = '{0, 0};
    for (int k = 0; k < 12; k++) begin
      for (int phase = 0; phase < 3; phase++) begin
        realtime reset_time;
        bit      acked_first;
        int      count_before;
        write(8'h02, 32'h5);
        count_before = accesses[2];
        fork
          begin
            launch(write_access, 8'h02, 32'hA, 3);
            finish_access();
          end
          begin
            wait (reg_req);
            repeat (k) @(posedge reg_clk);
            #(0.2 + 1.7 * phase);
            reset_time = $realtime;
            rst_n = 1'b0;
            #40;
            rst_n = 1'b1;
          end
        join
        wait (rst_n && !rst);
        #20;
        acked_first = ack_time < release_time;
        outcome[acked_first]++;
        if (acked_first) begin
          check(accesses[2] == count_before + 1, $sformatf("k %0d: acknowledged access repeated", k));
          check(access_time < release_time, $sformatf("k %0d: acknowledged access after reset", k));
          if (!write_access) check(read_data == 32'h5, $sformatf("k %0d: read count_before reset", k));
        end else begin
          check(access_time > release_time, $sformatf("k %0d: access not after reset", k));
          if (!write_access) check(read_data == 32'hF, $sformatf("k %0d: read after reset", k));
        end
        read_check(8'h02, (write_access && !acked_first) ? 32'hA : 32'hF,
                   $sformatf("core reset k %0d phase %0d write %0d", k, phase, write_access));
      end
    end
    $display("core reset, write %0d: %0d served after the reset, %0d acknowledged before it",
             write_access, outcome[0], outcome[1]);
  endtask

  // ------------------------------------------------------------------
  // Register-side reset in each cycle of a handshake
  // ------------------------------------------------------------------

  task automatic register_reset_sweep(input bit write_access, input bit with_core);
    int outcome [2] = '{0, 0};
    for (int k = 0; k < 12; k++) begin
      for (int phase = 0; phase < 3; phase++) begin
        int count_before;
        int interrupted;
        write(8'h02, 32'h5);
        write(8'h07, 32'h6);
        count_before = accesses[2];
        fork
          launch(write_access, 8'h02, 32'hA, 3);
          begin
            wait (reg_req);
            repeat (k) @(posedge reg_clk);
            #(0.2 + 1.7 * phase);
            reg_rst_n = 1'b0;
            if (with_core) rst_n = 1'b0;
            fork
              begin
                #40;
                reg_rst_n = 1'b1;
                rst_n     = 1'b1;
              end
              begin
                repeat (3) @(posedge reg_clk);
                #0.1;
                while (!reg_rst_n || reg_rst) begin
                  check(!reg_ack, "reg_ack high in a register reset");
                  @(posedge reg_clk);
                  #0.1;
                end
              end
            join_any
          end
        join
        wait (reg_rst_n);

        // Access from the first cycle after the reset
        launch(1'b0, 8'h07, 32'd0);
        finish_access();
        check(read_data == (with_core ? 32'h2 : 32'h6),
              $sformatf("k %0d phase %0d: first read after reset %h", k, phase, read_data));
        interrupted = accesses[2] - count_before;
        check(interrupted <= 1, $sformatf("k %0d: interrupted access repeated", k));
        outcome[interrupted != 0]++;
        launch(1'b0, 8'h02, 32'd0);
        finish_access();
        if (with_core) begin
          check(read_data == 32'hF, $sformatf("k %0d: RANK_MASK after both resets", k));
        end else if (write_access) begin
          check(read_data == 32'h5 || read_data == 32'hA,
                $sformatf("k %0d: RANK_MASK %h after an interrupted write", k, read_data));
          check((read_data == 32'hA) == (interrupted == 1),
                $sformatf("k %0d: write outcome and access count differ", k));
        end else begin
          check(read_data == 32'h5, $sformatf("k %0d: RANK_MASK changed by a read", k));
        end
        #30;
      end
    end
    $display("register reset, write %0d, core reset %0d: %0d not performed, %0d performed once",
             write_access, with_core, outcome[0], outcome[1]);
  endtask

  // ------------------------------------------------------------------
  // Requests held through a register-side reset
  // ------------------------------------------------------------------

  // The master sits outside the register reset and keeps reg_req high
  // until it sees reg_ack. The core performs the CLEAR write, and a
  // reset of the minimum length starts 1 ns later. The reset can be
  // sampled one edge after the acknowledge, which may then rise before
  // the reset acts, and the master takes it there.
  task automatic held_clear();
    int      count_before;
    int      pulses_before;
    int      rises_before;
    realtime reset_action;
    realtime reset_end;
    count_before   = accesses[3];
    pulses_before  = clear_pulses[2];
    outside_master = 1'b1;
    launch(1'b1, 8'h03, 32'h4);
    wait (dut.access);
    @(posedge clk);
    #1;
    rises_before = ack_rises;
    reg_rst_n    = 1'b0;
    fork
      #40;
      begin
        wait (reg_rst);
        @(posedge reg_clk);
        reset_action = $realtime;
      end
    join
    reg_rst_n = 1'b1;
    reset_end = $realtime;
    finish_access();
    #40;
    outside_master = 1'b0;
    check(accesses[3] == count_before + 1,
          $sformatf("held CLEAR performed %0d times", accesses[3] - count_before));
    check(clear_pulses[2] == pulses_before + 1,
          $sformatf("held CLEAR set the pending clear %0d times", clear_pulses[2] - pulses_before));
    check(ack_rises == rises_before + 1,
          $sformatf("held CLEAR acknowledged %0d times", ack_rises - rises_before));
    check(ack_rise_time > reset_end || ack_rise_time < reset_action,
          $sformatf("held CLEAR acknowledged at %0.1f ns in a reset from %0.1f to %0.1f ns",
                    ack_rise_time, reset_action, reset_end));
  endtask

  // A counter clear held through the reset, with an error counted in
  // the reset after the core performed the clear
  task automatic held_counter_clear();
    write(8'h09, 32'd0);
    pulse(header_error, 3);
    read_check(8'h09, 32'd3, "HDR_ERRORS before a held clear");
    outside_master = 1'b1;
    launch(1'b1, 8'h09, 32'd0);
    wait (dut.access);
    @(posedge clk);
    #1;
    reg_rst_n = 1'b0;
    fork
      #40;
      pulse(header_error, 1);
    join
    reg_rst_n = 1'b1;
    finish_access();
    #40;
    outside_master = 1'b0;
    read_check(8'h09, 32'd1, "HDR_ERRORS after a clear held through a register reset");
  endtask

  // A read or write of RANK_MASK (5 before it, A written) held through
  // a register reset, alone or with a core reset, that starts from 12 ns
  // before the request to 76 ns after it, in steps of 0.7 ns. ID is
  // read first, so that reg_rdata holds no stale 5. The master holds
  // reg_req for 2 or 12 cycles after reg_ack, so that it drops it inside
  // the reset or keeps it past the end.
  task automatic held_request_sweep(input bit write_access, input bit with_core);
    int outcome [2] = '{0, 0};
    for (int step = 0; step < 126; step++) begin
      for (int hold = 2; hold <= 12; hold += 10) begin
        real   offset;
        int    count_before;
        int    count_reset;
        int    rises_reset;
        bit    held;
        string name;
        offset = -12.0 + 0.7 * step;
        name   = $sformatf("held %s, core reset %0d, reset at %0.1f ns, hold %0d",
                           write_access ? "write" : "read", with_core, offset, hold);
        write(8'h02, 32'h5);
        read_check(8'h00, 32'h504D4931, "ID before a held request");
        count_before   = accesses[2];
        outside_master = 1'b1;

        // The request rises at the fourth reg_clk edge of the fork.
        fork
          begin
            repeat (3) @(posedge reg_clk);
            #0.1;
            launch(write_access, 8'h02, 32'hA, hold);
            finish_access();
          end
          begin
            @(posedge reg_clk);
            #(15.0 + offset);
            reg_rst_n = 1'b0;
            if (with_core) rst_n = 1'b0;
            #40;
            reg_rst_n = 1'b1;
            rst_n     = 1'b1;
            @(negedge reg_rst);
            wait (!core_reset_seen);
            #0.1;
            held        = reg_req;
            count_reset = accesses[2];
            rises_reset = ack_rises;
          end
        join
        wait (state == IDLE);
        #40;
        outside_master = 1'b0;

        // A request still held when the register side leaves the resets
        // is acknowledged once after them.
        check(ack_rises - rises_reset == int'(held),
              $sformatf("%s: %0d acknowledges after the reset", name, ack_rises - rises_reset));
        if (with_core) begin
          check(accesses[2] - count_reset == int'(held),
                $sformatf("%s: %0d accesses after the reset", name, accesses[2] - count_reset));
          if (!write_access) check(ack_rise_data == (held ? 32'hF : 32'h5),
                                   $sformatf("%s: read %h", name, ack_rise_data));
        end else begin
          check(accesses[2] - count_before == 1,
                $sformatf("%s: performed %0d times", name, accesses[2] - count_before));
          if (!write_access) check(ack_rise_data == 32'h5, $sformatf("%s: read %h", name, ack_rise_data));
        end
        outcome[count_reset != count_before]++;
        launch(1'b0, 8'h02, 32'd0);
        finish_access();
        if (with_core) begin
          check(read_data == ((write_access && held) ? 32'hA : 32'hF),
                $sformatf("%s: RANK_MASK %h after the resets", name, read_data));
        end else begin
          check(read_data == (write_access ? 32'hA : 32'h5),
                $sformatf("%s: RANK_MASK %h after the reset", name, read_data));
        end
      end
    end
    $display("held %s, core reset %0d: %0d performed after the reset, %0d before its end",
             write_access ? "write" : "read", with_core, outcome[0], outcome[1]);
  endtask

  // ------------------------------------------------------------------
  // Accesses at the end of a reset
  // ------------------------------------------------------------------

  task automatic access_after_reset(input bit core, input bit register);
    write(8'h05, 32'h1);
    if (core) rst_n = 1'b0;
    if (register) reg_rst_n = 1'b0;
    #40;
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    write(8'h05, 32'h3);
    read_check(8'h05, 32'h3, $sformatf("first access after reset core %0d register %0d", core,
                                       register));
  endtask

  // A request raised in the middle of a core reset waits for its end.
  task automatic request_during_reset();
    int count_before;
    count_before = accesses[6];
    rst_n = 1'b0;
    #15;
    launch(1'b1, 8'h06, 32'h7);
    #25;
    check(accesses[6] == count_before, "request served during the core reset");
    rst_n = 1'b1;
    finish_access();
    check(access_time > release_time, "held request not served after the reset");
    read_check(8'h06, 32'h7, "held request");
  endtask

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------

  initial begin
    #50;
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    #30;
    test_registers();
    core_reset_sweep(1'b1);
    core_reset_sweep(1'b0);
    register_reset_sweep(1'b1, 1'b0);
    register_reset_sweep(1'b0, 1'b0);
    register_reset_sweep(1'b1, 1'b1);
    register_reset_sweep(1'b0, 1'b1);
    held_clear();
    held_counter_clear();
    held_request_sweep(1'b1, 1'b0);
    held_request_sweep(1'b0, 1'b0);
    held_request_sweep(1'b1, 1'b1);
    held_request_sweep(1'b0, 1'b1);
    access_after_reset(1'b1, 1'b0);
    access_after_reset(1'b0, 1'b1);
    access_after_reset(1'b1, 1'b1);
    request_during_reset();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
