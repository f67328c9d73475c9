// ----------------------------------------------------------------------
// anemone_pmi_sinr_tail.sv -- report selection, CQI and report words
// ----------------------------------------------------------------------

module anemone_pmi_sinr_tail
  import anemone_pmi_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             tail_start,
  input  context_t         tail_context,
  input  logic [7:0]       beam_a,
  input  logic [7:0]       beam_b,
  input  logic [25:0][16:0] wideband,
  output logic             busy,
  output logic             read_want,
  output logic [7:0]       read_address,
  input  logic             read_issued,
  input  logic             read_valid,
  input  logic [63:0]      read_data,
  output logic             out_write,
  output logic             out_buffer,
  output logic [1:0]       out_index,
  output logic             out_last,
  output logic [63:0]      out_data
);

  typedef enum logic [2:0] {
    IDLE,
    SELECT,
    GATHER,
    OFFSET,
    SEND
  } state_t;

  state_t      state;
  context_t    report;
  logic [7:0]  report_beam_a;
  logic [7:0]  report_beam_b;
  logic [4:0]  scan;
  logic [16:0] scan_sum;
  logic [16:0] candidate_sum;
  logic        candidate_allowed;
  logic [4:0]  chosen;
  logic [16:0] chosen_sum;
  logic        chosen_found;
  logic [4:0]  step;
  logic [3:0]  wideband_cqi;
  logic        cqi_done;
  logic [4:0]  reads_left;
  logic        gather_first;
  logic [4:0]  returned;
  logic [4:0]  offset_subband;
  logic [1:0]  sent;
  logic [17:0][5:0] fields;
  logic [63:0] header_word;
  logic [63:0] subband_word_low;
  logic [63:0] subband_word_high;

  // Candidate decode
  function automatic logic [2:0] candidate_rank(input logic [4:0] candidate);
    if (candidate < 5'd2) begin
      return 3'd1;
    end else if (candidate < 5'd10) begin
      return 3'd2;
    end else if (candidate < 5'd18) begin
      return 3'd3;
    end
    return 3'd4;
  endfunction

  // Threshold table, spectral efficiency of CQI k + 1 times 32
  function automatic logic [7:0] threshold_value(input logic [3:0] k);
    logic [7:0] value;
    case (k)
      4'd0:    value = 8'd5;
      4'd1:    value = 8'd8;
      4'd2:    value = 8'd12;
      4'd3:    value = 8'd19;
      4'd4:    value = 8'd28;
      4'd5:    value = 8'd38;
      4'd6:    value = 8'd47;
      4'd7:    value = 8'd61;
      4'd8:    value = 8'd77;
      4'd9:    value = 8'd87;
      4'd10:   value = 8'd106;
      4'd11:   value = 8'd125;
      4'd12:   value = 8'd145;
      4'd13:   value = 8'd164;
      default: value = 8'd178;
    endcase
    return value;
  endfunction

  logic [2:0]  scan_rank;
  logic        scan_allowed;
  logic [2:0]  rank;
  logic        beta;
  logic [1:0]  index3;
  logic [7:0]  beam;
  logic [4:0]  beam_l;
  logic [2:0]  beam_m;
  logic [6:0]  scale;
  logic [14:0] wideband_threshold;
  logic [3:0]  word_select;
  logic [3:0]  field_select;
  logic [5:0]  field;

  // Sum of the scanned candidate by a constant-index decode, zero past the last
  always_comb begin
    scan_sum = 17'd0;
    for (int k = 0; k < 26; k++) begin
      if (scan == 5'(k)) begin
        scan_sum = wideband[k];
      end
    end
  end

  always_comb begin
    scan_rank    = candidate_rank(scan);
    scan_allowed = (report.rank_mask == 4'd0) || ((report.rank_mask >> (scan_rank - 3'd1)) & 4'd1) != 4'd0;
    rank         = candidate_rank(chosen);
    if (rank == 3'd1) begin
      beta   = chosen[0];
      index3 = 2'd0;
    end else if (rank == 3'd2) begin
      beta   = (chosen - 5'd2) >= 5'd4;
      index3 = 2'(chosen - 5'd2);
    end else if (rank == 3'd3) begin
      beta   = (chosen - 5'd10) >= 5'd4;
      index3 = 2'(chosen - 5'd10);
    end else begin
      beta   = (chosen - 5'd18) >= 5'd4;
      index3 = 2'(chosen - 5'd18);
    end
    beam   = beta ? report_beam_b : report_beam_a;
    beam_l = {beam[2:0], beam[4:3]};
    beam_m = beam[7:5];
    if (chosen < 5'd10) begin
      word_select = 4'd0;
    end else if (chosen < 5'd20) begin
      word_select = 4'd1;
    end else begin
      word_select = 4'd2;
    end
    field = 6'(read_data >> (6 * field_select));
  end

  // Scale, threshold and field position, registered once the choice is made
  always_ff @(posedge clk) begin
    scale        <= 7'(report.subbands) * 7'(rank);
    field_select <= 4'(chosen - 5'(10 * word_select));
  end

  // Offset of one subband against the wideband CQI
  logic [5:0]        offset_field;
  logic signed [4:0] difference;
  logic [1:0]        code;

  always_comb begin
    offset_field = fields[offset_subband];
    difference   = 5'(offset_field[5:2]) - 5'(wideband_cqi);
    if (difference == 5'sd0) begin
      code = 2'd0;
    end else if (difference == 5'sd1) begin
      code = 2'd1;
    end else if (difference > 5'sd1) begin
      code = 2'd2;
    end else begin
      code = 2'd3;
    end
  end

  logic send_last;

  assign send_last    = (sent == 2'd2) || (sent == 2'd1 && report.subbands <= 5'd16);
  assign busy         = (state != IDLE);
  assign read_want    = (reads_left != 5'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      state     <= IDLE;
      out_write <= 1'b0;
    end else begin
      out_write <= 1'b0;
      case (state)
        IDLE: begin
          if (tail_start) begin
            state <= SELECT;
          end
        end
        SELECT: begin
          if (scan == 5'd26) begin
            state <= GATHER;
          end
        end
        GATHER: begin
          if (returned == report.subbands && cqi_done) begin
            state <= OFFSET;
          end
        end
        OFFSET: begin
          if (offset_subband == report.subbands - 5'd1) begin
            state <= SEND;
          end
        end
        default: begin
          out_write <= 1'b1;
          if (send_last) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Snapshot and selection. Each sum is registered and compared in the
  // next cycle, so the scan runs to 26 to compare the last candidate.
  always_ff @(posedge clk) begin
    if (state == IDLE && tail_start) begin
      report            <= tail_context;
      report_beam_a     <= beam_a;
      report_beam_b     <= beam_b;
      scan              <= 5'd0;
      candidate_allowed <= 1'b0;
      chosen_found      <= 1'b0;
    end else if (state == SELECT) begin
      scan              <= scan + 5'd1;
      candidate_sum     <= scan_sum;
      candidate_allowed <= scan_allowed;
      if (candidate_allowed && (!chosen_found || candidate_sum > chosen_sum)) begin
        chosen       <= scan - 5'd1;
        chosen_sum   <= candidate_sum;
        chosen_found <= 1'b1;
      end
    end
  end

  // Wideband CQI, one threshold a cycle: step k reads the table entry of
  // k - 1, scales the one of k - 2 and compares the one of k - 3
  logic [7:0] threshold_entry;

  always_ff @(posedge clk) begin
    if (state == SELECT) begin
      step         <= 5'd0;
      wideband_cqi <= 4'd0;
      cqi_done     <= 1'b0;
    end else if (state == GATHER && !cqi_done) begin
      threshold_entry    <= threshold_value(4'(step - 5'd1));
      wideband_threshold <= 15'(scale) * 15'(threshold_entry);
      if (step >= 5'd3 && 17'(wideband_threshold) <= chosen_sum) begin
        wideband_cqi <= wideband_cqi + 4'd1;
      end
      step     <= step + 5'd1;
      cqi_done <= (step == 5'd17);
    end
  end

  // Result words of the chosen candidate. The reads start one cycle into
  // the gather, from registers, because the covariance port's request
  // select sits far from the report context.
  always_ff @(posedge clk) begin
    if (rst) begin
      reads_left   <= 5'd0;
      gather_first <= 1'b0;
    end else begin
      gather_first <= (state == SELECT && scan == 5'd26);
      if (gather_first) begin
        reads_left <= report.subbands;
      end else if (read_issued) begin
        reads_left <= reads_left - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gather_first) begin
      read_address <= 8'd136 + 8'(word_select);
    end else if (read_issued) begin
      read_address <= read_address + 8'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (state == SELECT) begin
      returned <= 5'd0;
    end else begin
      if (read_valid) begin
        fields[returned] <= field;
        returned         <= returned + 5'd1;
      end
    end
  end

  // Report words
  // Each nibble is written under a decoded constant index, because Yosys's
  // SystemVerilog reader drops two variable part-selects into different
  // words of one packed array under an if/else.
  always_ff @(posedge clk) begin
    if (state == GATHER) begin
      offset_subband    <= 5'd0;
      subband_word_low  <= 64'd0;
      subband_word_high <= 64'd0;
    end else if (state == OFFSET) begin
      offset_subband <= offset_subband + 5'd1;
      for (int k = 0; k < 16; k++) begin
        if (offset_subband == 5'(k)) begin
          subband_word_low[4 * k +: 4] <= {code, offset_field[1:0]};
        end
        if (offset_subband == 5'(k + 16)) begin
          subband_word_high[4 * k +: 4] <= {code, offset_field[1:0]};
        end
      end
    end
    if (state == OFFSET) begin
      header_word <= {31'd0, report.subbands, 1'b0, !report.first, wideband_cqi, index3,
                      beam_m, (rank > 3'd2) ? {1'b0, beam_l[4:1]} : beam_l, 2'(rank - 3'd1),
                      report.resource, report.tag};
    end
  end

  always_ff @(posedge clk) begin
    if (state == OFFSET) begin
      sent <= 2'd0;
    end else if (state == SEND) begin
      sent <= sent + 2'd1;
    end
  end

  assign out_buffer = report.buffer;

  always_ff @(posedge clk) begin
    if (state == SEND) begin
      out_index <= sent;
      out_data  <= (sent == 2'd0) ? header_word : ((sent == 2'd1) ? subband_word_low : subband_word_high);
      out_last  <= send_last;
    end
  end

endmodule
