// ----------------------------------------------------------------------
// anemone_pmi_cap.sv -- capture of the candidate beams
// ----------------------------------------------------------------------

module anemone_pmi_cap
  import anemone_pmi_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic                          xform_start,
  input  context_t                      xform_context,
  input  logic [3:0][7:0]               track_beam_a,
  input  logic [3:0][7:0]               track_beam_b,

  input  logic                          lane_valid,
  input  logic [7:0]                    lane_beam,
  input  logic [2:0]                    lane_pair,
  input  logic signed [LANES-1:0][19:0] lane_h0_re,
  input  logic signed [LANES-1:0][19:0] lane_h0_im,
  input  logic signed [LANES-1:0][19:0] lane_h1_re,
  input  logic signed [LANES-1:0][19:0] lane_h1_im,

  input  logic                          capture_read,
  input  logic [7:0]                    capture_address,
  output logic                          capture_ready,
  output logic [127:0]                  capture_data_pol0,
  output logic [127:0]                  capture_data_pol1,
  output logic [7:0][2:0]               capture_slot_map
);

  localparam int LANE_BITS = (LANES == 8) ? 3 : 2;
  localparam int REGISTERS = 12;

  // ------------------------------------------------------------------
  // Capture beams and slots
  // ------------------------------------------------------------------

  logic                            setup;
  logic [7:0]                      beam_a;
  logic [7:0]                      beam_b;
  logic [7:0]                      subband_base;
  logic [11:0][7:0]                next_register_beam;
  logic [7:0]                      next_role_used;
  logic [7:0][2:0]                 next_slot_map;
  logic [REGISTERS-1:0]            register_enable;
  logic [REGISTERS-1:0][7-LANE_BITS:0] register_block;
  logic [LANE_BITS-1:0]            lane_a;
  logic [LANE_BITS-1:0]            lane_b;
  logic [1:0]                      rotation_a;
  logic [1:0]                      rotation_b;

  // Capture beams of the subband
  always_ff @(posedge clk) begin
    if (rst) begin
      setup <= 1'b0;
    end else begin
      setup <= xform_start;
    end
    if (xform_start) begin
      beam_a       <= xform_context.first ? 8'd0 : track_beam_a[xform_context.resource];
      beam_b       <= xform_context.first ? 8'd1 : track_beam_b[xform_context.resource];
      subband_base <= {3'd0, xform_context.subband} * 8'd12;
    end
  end

  anemone_pmi_cap_slots u_slots (
    .beam_a       (beam_a),
    .beam_b       (beam_b),
    .register_beam(next_register_beam),
    .role_used    (next_role_used),
    .slot_map     (next_slot_map)
  );

  // The register table is ready two cycles after xform_start, so the
  // lanes of the transform may start in the second cycle after it.
  always_ff @(posedge clk) begin
    if (rst) begin
      register_enable <= '0;
    end else if (setup) begin
      register_enable <= {4'hf, next_role_used};
    end
    if (setup) begin
      capture_slot_map[7:4] <= next_slot_map[7:4];
      lane_a                <= beam_a[LANE_BITS-1:0];
      lane_b                <= beam_b[LANE_BITS-1:0];
      // (-j)^lh with lh & 3 = {l[2], l[1]} = {b[0], b[4]}
      rotation_a            <= {beam_a[0], beam_a[4]};
      rotation_b            <= {beam_b[0], beam_b[4]};
    end
  end

  // Beam A's roles always take slots 0 to 3, so only B's entries are
  // registers. Synthesis turns a flip-flop loaded with a constant into
  // that constant, which an RTL flip-flop without reset does not match.
  assign capture_slot_map[3:0] = {3'd3, 3'd2, 3'd1, 3'd0};

  for (genvar k = 0; k < REGISTERS; k++) begin : g_table
    always_ff @(posedge clk) begin
      if (setup) begin
        register_block[k] <= next_register_beam[k][7:LANE_BITS];
      end
    end
  end

  // ------------------------------------------------------------------
  // Lane values
  // ------------------------------------------------------------------

  logic [LANES-1:0][31:0]     full_value;
  logic [LANES-1:0][31:0]     window_a;
  logic [LANES-1:0][31:0]     window_b;
  logic [REGISTERS-1:0][31:0] register_value;
  logic [REGISTERS-1:0]       lane_shift;
  logic [REGISTERS-1:0]       late_shift;
  logic [REGISTERS-1:0]       late_done;
  logic [REGISTERS-1:0]       register_shift;
  logic [REGISTERS-1:0]       register_done;
  logic signed [1:0][19:0]    second_re;
  logic signed [1:0][19:0]    second_im;

  // Full-array coefficient y >>> 5, registered before the lane rotation
  // so that the lane inputs see only the adder
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [20:0] y_re;
    logic [20:0] y_im;
    assign y_re = {lane_h0_re[i][19], lane_h0_re[i]} + {lane_h1_re[i][19], lane_h1_re[i]};
    assign y_im = {lane_h0_im[i][19], lane_h0_im[i]} + {lane_h1_im[i][19], lane_h1_im[i]};
    always_ff @(posedge clk) begin
      full_value[i] <= {y_im[20:5], y_re[20:5]};
    end
  end

  // Lanes from the beam's own on, one rotator per capture beam. The
  // roles (l, m), (l + 4, m) and (l + 8, m) take lanes i, i + 1 and i + 2.
  function automatic logic [LANES-1:0][31:0] rotate(input logic [LANES-1:0][31:0] value,
                                                    input logic [LANE_BITS-1:0]    amount);
    logic [LANES-1:0][31:0] stage;
    logic [LANES-1:0][31:0] next;
    stage = value;
    next  = value;
    for (int s = 0; s < LANE_BITS; s++) begin
      for (int i = 0; i < LANES; i++) begin
        next[i] = amount[s] ? stage[(i + (1 << s)) % LANES] : stage[i];
      end
      stage = next;
    end
    rotate = stage;
  endfunction

  function automatic logic [31:0] half_first(input logic signed [19:0] h_re,
                                             input logic signed [19:0] h_im);
    half_first = {h_im[19], h_im[19:5], h_re[19], h_re[19:5]};
  endfunction

  // Second half rotated by (-j)^n before the shift
  function automatic logic [31:0] half_second(input logic signed [19:0] h_re,
                                              input logic signed [19:0] h_im,
                                              input logic [1:0]         n);
    logic signed [20:0] source_re;
    logic signed [20:0] source_im;
    logic signed [20:0] rotated_re;
    logic signed [20:0] rotated_im;
    source_re  = n[0] ? 21'(h_im) : 21'(h_re);
    source_im  = n[0] ? 21'(h_re) : 21'(h_im);
    rotated_re = n[1] ? -source_re : source_re;
    rotated_im = (n[0] ^ n[1]) ? -source_im : source_im;
    half_second = {rotated_im[20:5], rotated_re[20:5]};
  endfunction

  // The second half sums are rotated a cycle after their lane is taken,
  // because the lane selection and the negation do not fit one stage
  // together. Every register but the first half sums (8 and 10) thus
  // shifts a cycle after its lane.
  always_ff @(posedge clk) begin
    second_re[0] <= lane_h1_re[lane_a];
    second_im[0] <= lane_h1_im[lane_a];
    second_re[1] <= lane_h1_re[lane_b];
    second_im[1] <= lane_h1_im[lane_b];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      late_shift <= '0;
      late_done  <= '0;
    end else begin
      late_shift <= lane_shift;
      late_done  <= lane_shift & {REGISTERS{lane_pair == 3'd7}};
    end
  end

  // Half sums come from the lane of the capture beam itself.
  always_comb begin
    window_a           = rotate(full_value, lane_a);
    window_b           = rotate(full_value, lane_b);
    register_value[0]  = window_a[0];
    register_value[1]  = window_a[1];
    register_value[2]  = window_a[0];
    register_value[3]  = window_a[2];
    register_value[4]  = window_b[0];
    register_value[5]  = window_b[1];
    register_value[6]  = window_b[0];
    register_value[7]  = window_b[2];
    register_value[8]  = half_first(lane_h0_re[lane_a], lane_h0_im[lane_a]);
    register_value[9]  = half_second(second_re[0], second_im[0], rotation_a);
    register_value[10] = half_first(lane_h0_re[lane_b], lane_h0_im[lane_b]);
    register_value[11] = half_second(second_re[1], second_im[1], rotation_b);
  end

  always_comb begin
    for (int k = 0; k < REGISTERS; k++) begin
      lane_shift[k] = lane_valid & register_enable[k]
                    & (lane_beam[7:LANE_BITS] == register_block[k]);
    end
    register_shift     = late_shift;
    register_done      = late_done;
    register_shift[8]  = lane_shift[8];
    register_shift[10] = lane_shift[10];
    register_done[8]   = lane_shift[8] & (lane_pair == 3'd7);
    register_done[10]  = lane_shift[10] & (lane_pair == 3'd7);
  end

  // ------------------------------------------------------------------
  // Assembly registers
  // ------------------------------------------------------------------

  // Registers 0 to 7 hold the roles A0 to A3 and B0 to B3, and 8 to 11
  // the half sums, which are slots 8 to 11.
  logic [REGISTERS-1:0][127:0] register_pol0;
  logic [REGISTERS-1:0][127:0] register_pol1;

  for (genvar k = 0; k < REGISTERS; k++) begin : g_register
    anemone_pmi_cap_slot u_slot (
      .clk      (clk),
      .scan_en  (scan_en),
      .shift    (register_shift[k]),
      .value    (register_value[k]),
      .word_pol0(register_pol0[k]),
      .word_pol1(register_pol1[k])
    );
  end

  // ------------------------------------------------------------------
  // Drain, one word per cycle into each RAM
  // ------------------------------------------------------------------

  logic [REGISTERS-1:0] pending;
  logic [REGISTERS-1:0] pending_next;
  logic [REGISTERS-1:0] drain_grant;
  logic                 drain_valid;
  logic [3:0]           drain_slot;
  logic [127:0]         drain_pol0;
  logic [127:0]         drain_pol1;
  logic [4:0]           subband_index;
  logic                 same_subband;
  logic                 same_subband_next;
  logic [4:0]           reads_left;
  logic [4:0]           reads_left_next;
  logic                 drain_hold;
  logic                 drain_hold_next;

  // Each captured subband is read 12 times by the covariance engine. A
  // subband with the index of the one before it would overwrite words
  // that are still to be read, so its drain waits for those reads.
  always_comb begin
    reads_left_next   = reads_left
                      + (xform_start ? 5'd12 : 5'd0)
                      - 5'(capture_read & capture_ready);
    same_subband_next = xform_start ? (xform_context.subband == subband_index) : same_subband;
    drain_hold_next   = same_subband_next & (reads_left_next > 5'd12);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reads_left   <= '0;
      same_subband <= 1'b0;
      drain_hold   <= 1'b0;
    end else begin
      reads_left   <= reads_left_next;
      same_subband <= same_subband_next;
      drain_hold   <= drain_hold_next;
    end
    if (xform_start) begin
      subband_index <= xform_context.subband;
    end
  end

  // Lowest pending register first
  always_comb begin
    drain_grant = (pending & (~pending + 1'b1)) & {REGISTERS{~drain_hold}};
    drain_valid = |pending & ~drain_hold;
    drain_slot  = '0;
    drain_pol0  = '0;
    drain_pol1  = '0;
    for (int k = 0; k < REGISTERS; k++) begin
      if (drain_grant[k]) begin
        drain_slot = (k < 8) ? {1'b0, capture_slot_map[k]} : 4'(k);
      end
      drain_pol0 = drain_pol0 | ({128{drain_grant[k]}} & register_pol0[k]);
      drain_pol1 = drain_pol1 | ({128{drain_grant[k]}} & register_pol1[k]);
    end
    pending_next = (pending & ~drain_grant) | register_done;
  end

  // The covariance engine reads in every cycle without a drain.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending       <= '0;
      capture_ready <= 1'b0;
    end else begin
      pending       <= pending_next;
      capture_ready <= ~(|pending_next & ~drain_hold_next);
    end
  end

  // ------------------------------------------------------------------
  // Capture RAMs
  // ------------------------------------------------------------------

  logic       ram_enable;
  logic [7:0] ram_address;

  always_comb begin
    ram_enable  = drain_valid | (capture_read & capture_ready);
    ram_address = drain_valid ? subband_base + 8'(drain_slot) : capture_address;
  end

  anemone_pmi_sram_256x128 u_ram_pol0 (
    .clk       (clk),
    .enable    (ram_enable),
    .write     (drain_valid),
    .address   (ram_address),
    .write_data(drain_pol0),
    .read_data (capture_data_pol0)
  );

  anemone_pmi_sram_256x128 u_ram_pol1 (
    .clk       (clk),
    .enable    (ram_enable),
    .write     (drain_valid),
    .address   (ram_address),
    .write_data(drain_pol1),
    .read_data (capture_data_pol1)
  );

endmodule
