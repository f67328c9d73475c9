// ----------------------------------------------------------------------
// anemone_pmi_sinr.sv -- MMSE capacity search and report tail
// ----------------------------------------------------------------------

module anemone_pmi_sinr
  import anemone_pmi_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        sinr_start,
  input  context_t    sinr_context,
  input  logic        tail_start,
  input  context_t    tail_context,
  input  logic [7:0]  capture_beam_a,
  input  logic [7:0]  capture_beam_b,
  output logic        sinr_request,
  output logic        sinr_write,
  output logic [7:0]  sinr_address,
  output logic [63:0] sinr_write_data,
  input  logic        sinr_grant,
  input  logic [63:0] sinr_read_data,
  input  logic        sinr_read_valid,
  output logic        out_write,
  output logic        out_buffer,
  output logic [1:0]  out_index,
  output logic        out_last,
  output logic [63:0] out_data
);

  typedef enum logic [1:0] {
    IDLE,
    SEARCH,
    STORE
  } state_t;

  state_t      state;
  context_t    subband;
  logic [7:0]  search_beam_a;
  logic [7:0]  search_beam_b;

  // ------------------------------------------------------------------
  // Entry read order: rank 3 and 4 entries, then the rank 1 and 2 entries
  // of each role, so that threads can start before the beam is complete
  // ------------------------------------------------------------------

  function automatic logic [6:0] read_entry(input logic [6:0] index);
    logic [5:0] position;
    logic [5:0] entry;
    position = (index >= 7'd34) ? 6'(index - 7'd34) : 6'(index);
    if (position < 6'd10) begin
      entry = position + 6'd24;
    end else if (position < 6'd13) begin
      entry = position - 6'd10;
    end else begin
      case ((position - 6'd13) / 6'd7)
        6'd0:    entry = (position < 6'd16) ? position - 6'd10 : position - 6'd4;
        6'd1:    entry = (position < 6'd23) ? position - 6'd14 : position - 6'd7;
        default: entry = (position < 6'd30) ? position - 6'd18 : position - 6'd10;
      endcase
    end
    return (index >= 7'd34) ? 7'(entry) + 7'd34 : 7'(entry);
  endfunction

  // ------------------------------------------------------------------
  // Covariance RAM port, the tail first
  // ------------------------------------------------------------------

  logic        tail_want;
  logic [7:0]  tail_address;
  logic        tail_issued;
  logic        tail_read_valid;
  logic        search_want;
  logic        search_write;
  logic [7:0]  search_address;
  logic [63:0] search_data;
  logic        search_issued;
  logic        search_read_valid;
  logic        request_owner;
  logic [3:0]  owner_pipe;
  logic        load_request;

  assign load_request  = !sinr_request || sinr_grant;
  assign tail_issued   = load_request && tail_want;
  assign search_issued = load_request && !tail_want && search_want;

  always_ff @(posedge clk) begin
    if (rst) begin
      sinr_request <= 1'b0;
      owner_pipe   <= 4'd0;
    end else begin
      if (load_request) begin
        sinr_request <= tail_want || search_want;
      end
      owner_pipe <= {owner_pipe[2:0], sinr_request && sinr_grant && !sinr_write && request_owner};
    end
  end

  always_ff @(posedge clk) begin
    if (tail_issued) begin
      sinr_write    <= 1'b0;
      sinr_address  <= tail_address;
      request_owner <= 1'b1;
    end else if (search_issued) begin
      sinr_write      <= search_write;
      sinr_address    <= search_address;
      sinr_write_data <= search_data;
      request_owner   <= 1'b0;
    end
  end

  assign tail_read_valid   = sinr_read_valid && owner_pipe[3];
  assign search_read_valid = sinr_read_valid && !owner_pipe[3];

  // ------------------------------------------------------------------
  // Entry store, with the R45 copies of entries 25, 27, 29 and 32
  // ------------------------------------------------------------------

  logic [6:0]         issued;
  logic [6:0]         returned;
  logic [6:0]         ready_count;
  logic [67:0][63:0]  entries;
  logic [7:0][67:0]   rotated;
  logic               arrive_1;
  logic [6:0]         entry_1;
  logic [63:0]        data_1;
  logic signed [33:0] difference_1;
  logic signed [33:0] sum_1;
  logic               arrive_2;
  logic [6:0]         entry_2;
  logic [63:0]        data_2;
  logic signed [33:0] rotated_re_2;
  logic signed [33:0] rotated_im_2;
  logic signed [47:0] scaled_re;
  logic signed [47:0] scaled_im;
  logic [1:0]         rotated_slot;
  logic               rotated_entry;

  always_ff @(posedge clk) begin
    arrive_1     <= search_read_valid;
    entry_1      <= read_entry(returned);
    data_1       <= sinr_read_data;
    difference_1 <= 34'(signed'(sinr_read_data[31:0])) - 34'(signed'(sinr_read_data[63:32]));
    sum_1        <= 34'(signed'(sinr_read_data[31:0])) + 34'(signed'(sinr_read_data[63:32]));
  end

  always_comb begin
    scaled_re = 48'(difference_1) * 48'sd11585;
    scaled_im = 48'(sum_1) * 48'sd11585;
  end

  always_ff @(posedge clk) begin
    arrive_2     <= arrive_1;
    entry_2      <= entry_1;
    data_2       <= data_1;
    rotated_re_2 <= 34'(scaled_re >>> 14);
    rotated_im_2 <= 34'(scaled_im >>> 14);
  end

  always_comb begin
    rotated_entry = 1'b1;
    case ((entry_2 >= 7'd34) ? entry_2 - 7'd34 : entry_2)
      7'd25:   rotated_slot = 2'd0;
      7'd27:   rotated_slot = 2'd1;
      7'd29:   rotated_slot = 2'd2;
      7'd32:   rotated_slot = 2'd3;
      default: begin
        rotated_slot  = 2'd0;
        rotated_entry = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (arrive_2) begin
      entries[entry_2] <= data_2;
      if (rotated_entry) begin
        rotated[{entry_2 >= 7'd34, rotated_slot}] <= {rotated_im_2, rotated_re_2};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      issued      <= 7'd0;
      returned    <= 7'd0;
      ready_count <= 7'd0;
    end else begin
      if (search_issued && state == SEARCH) begin
        issued <= issued + 7'd1;
      end
      if (search_read_valid) begin
        returned <= returned + 7'd1;
      end
      if (arrive_2) begin
        ready_count <= ready_count + 7'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Capacity datapath
  // ------------------------------------------------------------------

  logic             emit;
  logic [3:0]       emit_thread;
  logic [3:0][11:0] emit_capacity;

  anemone_pmi_sinr_engine u_engine (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .start        (state == IDLE && sinr_start),
    .noise        (subband.noise),
    .entries      (entries),
    .rotated      (rotated),
    .ready_count  (ready_count),
    .emit         (emit),
    .emit_thread  (emit_thread),
    .emit_capacity(emit_capacity)
  );

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  logic [1:0]       stored;
  logic             tail_busy;
  logic             last_emit;
  logic [2:0][63:0] result_words;

  assign last_emit = emit && emit_thread == 4'd15;

  logic last_commit;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_commit <= 1'b0;
    end else begin
      last_commit <= last_emit;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (sinr_start) begin
            state <= SEARCH;
          end
        end
        SEARCH: begin
          if (last_commit) begin
            state <= STORE;
          end
        end
        default: begin
          if (search_issued && stored == 2'd2) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && sinr_start) begin
      subband       <= sinr_context;
      search_beam_a <= capture_beam_a;
      search_beam_b <= capture_beam_b;
    end
  end

  // Entry reads, then the three result words once the tail is done with them
  assign search_want    = (state == SEARCH && issued != 7'd68) || (state == STORE && !tail_busy);
  assign search_write   = (state == STORE);
  assign search_address = (state == STORE) ? 8'd136 + 8'(3 * subband.subband) + 8'(stored)
                                           : (subband.subband[0] ? 8'd68 : 8'd0) + 8'(read_entry(issued));
  assign search_data    = result_words[stored];

  always_ff @(posedge clk) begin
    if (state != STORE) begin
      stored <= 2'd0;
    end else if (search_issued) begin
      stored <= stored + 2'd1;
    end
  end

  // ------------------------------------------------------------------
  // Best i2 per candidate, subband CQI and wideband sums
  // ------------------------------------------------------------------

  function automatic logic [3:0] subband_cqi(input logic [11:0] capacity, input int rank);
    logic [3:0] count;
    int         thresholds [15];
    thresholds = '{5, 8, 12, 19, 28, 38, 47, 61, 77, 87, 106, 125, 145, 164, 178};
    count = 4'd0;
    for (int k = 0; k < 15; k++) begin
      if (int'(capacity) >= rank * thresholds[k]) begin
        count = count + 4'd1;
      end
    end
    return count;
  endfunction

  logic [25:0][11:0] best_capacity;
  logic [25:0][1:0]  best_i2;
  logic [25:0][16:0] wideband;
  logic [179:0]      result_fields;

  // Candidates of a thread (beam, p, n): rank 1 with i2 = n + 2 p for p < 2,
  // ranks 2 to 4 with i1,3 = p and i2 = n
  logic              thread_beta;
  logic [1:0]        thread_p;
  logic              thread_n;
  logic [3:0][4:0]   update_candidate;
  logic [3:0][1:0]   update_i2;
  logic [3:0]        update_valid;
  logic [3:0]        update_final;
  logic [3:0][11:0]  final_capacity;
  logic [3:0][1:0]   final_i2;

  always_comb begin
    thread_beta = emit_thread[3];
    thread_p    = emit_thread[2:1];
    thread_n    = emit_thread[0];
    update_candidate[0] = 5'(thread_beta);
    update_candidate[1] = 5'd2 + 5'({thread_beta, thread_p});
    update_candidate[2] = 5'd10 + 5'({thread_beta, thread_p});
    update_candidate[3] = 5'd18 + 5'({thread_beta, thread_p});
    update_i2[0]    = {thread_p[0], thread_n};
    update_valid[0] = !thread_p[1];
    update_final[0] = thread_p == 2'd1 && thread_n;
    for (int v = 1; v < 4; v++) begin
      update_i2[v]    = {1'b0, thread_n};
      update_valid[v] = 1'b1;
      update_final[v] = thread_n;
    end
    for (int v = 0; v < 4; v++) begin
      if (update_i2[v] == 2'd0 || emit_capacity[v] > best_capacity[update_candidate[v]]) begin
        final_capacity[v] = emit_capacity[v];
        final_i2[v]       = update_i2[v];
      end else begin
        final_capacity[v] = best_capacity[update_candidate[v]];
        final_i2[v]       = best_i2[update_candidate[v]];
      end
    end
  end

  // Best i2 at the emit, then the finished candidates' fields and sums
  logic              commit;
  logic [3:0]        commit_valid;
  logic [3:0][4:0]   commit_candidate;
  logic [3:0][11:0]  commit_capacity;
  logic [3:0][1:0]   commit_i2;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit <= 1'b0;
    end else begin
      commit <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      for (int k = 0; k < 26; k++) begin
        for (int v = 0; v < 4; v++) begin
          if (update_valid[v] && update_candidate[v] == 5'(k)) begin
            best_capacity[k] <= final_capacity[v];
            best_i2[k]       <= final_i2[v];
          end
        end
      end
      for (int v = 0; v < 4; v++) begin
        commit_valid[v]     <= update_valid[v] && update_final[v];
        commit_candidate[v] <= update_candidate[v];
        commit_capacity[v]  <= final_capacity[v];
        commit_i2[v]        <= final_i2[v];
      end
    end
  end

  logic [3:0][5:0]  commit_field;
  logic [3:0][16:0] commit_sum;

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      commit_field[v] = {subband_cqi(commit_capacity[v], v + 1), commit_i2[v]};
      commit_sum[v]   = (subband.subband_first ? 17'd0 : wideband[commit_candidate[v]])
                        + 17'(commit_capacity[v]);
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && sinr_start) begin
      result_fields <= '0;
    end else if (commit) begin
      for (int k = 0; k < 26; k++) begin
        for (int v = 0; v < 4; v++) begin
          if (commit_valid[v] && commit_candidate[v] == 5'(k)) begin
            result_fields[6 * k +: 6] <= commit_field[v];
            wideband[k]               <= commit_sum[v];
          end
        end
      end
    end
  end

  always_comb begin
    for (int w = 0; w < 3; w++) begin
      result_words[w] = {4'd0, result_fields[60 * w +: 60]};
    end
  end

  // ------------------------------------------------------------------
  // Report tail
  // ------------------------------------------------------------------

  anemone_pmi_sinr_tail u_tail (
    .clk         (clk),
    .rst         (rst),
    .tail_start  (tail_start),
    .tail_context(tail_context),
    .beam_a      (search_beam_a),
    .beam_b      (search_beam_b),
    .wideband    (wideband),
    .busy        (tail_busy),
    .read_want   (tail_want),
    .read_address(tail_address),
    .read_issued (tail_issued),
    .read_valid  (tail_read_valid),
    .read_data   (sinr_read_data),
    .out_write   (out_write),
    .out_buffer  (out_buffer),
    .out_index   (out_index),
    .out_last    (out_last),
    .out_data    (out_data)
  );

endmodule
