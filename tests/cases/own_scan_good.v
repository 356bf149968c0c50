// Good scan chains

module own_chain (clk,
    ring_clk,
    rst_n,
    ring_rst_n,
    scan_en,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input ring_clk;
 input rst_n;
 input ring_rst_n;
 input scan_en;
 input data_in;
 output data_out;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire a0;
 wire a1;
 wire a2;
 wire b0;
 wire b1;
 wire b1_buffered;
 wire b2;
 wire gated_clk;
 wire c0;
 wire c1;
 wire c2;
 wire d0;
 wire d1;
 wire d2;
 wire scan_in_0;

 // Chain 0 through an input buffer
 BUFx2_ASAP7_75t_R input0 (.A(scan_in[0]),
    .Y(scan_in_0));
 SDFHx1_ASAP7_75t_R \chain0_flop[0]  (.CLK(clk),
    .QN(a0),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in_0));
 SDFHx1_ASAP7_75t_L \chain0_flop[1]  (.CLK(clk),
    .QN(a1),
    .D(a0),
    .SE(scan_en),
    .SI(a0));
 SDFHx2_ASAP7_75t_SL \chain0_flop[2]  (.CLK(clk),
    .QN(a2),
    .D(a1),
    .SE(scan_en),
    .SI(a1));

 // Chain 1 with a buffer inside and an inverter at its end
 SDFHx1_ASAP7_75t_R \chain1_flop[0]  (.CLK(clk),
    .QN(b0),
    .D(a2),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \chain1_flop[1]  (.CLK(clk),
    .QN(b1),
    .D(b0),
    .SE(scan_en),
    .SI(b0));
 HB1xp67_ASAP7_75t_R hold0 (.A(b1),
    .Y(b1_buffered));
 SDFHx1_ASAP7_75t_R \chain1_flop[2]  (.CLK(clk),
    .QN(b2),
    .D(b1),
    .SE(scan_en),
    .SI(b1_buffered));
 INVx1_ASAP7_75t_R output1 (.A(b2),
    .Y(scan_out[1]));

 // Chain 2 behind a clock gate
 ICGx1_ASAP7_75t_R clock_gate (.CLK(clk),
    .ENA(data_in),
    .SE(scan_en),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R \chain2_flop[0]  (.CLK(gated_clk),
    .QN(c0),
    .D(b2),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R \chain2_flop[1]  (.CLK(gated_clk),
    .QN(c1),
    .D(c0),
    .SE(scan_en),
    .SI(c0));
 SDFHx1_ASAP7_75t_R \chain2_flop[2]  (.CLK(gated_clk),
    .QN(c2),
    .D(c1),
    .SE(scan_en),
    .SI(c1));

 // Chain 3 on the ring clock
 SDFHx1_ASAP7_75t_R \chain3_flop[0]  (.CLK(ring_clk),
    .QN(d0),
    .D(ring_rst_n),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_R \chain3_flop[1]  (.CLK(ring_clk),
    .QN(d1),
    .D(d0),
    .SE(scan_en),
    .SI(d0));
 SDFHx1_ASAP7_75t_R \chain3_flop[2]  (.CLK(ring_clk),
    .QN(d2),
    .D(d1),
    .SE(scan_en),
    .SI(d1));
 AND2x2_ASAP7_75t_R data_gate (.A(c2),
    .B(d2),
    .Y(data_out));

 assign scan_out[0] = a2;
 assign scan_out[2] = c2;
 assign scan_out[3] = d2;
endmodule
