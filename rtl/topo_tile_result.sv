// Tile result register

module topo_tile_result
  import topo_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic result_valid,
  input  logic [WINDOWS-1:0] result_cond,
  input  logic [MASS_BITS-1:0] result_mass,
  output logic res_valid,
  output logic [WINDOWS-1:0] res_cond,
  output logic [MASS_BITS-1:0] res_mass
);

  // Hold the outputs at zero between results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_cond <= '0;
      res_mass <= '0;
    end else begin
      res_valid <= result_valid;
      res_cond <= result_valid ? result_cond : '0;
      res_mass <= result_valid ? result_mass : '0;
    end
  end

endmodule
