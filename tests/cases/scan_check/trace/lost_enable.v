// ------------------------------------------------------------------
// lost_enable.v -- a clock gate copy with its test enable tied low
// ------------------------------------------------------------------

module anemone_pmi (clk, enable, scan_en, scan_in, scan_out, q);
  input        clk;
  input        enable;
  input        scan_en;
  input  [1:0] scan_in;
  output [1:0] scan_out;
  output       q;

  wire       scan_en_leaf;
  wire       gated;
  wire       gated_copy;
  wire [2:0] a;
  wire [2:0] b;
  wire       a_hold;
  wire [1:0] b_inverted;

  // Clock gate and its leaf copy
  ICGx5_ASAP7_75t_R   gate           (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated));
  BUFx2_ASAP7_75t_R   scan_en_buffer (.A(scan_en), .Y(scan_en_leaf));
  ICGx5_ASAP7_75t_R   gate_copy      (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated_copy));

  // Chain 0, with a hold buffer
  SDFHx1_ASAP7_75t_R  \u_out.data[0]$_DFF_P_  (.CLK(gated), .D(enable), .SE(scan_en), .SI(scan_in[0]), .QN(a[0]));
  SDFHx1_ASAP7_75t_R  \u_out.data[1]$_DFF_P_  (.CLK(gated), .D(a[0]), .SE(scan_en), .SI(a[0]), .QN(a[1]));
  HB1xp67_ASAP7_75t_R hold_0                  (.A(a[1]), .Y(a_hold));
  SDFHx2_ASAP7_75t_L  \u_out.data[2]$_DFF_P_  (.CLK(gated_copy), .D(a[1]), .SE(scan_en_leaf), .SI(a_hold), .QN(a[2]));
  BUFx2_ASAP7_75t_R   scan_out_buffer_0       (.A(a[2]), .Y(scan_out[0]));

  // Chain 1, with an inverter pair
  SDFHx1_ASAP7_75t_R  \u_seq.state[0]$_DFF_P_ (.CLK(gated_copy), .D(a[2]), .SE(scan_en_leaf), .SI(scan_in[1]), .QN(b[0]));
  INVx1_ASAP7_75t_R   scan_inverter_0         (.A(b[0]), .Y(b_inverted[0]));
  INVx2_ASAP7_75t_R   scan_inverter_1         (.A(b_inverted[0]), .Y(b_inverted[1]));
  SDFHx1_ASAP7_75t_R  \u_seq.state[1]$_DFF_P_ (.CLK(clk), .D(b[0]), .SE(scan_en), .SI(b_inverted[1]), .QN(b[1]));
  SDFHx1_ASAP7_75t_R  \u_seq.state[2]$_DFF_P_ (.CLK(clk), .D(b[1]), .SE(scan_en), .SI(b[1]), .QN(b[2]));
  BUFx2_ASAP7_75t_R   scan_out_buffer_1       (.A(b[2]), .Y(scan_out[1]));
  INVx1_ASAP7_75t_R   output_inverter         (.A(b[2]), .Y(q));
endmodule
