// ----------------------------------------------------------------------
// anemone_pmi_seq.sv -- header decode, frame checks and schedule
// ----------------------------------------------------------------------

module anemone_pmi_seq
  import anemone_pmi_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  // Estimate stream control
  input  logic            est_valid,
  input  logic            est_sop,
  input  logic            est_eop,
  output logic            est_ready,
  input  logic [63:0]     beat_header,

  // Estimate RAM fill
  output logic            fill_write,
  output logic [6:0]      fill_address,
  output logic [1:0]      fill_word,

  // Settings, pending clears and events
  input  logic            enable,
  input  logic [3:0]      rank_mask,
  input  logic [3:0][2:0] shift,
  input  logic [3:0]      clear_set,
  output logic [3:0]      clear_pending,
  output logic [1:0]      outstanding,
  output logic            frame_open,
  output logic            header_error,
  output logic            frame_error,
  output logic            stray_beat,
  input  logic [3:0]      track_valid,
  input  logic [3:0][7:0] track_beam_a,
  input  logic [3:0][7:0] track_beam_b,

  // Stage strobes
  output logic            load_start,
  output logic            load_slot,
  output logic            xform_start,
  output context_t        xform_context,
  output logic            cov_start,
  output context_t        cov_context,
  output logic            sinr_start,
  output context_t        sinr_context,
  output logic [7:0]      capture_beam_a,
  output logic [7:0]      capture_beam_b,
  output logic            tail_start,
  output context_t        tail_context,
  output logic            report_ready,
  output logic            report_ready_buffer,

  // Invalid report word
  output logic            invalid_write,
  output logic            invalid_buffer,
  output logic [1:0]      invalid_index,
  output logic            invalid_last,
  output logic [63:0]     invalid_data,
  input  logic            report_sent
);

  localparam int COUNT_WIDTH = $clog2(PERIOD);
  localparam int TAIL_WAIT   = TAIL - 3 * PERIOD;

  localparam logic [COUNT_WIDTH-1:0] LOAD_LAST  = COUNT_WIDTH'(63);
  localparam logic [COUNT_WIDTH-1:0] STAGE_LAST = COUNT_WIDTH'(PERIOD - 1);
  localparam logic [6:0]             READY_AT   = 7'(TAIL_WAIT - 2);

  typedef struct packed {
    logic [7:0]  tag;
    logic [1:0]  resource;
    logic [4:0]  subbands;
    logic [31:0] noise;
    logic [2:0]  shift;
    logic [3:0]  rank_mask;
    logic        take_clear;
  } report_t;

  // ------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------

  // Input register control
  logic       in_valid;
  logic       in_sop;
  logic       in_eop;
  logic       writing;
  logic [1:0] writes_done;

  // Open frame
  logic       dropping;
  logic       frame_buffer;
  logic [4:0] frame_subband;
  logic [4:0] frame_last_subband;
  logic [3:0] frame_beat;

  // Reports
  logic       next_buffer;
  logic [3:0] pending;
  report_t    report [2];
  logic [1:0] report_first;

  // Fill slot and the queue of full slots in fill order
  logic       fill_slot;
  logic       head;
  logic [1:0] count;
  logic [1:0] slot_buffer;
  logic [4:0] slot_subband [2];

  // Stage timers
  logic                   load_active;
  logic [COUNT_WIDTH-1:0] load_count;
  logic                   load_buffer;
  logic [4:0]             load_subband;
  logic                   cov_active;
  logic [COUNT_WIDTH-1:0] cov_count;
  logic                   sinr_active;
  logic [COUNT_WIDTH-1:0] sinr_count;
  logic                   tail_active;
  logic [6:0]             tail_count;

  // Invalid word fields
  logic [7:0] invalid_tag;
  logic [1:0] invalid_resource;
  logic [4:0] invalid_subbands;

  // ------------------------------------------------------------------
  // Held beat
  // ------------------------------------------------------------------

  logic       transfer;
  logic       header_held;
  logic       data_held;
  logic       last_beat;

  assign transfer    = est_valid & est_ready;
  assign header_held = in_valid & in_sop;
  assign data_held   = in_valid & ~in_sop & ~writing;
  assign last_beat   = (frame_subband == frame_last_subband) & (&frame_beat);

  // Header decode
  logic [7:0]  header_tag;
  logic [2:0]  header_resource;
  logic [4:0]  header_subbands;
  logic [31:0] header_noise;
  logic        header_bad;
  logic        header_ends_frame;
  logic        decode;
  logic        decode_bad;
  logic        decode_eop;
  logic        decode_good;

  assign header_tag      = beat_header[7:0];
  assign header_resource = beat_header[10:8];
  assign header_subbands = beat_header[20:16];
  assign header_noise    = beat_header[63:32];

  assign header_bad = header_resource[2]
                    | (header_subbands == 5'd0)
                    | (header_subbands > 5'd18)
                    | (header_noise == 32'd0);

  // Outstanding reports count down in the cycle after the last transfer.
  assign header_ends_frame = header_held & frame_open;
  assign decode            = header_held & ~frame_open & (~outstanding[1] | report_sent) & enable;
  assign decode_bad        = decode & header_bad;
  assign decode_eop        = decode & ~header_bad & in_eop;
  assign decode_good       = decode & ~header_bad & ~in_eop;

  // Data beat checks
  logic discard_drop;
  logic discard_stray;
  logic beat_misplaced;
  logic beat_good;
  logic frame_abort;

  assign discard_drop   = data_held & dropping;
  assign discard_stray  = data_held & ~dropping & ~frame_open;
  assign beat_misplaced = data_held & frame_open & (in_eop ^ last_beat);
  assign beat_good      = data_held & frame_open & ~(in_eop ^ last_beat);
  assign frame_abort    = header_ends_frame | beat_misplaced;

  // ------------------------------------------------------------------
  // Projection start and estimate RAM writes
  // ------------------------------------------------------------------

  logic loading;
  logic load_go;
  logic start_write;
  logic write_now;
  logic beat_done;
  logic slot_done;
  logic fill_full;
  logic leave;

  assign loading     = load_active & (load_count < LOAD_LAST);
  assign load_go     = (count != 2'd0) & (~load_active | (load_count == STAGE_LAST)) & ~writing;
  assign start_write = beat_good & ~fill_full & ~loading & ~load_go;
  assign write_now   = writing | start_write;
  assign beat_done   = write_now & (&writes_done);
  assign slot_done   = beat_done & (&frame_beat);
  assign fill_full   = count[1] | (count[0] & (head == fill_slot));
  assign leave       = decode | discard_drop | discard_stray | beat_misplaced | beat_done;

  // Input register and ready
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid  <= 1'b0;
      est_ready <= 1'b0;
    end else begin
      in_valid  <= transfer | (in_valid & ~leave);
      est_ready <= ~transfer & (~in_valid | leave | (write_now & (writes_done == 2'd2)));
    end
  end

  always_ff @(posedge clk) begin
    if (est_ready) begin
      in_sop <= est_sop;
      in_eop <= est_eop;
    end
  end

  // Beat writes
  always_ff @(posedge clk) begin
    if (rst) begin
      writing     <= 1'b0;
      writes_done <= 2'd0;
      fill_write  <= 1'b0;
    end else begin
      fill_write <= write_now;
      if (write_now) begin
        writes_done <= writes_done + 2'd1;
        writing     <= ~(&writes_done);
      end
    end
  end

  always_ff @(posedge clk) begin
    fill_address <= {fill_slot, frame_beat, writes_done};
  end

  assign fill_word = writes_done;

  // ------------------------------------------------------------------
  // Frame state
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_open <= 1'b0;
      dropping   <= 1'b0;
    end else begin
      if (decode) begin
        frame_open <= decode_good;
        dropping   <= decode_bad & ~in_eop;
      end else if (frame_abort | (beat_done & last_beat)) begin
        frame_open <= 1'b0;
      end else if (discard_drop & in_eop) begin
        dropping   <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decode_good) begin
      frame_buffer       <= next_buffer;
      frame_subband      <= 5'd0;
      frame_beat         <= 4'd0;
      frame_last_subband <= header_subbands - 5'd1;
    end else if (beat_done) begin
      frame_beat <= frame_beat + 4'd1;
      if (&frame_beat) begin
        frame_subband <= frame_subband + 5'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Reports, pending clears and events
  // ------------------------------------------------------------------

  logic [3:0] take_mask;
  logic [3:0] restore_mask;
  report_t    frame_report;

  assign frame_report = report[frame_buffer];
  assign take_mask    = decode_good ? (4'b0001 << header_resource[1:0]) : 4'b0000;
  assign restore_mask = (frame_abort & frame_report.take_clear) ? (4'b0001 << frame_report.resource) : 4'b0000;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_buffer <= 1'b0;
      outstanding <= 2'd0;
      pending     <= 4'b0000;
    end else begin
      next_buffer <= next_buffer ^ decode;
      outstanding <= outstanding + {1'b0, decode} - {1'b0, report_sent};
      pending     <= (pending & ~take_mask) | restore_mask | clear_set;
    end
  end

  assign clear_pending = pending;

  // Report context, one per report buffer
  for (genvar b = 0; b < 2; b++) begin : g_report
    logic report_clock;

    anemone_pmi_clock_gate u_gate (
      .clk      (clk),
      .enable   (decode_good & (next_buffer == 1'(b))),
      .scan_en  (scan_en),
      .gated_clk(report_clock)
    );

    report_t value;

    always_ff @(posedge report_clock) begin
      value <= '{
        tag:        header_tag,
        resource:   header_resource[1:0],
        subbands:   header_subbands,
        noise:      header_noise,
        shift:      shift[header_resource[1:0]],
        rank_mask:  rank_mask,
        take_clear: pending[header_resource[1:0]]
      };
    end

    assign report[b] = value;
  end

  // Error events
  always_ff @(posedge clk) begin
    if (rst) begin
      header_error <= 1'b0;
      frame_error  <= 1'b0;
      stray_beat   <= 1'b0;
    end else begin
      header_error <= decode_bad;
      frame_error  <= decode_eop | frame_abort;
      stray_beat   <= discard_stray;
    end
  end

  // Invalid report word
  always_ff @(posedge clk) begin
    if (rst) begin
      invalid_write <= 1'b0;
    end else begin
      invalid_write <= decode_bad | decode_eop | frame_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_abort) begin
      invalid_buffer   <= frame_buffer;
      invalid_tag      <= frame_report.tag;
      invalid_resource <= frame_report.resource;
      invalid_subbands <= frame_report.subbands;
    end else begin
      invalid_buffer   <= next_buffer;
      invalid_tag      <= header_tag;
      invalid_resource <= header_resource[1:0];
      invalid_subbands <= header_subbands;
    end
  end

  assign invalid_index = 2'd0;
  assign invalid_last  = 1'b1;
  assign invalid_data  = {31'd0, invalid_subbands, 1'b1, 17'd0, invalid_resource, invalid_tag};

  // ------------------------------------------------------------------
  // Slot queue
  // ------------------------------------------------------------------

  logic       queue_head;
  logic [1:0] queue_count;

  // A frame that ends invalid drops its own full slots that have not
  // started, which are always the newest entries of the queue. The fill
  // slot stays where it is.
  always_comb begin
    queue_head  = head ^ load_go;
    queue_count = count - {1'b0, load_go} + {1'b0, slot_done};
    if (slot_done & (count == 2'd0)) begin
      queue_head = fill_slot;
    end
    if (frame_abort) begin
      if ((queue_count != 2'd0) & (slot_buffer[queue_head] == frame_buffer)) begin
        queue_count = 2'd0;
      end else if ((queue_count == 2'd2) & (slot_buffer[~queue_head] == frame_buffer)) begin
        queue_count = 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_slot <= 1'b0;
      head      <= 1'b0;
      count     <= 2'd0;
    end else begin
      fill_slot <= fill_slot ^ slot_done;
      head      <= queue_head;
      count     <= queue_count;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_done) begin
      slot_buffer[fill_slot]  <= frame_buffer;
      slot_subband[fill_slot] <= frame_subband;
    end
  end

  // ------------------------------------------------------------------
  // Stage timers and strobes
  // ------------------------------------------------------------------

  logic xform_fire;
  logic cov_fire;
  logic sinr_fire;
  logic sinr_end;
  logic tail_fire;
  logic ready_fire;

  assign xform_fire = load_active & (load_count == LOAD_LAST);
  assign cov_fire   = load_active & (load_count == STAGE_LAST);
  assign sinr_fire  = cov_active & (cov_count == STAGE_LAST);
  assign sinr_end   = sinr_active & (sinr_count == STAGE_LAST);
  assign tail_fire  = sinr_end & sinr_context.subband_last;
  assign ready_fire = tail_active & (tail_count == READY_AT);

  // Load and transform stage
  always_ff @(posedge clk) begin
    if (rst) begin
      load_active <= 1'b0;
      load_count  <= '0;
    end else if (load_go) begin
      load_active <= 1'b1;
      load_count  <= '0;
    end else if (cov_fire) begin
      load_active <= 1'b0;
    end else if (load_active) begin
      load_count <= load_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_go) begin
      load_slot    <= head;
      load_buffer  <= slot_buffer[head];
      load_subband <= slot_subband[head];
    end
  end

  // Covariance stage
  always_ff @(posedge clk) begin
    if (rst) begin
      cov_active <= 1'b0;
      cov_count  <= '0;
    end else if (cov_fire) begin
      cov_active <= 1'b1;
      cov_count  <= '0;
    end else if (sinr_fire) begin
      cov_active <= 1'b0;
    end else if (cov_active) begin
      cov_count <= cov_count + 1'b1;
    end
  end

  // Search stage
  always_ff @(posedge clk) begin
    if (rst) begin
      sinr_active <= 1'b0;
      sinr_count  <= '0;
    end else if (sinr_fire) begin
      sinr_active <= 1'b1;
      sinr_count  <= '0;
    end else if (sinr_end) begin
      sinr_active <= 1'b0;
    end else if (sinr_active) begin
      sinr_count <= sinr_count + 1'b1;
    end
  end

  // Report tail
  always_ff @(posedge clk) begin
    if (rst) begin
      tail_active <= 1'b0;
      tail_count  <= '0;
    end else if (tail_fire) begin
      tail_active <= 1'b1;
      tail_count  <= '0;
    end else if (ready_fire) begin
      tail_active <= 1'b0;
    end else if (tail_active) begin
      tail_count <= tail_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_start   <= 1'b0;
      xform_start  <= 1'b0;
      cov_start    <= 1'b0;
      sinr_start   <= 1'b0;
      tail_start   <= 1'b0;
      report_ready <= 1'b0;
    end else begin
      load_start   <= load_go;
      xform_start  <= xform_fire;
      cov_start    <= cov_fire;
      sinr_start   <= sinr_fire;
      tail_start   <= tail_fire;
      report_ready <= ready_fire;
    end
  end

  // report_ready is high in cycle E - 1, so that the report is presented
  // from edge E on.
  always_ff @(posedge clk) begin
    if (ready_fire) begin
      report_ready_buffer <= tail_context.buffer;
    end
  end

  // ------------------------------------------------------------------
  // Stage contexts
  // ------------------------------------------------------------------

  report_t  load_report;
  logic     load_first;
  context_t load_context;

  // The tracking state is read at the first transform of a report.
  assign load_report = report[load_buffer];
  assign load_first  = (load_subband == 5'd0) ? (load_report.take_clear | ~track_valid[load_report.resource])
                                              : report_first[load_buffer];

  assign load_context = '{
    tag:           load_report.tag,
    resource:      load_report.resource,
    subbands:      load_report.subbands,
    noise:         load_report.noise,
    shift:         load_report.shift,
    rank_mask:     load_report.rank_mask,
    take_clear:    load_report.take_clear,
    first:         load_first,
    buffer:        load_buffer,
    subband:       load_subband,
    subband_first: load_subband == 5'd0,
    subband_last:  load_subband == (load_report.subbands - 5'd1)
  };

  always_ff @(posedge clk) begin
    if (xform_fire & (load_subband == 5'd0)) begin
      report_first[load_buffer] <= load_first;
    end
  end

  logic xform_clock;
  logic cov_clock;
  logic sinr_clock;
  logic tail_clock;

  anemone_pmi_clock_gate u_xform_gate (
    .clk      (clk),
    .enable   (xform_fire),
    .scan_en  (scan_en),
    .gated_clk(xform_clock)
  );

  anemone_pmi_clock_gate u_cov_gate (
    .clk      (clk),
    .enable   (cov_fire),
    .scan_en  (scan_en),
    .gated_clk(cov_clock)
  );

  anemone_pmi_clock_gate u_sinr_gate (
    .clk      (clk),
    .enable   (sinr_fire),
    .scan_en  (scan_en),
    .gated_clk(sinr_clock)
  );

  anemone_pmi_clock_gate u_tail_gate (
    .clk      (clk),
    .enable   (tail_fire),
    .scan_en  (scan_en),
    .gated_clk(tail_clock)
  );

  // Capture beams of the subband, carried to its search
  logic [7:0] xform_beam_a;
  logic [7:0] xform_beam_b;
  logic [7:0] cov_beam_a;
  logic [7:0] cov_beam_b;

  always_ff @(posedge xform_clock) begin
    xform_context <= load_context;
    xform_beam_a  <= load_first ? 8'd0 : track_beam_a[load_report.resource];
    xform_beam_b  <= load_first ? 8'd1 : track_beam_b[load_report.resource];
  end

  always_ff @(posedge cov_clock) begin
    cov_context <= xform_context;
    cov_beam_a  <= xform_beam_a;
    cov_beam_b  <= xform_beam_b;
  end

  always_ff @(posedge sinr_clock) begin
    sinr_context   <= cov_context;
    capture_beam_a <= cov_beam_a;
    capture_beam_b <= cov_beam_b;
  end

  always_ff @(posedge tail_clock) begin
    tail_context <= sinr_context;
  end

endmodule
