// ----------------------------------------------------------------------
// anemone_pmi_sinr_engine.sv -- modulo-scheduled capacity datapath
// ----------------------------------------------------------------------

module anemone_pmi_sinr_engine
  import anemone_pmi_sinr_schedule_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              start,
  input  logic [31:0]       noise,
  input  logic [67:0][63:0] entries,
  input  logic [7:0][77:0]  rotated,
  input  logic [6:0]        ready_count,
  output logic              emit,
  output logic [3:0]        emit_thread,
  output logic [3:0][11:0]  emit_capacity
);

  localparam int THREADS    = 16;
  localparam int PHASE_BITS = $clog2(STEPS);
  localparam int EMIT_STAGE = EMIT / STEPS;
  localparam int EMIT_PHASE = EMIT % STEPS;

  // ------------------------------------------------------------------
  // Thread control: a thread starts every STEPS advancing cycles
  // ------------------------------------------------------------------

  logic                  running;
  logic [PHASE_BITS-1:0] phase;
  logic [4:0]            newest;
  logic                  advance;
  logic [6:0]            needed;

  // Entries in read order that thread newest uses, A beam then B beam
  always_comb begin
    case (newest[2:1])
      2'd0:    needed = 7'd13;
      2'd1:    needed = 7'd20;
      2'd2:    needed = 7'd27;
      default: needed = 7'd34;
    endcase
    if (newest[3]) begin
      needed = needed + 7'd34;
    end
  end

  // Hold every stage while the next thread's entries are still arriving
  assign advance = running && !(phase == '0 && newest < 5'(THREADS) && ready_count < needed);

  logic [4:0] emit_index;
  logic       emit_now;

  assign emit_index = newest - 5'(EMIT_STAGE);
  assign emit_now   = advance && phase == PHASE_BITS'(EMIT_PHASE) && newest >= 5'(EMIT_STAGE)
                      && emit_index < 5'(THREADS);

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (emit_now && emit_index == 5'(THREADS - 1)) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      phase  <= '0;
      newest <= 5'd0;
    end else if (advance) begin
      if (phase == PHASE_BITS'(STEPS - 1)) begin
        phase  <= '0;
        newest <= newest + 5'd1;
      end else begin
        phase <= phase + 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Pivot floors v sigma^2, converted one rank a cycle
  // ------------------------------------------------------------------

  logic [3:0][33:0] floors;
  logic [3:0][24:0] floor_values;
  logic [1:0]       floor_rank;
  logic [1:0]       floor_rank_1;
  logic [1:0]       floor_rank_2;
  logic [33:0]      floor_selected;
  logic [24:0]      floor_converted;
  logic [24:0]      floor_converted_2;

  always_ff @(posedge clk) begin
    for (int v = 0; v < 4; v++) begin
      floors[v] <= 34'(v + 1) * 34'(noise);
    end
  end

  anemone_pmi_sinr_tofloat u_floor (
    .magnitude(48'(floor_selected)),
    .sign     (1'b0),
    .point    (3'd0),
    .result   (floor_converted)
  );

  // The floor values sit by the reciprocal and log2 units, so the
  // conversion is registered before it travels there. A thread's first
  // use comes long after the floors of a new subband have settled.
  always_ff @(posedge clk) begin
    if (start) begin
      floor_rank <= 2'd0;
    end else begin
      floor_rank <= floor_rank + 2'd1;
    end
    floor_selected             <= floors[floor_rank];
    floor_rank_1               <= floor_rank;
    floor_converted_2          <= floor_converted;
    floor_rank_2               <= floor_rank_1;
    floor_values[floor_rank_2] <= floor_converted_2;
  end

  // ------------------------------------------------------------------
  // Datapath on a clock that runs only while the schedule advances
  // ------------------------------------------------------------------

  logic gated_clk;

  anemone_pmi_clock_gate u_gate (
    .clk      (clk),
    .enable   (advance),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  logic [VALUES-1:0][24:0] values;
  logic [TERMS-1:0][9:0]   terms;

  // Unit outputs
  logic [FMAS-1:0][24:0] fma_result;
  logic [24:0]           recip_result;
  logic [24:0]           load_result;
  logic [9:0]            term;

  // One-hot phase, one copy per multiply-add unit to keep the operand
  // selects' fanout small
  logic [FMAS:0][STEPS-1:0] phase_select;

  for (genvar f = 0; f <= FMAS; f++) begin : g_select
    logic [STEPS-1:0] select;

    always_ff @(posedge clk) begin
      if (start) begin
        select <= STEPS'(1);
      end else if (advance) begin
        select <= {select[STEPS-2:0], select[STEPS-1]};
      end
    end

    assign phase_select[f] = select;
  end

  // Multiply-add units
  for (genvar f = 0; f < FMAS; f++) begin : g_fma
    logic [24:0] operand_a;
    logic [24:0] operand_b;
    logic [24:0] operand_c;
    logic        negate_a;
    logic        negate_p;
    logic [24:0] register_a;
    logic [24:0] register_b;
    logic [24:0] register_c;
    logic        register_negate_a;
    logic        register_negate_p;

    always_comb begin
      operand_a = 25'd0;
      operand_b = 25'd0;
      operand_c = 25'd0;
      negate_a  = 1'b0;
      negate_p  = 1'b0;
      for (int p = 0; p < STEPS; p++) begin
        if (phase_select[f][p]) begin
          operand_a = operand_a | (fma_a_zero(f, p) ? 25'd0 : values[fma_a(f, p)]);
          operand_b = operand_b | values[fma_b(f, p)];
          operand_c = operand_c | values[fma_c(f, p)];
          negate_a  = negate_a | fma_negate_a(f, p);
          negate_p  = negate_p | fma_negate_p(f, p);
        end
      end
    end

    always_ff @(posedge gated_clk) begin
      register_a        <= operand_a;
      register_b        <= operand_b;
      register_c        <= operand_c;
      register_negate_a <= negate_a;
      register_negate_p <= negate_p;
    end

    anemone_pmi_sinr_fma u_fma (
      .clk     (gated_clk),
      .a       (register_a),
      .b       (register_b),
      .c       (register_c),
      .negate_a(register_negate_a),
      .negate_p(register_negate_p),
      .result  (fma_result[f])
    );
  end

  // Reciprocal and log2 units
  logic [24:0] recip_operand;
  logic [24:0] recip_floor;
  logic [24:0] log_operand;
  logic [24:0] log_floor;
  logic [24:0] recip_register;
  logic [24:0] recip_floor_register;
  logic [24:0] log_register;
  logic [24:0] log_floor_register;

  always_comb begin
    recip_operand = 25'd0;
    recip_floor   = 25'd0;
    log_operand   = 25'd0;
    log_floor     = 25'd0;
    for (int p = 0; p < STEPS; p++) begin
      if (phase_select[FMAS][p]) begin
        recip_operand = values[recip_source(p)];
        recip_floor   = floor_values[recip_rank(p) - 3'd1];
        log_operand   = values[log_source(p)];
        log_floor     = floor_values[log_rank(p) - 3'd1];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    recip_register       <= recip_operand;
    recip_floor_register <= recip_floor;
    log_register         <= log_operand;
    log_floor_register   <= log_floor;
  end

  anemone_pmi_sinr_recip u_recip (
    .clk        (gated_clk),
    .pivot      (recip_register),
    .floor_value(recip_floor_register),
    .result     (recip_result)
  );

  anemone_pmi_sinr_log2 u_log2 (
    .value      (log_register),
    .floor_value(log_floor_register),
    .term       (term)
  );

  // Load port: the A value of a kind for the thread of its stage
  logic [4:0] port_kind;
  logic [4:0] port_thread;

  always_comb begin
    port_kind   = 5'd31;
    port_thread = 5'd0;
    for (int p = 0; p < STEPS; p++) begin
      if (phase == PHASE_BITS'(p)) begin
        port_kind   = load_kind(p);
        port_thread = newest - 5'(load_stage(p));
      end
    end
  end

  anemone_pmi_sinr_qport u_qport (
    .clk    (gated_clk),
    .kind   (port_kind),
    .beta   (port_thread[3]),
    .p      (port_thread[2:1]),
    .n      (port_thread[0]),
    .entries(entries),
    .rotated(rotated),
    .floors (floors),
    .value  (load_result)
  );

  // Value and term registers: each is written once per thread in its own
  // phase, from its unit or from the register before it in its chain, so
  // each phase has its own clock gate and no register needs an enable
  logic [STEPS-1:0] phase_enable;
  logic [STEPS-1:0] phase_clk;

  for (genvar p = 0; p < STEPS; p++) begin : g_phase
    assign phase_enable[p] = advance && phase == PHASE_BITS'(p);

    anemone_pmi_clock_gate u_gate (
      .clk      (clk),
      .enable   (phase_enable[p]),
      .scan_en  (scan_en),
      .gated_clk(phase_clk[p])
    );
  end

  for (genvar r = 0; r < VALUES; r++) begin : g_value
    localparam int PHASE  = value_phase(r);
    localparam int SOURCE = value_source(r);

    logic [24:0] word;

    always_ff @(posedge phase_clk[PHASE]) begin
      if (SOURCE == SOURCE_CHAIN) begin
        word <= values[(r == 0) ? 0 : r - 1];
      end else if (SOURCE == SOURCE_RECIP) begin
        word <= recip_result;
      end else if (SOURCE == SOURCE_LOAD) begin
        word <= load_result;
      end else begin
        word <= fma_result[(SOURCE < FMAS) ? SOURCE : 0];
      end
    end

    assign values[r] = word;
  end

  for (genvar r = 0; r < TERMS; r++) begin : g_term
    localparam int PHASE = term_phase(r);

    logic [9:0] word;

    always_ff @(posedge phase_clk[PHASE]) begin
      word <= term_from_log(r) ? term : terms[(r == 0) ? 0 : r - 1];
    end

    assign terms[r] = word;
  end

  // ------------------------------------------------------------------
  // Capacities of a finished thread, ranks 1 to 4
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      emit <= 1'b0;
    end else begin
      emit <= emit_now;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_now) begin
      emit_thread      <= emit_index[3:0];
      emit_capacity[0] <= 12'(terms[term_index(0)]);
      emit_capacity[1] <= 12'(terms[term_index(1)]) + 12'(terms[term_index(2)]);
      emit_capacity[2] <= 12'(terms[term_index(3)]) + 12'(terms[term_index(4)])
                          + 12'(terms[term_index(5)]);
      emit_capacity[3] <= 12'(terms[term_index(6)]) + 12'(terms[term_index(7)])
                          + 12'(terms[term_index(8)]) + 12'(terms[term_index(9)]);
    end
  end

endmodule
