// ----------------------------------------------------------------------
// anemone_pmi_proj.sv -- subband projection onto the beam grid
// ----------------------------------------------------------------------

module anemone_pmi_proj
  import anemone_pmi_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic                          xform_start,
  input  context_t                      xform_context,

  input  logic                          operand_valid,
  input  logic [5:0]                    operand_index,
  input  logic [63:0]                   operand_data,

  output logic                          power_valid,
  output logic [7:0]                    power_beam,
  output logic [42:0]                   power_value,

  output logic                          lane_valid,
  output logic [7:0]                    lane_beam,
  output logic [2:0]                    lane_pair,
  output logic signed [LANES-1:0][19:0] lane_h0_re,
  output logic signed [LANES-1:0][19:0] lane_h0_im,
  output logic signed [LANES-1:0][19:0] lane_h1_re,
  output logic signed [LANES-1:0][19:0] lane_h1_im
);

  localparam int CYCLES      = 2048 / LANES;
  localparam int COUNT_BITS  = (LANES > 4) ? 8 : 9;
  localparam int STAGES      = 9;
  localparam int START_INDEX = 56;

  // ------------------------------------------------------------------
  // Transform sequence
  // ------------------------------------------------------------------
  // Reading starts two cycles after operand word 56, so pair 7 of the
  // first block is read the cycle after word 63 is written. The file
  // takes writes of the next subband only after the last read.
  logic                  running;
  logic [COUNT_BITS-1:0] count;
  logic [7:0]            read_select;
  logic                  start;

  assign start = operand_valid && (operand_index == 6'(START_INDEX));

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (running && (count == COUNT_BITS'(CYCLES - 1))) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      count       <= '0;
      read_select <= 8'b0000_0001;
    end else if (running) begin
      count       <= count + 1'b1;
      read_select <= {read_select[6:0], read_select[7]};
    end
  end

  // The transform needs no context. Its start follows the operands,
  // which must arrive at most six cycles after their reads so that
  // the last power word still falls inside the window.
  assert property (@(posedge clk) disable iff (rst) xform_start |-> $past(running));

  // Stage tags: valid, then the transform count of the data
  logic                  tag_valid [1:STAGES];
  logic [COUNT_BITS-1:0] tag_count [1:STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 1; k <= STAGES; k++) begin
        tag_valid[k] <= 1'b0;
      end
    end else begin
      tag_valid[1] <= running;
      for (int k = 2; k <= STAGES; k++) begin
        tag_valid[k] <= tag_valid[k - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_count[1] <= count;
    for (int k = 2; k <= STAGES; k++) begin
      tag_count[k] <= tag_count[k - 1];
    end
  end

  // Beam of lane 0 of a count's block, whose bits hold m, t and half
  function automatic logic [7:0] block_beam(input logic [COUNT_BITS-1:0] value);
    return 8'((int'(value) >> 3) * LANES);
  endfunction

  logic [7:0] read_beam;
  logic [7:0] lanes_beam;

  assign read_beam    = block_beam(count);
  assign lanes_beam   = block_beam(tag_count[6]);

  // ------------------------------------------------------------------
  // Datapath clock, open while the pipeline holds a pair
  // ------------------------------------------------------------------
  logic datapath_busy;
  logic datapath_clk;

  always_comb begin
    datapath_busy = running;
    for (int k = 1; k <= STAGES; k++) begin
      datapath_busy = datapath_busy | tag_valid[k];
    end
  end

  anemone_pmi_clock_gate u_datapath_gate (
    .clk      (clk),
    .enable   (datapath_busy),
    .scan_en  (scan_en),
    .gated_clk(datapath_clk)
  );

  // ------------------------------------------------------------------
  // Operand file
  // ------------------------------------------------------------------
  logic [511:0] pair_words;

  anemone_pmi_proj_operands u_operands (
    .clk        (clk),
    .scan_en    (scan_en),
    .write      (operand_valid),
    .write_index(operand_index),
    .write_data (operand_data),
    .read_select(read_select),
    .read_data  (pair_words)
  );

  // ------------------------------------------------------------------
  // Stages 1 to 6: one element per n1
  // ------------------------------------------------------------------
  logic signed [7:0][17:0] z_re;
  logic signed [7:0][17:0] z_im;
  logic signed [7:0][17:0] odd_re;
  logic signed [7:0][17:0] odd_im;

  // Each element takes its own registered copy of the twiddle and
  // column selects, because one copy fans out to every bit of all eight
  // elements and missed timing through its buffer tree.
  logic [7:0] early_combine_beam;
  logic [7:0] early_twiddle_beam;

  assign early_combine_beam = block_beam(count);
  assign early_twiddle_beam = block_beam(tag_count[2]);

  for (genvar n1 = 0; n1 < 8; n1++) begin : g_element
    logic       local_odd_m;
    logic [1:0] local_t;

    always_ff @(posedge clk) begin
      local_odd_m <= early_combine_beam[5];
      local_t     <= early_twiddle_beam[4:3];
    end

    anemone_pmi_proj_element #(
      .N1(n1)
    ) u_element (
      .clk          (datapath_clk),
      .column0      (pair_words[64 * n1 +: 32]),
      .column1      (pair_words[64 * n1 + 32 +: 32]),
      .m            (read_beam[7:5]),
      .odd_m        (local_odd_m),
      .t_prepare    (local_t),
      .t_product    (local_t),
      .z_re         (z_re[n1]),
      .z_im         (z_im[n1]),
      .odd_re       (odd_re[n1]),
      .odd_im       (odd_im[n1])
    );
  end

  // ------------------------------------------------------------------
  // Stage 7: half sums and beam values
  // ------------------------------------------------------------------
  logic signed [LANES-1:0][20:0] value_re;
  logic signed [LANES-1:0][20:0] value_im;

  anemone_pmi_proj_lanes u_lanes (
    .clk         (datapath_clk),
    .z_re        (z_re),
    .z_im        (z_im),
    .odd_re      (odd_re),
    .odd_im      (odd_im),
    .half        (lanes_beam[2]),
    .h0_re       (lane_h0_re),
    .h0_im       (lane_h0_im),
    .h1_re       (lane_h1_re),
    .h1_im       (lane_h1_im),
    .value_re    (value_re),
    .value_im    (value_im)
  );

  assign lane_valid = tag_valid[7];
  assign lane_beam  = block_beam(tag_count[7]);
  assign lane_pair  = tag_count[7][2:0];

  // ------------------------------------------------------------------
  // Stages 8 to 10: squares, pair sums and power words
  // ------------------------------------------------------------------
  anemone_pmi_proj_power u_power (
    .clk         (clk),
    .datapath_clk(datapath_clk),
    .rst         (rst),
    .value_re    (value_re),
    .value_im    (value_im),
    .pair_valid  (tag_valid[9]),
    .pair_first  (tag_count[9][2:0] == 3'd0),
    .pair_last   (tag_count[9][2:0] == 3'd7),
    .block_beam  (block_beam(tag_count[9])),
    .power_valid (power_valid),
    .power_beam  (power_beam),
    .power_value (power_value)
  );

endmodule
