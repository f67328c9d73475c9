// ----------------------------------------------------------------------
// reset_tb.sv -- four-state reset test of the generic netlist
// ----------------------------------------------------------------------

`timescale 1ns/1fs

module reset_tb;

  localparam real CLK_HALF     = 0.58125;
  localparam real REG_HALF     = 2.5;
  localparam real RESET_LENGTH = 40.0;
  localparam int  IDLE_CYCLES  = 200;
  localparam int  ACK_TIMEOUT  = 40;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         reg_rst_n = 1'b1;
  logic         est_valid = 1'b0;
  logic         est_ready;
  logic         est_sop = 1'b0;
  logic         est_eop = 1'b0;
  logic [255:0] est_data = '0;
  logic         rpt_valid;
  logic         rpt_ready = 1'b1;
  logic         rpt_last;
  logic [63:0]  rpt_data;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  anemone_pmi dut (.*);

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  real phase = 1.37;

  initial begin
    forever begin
      #(CLK_HALF) clk = ~clk;
    end
  end

  initial begin
    if ($value$plusargs("phase=%f", phase)) begin
    end
    #(phase);
    forever begin
      reg_clk = ~reg_clk;
      #(REG_HALF);
    end
  end

  // Edges since the last release of each reset, edge 0 being the first
  // rising edge that samples the pin high
  int core_cycle = -1;
  int register_cycle = -1;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      core_cycle <= core_cycle + 1;
    end
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b1) begin
      register_cycle <= register_cycle + 1;
    end
  end

  // ------------------------------------------------------------------
  // Output checks
  // ------------------------------------------------------------------

  // A domain is checked from the third edge of its clock after its
  // reset pin is asserted, when the synchronizer output has reset the
  // port flops, and stays checked from then on.
  logic core_checked = 1'b0;
  logic register_checked = 1'b0;
  logic core_in_reset = 1'b0;
  logic register_in_reset = 1'b0;
  int   errors = 0;
  int   core_samples = 0;
  int   register_samples = 0;
  int   first_ready = -1;
  logic reading = 1'b0;
  int   data_unknown = 0;
  logic [8*16-1:0] run_name = "both";

  // Every failure counts, and the first of each kind is printed
  int first_seen [0:15];

  initial begin
    for (int kind = 0; kind < 16; kind++) begin
      first_seen[kind] = 0;
    end
  end

  function automatic string moment;
    string core;
    string register;
    core = "core in reset";
    register = "register side in reset";
    if (core_cycle >= 0) core = $sformatf("clk edge %0d", core_cycle);
    if (register_cycle >= 0) register = $sformatf("reg_clk edge %0d", register_cycle);
    return $sformatf("%0t (%0s, %0s)", $realtime, core, register);
  endfunction

  task automatic report_error(input int kind, input string message);
    errors++;
    first_seen[kind]++;
    if (first_seen[kind] == 1) begin
      $display("ERROR %0s: %0s", moment(), message);
    end
  endtask

  always @(negedge clk) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown(est_ready)) report_error(0, $sformatf("est_ready is %b", est_ready));
      if ($isunknown(rpt_valid)) report_error(1, $sformatf("rpt_valid is %b", rpt_valid));
      if ($isunknown(rpt_last)) report_error(2, $sformatf("rpt_last is %b", rpt_last));
      if (!scan_en && $isunknown(scan_out)) report_error(3, $sformatf("scan_out is %b", scan_out));
      if (core_in_reset && (est_ready !== 1'b0 || rpt_valid !== 1'b0)) begin
        report_error(4, "est_ready or rpt_valid high during the core reset");
      end
      if (rpt_valid === 1'b1) report_error(5, "rpt_valid high with no report requested");
      if ($isunknown(rpt_data)) data_unknown++;
      if (first_ready < 0 && est_ready === 1'b1 && !core_in_reset) first_ready = core_cycle;
    end
  end

  always @(negedge reg_clk) begin
    if (register_checked) begin
      register_samples++;
      if ($isunknown(reg_ack)) report_error(6, $sformatf("reg_ack is %b", reg_ack));
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
        report_error(7, $sformatf("reg_rdata is %h while reg_ack is high", reg_rdata));
      end
      if (register_in_reset && reg_ack !== 1'b0) report_error(8, "reg_ack high during the register reset");
      if (!reading && reg_ack === 1'b1) report_error(9, "reg_ack high with no request");
    end
  end

  // ------------------------------------------------------------------
  // Reset pulses
  // ------------------------------------------------------------------

  task automatic pulse(input bit core, input bit register);
    // Assert away from both clocks' edges
    @(posedge clk);
    #(0.331);
    if (core) begin
      rst_n = 1'b0;
      core_cycle = -1;
      first_ready = -1;
    end
    if (register) begin
      reg_rst_n = 1'b0;
      register_cycle = -1;
    end

    // The synchronizers take the reset in after three edges
    fork
      if (core) begin
        repeat (3) @(posedge clk);
        core_in_reset = 1'b1;
        core_checked = 1'b1;
      end
      if (register) begin
        repeat (3) @(posedge reg_clk);
        register_in_reset = 1'b1;
        register_checked = 1'b1;
      end
      #(RESET_LENGTH);
    join

    if (core) rst_n = 1'b1;
    if (register) reg_rst_n = 1'b1;

    // The port flops leave reset after edge 1, and est_ready may rise
    // in the cycle after edge 2.
    fork
      if (core) begin
        repeat (3) @(posedge clk);
        core_in_reset = 1'b0;
      end
      if (register) begin
        repeat (3) @(posedge reg_clk);
        register_in_reset = 1'b0;
      end
    join
  endtask

  // ------------------------------------------------------------------
  // Register read
  // ------------------------------------------------------------------

  task automatic read_register(input logic [7:0] address, input logic [31:0] expected);
    int waited = 0;

    @(posedge reg_clk);
    #(0.4);
    reading  = 1'b1;
    reg_addr = address;
    reg_we   = 1'b0;
    reg_req  = 1'b1;

    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(posedge reg_clk);
      #(0.4);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      report_error(10, $sformatf("no reg_ack within %0d reg_clk cycles (reg_ack %b)", ACK_TIMEOUT, reg_ack));
    end else if ($isunknown(reg_rdata)) begin
      report_error(11, $sformatf("read of 0x%02h returned %h", address, reg_rdata));
    end else if (reg_rdata !== expected) begin
      report_error(11, $sformatf("read of 0x%02h returned %h, reset value %h", address, reg_rdata, expected));
    end else begin
      $display("- read of 0x%02h acknowledged after %0d reg_clk cycles: %h", address, waited, reg_rdata);
    end
    reg_req = 1'b0;

    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(posedge reg_clk);
      #(0.4);
      waited++;
    end
    if (reg_ack !== 1'b0) report_error(12, "reg_ack did not fall after reg_req fell");
    reading = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Clock gates
  // ------------------------------------------------------------------

  // An unknown gate enable makes Icarus clock the flops behind it, where
  // the gates would give X, so the output checks rest on every enable
  // being known once both domains are out of reset.
  int unknown_gates = 0;

  task automatic check_gates;
    @(negedge clk);
    `include "gates.vh"
    if (unknown_gates != 0) report_error(13, $sformatf("%0d clock gates have an unknown enable", unknown_gates));
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  initial begin
    #(5000.0);
    $display("FAIL reset %0s: time-out", run_name);
    $finish;
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if ($value$plusargs("run=%s", run_name)) begin
    end

    // Both clocks run on the unknown state before any reset
    #(20.0);

    // Power-up takes both resets together, and a reset of one domain
    // alone is defined only after that.
    pulse(1'b1, 1'b1);
    if (run_name == "core_alone") begin
      repeat (IDLE_CYCLES) @(posedge clk);
      pulse(1'b1, 1'b0);
    end else if (run_name == "register_alone") begin
      repeat (IDLE_CYCLES) @(posedge clk);
      pulse(1'b0, 1'b1);
    end else if (run_name != "both") begin
      report_error(14, $sformatf("unknown run %0s", run_name));
    end
    if (!core_checked || !register_checked) report_error(14, "a domain was never reset");

    repeat (IDLE_CYCLES) @(posedge clk);
    check_gates;
    read_register(8'h01, 32'h0000_0001);
    repeat (20) @(posedge clk);

    $display("- %0d clk and %0d reg_clk samples checked, est_ready first high at edge %0d, rpt_data unknown in %0d samples",
             core_samples, register_samples, first_ready, data_unknown);
    if (first_ready != 2) report_error(15, $sformatf("est_ready first high after edge %0d, not 2", first_ready));
    if (errors == 0) begin
      $display("PASS reset %0s", run_name);
    end else begin
      $display("FAIL reset %0s: %0d unknown or wrong samples", run_name, errors);
    end
    $finish;
  end

endmodule
