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
    logic [6:0] entry;
    case (index)
      7'd0  : entry = 7'd24;
      7'd1  : entry = 7'd25;
      7'd2  : entry = 7'd26;
      7'd3  : entry = 7'd27;
      7'd4  : entry = 7'd28;
      7'd5  : entry = 7'd29;
      7'd6  : entry = 7'd30;
      7'd7  : entry = 7'd31;
      7'd8  : entry = 7'd32;
      7'd9  : entry = 7'd33;
      7'd10 : entry = 7'd0;
      7'd11 : entry = 7'd1;
      7'd12 : entry = 7'd2;
      7'd13 : entry = 7'd3;
      7'd14 : entry = 7'd4;
      7'd15 : entry = 7'd5;
      7'd16 : entry = 7'd12;
      7'd17 : entry = 7'd13;
      7'd18 : entry = 7'd14;
      7'd19 : entry = 7'd15;
      7'd20 : entry = 7'd6;
      7'd21 : entry = 7'd7;
      7'd22 : entry = 7'd8;
      7'd23 : entry = 7'd16;
      7'd24 : entry = 7'd17;
      7'd25 : entry = 7'd18;
      7'd26 : entry = 7'd19;
      7'd27 : entry = 7'd9;
      7'd28 : entry = 7'd10;
      7'd29 : entry = 7'd11;
      7'd30 : entry = 7'd20;
      7'd31 : entry = 7'd21;
      7'd32 : entry = 7'd22;
      7'd33 : entry = 7'd23;
      7'd34 : entry = 7'd58;
      7'd35 : entry = 7'd59;
      7'd36 : entry = 7'd60;
      7'd37 : entry = 7'd61;
      7'd38 : entry = 7'd62;
      7'd39 : entry = 7'd63;
      7'd40 : entry = 7'd64;
      7'd41 : entry = 7'd65;
      7'd42 : entry = 7'd66;
      7'd43 : entry = 7'd67;
      7'd44 : entry = 7'd34;
      7'd45 : entry = 7'd35;
      7'd46 : entry = 7'd36;
      7'd47 : entry = 7'd37;
      7'd48 : entry = 7'd38;
      7'd49 : entry = 7'd39;
      7'd50 : entry = 7'd46;
      7'd51 : entry = 7'd47;
      7'd52 : entry = 7'd48;
      7'd53 : entry = 7'd49;
      7'd54 : entry = 7'd40;
      7'd55 : entry = 7'd41;
      7'd56 : entry = 7'd42;
      7'd57 : entry = 7'd50;
      7'd58 : entry = 7'd51;
      7'd59 : entry = 7'd52;
      7'd60 : entry = 7'd53;
      7'd61 : entry = 7'd43;
      7'd62 : entry = 7'd44;
      7'd63 : entry = 7'd45;
      7'd64 : entry = 7'd54;
      7'd65 : entry = 7'd55;
      7'd66 : entry = 7'd56;
      7'd67 : entry = 7'd57;
      default : entry = 7'd0;
    endcase
    return entry;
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

  localparam int PRODUCT = 55;

  logic [6:0]         issued;
  logic [6:0]         returned;
  logic [6:0]         ready_count;
  logic [67:0][63:0]  entries;
  logic [7:0][77:0]   rotated;
  logic               arrive_0;
  logic [6:0]         entry_0;
  logic [63:0]        data_0;
  logic               arrive_1;
  logic [6:0]         entry_1;
  logic [63:0]        data_1;

  // The read data comes from the register beside the covariance RAM at
  // the other end of the block, so it is registered here before the
  // products.
  always_ff @(posedge clk) begin
    arrive_0 <= search_read_valid;
    entry_0  <= read_entry(returned);
    data_0   <= sinr_read_data;
  end

  // Each part times K = 11,863,283 = 2^24 - 2^22 - 2^20 + 2^18 + 2^16
  // + 2^10 + 2^8 - 2^4 + 2^2 - 1 in carry-save form, Sa for the real part
  // a and Sb for the imaginary part b. The negative digits are inverted
  // rows, and each row sum lacks their four ones.
  logic [1:0][9:0][PRODUCT-1:0] part_rows;
  logic [1:0][PRODUCT-1:0]      part_sum;
  logic [1:0][PRODUCT-1:0]      part_carry;

  for (genvar k = 0; k < 2; k++) begin : g_part
    logic [PRODUCT-1:0] part;

    assign part = PRODUCT'(signed'(data_0[32 * k +: 32]));
    assign part_rows[k] = {part << 24, part << 18, part << 16, part << 10, part << 8, part << 2,
                           ~(part << 22), ~(part << 20), ~(part << 4), ~part};

    anemone_pmi_sinr_compressor #(
      .ROWS (10),
      .WIDTH(PRODUCT)
    ) u_tree (
      .rows (part_rows[k]),
      .sum  (part_sum[k]),
      .carry(part_carry[k])
    );
  end

  // (a - b) K = Sa + ~Sb + 1 and (a + b) K = Sa + Sb + 8, still in
  // carry-save form, so that the wide adder has the next stage to itself
  logic [1:0][4:0][PRODUCT-1:0] scale_rows;
  logic [1:0][PRODUCT-1:0]      scale_sum;
  logic [1:0][PRODUCT-1:0]      scale_carry;
  logic [1:0][PRODUCT-1:0]      scale_sum_1;
  logic [1:0][PRODUCT-1:0]      scale_carry_1;
  logic [1:0][PRODUCT-1:0]      scaled;

  assign scale_rows[0] = {part_sum[0], part_carry[0], ~part_sum[1], ~part_carry[1], PRODUCT'(2)};
  assign scale_rows[1] = {part_sum[0], part_carry[0], part_sum[1], part_carry[1], PRODUCT'(8)};

  for (genvar k = 0; k < 2; k++) begin : g_scale
    anemone_pmi_sinr_compressor #(
      .ROWS (5),
      .WIDTH(PRODUCT)
    ) u_tree (
      .rows (scale_rows[k]),
      .sum  (scale_sum[k]),
      .carry(scale_carry[k])
    );
  end

  always_ff @(posedge clk) begin
    arrive_1      <= arrive_0;
    entry_1       <= entry_0;
    data_1        <= data_0;
    scale_sum_1   <= scale_sum;
    scale_carry_1 <= scale_carry;
  end

  // Then >>> 16 keeps 8 fraction bits
  for (genvar k = 0; k < 2; k++) begin : g_round
    anemone_pmi_sinr_adder #(
      .WIDTH(PRODUCT)
    ) u_adder (
      .a       (scale_sum_1[k]),
      .b       (scale_carry_1[k]),
      .carry_in(1'b0),
      .sum     (scaled[k])
    );
  end

  logic               arrive_2;
  logic [6:0]         entry_2;
  logic [63:0]        data_2;
  logic [38:0]        rotated_re_2;
  logic [38:0]        rotated_im_2;
  logic [1:0]         rotated_slot;
  logic               rotated_entry;

  always_ff @(posedge clk) begin
    arrive_2     <= arrive_1;
    entry_2      <= entry_1;
    data_2       <= data_1;
    rotated_re_2 <= scaled[0][PRODUCT-1:16];
    rotated_im_2 <= scaled[1][PRODUCT-1:16];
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

  // Each entry is written once per subband, so each has its own clock gate
  for (genvar e = 0; e < 68; e++) begin : g_entry
    logic        write;
    logic        write_clk;
    logic [63:0] word;

    assign write = arrive_2 && entry_2 == 7'(e);

    anemone_pmi_clock_gate u_gate (
      .clk      (clk),
      .enable   (write),
      .scan_en  (scan_en),
      .gated_clk(write_clk)
    );

    always_ff @(posedge write_clk) begin
      word <= data_2;
    end

    assign entries[e] = word;
  end

  for (genvar r = 0; r < 8; r++) begin : g_rotated
    logic        write;
    logic        write_clk;
    logic [77:0] word;

    assign write = arrive_2 && rotated_entry && {entry_2 >= 7'd34, rotated_slot} == 3'(r);

    anemone_pmi_clock_gate u_gate (
      .clk      (clk),
      .enable   (write),
      .scan_en  (scan_en),
      .gated_clk(write_clk)
    );

    always_ff @(posedge write_clk) begin
      word <= {rotated_im_2, rotated_re_2};
    end

    assign rotated[r] = word;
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

  logic [25:0][16:0] wideband;
  logic [179:0]      result_fields;

  // Candidates of a thread (beam, p, n): rank 1 with i2 = n + 2 p for p < 2,
  // ranks 2 to 4 with i1,3 = p and i2 = n. The hypotheses of a candidate
  // come from consecutive threads, so one running best per rank is enough.
  logic              thread_beta;
  logic [1:0]        thread_p;
  logic              thread_n;
  logic [3:0][2:0]   update_local;
  logic [3:0][1:0]   update_i2;
  logic [3:0]        update_valid;
  logic [3:0]        update_final;
  logic [3:0][11:0]  running_capacity;
  logic [3:0][1:0]   running_i2;
  logic [3:0][11:0]  final_capacity;
  logic [3:0][1:0]   final_i2;

  always_comb begin
    thread_beta     = emit_thread[3];
    thread_p        = emit_thread[2:1];
    thread_n        = emit_thread[0];
    update_local[0] = 3'(thread_beta);
    update_i2[0]    = {thread_p[0], thread_n};
    update_valid[0] = !thread_p[1];
    update_final[0] = thread_p == 2'd1 && thread_n;
    for (int v = 1; v < 4; v++) begin
      update_local[v] = {thread_beta, thread_p};
      update_i2[v]    = {1'b0, thread_n};
      update_valid[v] = 1'b1;
      update_final[v] = thread_n;
    end
    for (int v = 0; v < 4; v++) begin
      if (update_i2[v] == 2'd0 || emit_capacity[v] > running_capacity[v]) begin
        final_capacity[v] = emit_capacity[v];
        final_i2[v]       = update_i2[v];
      end else begin
        final_capacity[v] = running_capacity[v];
        final_i2[v]       = running_i2[v];
      end
    end
  end

  // First candidate of each rank: 0, 2, 10 and 18
  function automatic int rank_base(input int v);
    return (v == 0) ? 0 : 8 * v - 6;
  endfunction

  // Wideband sum before this subband, read at the emit. A candidate's sum
  // is written once per subband and emits are a whole thread interval
  // apart, so the sum cannot change before the commit that adds to it.
  logic [3:0][16:0] previous_sum;

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      previous_sum[v] = 17'd0;
      for (int k = 0; k < 8; k++) begin
        if (!subband.subband_first && k < ((v == 0) ? 2 : 8) && int'(update_local[v]) == k) begin
          previous_sum[v] = wideband[rank_base(v) + k];
        end
      end
    end
  end

  // Best i2 at the emit, then the finished candidates' fields and sums
  logic              commit;
  logic [3:0]        commit_valid;
  logic [3:0][2:0]   commit_local;
  logic [3:0][11:0]  commit_capacity;
  logic [3:0][1:0]   commit_i2;
  logic [3:0][16:0]  commit_previous;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit <= 1'b0;
    end else begin
      commit <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      for (int v = 0; v < 4; v++) begin
        if (update_valid[v]) begin
          running_capacity[v] <= final_capacity[v];
          running_i2[v]       <= final_i2[v];
        end
        commit_valid[v]    <= update_valid[v] && update_final[v];
        commit_local[v]    <= update_local[v];
        commit_capacity[v] <= final_capacity[v];
        commit_i2[v]       <= final_i2[v];
        commit_previous[v] <= previous_sum[v];
      end
    end
  end

  function automatic int candidate_rank(input int k);
    return (k < 2) ? 0 : (k + 6) / 8;
  endfunction

  logic [3:0][5:0]  commit_field;
  logic [3:0][16:0] commit_sum;

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      commit_field[v] = {subband_cqi(commit_capacity[v], v + 1), commit_i2[v]};
      commit_sum[v]   = commit_previous[v] + 17'(commit_capacity[v]);
    end
  end

  // Every candidate is committed exactly once per subband, so its sum and
  // field share one clock gate and need no clear
  for (genvar k = 0; k < 26; k++) begin : g_candidate
    localparam int RANK = candidate_rank(k);

    logic        write;
    logic        write_clk;
    logic [16:0] sum_word;
    logic [5:0]  field_word;

    assign write = commit && commit_valid[RANK] && int'(commit_local[RANK]) == k - rank_base(RANK);

    anemone_pmi_clock_gate u_gate (
      .clk      (clk),
      .enable   (write),
      .scan_en  (scan_en),
      .gated_clk(write_clk)
    );

    always_ff @(posedge write_clk) begin
      sum_word   <= commit_sum[RANK];
      field_word <= commit_field[RANK];
    end

    assign wideband[k]               = sum_word;
    assign result_fields[6 * k +: 6] = field_word;
  end

  // Word 2 has room for candidates 26 to 29, which do not exist
  assign result_fields[179:156] = 24'd0;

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
