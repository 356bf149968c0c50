// Chains through two copies of a block

module own_block (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire a0;
 wire b0;
 wire b1;

 SDFHx1_ASAP7_75t_R \first[0]  (.CLK(clk),
    .QN(a0),
    .D(b1),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \first[1]  (.CLK(clk),
    .QN(scan_out[0]),
    .D(a0),
    .SE(scan_en),
    .SI(a0));
 SDFHx1_ASAP7_75t_R \second[0]  (.CLK(clk),
    .QN(b0),
    .D(a0),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \second[1]  (.CLK(clk),
    .QN(b1),
    .D(b0),
    .SE(scan_en),
    .SI(b0));
 INVx1_ASAP7_75t_R output1 (.A(b1),
    .Y(scan_out[1]));
endmodule

module own_blocks (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire [1:0] into_block;
 wire [1:0] between;
 wire [1:0] from_block;
 wire head1;

 SDFHx1_ASAP7_75t_R \head[0]  (.CLK(clk),
    .QN(into_block[0]),
    .D(from_block[1]),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \head[1]  (.CLK(clk),
    .QN(head1),
    .D(from_block[0]),
    .SE(scan_en),
    .SI(scan_in[1]));
 own_block block0 (.clk(clk),
    .scan_en(scan_en),
    .scan_in({head1, into_block[0]}),
    .scan_out(between));
 own_block block1 (.clk(clk),
    .scan_en(scan_en),
    .scan_in(between[1:0]),
    .scan_out(from_block));
 SDFHx1_ASAP7_75t_R \tail[0]  (.CLK(clk),
    .QN(scan_out[0]),
    .D(between[0]),
    .SE(scan_en),
    .SI(from_block[0]));
 SDFHx1_ASAP7_75t_R \tail[1]  (.CLK(clk),
    .QN(scan_out[1]),
    .D(between[1]),
    .SE(scan_en),
    .SI(from_block[1]));
endmodule
