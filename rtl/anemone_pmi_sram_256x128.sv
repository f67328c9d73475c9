// ----------------------------------------------------------------------
// anemone_pmi_sram_256x128.sv -- 256x128 SRAM with boundary registers
// ----------------------------------------------------------------------

module anemone_pmi_sram_256x128 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic        enable_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [127:0] write_data_q;
  logic [127:0] macro_data;

  // Input registers beside the macro, kept through synthesis because
  // flat synthesis merges the equal registers of macros that share inputs
  (* keep *) always_ff @(posedge clk) begin
    enable_q     <= enable;
    write_q      <= write;
    address_q    <= address;
    write_data_q <= write_data;
  end

  fakeram_256x128 u_macro (
    .clk    (clk),
    .ce_in  (enable_q),
    .we_in  (write_q),
    .addr_in(address_q),
    .wd_in  (write_data_q),
    .rd_out (macro_data)
  );

  // Read capture beside the macro
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
