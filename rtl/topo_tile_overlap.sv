// Tile overlap removal

module topo_tile_overlap
  import topo_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [DR2_BITS-1:0] shadow_threshold,
  input  logic threshold_load,
  input  logic [OBJECTS:0] event_present,
  input  logic dr2_valid,
  input  logic [4:0] dr2_slot,
  input  logic dr2_bank,
  input  logic [DR2_BITS-1:0] dr2,
  output logic status_valid,
  output logic status_bank,
  output logic [OBJECTS:0] status_present,
  output logic [2:0] status_veto
);

  localparam int LAST_CROSS_SLOT = CROSS_SLOTS - 1;

  logic [DR2_BITS-1:0] threshold;
  logic threshold_clk;
  logic threshold_enable;
  logic cross_slot;
  logic below_threshold;
  logic [2:0] veto;
  logic [2:0] veto_hit;
  logic [2:0] veto_next;

  // Active threshold
  assign threshold_enable = threshold_load | ~rst_n;

  topo_clock_gate u_threshold_gate (
    .clk(clk),
    .enable(threshold_enable),
    .test_enable(scan_en),
    .gated_clk(threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (!rst_n) begin
      threshold <= '0;
    end else begin
      threshold <= shadow_threshold;
    end
  end

  // Veto the B object of a close cross pair
  assign cross_slot = dr2_valid & (dr2_slot < 5'(CROSS_SLOTS));
  assign below_threshold = dr2 < threshold;

  always_comb begin
    veto_hit = '0;
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        if (dr2_slot == 5'(3 * i + j) && event_present[i] && event_present[3 + j]) begin
          veto_hit[j] = veto_hit[j] | (cross_slot & below_threshold);
        end
      end
    end
  end

  assign veto_next = (dr2_slot == '0) ? veto_hit : (veto | veto_hit);

  // Collect the vetoes of the nine cross slots
  always_ff @(posedge clk) begin
    if (cross_slot) begin
      veto <= veto_next;
    end
  end

  // Hand the complete vector to the matrix
  assign status_valid = dr2_valid & (dr2_slot == 5'(LAST_CROSS_SLOT));
  assign status_bank = dr2_bank;
  assign status_present = event_present;
  assign status_veto = veto_next;

endmodule
