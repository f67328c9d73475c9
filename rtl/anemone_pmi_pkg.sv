// ----------------------------------------------------------------------
// anemone_pmi_pkg.sv -- sizes, schedule constants and subband context
// ----------------------------------------------------------------------

package anemone_pmi_pkg;

  // Sizing
  localparam int LANES  = 4;
  localparam int PERIOD = 64 + 2048 / LANES;
  localparam int TAIL   = 3 * PERIOD + 96;

  // Subband context, issued by u_seq with each stage strobe
  typedef struct packed {
    logic [7:0]  tag;
    logic [1:0]  resource;
    logic [4:0]  subbands;
    logic [31:0] noise;
    logic [2:0]  shift;
    logic [3:0]  rank_mask;
    logic        take_clear;
    logic        first;
    logic        buffer;
    logic [4:0]  subband;
    logic        subband_first;
    logic        subband_last;
  } context_t;

endpackage
