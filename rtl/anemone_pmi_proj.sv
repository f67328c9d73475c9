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
  localparam int ELEMENTS    = LANES;
  localparam int LANE_STAGE  = (LANES == 8) ? 7 : 8;
  localparam int STAGES      = LANE_STAGE + 2;
  localparam int START_INDEX = (LANES == 8) ? 56 : 55;

  // ------------------------------------------------------------------
  // Transform sequence
  // ------------------------------------------------------------------
  // At LANES = 8 a block is eight counts, one per pair. At LANES = 4 it
  // is sixteen, and each pair takes lanes 0 to 3 (half 0) and then
  // lanes 4 to 7 (half 1) in consecutive counts. Reading starts two
  // cycles after operand word 56 at LANES = 8, so pair 7 of the first
  // block is read the cycle after word 63 is written. At LANES = 4 it
  // starts a cycle earlier, because the lanes come a stage later, so
  // the first lanes reach the capture in the same cycle at both lane
  // counts, after the two cycles of setup that the capture needs. The
  // file takes writes of the next subband only after the last read.
  // Each element registers its own selects from the next count.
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
  logic [COUNT_BITS-1:0] tag_count [1:STAGES-1];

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
    for (int k = 2; k < STAGES; k++) begin
      tag_count[k] <= tag_count[k - 1];
    end
  end

  // Fields of a count: pair, half and the beam of lane 0, whose bits
  // hold m, t and the half
  function automatic logic [2:0] count_pair(input logic [COUNT_BITS-1:0] value);
    return (LANES == 8) ? value[2:0] : value[3:1];
  endfunction

  function automatic logic count_half(input logic [COUNT_BITS-1:0] value);
    return (LANES == 8) ? 1'b0 : value[0];
  endfunction

  function automatic logic [7:0] block_beam(input logic [COUNT_BITS-1:0] value);
    return (LANES == 8) ? {value[7:3], 3'd0} : {value[8:4], value[0], 2'd0};
  endfunction

  logic [7:0] read_beam;
  logic [7:0] next_beam;
  logic [7:0] twiddle_beam;

  assign read_beam    = block_beam(count);
  assign next_beam    = block_beam(count_next);
  assign twiddle_beam = block_beam(tag_count[2]);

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
  // Stages 1 to 6: one element per n1, or per n1 and n1 + 4
  // ------------------------------------------------------------------
  // Each element reads its own words 8 p + n1 and registers its own
  // copies of the selects from the sequence.
  localparam int SHARED = (LANES == 8) ? 0 : 1;
  localparam int WORDS  = 8 * (SHARED + 1);

  logic signed [ELEMENTS-1:0][17:0]   z_re;
  logic signed [ELEMENTS-1:0][17:0]   z_im;
  logic signed [ELEMENTS/2-1:0][17:0] odd_re;
  logic signed [ELEMENTS/2-1:0][17:0] odd_im;

  for (genvar e = 0; e < ELEMENTS; e++) begin : g_element
    logic [WORDS-1:0][63:0] element_words;
    logic signed [17:0]     element_odd_re;
    logic signed [17:0]     element_odd_im;

    for (genvar w = 0; w < WORDS; w++) begin : g_word
      assign element_words[w] = words[8 * (w % 8) + e + 4 * (w / 8)];
    end

    anemone_pmi_proj_element #(
      .N1    (e),
      .SHARED(SHARED),
      .WORDS (WORDS)
    ) u_element (
      .clk        (datapath_clk),
      .words      (element_words),
      .pair_next  (count_pair(count_next)),
      .half_next  (count_half(count_next)),
      .m_next     (next_beam[7:5]),
      .odd_m      (read_beam[5]),
      .block_t    (twiddle_beam[4:3]),
      .block_half (count_half(tag_count[2])),
      .rotate_half(count_half(tag_count[3])),
      .z_re       (z_re[e]),
      .z_im       (z_im[e]),
      .odd_re     (element_odd_re),
      .odd_im     (element_odd_im)
    );

    if (e % 2 == 1) begin : g_odd
      assign odd_re[e >> 1] = element_odd_re;
      assign odd_im[e >> 1] = element_odd_im;
    end
  end

  // ------------------------------------------------------------------
  // Stage 7 (LANES = 8) or 8 (LANES = 4): half sums
  // ------------------------------------------------------------------
  // At LANES = 4 the elements' first half is held from the count of
  // half 0, and the lanes of count c are formed when the elements hold
  // the second half of its pair, one stage later than at LANES = 8.
  logic hold_clk;

  if (LANES == 4) begin : g_hold
    anemone_pmi_clock_gate u_hold_gate (
      .clk      (clk),
      .enable   (tag_valid[6] && !count_half(tag_count[6])),
      .scan_en  (scan_en),
      .gated_clk(hold_clk)
    );
  end else begin : g_no_hold
    assign hold_clk = 1'b0;
  end

  anemone_pmi_proj_lanes #(
    .ELEMENTS(ELEMENTS)
  ) u_lanes (
    .clk      (datapath_clk),
    .hold_clk (hold_clk),
    .z_re     (z_re),
    .z_im     (z_im),
    .odd_re   (odd_re),
    .odd_im   (odd_im),
    .half_next(count_half(tag_count[LANE_STAGE - 2])),
    .h0_re    (lane_h0_re),
    .h0_im    (lane_h0_im),
    .h1_re    (lane_h1_re),
    .h1_im    (lane_h1_im)
  );

  assign lane_valid = tag_valid[LANE_STAGE];
  assign lane_beam  = block_beam(tag_count[LANE_STAGE]);
  assign lane_pair  = count_pair(tag_count[LANE_STAGE]);

  // ------------------------------------------------------------------
  // Beam values, squares, pair sums and power words
  // ------------------------------------------------------------------
  anemone_pmi_proj_power u_power (
    .clk         (clk),
    .datapath_clk(datapath_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .h0_re       (lane_h0_re),
    .h0_im       (lane_h0_im),
    .h1_re       (lane_h1_re),
    .h1_im       (lane_h1_im),
    .next_valid  (tag_valid[STAGES - 1]),
    .next_first  (count_pair(tag_count[STAGES - 1]) == 3'd0),
    .next_last   (count_pair(tag_count[STAGES - 1]) == 3'd7),
    .next_half   (count_half(tag_count[STAGES - 1])),
    .next_beam   (block_beam(tag_count[STAGES - 1])),
    .power_valid (power_valid),
    .power_beam  (power_beam),
    .power_value (power_value)
  );

endmodule
