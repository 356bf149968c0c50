// Unknown valids in a netlist

module own_reset_bad (clk,
    rst_n,
    ring_clk,
    ring_rst_n,
    in_valid,
    in_data,
    ring_in_valid,
    ring_in_data,
    out_valid,
    out_data,
    ring_out_valid,
    ring_out_data);
 input clk;
 input rst_n;
 input ring_clk;
 input ring_rst_n;
 input in_valid;
 input [7:0] in_data;
 input ring_in_valid;
 input [7:0] ring_in_data;
 output out_valid;
 output [7:0] out_data;
 output ring_out_valid;
 output [7:0] ring_out_data;

 wire seen_next;
 wire seen_n;
 wire ring_next;
 wire ring_n;

 // Sticky flag with no reset
 OR2x2_ASAP7_75t_R seen_or (.A(out_valid),
    .B(in_valid),
    .Y(seen_next));
 DFFHQNx1_ASAP7_75t_L seen_flop (.CLK(clk),
    .D(seen_next),
    .QN(seen_n));
 INVx1_ASAP7_75t_R seen_out (.A(seen_n),
    .Y(out_valid));

 // Valid from a data bit
 AND2x2_ASAP7_75t_SL ring_and (.A(ring_rst_n),
    .B(ring_in_data[0]),
    .Y(ring_next));
 DFFHQNx2_ASAP7_75t_R ring_flop (.CLK(ring_clk),
    .D(ring_next),
    .QN(ring_n));
 INVx1_ASAP7_75t_R ring_out (.A(ring_n),
    .Y(ring_out_valid));

 assign out_data = in_data;
 assign ring_out_data = ring_in_data;
endmodule
