// ------------------------------------------------------------------
// anemone_pmi_skew.v -- flop clocked through delay cells
// ------------------------------------------------------------------

module anemone_pmi_skew (clk, reg_clk, d, reg_d, q);
  input  clk;
  input  reg_clk;
  input  d;
  input  reg_d;
  output q;

  wire clk_leaf;
  wire clk_delay_1;
  wire clk_delay_2;
  wire clk_late;
  wire reg_clk_leaf;
  wire reg_clk_delay_1;
  wire reg_clk_delay_2;
  wire reg_clk_late;
  wire [3:0] core_q;
  wire [2:0] register_q;

  // Core clock: four balanced flops and one behind three delay cells
  BUFx4_ASAP7_75t_R   clk_buffer  (.A(clk),         .Y(clk_leaf));
  HB4xp67_ASAP7_75t_R clk_hold_1  (.A(clk_leaf),    .Y(clk_delay_1));
  HB4xp67_ASAP7_75t_R clk_hold_2  (.A(clk_delay_1), .Y(clk_delay_2));
  HB4xp67_ASAP7_75t_R clk_hold_3  (.A(clk_delay_2), .Y(clk_late));

  DFFHQNx1_ASAP7_75t_R core_0    (.CLK(clk_leaf), .D(d),         .QN(core_q[0]));
  DFFHQNx1_ASAP7_75t_R core_1    (.CLK(clk_leaf), .D(core_q[0]), .QN(core_q[1]));
  DFFHQNx1_ASAP7_75t_R core_2    (.CLK(clk_leaf), .D(core_q[1]), .QN(core_q[2]));
  DFFHQNx1_ASAP7_75t_R core_3    (.CLK(clk_leaf), .D(core_q[2]), .QN(core_q[3]));
  DFFHQNx1_ASAP7_75t_R core_late (.CLK(clk_late), .D(core_q[3]), .QN(q));

  // Register clock: balanced flops, and an SRAM clock pin behind the
  // same delay, which the flop skew must leave out
  BUFx4_ASAP7_75t_R   reg_clk_buffer (.A(reg_clk),         .Y(reg_clk_leaf));
  HB4xp67_ASAP7_75t_R reg_clk_hold_1 (.A(reg_clk_leaf),    .Y(reg_clk_delay_1));
  HB4xp67_ASAP7_75t_R reg_clk_hold_2 (.A(reg_clk_delay_1), .Y(reg_clk_delay_2));
  HB4xp67_ASAP7_75t_R reg_clk_hold_3 (.A(reg_clk_delay_2), .Y(reg_clk_late));

  DFFHQNx1_ASAP7_75t_R register_0 (.CLK(reg_clk_leaf), .D(reg_d),         .QN(register_q[0]));
  DFFHQNx1_ASAP7_75t_R register_1 (.CLK(reg_clk_leaf), .D(register_q[0]), .QN(register_q[1]));
  DFFHQNx1_ASAP7_75t_R register_2 (.CLK(reg_clk_leaf), .D(register_q[1]), .QN(register_q[2]));

  fakeram_256x64 u_ram (.clk(reg_clk_late));
endmodule
