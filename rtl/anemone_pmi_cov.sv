// ----------------------------------------------------------------------
// anemone_pmi_cov.sv -- covariance engine and covariance RAM port
// ----------------------------------------------------------------------

module anemone_pmi_cov
  import anemone_pmi_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             cov_start,
  input  context_t         cov_context,

  output logic             capture_read,
  output logic [7:0]       capture_address,
  input  logic             capture_ready,
  input  logic [127:0]     capture_data_pol0,
  input  logic [127:0]     capture_data_pol1,
  input  logic [7:0][2:0]  capture_slot_map,

  input  logic             sinr_request,
  input  logic             sinr_write,
  input  logic [7:0]       sinr_address,
  input  logic [63:0]      sinr_write_data,
  output logic             sinr_grant,
  output logic [63:0]      sinr_read_data,
  output logic             sinr_read_valid
);

  // The read window opens 40 cycles after cov_start.
  localparam int READ_DELAY = 40;
  localparam int WORDS      = 12;
  localparam int OPERATIONS = 35;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RUN
  } state_t;

  state_t          state;
  logic [5:0]      wait_count;
  logic            window_open;
  logic [7:0]      capture_base;
  logic [6:0]      entry_base;
  logic [7:0][2:0] slot_map;

  // ------------------------------------------------------------------
  // Capture reads
  // ------------------------------------------------------------------

  // A word is read only when one of the two queue slots is free for it,
  // counting the words in flight. Capture writes take the RAM first, so
  // a request waits while capture_ready is low.
  logic       read_beta;
  logic [2:0] read_position;
  logic [3:0] read_slot;
  logic [3:0] read_count;
  logic [1:0] slots_used;
  logic       read_taken;
  logic       read_launch;
  logic [2:0] arrival;
  logic       queue_pop;
  logic       head_valid;

  // Order F0 to F3, H0, H1 of beam A, then of beam B
  always_comb begin
    if (read_position[2]) begin
      read_slot = {2'b10, read_beta, read_position[0]};
    end else begin
      read_slot = {1'b0, slot_map[{read_beta, read_position[1:0]}]};
    end
    window_open = (state == WAIT) & (wait_count == 6'(READ_DELAY - 2));
    read_taken  = capture_read & capture_ready;
    read_launch = (window_open | (state == RUN))
                & (read_count != 4'(WORDS))
                & ((slots_used != 2'd2) | queue_pop)
                & (~capture_read | capture_ready);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_read <= 1'b0;
      arrival      <= '0;
    end else begin
      capture_read <= read_launch | (capture_read & ~capture_ready);
      arrival      <= {arrival[1:0], read_taken};
    end
    if (read_launch) begin
      capture_address <= capture_base + 8'(read_slot);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | cov_start) begin
      read_beta     <= 1'b0;
      read_position <= '0;
      read_count    <= '0;
      slots_used    <= '0;
    end else begin
      if (read_launch) begin
        read_beta     <= read_beta ^ (read_position == 3'd5);
        read_position <= (read_position == 3'd5) ? 3'd0 : read_position + 3'd1;
        read_count    <= read_count + 4'd1;
      end
      slots_used <= slots_used + 2'(read_launch) - 2'(queue_pop);
    end
  end

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  logic       operation_beta;
  logic [5:0] operation;
  logic [1:0] step;
  logic       program_done;
  logic [5:0] program_entry;
  logic [1:0] program_operand_a;
  logic [1:0] program_operand_b;
  logic       program_diagonal;
  logic       program_bubble;
  logic       program_advance;
  logic       program_hold;
  logic       step_last;
  logic       step_final;
  logic       issue_full;
  logic       issue_fire;
  logic       issue_load;
  logic       issue_bubble;
  logic       issue_advance;
  logic       issue_hold;
  logic [1:0] issue_operand_a;
  logic [1:0] issue_operand_b;
  logic [1:0] issue_rx_a;
  logic [1:0] issue_rx_b;
  logic       issue_diagonal;
  logic       issue_first;
  logic       issue_last;
  logic       issue_half;
  logic       issue_final;
  logic [7:0] issue_address;

  anemone_pmi_cov_program u_program (
    .operation(operation),
    .entry    (program_entry),
    .operand_a(program_operand_a),
    .operand_b(program_operand_b),
    .diagonal (program_diagonal),
    .bubble   (program_bubble),
    .advance  (program_advance),
    .hold     (program_hold)
  );

  // Diagonal entries take two rx per step. A step waits in the issue
  // registers until the queue head holds its word.
  always_comb begin
    step_last  = program_bubble
               | (program_diagonal & (step == 2'd1))
               | (step == 2'd3);
    step_final = step_last & operation_beta & (operation == 6'(OPERATIONS - 1));
    issue_fire = issue_full & head_valid;
    issue_load = (state == RUN) & ~program_done & (~issue_full | issue_fire);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        WAIT: begin
          if (window_open) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (issue_fire & issue_final) begin
            state <= IDLE;
          end
        end
        default: begin
        end
      endcase
      if (cov_start) begin
        state <= WAIT;
      end
    end
  end

  // Entries 0 to 3 are the capture unit's constants and are not held.
  assign slot_map[3:0] = capture_slot_map[3:0];

  always_ff @(posedge clk) begin
    if (cov_start) begin
      capture_base  <= {3'd0, cov_context.subband} * 8'd12;
      entry_base    <= cov_context.subband[0] ? 7'd68 : 7'd0;
      slot_map[7:4] <= capture_slot_map[7:4];
    end
  end

  always_ff @(posedge clk) begin
    if (state == WAIT) begin
      wait_count <= wait_count + 6'd1;
    end else begin
      wait_count <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (state != RUN) begin
      operation_beta <= 1'b0;
      operation      <= '0;
      step           <= '0;
      program_done   <= 1'b0;
    end else if (issue_load) begin
      if (step_last) begin
        operation_beta <= operation_beta ^ (operation == 6'(OPERATIONS - 1));
        operation      <= (operation == 6'(OPERATIONS - 1)) ? 6'd0 : operation + 6'd1;
        step           <= '0;
      end else begin
        step <= step + 2'd1;
      end
      program_done <= step_final;
    end
  end

  // ------------------------------------------------------------------
  // Issue registers
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_full <= 1'b0;
    end else begin
      issue_full <= issue_load | (issue_full & ~issue_fire);
    end
    if (issue_load) begin
      issue_bubble    <= program_bubble;
      issue_advance   <= program_advance;
      issue_hold      <= program_hold;
      issue_operand_a <= program_operand_a;
      issue_operand_b <= program_operand_b;
      issue_rx_a      <= program_diagonal ? {step[0], 1'b0} : step;
      issue_rx_b      <= program_diagonal ? {step[0], 1'b1} : step;
      issue_diagonal  <= program_diagonal;
      issue_first     <= (step == 2'd0);
      issue_last      <= step_last;
      issue_half      <= (program_entry >= 6'd24);
      issue_final     <= step_final;
      issue_address   <= {1'b0, entry_base}
                       + (operation_beta ? 8'd34 : 8'd0)
                       + {2'b00, program_entry};
    end
  end

  assign queue_pop = issue_fire & issue_last & issue_advance;

  // ------------------------------------------------------------------
  // Word queue and arithmetic
  // ------------------------------------------------------------------

  logic [255:0] head;
  logic [255:0] held;
  logic         entry_valid;
  logic [7:0]   entry_address;
  logic [63:0]  entry_data;

  anemone_pmi_cov_buffer u_buffer (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .clear     (cov_start),
    .push      (arrival[2]),
    .word      ({capture_data_pol1, capture_data_pol0}),
    .pop       (queue_pop),
    .hold_load (issue_fire & issue_last & issue_hold),
    .head_valid(head_valid),
    .head      (head),
    .held      (held)
  );

  anemone_pmi_cov_mac u_mac (
    .clk           (clk),
    .rst           (rst),
    .head          (head),
    .held          (held),
    .step_valid    (issue_fire & ~issue_bubble),
    .step_operand_a(issue_operand_a),
    .step_operand_b(issue_operand_b),
    .step_rx_a     (issue_rx_a),
    .step_rx_b     (issue_rx_b),
    .step_diagonal (issue_diagonal),
    .step_first    (issue_first),
    .step_last     (issue_last),
    .step_half     (issue_half),
    .step_address  (issue_address),
    .entry_valid   (entry_valid),
    .entry_address (entry_address),
    .entry_data    (entry_data)
  );

  // ------------------------------------------------------------------
  // Covariance RAM port
  // ------------------------------------------------------------------

  logic        write_pending;
  logic        write_pending_next;
  logic        own_write;
  logic [7:0]  write_address;
  logic [63:0] write_data;
  logic        port_enable;
  logic        port_write;
  logic [7:0]  port_address;
  logic [63:0] port_data;
  logic [3:0]  read_pipe;

  // Entries come at least two cycles apart, so one waiting entry is
  // enough: the grant drops to 0 at most every other cycle for it.
  always_comb begin
    own_write          = ~sinr_grant & write_pending;
    write_pending_next = entry_valid | (write_pending & ~own_write);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
      sinr_grant    <= 1'b0;
      port_enable   <= 1'b0;
      read_pipe     <= '0;
    end else begin
      write_pending <= write_pending_next;
      sinr_grant    <= ~(sinr_grant & write_pending_next);
      port_enable   <= (sinr_grant & sinr_request) | own_write;
      read_pipe     <= {read_pipe[2:0], sinr_grant & sinr_request & ~sinr_write};
    end
    if (entry_valid) begin
      write_address <= entry_address;
      write_data    <= entry_data;
    end
    port_write   <= sinr_grant ? sinr_write      : 1'b1;
    port_address <= sinr_grant ? sinr_address    : write_address;
    port_data    <= sinr_grant ? sinr_write_data : write_data;
  end

  assign sinr_read_valid = read_pipe[3];

  anemone_pmi_sram_256x64 u_ram (
    .clk       (clk),
    .enable    (port_enable),
    .write     (port_write),
    .address   (port_address),
    .write_data(port_data),
    .read_data (sinr_read_data)
  );

endmodule
