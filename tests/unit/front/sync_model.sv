// ----------------------------------------------------------------------
// sync_model.sv -- synchronizer with a random first stage capture
// ----------------------------------------------------------------------

`timescale 1ns/1ps

// ----------------------------------------------------------------------
// Seed shared by every instance
// ----------------------------------------------------------------------

package anemone_pmi_sync_model;

  int unsigned seed;
  bit          seed_read = 1'b0;

  function automatic int unsigned model_seed();
    if (!seed_read) begin
      if (!$value$plusargs("sync_seed=%d", seed)) begin
        seed = 1;
      end
      seed_read = 1'b1;
      $display("synchronizer model seed %0d", seed);
    end
    return seed;
  endfunction

endpackage

// ----------------------------------------------------------------------
// Synchronizer
// ----------------------------------------------------------------------

module anemone_pmi_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // A change launched less than one core period before an edge, which
  // is the delay bound that the constraints give each crossing path, may
  // reach the first stage after that edge or leave it metastable. Such a
  // change is taken at that edge or at the next one, at random.
  localparam realtime WINDOW = 1.1625;

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] deferred = '0;
  logic [WIDTH-1:0] previous;
  realtime          change_time [WIDTH];
  int unsigned      state;

  // Random stream of this instance
  initial begin
    string path;
    path  = $sformatf("%m");
    state = anemone_pmi_sync_model::model_seed() ^ 32'h9E37_79B9;
    for (int i = 0; i < path.len(); i++) begin
      state = state * 33 + 32'(path[i]);
    end
    if (state == 0) begin
      state = 1;
    end
    previous = d;
    for (int i = 0; i < WIDTH; i++) begin
      change_time[i] = -1.0e9;
    end
  end

  function automatic bit coin();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[31];
  endfunction

  // Input change times
  always @(d) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] !== previous[i]) begin
        change_time[i] = $realtime;
      end
    end
    previous = d;
  end

  // A change in the same time step as the edge may not have been
  // recorded yet, so it counts as close too.
  always @(posedge clk) begin
    logic [WIDTH-1:0] sample;
    for (int i = 0; i < WIDTH; i++) begin
      sample[i] = d[i];
      if (deferred[i]) begin
        deferred[i] = 1'b0;
      end else if (d[i] !== stage1[i] && (d[i] !== previous[i] || $realtime - change_time[i] < WINDOW)) begin
        if (coin()) begin
          sample[i]   = stage1[i];
          deferred[i] = 1'b1;
        end
      end
    end
    q      <= stage1;
    stage1 <= sample;
  end

endmodule
