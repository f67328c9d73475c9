// ----------------------------------------------------------------------
// anemone_pmi_trk.sv -- tracking filter and best two beams
// ----------------------------------------------------------------------

module anemone_pmi_trk
  import anemone_pmi_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  input  logic            xform_start,
  input  context_t        xform_context,

  input  logic            final_valid,
  input  logic [7:0]      final_beam,
  input  logic [63:0]     final_power,

  output logic [3:0]      track_valid,
  output logic [3:0][7:0] track_beam_a,
  output logic [3:0][7:0] track_beam_b
);

  // Report powers and grid values stay below 2^48, because G' always
  // lies between G and P.
  localparam int VALUE_BITS = 48;
  localparam int WRITE_BACK = 5;
  localparam int STAGES     = WRITE_BACK + 4;

  // ------------------------------------------------------------------
  // Report context, taken at the transform start
  // ------------------------------------------------------------------
  logic [1:0] resource;
  logic [2:0] shift;
  logic       first;

  always_ff @(posedge clk) begin
    if (xform_start) begin
      resource <= xform_context.resource;
      shift    <= xform_context.shift;
      first    <= xform_context.first;
    end
  end

  // ------------------------------------------------------------------
  // Update clock, open from the first final power to the end of a scan
  // ------------------------------------------------------------------
  logic            update_busy;
  logic            update_clk;
  logic            tag_valid [1:STAGES];

  // The clock also runs in reset to clear scan_active, which has no
  // reset of its own. A power-up value of 1 would otherwise end a scan
  // in the first cycle after reset and mark its resource as tracked.
  always_comb begin
    update_busy = rst || final_valid;
    for (int k = 1; k <= STAGES; k++) begin
      update_busy = update_busy || tag_valid[k];
    end
  end

  anemone_pmi_clock_gate u_update_gate (
    .clk      (clk),
    .enable   (update_busy),
    .scan_en  (scan_en),
    .gated_clk(update_clk)
  );

  // ------------------------------------------------------------------
  // Group sequence
  // ------------------------------------------------------------------
  // The four powers of a group arrive in consecutive cycles, so the
  // banks are read with the first of them and the last one is taken
  // straight from the input when the grid values are back. The group
  // read and its write-back five cycles later fall on different
  // cycles, because groups start every four or eight cycles. Tags 5 to
  // 9 carry the group through its write-back and the scan of its beams.
  logic            group_start;
  logic [5:0]      tag_group [1:STAGES];

  assign group_start = final_valid && (final_beam[1:0] == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 1; k <= STAGES; k++) begin
        tag_valid[k] <= 1'b0;
      end
    end else begin
      tag_valid[1] <= group_start;
      for (int k = 2; k <= STAGES; k++) begin
        tag_valid[k] <= tag_valid[k - 1];
      end
    end
  end

  always_ff @(posedge update_clk) begin
    tag_group[1] <= final_beam[7:2];
    for (int k = 2; k <= STAGES; k++) begin
      tag_group[k] <= tag_group[k - 1];
    end
  end

  assert property (@(posedge clk) disable iff (rst)
    final_valid && (final_beam[1:0] != 2'd0) |-> $past(final_valid) && ($past(final_beam) == final_beam - 8'd1));

  assert property (@(posedge clk) disable iff (rst)
    !(group_start && !first && tag_valid[WRITE_BACK]));

  // Powers of the first three beams of the group
  logic [2:0][VALUE_BITS-1:0] power;

  always_ff @(posedge update_clk) begin
    for (int k = 0; k < 3; k++) begin
      if (final_valid && (final_beam[1:0] == 2'(k))) begin
        power[k] <= final_power[VALUE_BITS-1:0];
      end
    end
  end

  // ------------------------------------------------------------------
  // Grid banks, bank k holds beams with b & 3 = k
  // ------------------------------------------------------------------
  logic                       write_back;
  logic [3:0][VALUE_BITS-1:0] updated;
  logic [63:0]                grid [4];
  logic                       bank_enable;
  logic                       bank_write;
  logic [7:0]                 bank_address;

  assign write_back   = tag_valid[WRITE_BACK];
  assign bank_enable  = (group_start && !first) || write_back;
  assign bank_write   = write_back;
  assign bank_address = write_back ? {resource, tag_group[WRITE_BACK]} : {resource, final_beam[7:2]};

  anemone_pmi_sram_256x64 u_grid_0 (
    .clk       (clk),
    .enable    (bank_enable),
    .write     (bank_write),
    .address   (bank_address),
    .write_data(64'(updated[0])),
    .read_data (grid[0])
  );

  anemone_pmi_sram_256x64 u_grid_1 (
    .clk       (clk),
    .enable    (bank_enable),
    .write     (bank_write),
    .address   (bank_address),
    .write_data(64'(updated[1])),
    .read_data (grid[1])
  );

  anemone_pmi_sram_256x64 u_grid_2 (
    .clk       (clk),
    .enable    (bank_enable),
    .write     (bank_write),
    .address   (bank_address),
    .write_data(64'(updated[2])),
    .read_data (grid[2])
  );

  anemone_pmi_sram_256x64 u_grid_3 (
    .clk       (clk),
    .enable    (bank_enable),
    .write     (bank_write),
    .address   (bank_address),
    .write_data(64'(updated[3])),
    .read_data (grid[3])
  );

  // ------------------------------------------------------------------
  // Filter update G' = G + ((P - G) >>> a)
  // ------------------------------------------------------------------
  // The update is rewritten as G' = G + (P >> a) - (G >> a) - borrow,
  // with borrow = 1 when the a low bits of P are below those of G. Its
  // three terms are reduced to carry-save form in the read cycle, and
  // the one carry-propagate add follows in the next stage. A first
  // report takes G = 0 and a = 0, which writes G' = P.
  logic [3:0][VALUE_BITS-1:0] grid_value;
  logic [3:0][VALUE_BITS-1:0] group_power;
  logic [2:0]                 update_shift;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      grid_value[k] = first ? '0 : grid[k][VALUE_BITS-1:0];
    end
    group_power[0] = power[0];
    group_power[1] = power[1];
    group_power[2] = power[2];
    group_power[3] = final_power[VALUE_BITS-1:0];
    update_shift   = first ? 3'd0 : shift;
  end

  logic [3:0][VALUE_BITS-1:0] partial_sum;
  logic [3:0][VALUE_BITS-1:0] partial_carry;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [6:0]            low_mask;
      logic                  borrow;
      logic [VALUE_BITS-1:0] power_term;
      logic [VALUE_BITS-1:0] grid_term;
      low_mask   = ~(7'h7f << update_shift);
      borrow     = (group_power[k][6:0] & low_mask) < (grid_value[k][6:0] & low_mask);
      power_term = group_power[k] >> update_shift;
      grid_term  = ~(grid_value[k] >> update_shift);
      partial_sum[k]   = grid_value[k] ^ power_term ^ grid_term;
      partial_carry[k] = {(grid_value[k][VALUE_BITS-2:0] & power_term[VALUE_BITS-2:0]) |
                          (grid_value[k][VALUE_BITS-2:0] & grid_term[VALUE_BITS-2:0]) |
                          (power_term[VALUE_BITS-2:0] & grid_term[VALUE_BITS-2:0]), !borrow};
    end
  end

  logic [3:0][VALUE_BITS-1:0] held_sum;
  logic [3:0][VALUE_BITS-1:0] held_carry;

  always_ff @(posedge update_clk) begin
    if (tag_valid[3]) begin
      held_sum   <= partial_sum;
      held_carry <= partial_carry;
    end
  end

  // The sum follows its held terms a cycle later without an enable, so
  // it still holds a group until the scan of its last beam. G' lies in
  // [0, 2^48), so the add is taken modulo 2^48.
  always_ff @(posedge update_clk) begin
    for (int k = 0; k < 4; k++) begin
      updated[k] <= held_sum[k] + held_carry[k];
    end
  end

  // ------------------------------------------------------------------
  // Best two beams, one beam per cycle in beam order
  // ------------------------------------------------------------------
  // The written values stay in place until the next group's update,
  // four cycles later, so the scan takes them from there through one
  // register, which keeps the selection out of the compare loop.
  logic                  scan_active;
  logic [VALUE_BITS-1:0] scan_value;
  logic [7:0]            scan_beam;

  always_ff @(posedge update_clk) begin
    scan_active <= 1'b0;
    for (int j = 0; j < 4; j++) begin
      if (tag_valid[WRITE_BACK + j]) begin
        scan_active <= 1'b1;
        scan_value  <= updated[j];
        scan_beam   <= {tag_group[WRITE_BACK + j], 2'(j)};
      end
    end
  end

  logic [VALUE_BITS-1:0] best_value;
  logic [7:0]            best_beam;
  logic [VALUE_BITS-1:0] second_value;
  logic [7:0]            second_beam;
  logic                  second_valid;
  logic                  above_best;
  logic                  above_second;

  // Beam 0 opens the scan, and strict compares keep the lower index on ties
  assign above_best   = (scan_beam == 8'd0) || (scan_value > best_value);
  assign above_second = !second_valid || (scan_value > second_value);

  always_ff @(posedge update_clk) begin
    if (scan_active) begin
      if (above_best) begin
        best_value   <= scan_value;
        best_beam    <= scan_beam;
        second_value <= best_value;
        second_beam  <= best_beam;
      end else if (above_second) begin
        second_value <= scan_value;
        second_beam  <= scan_beam;
      end
      second_valid <= (scan_beam != 8'd0);
    end
  end

  // ------------------------------------------------------------------
  // Tracking state, written the cycle after the last beam
  // ------------------------------------------------------------------
  logic scan_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_done <= 1'b0;
    end else begin
      scan_done <= scan_active && (scan_beam == 8'd255);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      track_valid <= '0;
    end else if (scan_done) begin
      track_valid[resource] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_done) begin
      track_beam_a[resource] <= best_beam;
      track_beam_b[resource] <= second_beam;
    end
  end

endmodule
