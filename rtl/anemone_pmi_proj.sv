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
  localparam int STAGES      = 10;
  localparam int START_INDEX = 56;

  // ------------------------------------------------------------------
  // Transform sequence
  // ------------------------------------------------------------------
  // Reading starts two cycles after operand word 56, so pair 7 of the
  // first block is read the cycle after word 63 is written. The file
  // takes writes of the next subband only after the last read. Each
  // element registers its own pair select from the next count.
  logic                  running;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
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

  always_comb begin
    if (start) begin
      count_next = '0;
    end else if (running) begin
      count_next = count + 1'b1;
    end else begin
      count_next = count;
    end
  end

  always_ff @(posedge clk) begin
    count <= count_next;
  end

  // The transform needs no context. Its start follows the operands,
  // which must arrive at most five cycles after their reads so that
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
  logic [7:0] next_beam;
  logic [7:0] twiddle_beam;
  logic [7:0] lanes_beam;

  assign read_beam    = block_beam(count);
  assign next_beam    = block_beam(count_next);
  assign twiddle_beam = block_beam(tag_count[2]);
  assign lanes_beam   = block_beam(tag_count[6]);

  // ------------------------------------------------------------------
  // Datapath clock, open while the pipeline holds a pair
  // ------------------------------------------------------------------
  // It also opens at the start, when the elements take the select of
  // the first pair.
  logic datapath_busy;
  logic datapath_clk;

  always_comb begin
    datapath_busy = start | running;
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
  logic [63:0][63:0] words;

  anemone_pmi_proj_operands u_operands (
    .clk        (clk),
    .scan_en    (scan_en),
    .write      (operand_valid),
    .write_index(operand_index),
    .write_data (operand_data),
    .words      (words)
  );

  // ------------------------------------------------------------------
  // Stages 1 to 6: one element per n1
  // ------------------------------------------------------------------
  // Each element reads its own words 8 p + n1 and registers its own
  // copies of the selects from the sequence.
  logic signed [7:0][17:0] z_re;
  logic signed [7:0][17:0] z_im;
  logic signed [7:0][17:0] odd_re;
  logic signed [7:0][17:0] odd_im;

  for (genvar n1 = 0; n1 < 8; n1++) begin : g_element
    logic [7:0][63:0] element_words;

    for (genvar p = 0; p < 8; p++) begin : g_pair
      assign element_words[p] = words[8 * p + n1];
    end

    anemone_pmi_proj_element #(
      .N1(n1)
    ) u_element (
      .clk      (datapath_clk),
      .words    (element_words),
      .pair_next(count_next[2:0]),
      .m_next   (next_beam[7:5]),
      .odd_m    (read_beam[5]),
      .block_t  (twiddle_beam[4:3]),
      .z_re     (z_re[n1]),
      .z_im     (z_im[n1]),
      .odd_re   (odd_re[n1]),
      .odd_im   (odd_im[n1])
    );
  end

  // ------------------------------------------------------------------
  // Stage 7: half sums
  // ------------------------------------------------------------------
  logic signed [3:0][17:0] r45_re;
  logic signed [3:0][17:0] r45_im;

  for (genvar n1 = 1; n1 < 8; n1 += 2) begin : g_r45
    assign r45_re[n1 >> 1] = odd_re[n1];
    assign r45_im[n1 >> 1] = odd_im[n1];
  end

  anemone_pmi_proj_lanes u_lanes (
    .clk   (datapath_clk),
    .z_re  (z_re),
    .z_im  (z_im),
    .odd_re(r45_re),
    .odd_im(r45_im),
    .half  (lanes_beam[2]),
    .h0_re (lane_h0_re),
    .h0_im (lane_h0_im),
    .h1_re (lane_h1_re),
    .h1_im (lane_h1_im)
  );

  assign lane_valid = tag_valid[7];
  assign lane_beam  = block_beam(tag_count[7]);
  assign lane_pair  = tag_count[7][2:0];

  // ------------------------------------------------------------------
  // Stages 8 to 11: beam values, squares, pair sums and power words
  // ------------------------------------------------------------------
  anemone_pmi_proj_power u_power (
    .clk         (clk),
    .datapath_clk(datapath_clk),
    .rst         (rst),
    .h0_re       (lane_h0_re),
    .h0_im       (lane_h0_im),
    .h1_re       (lane_h1_re),
    .h1_im       (lane_h1_im),
    .pair_valid  (tag_valid[10]),
    .pair_first  (tag_count[10][2:0] == 3'd0),
    .pair_last   (tag_count[10][2:0] == 3'd7),
    .block_beam  (block_beam(tag_count[10])),
    .power_valid (power_valid),
    .power_beam  (power_beam),
    .power_value (power_value)
  );

endmodule
