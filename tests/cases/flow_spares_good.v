// Spare check case netlist: the good layout's cells without taps, fillers and decaps
module flow_spares (clk,
    din,
    en,
    ring_clk,
    scan_en,
    res,
    res2,
    scan_in,
    scan_out);
 input clk;
 input din;
 input en;
 input ring_clk;
 input scan_en;
 output res;
 output res2;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clknet_0;
 wire dq;
 wire gclk;
 wire scan_en_buf;
 wire q0;
 wire rq;
 wire scan_link_0;
 wire scan_link_1;
 wire scan_link_2;
 wire scan_link_3;
 wire spare_i00_hi;
 wire spare_i00_lo;
 wire spare_i01_hi;
 wire spare_i01_lo;

 flow_block blk0 ();
 BUFx4_ASAP7_75t_R clkbuf_0 (.A(clk),
    .Y(clknet_0));
 DFFHQNx1_ASAP7_75t_R dff0 (.CLK(gclk),
    .D(din),
    .QN(dq));
 HB1xp67_ASAP7_75t_R hold0 (.A(scan_link_0),
    .Y(scan_link_1));
 ICGx1_ASAP7_75t_R icg0 (.CLK(clknet_0),
    .ENA(en),
    .SE(scan_en_buf),
    .GCLK(gclk));
 BUFx2_ASAP7_75t_R obuf0 (.A(scan_link_3),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_R reg0 (.CLK(clknet_0),
    .D(din),
    .QN(q0),
    .SE(scan_en_buf),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R reg1 (.CLK(clknet_0),
    .D(din),
    .QN(scan_out[0]),
    .SE(scan_en_buf),
    .SI(scan_link_2));
 SDFHx1_ASAP7_75t_R ring_reg (.CLK(ring_clk),
    .D(din),
    .QN(rq),
    .SE(scan_en_buf),
    .SI(scan_in[1]));
 BUFx2_ASAP7_75t_R sebuf0 (.A(scan_en),
    .Y(scan_en_buf));
 SDFHx1_ASAP7_75t_R spare_i00_ff_clk_0 (.CLK(clknet_0),
    .D(spare_i00_lo),
    .QN(scan_link_0),
    .SE(scan_en_buf),
    .SI(q0));
 SDFHx1_ASAP7_75t_R spare_i00_ff_ring_clk_0 (.CLK(ring_clk),
    .D(spare_i00_lo),
    .QN(scan_link_3),
    .SE(scan_en_buf),
    .SI(rq));
 INVx2_ASAP7_75t_L spare_i00_g00 (.A(spare_i00_lo),
    .Y());
 NAND2xp5_ASAP7_75t_L spare_i00_g01 (.A(spare_i00_lo),
    .B(spare_i00_lo),
    .Y());
 TIEHIx1_ASAP7_75t_R spare_i00_tie_hi (.H(spare_i00_hi));
 TIELOx1_ASAP7_75t_R spare_i00_tie_lo (.L(spare_i00_lo));
 SDFHx1_ASAP7_75t_R spare_i01_ff_clk_0 (.CLK(clknet_0),
    .D(spare_i01_lo),
    .QN(scan_link_2),
    .SE(scan_en_buf),
    .SI(scan_link_1));
 INVx2_ASAP7_75t_L spare_i01_g00 (.A(spare_i01_lo),
    .Y());
 NAND2xp5_ASAP7_75t_L spare_i01_g01 (.A(spare_i01_lo),
    .B(spare_i01_lo),
    .Y());
 TIEHIx1_ASAP7_75t_R spare_i01_tie_hi (.H(spare_i01_hi));
 TIELOx1_ASAP7_75t_R spare_i01_tie_lo (.L(spare_i01_lo));
 INVx1_ASAP7_75t_R u_inv0 (.A(q0),
    .Y(res));
 assign res2 = dq;
endmodule
