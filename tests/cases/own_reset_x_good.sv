// Reset case with known valids

module own_reset_good (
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

  logic [2:0] valid_stage;
  logic [7:0] data_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[1:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    data_stage <= in_data;
  end

  assign out_valid = valid_stage[2];
  assign out_data = out_valid ? data_stage : '0;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data <= ring_in_valid ? ring_in_data : '0;
    end
  end

endmodule
