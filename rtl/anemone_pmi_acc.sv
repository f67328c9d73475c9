// ----------------------------------------------------------------------
// anemone_pmi_acc.sv -- report accumulators and read-modify-write
// ----------------------------------------------------------------------

module anemone_pmi_acc
  import anemone_pmi_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        xform_start,
  input  context_t    xform_context,

  input  logic        power_valid,
  input  logic [7:0]  power_beam,
  input  logic [42:0] power_value,

  output logic        final_valid,
  output logic [7:0]  final_beam,
  output logic [63:0] final_power
);

  // Sums of up to 18 subbands of 43-bit powers fit in 48 bits.
  localparam int SUM_BITS = 48;
  localparam int LATENCY  = 3;

  // ------------------------------------------------------------------
  // Subband flags, taken at the transform start
  // ------------------------------------------------------------------
  logic subband_first;
  logic subband_last;

  always_ff @(posedge clk) begin
    if (xform_start) begin
      subband_first <= xform_context.subband_first;
      subband_last  <= xform_context.subband_last;
    end
  end

  // ------------------------------------------------------------------
  // Bank requests
  // ------------------------------------------------------------------
  // The first subband writes its power and reads nothing. Later
  // subbands read here and write the sum LATENCY cycles later, an odd
  // distance, so each bank reads on one cycle parity and writes on the
  // other. A one-subband report needs neither bank.
  logic                request_read;
  logic                request_write;
  logic                update_write;
  logic [7:0]          update_beam;
  logic [SUM_BITS-1:0] update_sum;
  logic [63:0]         read_data [2];
  logic                bank_enable [2];
  logic                bank_write [2];
  logic [6:0]          bank_address [2];
  logic [63:0]         bank_write_data [2];

  assign request_read  = power_valid && !subband_first;
  assign request_write = power_valid && subband_first && !subband_last;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic update_here;
      logic request_here;
      update_here  = update_write && (update_beam[0] == 1'(bank));
      request_here = (request_read || request_write) && (power_beam[0] == 1'(bank));
      bank_enable[bank]     = update_here || request_here;
      bank_write[bank]      = update_here || (request_here && request_write);
      bank_address[bank]    = update_here ? update_beam[7:1] : power_beam[7:1];
      bank_write_data[bank] = update_here ? 64'(update_sum) : 64'(power_value);
    end
  end

  // A write-back never meets a request of the same bank
  for (genvar bank = 0; bank < 2; bank++) begin : g_check
    assert property (@(posedge clk) disable iff (rst)
      !(update_write && (update_beam[0] == 1'(bank)) &&
        (request_read || request_write) && (power_beam[0] == 1'(bank))));
  end

  anemone_pmi_sram_128x64 u_ram_even (
    .clk       (clk),
    .enable    (bank_enable[0]),
    .write     (bank_write[0]),
    .address   (bank_address[0]),
    .write_data(bank_write_data[0]),
    .read_data (read_data[0])
  );

  anemone_pmi_sram_128x64 u_ram_odd (
    .clk       (clk),
    .enable    (bank_enable[1]),
    .write     (bank_write[1]),
    .address   (bank_address[1]),
    .write_data(bank_write_data[1]),
    .read_data (read_data[1])
  );

  // ------------------------------------------------------------------
  // Power delay to the read data
  // ------------------------------------------------------------------
  logic        delay_valid [1:LATENCY];
  logic        delay_read  [1:LATENCY];
  logic [7:0]  delay_beam  [1:LATENCY];
  logic [42:0] delay_value [1:LATENCY];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 1; k <= LATENCY; k++) begin
        delay_valid[k] <= 1'b0;
      end
    end else begin
      delay_valid[1] <= power_valid && (!subband_first || subband_last);
      for (int k = 2; k <= LATENCY; k++) begin
        delay_valid[k] <= delay_valid[k - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    delay_read[1]  <= request_read;
    delay_beam[1]  <= power_beam;
    delay_value[1] <= power_value;
    for (int k = 2; k <= LATENCY; k++) begin
      delay_read[k]  <= delay_read[k - 1];
      delay_beam[k]  <= delay_beam[k - 1];
      delay_value[k] <= delay_value[k - 1];
    end
  end

  // ------------------------------------------------------------------
  // Sum and write-back or final power
  // ------------------------------------------------------------------
  logic [SUM_BITS-1:0] stored;

  assign stored         = delay_read[LATENCY] ? read_data[update_beam[0]][SUM_BITS-1:0] : '0;
  assign update_sum     = stored + SUM_BITS'(delay_value[LATENCY]);
  assign update_write   = delay_valid[LATENCY] && !subband_last;
  assign update_beam    = delay_beam[LATENCY];

  always_ff @(posedge clk) begin
    if (rst) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= delay_valid[LATENCY] && subband_last;
    end
  end

  always_ff @(posedge clk) begin
    if (delay_valid[LATENCY] && subband_last) begin
      final_beam  <= update_beam;
      final_power <= 64'(update_sum);
    end
  end

endmodule
