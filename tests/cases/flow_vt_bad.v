module flow_case (clk, a, y);
  input clk;
  input a;
  output y;
  wire n;
  BUFx2_ASAP7_75t_SL _0_ (.A(a),
    .Y(n));
  BUFx2_ASAP7_75t_SL _1_ (.A(a),
    .Y(n));
  BUFx2_ASAP7_75t_SL _2_ (.A(a),
    .Y(n));
  INVx1_ASAP7_75t_R _3_ (.A(a),
    .Y(n));
  INVx1_ASAP7_75t_R _4_ (.A(a),
    .Y(n));
  INVx1_ASAP7_75t_R _5_ (.A(a),
    .Y(n));
  INVx1_ASAP7_75t_R _6_ (.A(a),
    .Y(n));
  INVx1_ASAP7_75t_R _7_ (.A(a),
    .Y(n));
  INVx1_ASAP7_75t_R _8_ (.A(a),
    .Y(n));
  INVx1_ASAP7_75t_L _9_ (.A(a),
    .Y(n));
endmodule
