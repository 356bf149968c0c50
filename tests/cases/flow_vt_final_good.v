module flow_case_top (clk, a, y);
  input clk;
  input a;
  output y;
  wire n;
  BUFx2_ASAP7_75t_SL hold1 (.A(a),
    .Y(n));
  INVx1_ASAP7_75t_R _1_ (.A(a),
    .Y(n));
  INVx1_ASAP7_75t_R _2_ (.A(a),
    .Y(n));
  BUFx4_ASAP7_75t_L _3_ (.A(a),
    .Y(n));
  DECAPx4_ASAP7_75t_SL FILLER_0_0 ();
  DECAPx4_ASAP7_75t_SL FILLER_0_1 ();
  FILLERxp5_ASAP7_75t_SL FILLER_0_2 ();
  TAPCELL_ASAP7_75t_R TAP_0 ();
  flow_block \g_tile[0].u_tile (.clk(clk),
    .a(a));
  flow_block \g_tile[1].u_tile (.clk(clk),
    .a(a));
endmodule
