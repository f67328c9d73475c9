// ------------------------------------------------------------------
// anemone_pmi_slvt.v -- SLVT cells above a quarter of the logic
// ------------------------------------------------------------------

module anemone_pmi_slvt (clk, a, b, y);
  input  clk;
  input  a;
  input  b;
  output y;

  wire [7:0] n;

  // Three SLVT cells among ten logic cells
  NAND2xp5_ASAP7_75t_SL  gate_0 (.A(a),    .B(b),    .Y(n[0]));
  INVx1_ASAP7_75t_SL     gate_1 (.A(n[0]),           .Y(n[1]));
  BUFx2_ASAP7_75t_SL     gate_2 (.A(n[1]),           .Y(n[2]));
  NOR2xp33_ASAP7_75t_R   gate_3 (.A(n[2]), .B(a),    .Y(n[3]));
  INVx1_ASAP7_75t_R      gate_4 (.A(n[3]),           .Y(n[4]));
  AND2x2_ASAP7_75t_L     gate_5 (.A(n[4]), .B(b),    .Y(n[5]));
  BUFx2_ASAP7_75t_L      gate_6 (.A(n[5]),           .Y(n[6]));
  INVx1_ASAP7_75t_R      gate_7 (.A(n[6]),           .Y(n[7]));
  TIEHIx1_ASAP7_75t_R    tie_0  ();
  DFFHQNx1_ASAP7_75t_R   flop_0 (.CLK(clk), .D(n[7]), .QN(y));

  // Physical cells, which would bring the share under the limit if
  // they were counted
  TAPCELL_ASAP7_75t_R    tap_0 ();
  TAPCELL_ASAP7_75t_R    tap_1 ();
  DECAPx2_ASAP7_75t_R    decap_0 ();
  FILLERxp5_ASAP7_75t_R  fill_0 ();
endmodule
