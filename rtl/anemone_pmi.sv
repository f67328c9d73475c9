// ----------------------------------------------------------------------
// anemone_pmi.sv -- PMI and rank search engine, top level
// ----------------------------------------------------------------------

module anemone_pmi
  import anemone_pmi_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // Estimate stream
  input  logic         est_valid,
  output logic         est_ready,
  input  logic         est_sop,
  input  logic         est_eop,
  input  logic [255:0] est_data,

  // Report stream
  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic         rpt_last,
  output logic [63:0]  rpt_data,

  // Register port
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  // Scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched after placement.
  assign scan_out = 16'd0;

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  logic rst;
  logic reg_rst;
  logic core_reset_seen;
  logic register_reset_seen;

  anemone_pmi_sync u_core_reset_sync (
    .clk(clk),
    .d  (~rst_n),
    .q  (rst)
  );

  anemone_pmi_sync u_register_reset_sync (
    .clk(reg_clk),
    .d  (~reg_rst_n),
    .q  (reg_rst)
  );

  anemone_pmi_sync u_core_reset_to_register (
    .clk(reg_clk),
    .d  (rst),
    .q  (core_reset_seen)
  );

  anemone_pmi_sync u_register_reset_to_core (
    .clk(clk),
    .d  (reg_rst),
    .q  (register_reset_seen)
  );

  // ------------------------------------------------------------------
  // Nets between units
  // ------------------------------------------------------------------

  // Settings and status
  logic                          enable;
  logic [3:0]                    rank_mask;
  logic [3:0][2:0]               shift;
  logic [3:0]                    clear_set;
  logic [3:0]                    clear_pending;
  logic [1:0]                    outstanding;
  logic                          frame_open;
  logic                          header_error;
  logic                          frame_error;
  logic                          stray_beat;

  // Estimate buffer
  logic [63:0]                   beat_header;
  logic                          fill_write;
  logic [6:0]                    fill_address;
  logic [1:0]                    fill_word;
  logic                          load_start;
  logic                          load_slot;
  logic                          operand_valid;
  logic [5:0]                    operand_index;
  logic [63:0]                   operand_data;

  // Stage strobes
  logic                          xform_start;
  context_t                      xform_context;
  logic                          cov_start;
  context_t                      cov_context;
  logic                          sinr_start;
  context_t                      sinr_context;
  logic [7:0]                    capture_beam_a;
  logic [7:0]                    capture_beam_b;
  logic                          tail_start;
  context_t                      tail_context;
  logic                          report_ready;
  logic                          report_ready_buffer;

  // Projection outputs
  logic                          power_valid;
  logic [7:0]                    power_beam;
  logic [42:0]                   power_value;
  logic                          lane_valid;
  logic [7:0]                    lane_beam;
  logic [2:0]                    lane_pair;
  logic signed [LANES-1:0][19:0] lane_h0_re;
  logic signed [LANES-1:0][19:0] lane_h0_im;
  logic signed [LANES-1:0][19:0] lane_h1_re;
  logic signed [LANES-1:0][19:0] lane_h1_im;

  // Accumulation and tracking
  logic                          final_valid;
  logic [7:0]                    final_beam;
  logic [63:0]                   final_power;
  logic [3:0]                    track_valid;
  logic [3:0][7:0]               track_beam_a;
  logic [3:0][7:0]               track_beam_b;

  // Capture to covariance
  logic                          capture_read;
  logic [7:0]                    capture_address;
  logic                          capture_ready;
  logic [127:0]                  capture_data_pol0;
  logic [127:0]                  capture_data_pol1;
  logic [7:0][2:0]               capture_slot_map;

  // Covariance RAM port lent to the search
  logic                          sinr_request;
  logic                          sinr_write;
  logic [7:0]                    sinr_address;
  logic [63:0]                   sinr_write_data;
  logic                          sinr_grant;
  logic [63:0]                   sinr_read_data;
  logic                          sinr_read_valid;

  // Report words
  logic                          out_write;
  logic                          out_buffer;
  logic [1:0]                    out_index;
  logic                          out_last;
  logic [63:0]                   out_data;
  logic                          invalid_write;
  logic                          invalid_buffer;
  logic [1:0]                    invalid_index;
  logic                          invalid_last;
  logic [63:0]                   invalid_data;
  logic                          report_sent;
  logic                          report_sent_buffer;

  // ------------------------------------------------------------------
  // Register port and sequencer
  // ------------------------------------------------------------------

  anemone_pmi_regs u_regs (
    .clk                (clk),
    .rst                (rst),
    .reg_clk            (reg_clk),
    .reg_rst            (reg_rst),
    .scan_en            (scan_en),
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

  anemone_pmi_seq u_seq (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .est_valid          (est_valid),
    .est_sop            (est_sop),
    .est_eop            (est_eop),
    .est_ready          (est_ready),
    .beat_header        (beat_header),
    .fill_write         (fill_write),
    .fill_address       (fill_address),
    .fill_word          (fill_word),
    .enable             (enable),
    .rank_mask          (rank_mask),
    .shift              (shift),
    .clear_set          (clear_set),
    .clear_pending      (clear_pending),
    .outstanding        (outstanding),
    .frame_open         (frame_open),
    .header_error       (header_error),
    .frame_error        (frame_error),
    .stray_beat         (stray_beat),
    .track_valid        (track_valid),
    .track_beam_a       (track_beam_a),
    .track_beam_b       (track_beam_b),
    .load_start         (load_start),
    .load_slot          (load_slot),
    .xform_start        (xform_start),
    .xform_context      (xform_context),
    .cov_start          (cov_start),
    .cov_context        (cov_context),
    .sinr_start         (sinr_start),
    .sinr_context       (sinr_context),
    .capture_beam_a     (capture_beam_a),
    .capture_beam_b     (capture_beam_b),
    .tail_start         (tail_start),
    .tail_context       (tail_context),
    .report_ready       (report_ready),
    .report_ready_buffer(report_ready_buffer),
    .invalid_write      (invalid_write),
    .invalid_buffer     (invalid_buffer),
    .invalid_index      (invalid_index),
    .invalid_last       (invalid_last),
    .invalid_data       (invalid_data),
    .report_sent        (report_sent)
  );

  anemone_pmi_ebuf u_ebuf (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .est_data     (est_data),
    .capture      (est_ready),
    .beat_header  (beat_header),
    .fill_write   (fill_write),
    .fill_address (fill_address),
    .fill_word    (fill_word),
    .load_start   (load_start),
    .load_slot    (load_slot),
    .operand_valid(operand_valid),
    .operand_index(operand_index),
    .operand_data (operand_data)
  );

  // ------------------------------------------------------------------
  // Projection, accumulation and tracking
  // ------------------------------------------------------------------

  anemone_pmi_proj u_proj (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .xform_start  (xform_start),
    .xform_context(xform_context),
    .operand_valid(operand_valid),
    .operand_index(operand_index),
    .operand_data (operand_data),
    .power_valid  (power_valid),
    .power_beam   (power_beam),
    .power_value  (power_value),
    .lane_valid   (lane_valid),
    .lane_beam    (lane_beam),
    .lane_pair    (lane_pair),
    .lane_h0_re   (lane_h0_re),
    .lane_h0_im   (lane_h0_im),
    .lane_h1_re   (lane_h1_re),
    .lane_h1_im   (lane_h1_im)
  );

  anemone_pmi_acc u_acc (
    .clk          (clk),
    .rst          (rst),
    .xform_start  (xform_start),
    .xform_context(xform_context),
    .power_valid  (power_valid),
    .power_beam   (power_beam),
    .power_value  (power_value),
    .final_valid  (final_valid),
    .final_beam   (final_beam),
    .final_power  (final_power)
  );

  anemone_pmi_trk u_trk (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .xform_start  (xform_start),
    .xform_context(xform_context),
    .final_valid  (final_valid),
    .final_beam   (final_beam),
    .final_power  (final_power),
    .track_valid  (track_valid),
    .track_beam_a (track_beam_a),
    .track_beam_b (track_beam_b)
  );

  // ------------------------------------------------------------------
  // Capture and covariance
  // ------------------------------------------------------------------

  anemone_pmi_cap u_cap (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .xform_start      (xform_start),
    .xform_context    (xform_context),
    .track_beam_a     (track_beam_a),
    .track_beam_b     (track_beam_b),
    .lane_valid       (lane_valid),
    .lane_beam        (lane_beam),
    .lane_pair        (lane_pair),
    .lane_h0_re       (lane_h0_re),
    .lane_h0_im       (lane_h0_im),
    .lane_h1_re       (lane_h1_re),
    .lane_h1_im       (lane_h1_im),
    .capture_read     (capture_read),
    .capture_address  (capture_address),
    .capture_ready    (capture_ready),
    .capture_data_pol0(capture_data_pol0),
    .capture_data_pol1(capture_data_pol1),
    .capture_slot_map (capture_slot_map)
  );

  anemone_pmi_cov u_cov (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .cov_start        (cov_start),
    .cov_context      (cov_context),
    .capture_read     (capture_read),
    .capture_address  (capture_address),
    .capture_ready    (capture_ready),
    .capture_data_pol0(capture_data_pol0),
    .capture_data_pol1(capture_data_pol1),
    .capture_slot_map (capture_slot_map),
    .sinr_request     (sinr_request),
    .sinr_write       (sinr_write),
    .sinr_address     (sinr_address),
    .sinr_write_data  (sinr_write_data),
    .sinr_grant       (sinr_grant),
    .sinr_read_data   (sinr_read_data),
    .sinr_read_valid  (sinr_read_valid)
  );

  // ------------------------------------------------------------------
  // Search and report output
  // ------------------------------------------------------------------

  anemone_pmi_sinr u_sinr (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .sinr_start     (sinr_start),
    .sinr_context   (sinr_context),
    .tail_start     (tail_start),
    .capture_beam_a (capture_beam_a),
    .capture_beam_b (capture_beam_b),
    .tail_context   (tail_context),
    .sinr_request   (sinr_request),
    .sinr_write     (sinr_write),
    .sinr_address   (sinr_address),
    .sinr_write_data(sinr_write_data),
    .sinr_grant     (sinr_grant),
    .sinr_read_data (sinr_read_data),
    .sinr_read_valid(sinr_read_valid),
    .out_write      (out_write),
    .out_buffer     (out_buffer),
    .out_index      (out_index),
    .out_last       (out_last),
    .out_data       (out_data)
  );

  anemone_pmi_out u_out (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .out_write          (out_write),
    .out_buffer         (out_buffer),
    .out_index          (out_index),
    .out_last           (out_last),
    .out_data           (out_data),
    .invalid_write      (invalid_write),
    .invalid_buffer     (invalid_buffer),
    .invalid_index      (invalid_index),
    .invalid_last       (invalid_last),
    .invalid_data       (invalid_data),
    .report_ready       (report_ready),
    .report_ready_buffer(report_ready_buffer),
    .rpt_valid          (rpt_valid),
    .rpt_ready          (rpt_ready),
    .rpt_last           (rpt_last),
    .rpt_data           (rpt_data),
    .report_sent        (report_sent),
    .report_sent_buffer (report_sent_buffer)
  );

endmodule
