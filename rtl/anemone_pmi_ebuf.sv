// ----------------------------------------------------------------------
// anemone_pmi_ebuf.sv -- input register and estimate RAM
// ----------------------------------------------------------------------

module anemone_pmi_ebuf (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Input register
  input  logic [255:0] est_data,
  input  logic         capture,
  output logic [63:0]  beat_header,

  // Fill writes
  input  logic         fill_write,
  input  logic [6:0]   fill_address,
  input  logic [1:0]   fill_word,

  // Operand load
  input  logic         load_start,
  input  logic         load_slot,
  output logic         operand_valid,
  output logic [5:0]   operand_index,
  output logic [63:0]  operand_data
);

  // ------------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------------

  logic         beat_clock;
  logic [255:0] beat;
  logic [63:0]  write_data;

  anemone_pmi_clock_gate u_beat_gate (
    .clk      (clk),
    .enable   (capture),
    .scan_en  (scan_en),
    .gated_clk(beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat <= est_data;
  end

  assign beat_header = beat[63:0];

  // The word is taken at the edge of its write, which is also the edge at
  // which the next beat may replace the last word.
  always_ff @(posedge clk) begin
    write_data <= beat[64 * fill_word +: 64];
  end

  // ------------------------------------------------------------------
  // Operand reads
  // ------------------------------------------------------------------

  logic       read_active;
  logic [5:0] read_count;
  logic       read_now;
  logic [1:0] read_delay;

  assign read_now = load_start | read_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_count  <= 6'd0;
    end else if (read_now) begin
      read_active <= ~(&read_count);
      read_count  <= read_count + 6'd1;
    end
  end

  // Read data follows its request by three cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_delay    <= 2'b00;
      operand_valid <= 1'b0;
      operand_index <= 6'd0;
    end else begin
      read_delay    <= {read_delay[0], read_now};
      operand_valid <= read_delay[1];
      operand_index <= operand_valid ? operand_index + 6'd1 : 6'd0;
    end
  end

  // ------------------------------------------------------------------
  // Estimate RAM
  // ------------------------------------------------------------------

  anemone_pmi_sram_128x64 u_ram (
    .clk       (clk),
    .enable    (fill_write | read_now),
    .write     (fill_write),
    .address   (fill_write ? fill_address : {load_slot, read_count}),
    .write_data(write_data),
    .read_data (operand_data)
  );

endmodule
