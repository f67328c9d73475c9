// ----------------------------------------------------------------------
// anemone_pmi_cap_slots.sv -- capture roles, slot map and register beams
// ----------------------------------------------------------------------

module anemone_pmi_cap_slots (
  input  logic [7:0]        beam_a,
  input  logic [7:0]        beam_b,
  output logic [11:0][7:0]  register_beam,
  output logic [7:0]        role_used,
  output logic [7:0][2:0]   slot_map
);

  logic [7:0][7:0] role_beam;
  logic [2:0]      next_slot;
  logic            shared;
  logic [2:0]      shared_slot;

  // Roles: beam, (l + 4, m), (l, m + 4), (l + 8, m)
  always_comb begin
    role_beam[0] = beam_a;
    role_beam[1] = {beam_a[7:3], beam_a[2:0] + 3'd1};
    role_beam[2] = {~beam_a[7], beam_a[6:0]};
    role_beam[3] = {beam_a[7:3], beam_a[2:0] + 3'd2};
    role_beam[4] = beam_b;
    role_beam[5] = {beam_b[7:3], beam_b[2:0] + 3'd1};
    role_beam[6] = {~beam_b[7], beam_b[6:0]};
    role_beam[7] = {beam_b[7:3], beam_b[2:0] + 3'd2};
  end

  // Slot map, one slot per distinct beam. A role of B whose beam is one
  // of A's shares that slot and is not captured again.
  always_comb begin
    register_beam = '0;
    role_used     = '0;
    slot_map      = '0;
    next_slot     = 3'd4;
    shared        = 1'b0;
    shared_slot   = 3'd0;

    for (int f = 0; f < 4; f++) begin
      slot_map[f]  = 3'(f);
      role_used[f] = 1'b1;
    end

    for (int f = 4; f < 8; f++) begin
      shared      = 1'b0;
      shared_slot = 3'd0;
      for (int g = 0; g < 4; g++) begin
        if (role_beam[f] == role_beam[g]) begin
          shared      = 1'b1;
          shared_slot = 3'(g);
        end
      end
      if (shared) begin
        slot_map[f] = shared_slot;
      end else begin
        slot_map[f]  = next_slot;
        role_used[f] = 1'b1;
        next_slot    = next_slot + 3'd1;
      end
    end

    // Roles, then the half sums from beam (2 (l >> 1), m)
    for (int f = 0; f < 8; f++) begin
      register_beam[f] = role_beam[f];
    end
    register_beam[8]  = beam_a & 8'hf7;
    register_beam[9]  = beam_a & 8'hf7;
    register_beam[10] = beam_b & 8'hf7;
    register_beam[11] = beam_b & 8'hf7;
  end

endmodule
