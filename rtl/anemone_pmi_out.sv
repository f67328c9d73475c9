// ----------------------------------------------------------------------
// anemone_pmi_out.sv -- two report buffers and the report stream
// ----------------------------------------------------------------------

module anemone_pmi_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Report words from the search tail
  input  logic        out_write,
  input  logic        out_buffer,
  input  logic [1:0]  out_index,
  input  logic        out_last,
  input  logic [63:0] out_data,

  // Invalid report words
  input  logic        invalid_write,
  input  logic        invalid_buffer,
  input  logic [1:0]  invalid_index,
  input  logic        invalid_last,
  input  logic [63:0] invalid_data,

  // Valid report ready, one cycle ahead of its first presentation
  input  logic        report_ready,
  input  logic        report_ready_buffer,

  // Report stream
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic        rpt_last,
  output logic [63:0] rpt_data,

  output logic        report_sent,
  output logic        report_sent_buffer
);

  // ------------------------------------------------------------------
  // Report buffers
  // ------------------------------------------------------------------

  logic [63:0] word       [2][3];
  logic [1:0]  last_index [2];
  logic [1:0]  ready;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic search_hit;
    logic invalid_hit;

    assign search_hit  = out_write & (out_buffer == 1'(b));
    assign invalid_hit = invalid_write & (invalid_buffer == 1'(b));

    for (genvar i = 0; i < 3; i++) begin : g_word
      logic word_clock;

      anemone_pmi_clock_gate u_gate (
        .clk      (clk),
        .enable   ((search_hit & (out_index == 2'(i))) | (invalid_hit & (invalid_index == 2'(i)))),
        .scan_en  (scan_en),
        .gated_clk(word_clock)
      );

      logic [63:0] value;

      always_ff @(posedge word_clock) begin
        value <= invalid_hit ? invalid_data : out_data;
      end

      assign word[b][i] = value;
    end

    always_ff @(posedge clk) begin
      if (search_hit & out_last) begin
        last_index[b] <= out_index;
      end else if (invalid_hit & invalid_last) begin
        last_index[b] <= invalid_index;
      end
    end
  end

  // ------------------------------------------------------------------
  // Presentation in header order
  // ------------------------------------------------------------------

  logic        send;
  logic [1:0]  index;
  logic [1:0]  ready_now;
  logic        finish;
  logic        continuing;
  logic        next_send;
  logic [1:0]  next_index;
  logic [63:0] next_word;
  logic        next_last;
  logic        next_valid;
  logic        load;
  logic        pointer_buffer;
  logic [1:0]  pointer_index;
  logic        after_send;
  logic [1:0]  after_index;

  assign ready_now[0] = ready[0] | (report_ready & ~report_ready_buffer);
  assign ready_now[1] = ready[1] | (report_ready & report_ready_buffer);
  assign finish       = rpt_valid & rpt_ready & rpt_last;

  // Next word, chosen ahead of rpt_ready
  assign continuing = rpt_valid & ~rpt_last;
  assign next_send  = send ^ (rpt_valid & rpt_last);
  assign next_index = continuing ? index + 2'd1 : 2'd0;
  assign next_last  = next_index == last_index[next_send];
  assign next_valid = continuing | ready_now[next_send];
  assign load       = ~rpt_valid | rpt_ready;

  // The word that the next load takes is kept in a pointer register, so
  // that the wide read selection starts from flip-flops.
  assign after_send  = (next_valid & ~next_last) ? next_send : next_send ^ next_valid;
  assign after_index = (next_valid & ~next_last) ? next_index + 2'd1 : 2'd0;
  assign next_word   = word[pointer_buffer][pointer_index];

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer_buffer <= 1'b0;
      pointer_index  <= 2'd0;
    end else if (load) begin
      pointer_buffer <= after_send;
      pointer_index  <= after_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (finish & (send == 1'(b))) begin
          ready[b] <= 1'b0;
        end else if ((report_ready & (report_ready_buffer == 1'(b)))
                   | (invalid_write & invalid_last & (invalid_buffer == 1'(b)))) begin
          ready[b] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rpt_valid <= 1'b0;
      rpt_last  <= 1'b0;
      rpt_data  <= 64'd0;
      send      <= 1'b0;
      index     <= 2'd0;
    end else if (load) begin
      rpt_valid <= next_valid;
      send      <= next_send;
      index     <= next_index;
      if (next_valid) begin
        rpt_data <= next_word;
        rpt_last <= next_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      report_sent <= 1'b0;
    end else begin
      report_sent <= finish;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      report_sent_buffer <= send;
    end
  end

endmodule
