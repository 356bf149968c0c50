// Reset case with unknown valids

module own_reset_bad (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic in_valid,
  input  logic [7:0] in_data,
  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic out_valid,
  output logic [7:0] out_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data
);

  logic seen;
  logic [7:0] data_stage;

  // Hold a flag that no reset clears
  always_ff @(posedge clk) begin
    seen <= seen | in_valid;
    data_stage <= in_data;
  end

  assign out_valid = seen;
  assign out_data = data_stage;

  // Take the valid from a data bit
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_data[0];
    end
    ring_out_data <= ring_in_data;
  end

endmodule
