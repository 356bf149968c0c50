// Tile window compares

module topo_tile_compare
  import topo_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  window_t [WINDOWS-1:0] shadow_windows,
  input  logic [MASS_BITS-1:0] shadow_target,
  input  logic config_load,
  input  logic candidate_valid,
  input  logic candidate_first,
  input  logic candidate_last,
  input  logic candidate_transverse,
  input  logic [MASS_BITS-1:0] candidate_pair,
  input  logic candidate_pair_live,
  input  logic [DR2_BITS-1:0] candidate_dr2,
  input  logic candidate_dr2_live,
  input  logic [MASS_BITS-1:0] candidate_triple,
  input  logic candidate_triple_live,
  input  logic [MASS_BITS-1:0] candidate_quad,
  input  logic candidate_quad_live,
  output logic result_valid,
  output logic [WINDOWS-1:0] result_cond,
  output logic [MASS_BITS-1:0] result_mass
);

  window_t [WINDOWS-1:0] windows;
  logic [MASS_BITS-1:0] target;
  logic config_clk;
  logic config_enable;

  logic [WINDOWS-1:0] hit;
  logic object_pair_live;
  logic [MASS_BITS-1:0] distance;

  logic stage1_valid;
  logic stage1_first;
  logic stage1_last;
  logic stage1_best_live;
  logic [WINDOWS-1:0] stage1_hit;
  logic [MASS_BITS-1:0] stage1_distance;
  logic [MASS_BITS-1:0] stage1_pair;

  logic best_live;
  logic [MASS_BITS-1:0] best_distance;
  logic [MASS_BITS-1:0] best_mass;
  logic [WINDOWS-1:0] cond;
  logic closer;

  // Active windows and target
  assign config_enable = config_load | ~rst_n;

  topo_clock_gate u_config_gate (
    .clk(clk),
    .enable(config_enable),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      windows <= '0;
      target <= '0;
    end else begin
      windows <= shadow_windows;
      target <= shadow_target;
    end
  end

  // Compare each window with the candidate of its source
  assign object_pair_live = candidate_pair_live & ~candidate_transverse;

  always_comb begin
    for (int k = 0; k < WINDOWS; k++) begin
      logic [MASS_BITS-1:0] value;
      logic live;
      case (windows[k].source)
        SOURCE_PAIR_MASS: begin
          value = candidate_pair;
          live = object_pair_live;
        end
        SOURCE_TRANSVERSE_MASS: begin
          value = candidate_pair;
          live = candidate_pair_live & candidate_transverse;
        end
        SOURCE_CROSS_DR2: begin
          value = MASS_BITS'(candidate_dr2);
          live = candidate_dr2_live;
        end
        SOURCE_TRIPLE_MASS: begin
          value = candidate_triple;
          live = candidate_triple_live;
        end
        SOURCE_QUAD_MASS: begin
          value = candidate_quad;
          live = candidate_quad_live;
        end
        default: begin
          value = candidate_pair;
          live = 1'b0;
        end
      endcase
      hit[k] = windows[k].enable & live & (value >= windows[k].low) & (value <= windows[k].high);
    end
  end

  // Measure the pair mass from the target
  assign distance = (candidate_pair >= target) ? (candidate_pair - target) : (target - candidate_pair);

  // Stage 1: hits and distance
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_first <= 1'b0;
      stage1_last <= 1'b0;
    end else begin
      stage1_valid <= candidate_valid;
      stage1_first <= candidate_first;
      stage1_last <= candidate_last;
    end
  end

  always_ff @(posedge clk) begin
    stage1_hit <= hit;
    stage1_best_live <= object_pair_live;
    stage1_distance <= distance;
    stage1_pair <= candidate_pair;
  end

  // Stage 2: accumulate the event, ties keep the lower slot
  assign closer = stage1_first | ~best_live | (stage1_distance < best_distance);

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      if (stage1_first) begin
        cond <= stage1_hit;
      end else begin
        cond <= cond | stage1_hit;
      end
      if (stage1_best_live && closer) begin
        best_live <= 1'b1;
        best_distance <= stage1_distance;
        best_mass <= stage1_pair;
      end else if (stage1_first) begin
        best_live <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= stage1_valid & stage1_last;
    end
  end

  assign result_cond = cond;
  assign result_mass = best_live ? best_mass : '0;

endmodule
