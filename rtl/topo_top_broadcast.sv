// Object bus broadcast tree

module topo_top_broadcast
  import topo_pkg::*;
#(
  parameter int GROUPS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic event_valid,
  input  logic event_apply,
  input  logic [TILE_BUS_BITS-1:0] event_data,
  output logic [GROUPS-1:0] group_valid,
  output logic [GROUPS-1:0] group_apply,
  output logic [GROUPS-1:0][TILE_BUS_BITS-1:0] group_data
);

  // Register in the west strip
  logic west_valid;
  logic west_apply;
  logic [TILE_BUS_BITS-1:0] west_data;
  logic west_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
      west_apply <= 1'b0;
    end else begin
      west_valid <= event_valid;
      west_apply <= event_apply;
    end
  end

  topo_clock_gate u_west_gate (
    .clk(clk),
    .enable(event_valid),
    .test_enable(scan_en),
    .gated_clk(west_clk)
  );

  always_ff @(posedge west_clk) begin
    west_data <= event_data;
  end

  // Copy for each group of four tiles
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic group_clk;
    logic [TILE_BUS_BITS-1:0] copy_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        group_valid[g] <= 1'b0;
        group_apply[g] <= 1'b0;
      end else begin
        group_valid[g] <= west_valid;
        group_apply[g] <= west_apply;
      end
    end

    topo_clock_gate u_group_gate (
      .clk(clk),
      .enable(west_valid),
      .test_enable(scan_en),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      copy_data <= west_data;
    end

    assign group_data[g] = copy_data;
  end

endmodule
