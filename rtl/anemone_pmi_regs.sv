// ----------------------------------------------------------------------
// anemone_pmi_regs.sv -- register port crossing and register file
// ----------------------------------------------------------------------

module anemone_pmi_regs (
  input  logic            clk,
  input  logic            rst,
  input  logic            reg_clk,
  input  logic            reg_rst,
  input  logic            scan_en,

  // Reset state of the other domain
  input  logic            core_reset_seen,
  input  logic            register_reset_seen,

  // Register port
  input  logic            reg_req,
  output logic            reg_ack,
  input  logic            reg_we,
  input  logic [7:0]      reg_addr,
  input  logic [31:0]     reg_wdata,
  output logic [31:0]     reg_rdata,

  // Settings
  output logic            enable,
  output logic [3:0]      rank_mask,
  output logic [3:0][2:0] shift,
  output logic [3:0]      clear_set,

  // Status and events
  input  logic [3:0]      clear_pending,
  input  logic [1:0]      outstanding,
  input  logic [3:0]      track_valid,
  input  logic            frame_open,
  input  logic            header_error,
  input  logic            frame_error,
  input  logic            stray_beat,
  input  logic            report_sent
);

  localparam logic [31:0] BLOCK_ID = 32'h504D_4931;

  // ------------------------------------------------------------------
  // Register side (reg_clk)
  // ------------------------------------------------------------------

  logic        request_level;
  logic        request_started;
  logic        request_performed;
  logic        ack_seen;
  logic        start;
  logic        finish;
  logic        resume;
  logic        answer;
  logic        hold_clock;
  logic        rdata_clock;
  logic        hold_write;
  logic [7:0]  hold_address;
  logic [3:0]  hold_data;

  // A request starts only once the previous acknowledge has fallen and
  // the core is out of reset. A request held through a register-side
  // reset that the core has already performed is answered again without
  // a new access.
  assign start  = reg_req & ~request_level & ~reg_ack & ~request_performed & ~ack_seen & ~core_reset_seen;
  assign finish = request_level & ~reg_ack & ack_seen;
  assign resume = reg_req & request_performed & ~reg_ack & ~reg_rst & ~core_reset_seen;
  assign answer = finish | resume;

  // The request level falls as soon as the acknowledge is seen, so that
  // the core side completes its handshake whatever the master does next.
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      request_level <= 1'b0;
      reg_ack       <= 1'b0;
    end else if (start) begin
      request_level <= 1'b1;
    end else if (answer) begin
      request_level <= 1'b0;
      reg_ack       <= 1'b1;
    end else if (~reg_req) begin
      reg_ack <= 1'b0;
    end
  end

  // The record of a held request is kept through a register-side reset
  // and cleared only when reg_req falls. A core reset erases it unless
  // reg_ack is high, because the core then performs the access again on
  // the reset register values.
  always_ff @(posedge reg_clk) begin
    if (~reg_req) begin
      request_started   <= 1'b0;
      request_performed <= 1'b0;
    end else begin
      if (start) begin
        request_started <= 1'b1;
      end
      if (finish) begin
        request_performed <= 1'b1;
      end else if (core_reset_seen & ~reg_ack) begin
        request_performed <= 1'b0;
      end else if (request_started & ack_seen) begin
        request_performed <= 1'b1;
      end
    end
  end

  anemone_pmi_clock_gate u_hold_gate (
    .clk      (reg_clk),
    .enable   (start),
    .scan_en  (scan_en),
    .gated_clk(hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_write   <= reg_we;
    hold_address <= reg_addr;
    hold_data    <= reg_wdata[3:0];
  end

  logic [31:0] read_hold;

  anemone_pmi_clock_gate u_rdata_gate (
    .clk      (reg_clk),
    .enable   (answer),
    .scan_en  (scan_en),
    .gated_clk(rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    reg_rdata <= read_hold;
  end

  // ------------------------------------------------------------------
  // Core side (clk)
  // ------------------------------------------------------------------

  logic        request_seen;
  logic        core_ack;
  logic        access;

  anemone_pmi_sync u_request_sync (
    .clk(clk),
    .d  (request_level),
    .q  (request_seen)
  );

  anemone_pmi_sync u_ack_sync (
    .clk(reg_clk),
    .d  (core_ack),
    .q  (ack_seen)
  );

  assign access = request_seen & ~core_ack & ~register_reset_seen & ~rst;

  // The acknowledge is held through a register-side reset, so that the
  // register side sees an access that the core performed before it.
  always_ff @(posedge clk) begin
    if (rst) begin
      core_ack <= 1'b0;
    end else if (access) begin
      core_ack <= 1'b1;
    end else if (~request_seen & ~register_reset_seen) begin
      core_ack <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Register file
  // ------------------------------------------------------------------

  logic        write_access;
  logic [15:0] header_errors;
  logic [15:0] frame_errors;
  logic [15:0] stray_beats;
  logic [15:0] reports_low;
  logic [15:0] reports_high;
  logic        reports_carry;

  assign write_access = access & hold_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable    <= 1'b1;
      rank_mask <= 4'hF;
      shift     <= {4{3'd2}};
      clear_set <= 4'h0;
    end else begin
      clear_set <= (write_access & (hold_address == 8'h03)) ? hold_data[3:0] : 4'h0;
      if (write_access & (hold_address == 8'h01)) begin
        enable <= hold_data[0];
      end
      if (write_access & (hold_address == 8'h02)) begin
        rank_mask <= hold_data[3:0];
      end
      for (int r = 0; r < 4; r++) begin
        if (write_access & (hold_address == 8'(4 + r))) begin
          shift[r] <= hold_data[2:0];
        end
      end
    end
  end

  // Error counters saturate, and any write clears them
  always_ff @(posedge clk) begin
    if (rst) begin
      header_errors <= 16'd0;
      frame_errors  <= 16'd0;
      stray_beats   <= 16'd0;
      reports_low   <= 16'd0;
      reports_high  <= 16'd0;
      reports_carry <= 1'b0;
    end else begin
      if (write_access & (hold_address == 8'h09)) begin
        header_errors <= 16'd0;
      end else if (header_error & ~(&header_errors)) begin
        header_errors <= header_errors + 16'd1;
      end
      if (write_access & (hold_address == 8'h0A)) begin
        frame_errors <= 16'd0;
      end else if (frame_error & ~(&frame_errors)) begin
        frame_errors <= frame_errors + 16'd1;
      end
      if (write_access & (hold_address == 8'h0B)) begin
        stray_beats <= 16'd0;
      end else if (stray_beat & ~(&stray_beats)) begin
        stray_beats <= stray_beats + 16'd1;
      end
      // The carry out of the low half is registered ahead, so that no
      // 32-bit carry chain sits in one cycle.
      if (report_sent) begin
        reports_low   <= reports_low + 16'd1;
        reports_carry <= reports_low == 16'hFFFE;
        if (reports_carry) begin
          reports_high <= reports_high + 16'd1;
        end
      end
    end
  end

  // Read data, held for the register side until the next access
  always_ff @(posedge clk) begin
    if (access) begin
      case (hold_address)
        8'h00:   read_hold <= BLOCK_ID;
        8'h01:   read_hold <= {31'd0, enable};
        8'h02:   read_hold <= {28'd0, rank_mask};
        8'h03:   read_hold <= {28'd0, clear_pending};
        8'h04:   read_hold <= {29'd0, shift[0]};
        8'h05:   read_hold <= {29'd0, shift[1]};
        8'h06:   read_hold <= {29'd0, shift[2]};
        8'h07:   read_hold <= {29'd0, shift[3]};
        8'h08:   read_hold <= {23'd0, frame_open, track_valid, 2'd0, outstanding};
        8'h09:   read_hold <= {16'd0, header_errors};
        8'h0A:   read_hold <= {16'd0, frame_errors};
        8'h0B:   read_hold <= {16'd0, stray_beats};
        8'h0C:   read_hold <= {reports_high, reports_low};
        default: read_hold <= 32'd0;
      endcase
    end
  end

endmodule
