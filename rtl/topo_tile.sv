// Photinia-TOPO tile

module topo_tile
  import topo_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic obj_valid,
  input  logic [205:0] obj_data,
  input  logic cfg_apply,
  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  input  logic scan_en,
  // Scan inputs are connected when the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic res_valid,
  output logic [7:0] res_cond,
  output logic [23:0] res_mass,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,
  output logic [15:0] scan_out
);

  tile_config_t shadow_config;

  logic event_start;
  logic event_bank;
  logic event_apply;
  logic [OBJECTS:0][ET_BITS-1:0] event_et;
  logic [OBJECTS-1:0][ETA_BITS-1:0] event_eta;
  logic [OBJECTS:0][PHI_BITS-1:0] event_phi;
  logic [OBJECTS:0] event_present;

  logic threshold_load;
  logic dr2_valid;
  logic [4:0] dr2_slot;
  logic dr2_bank;
  logic [DR2_BITS-1:0] dr2;
  logic mass_valid;
  logic [4:0] mass_slot;
  logic mass_bank;
  logic mass_apply;
  logic [MASS_BITS-1:0] mass;

  logic status_valid;
  logic status_bank;
  logic [OBJECTS:0] status_present;
  logic [2:0] status_veto;

  logic read_bank;
  logic [PAIR_SLOTS-1:0][MASS_BITS-1:0] read_mass;
  logic [CROSS_SLOTS-1:0][DR2_BITS-1:0] read_dr2;
  logic [OBJECTS:0] read_present;
  logic [2:0] read_veto;

  logic config_load;
  logic candidate_valid;
  logic candidate_first;
  logic candidate_last;
  logic candidate_transverse;
  logic [MASS_BITS-1:0] candidate_pair;
  logic candidate_pair_live;
  logic [DR2_BITS-1:0] candidate_dr2;
  logic candidate_dr2_live;
  logic [MASS_BITS-1:0] candidate_triple;
  logic candidate_triple_live;
  logic [MASS_BITS-1:0] candidate_quad;
  logic candidate_quad_live;

  logic result_valid;
  logic [WINDOWS-1:0] result_cond;
  logic [MASS_BITS-1:0] result_mass;

  topo_tile_event_buffer u_event_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .obj_valid(obj_valid),
    .obj_data(obj_data),
    .cfg_apply(cfg_apply),
    .shadow_quality_min_a(shadow_config.quality_min_a),
    .shadow_quality_min_b(shadow_config.quality_min_b),
    .event_start(event_start),
    .event_bank(event_bank),
    .event_apply(event_apply),
    .event_et(event_et),
    .event_eta(event_eta),
    .event_phi(event_phi),
    .event_present(event_present)
  );

  topo_tile_pair_engine u_pair_engine (
    .clk(clk),
    .rst_n(rst_n),
    .event_start(event_start),
    .event_bank(event_bank),
    .event_apply(event_apply),
    .event_et(event_et),
    .event_eta(event_eta),
    .event_phi(event_phi),
    .threshold_load(threshold_load),
    .dr2_valid(dr2_valid),
    .dr2_slot(dr2_slot),
    .dr2_bank(dr2_bank),
    .dr2(dr2),
    .mass_valid(mass_valid),
    .mass_slot(mass_slot),
    .mass_bank(mass_bank),
    .mass_apply(mass_apply),
    .mass(mass)
  );

  topo_tile_overlap u_overlap (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .shadow_threshold(shadow_config.dr2_threshold),
    .threshold_load(threshold_load),
    .event_present(event_present),
    .dr2_valid(dr2_valid),
    .dr2_slot(dr2_slot),
    .dr2_bank(dr2_bank),
    .dr2(dr2),
    .status_valid(status_valid),
    .status_bank(status_bank),
    .status_present(status_present),
    .status_veto(status_veto)
  );

  topo_tile_matrix u_matrix (
    .clk(clk),
    .scan_en(scan_en),
    .mass_valid(mass_valid),
    .mass_slot(mass_slot),
    .mass_bank(mass_bank),
    .mass(mass),
    .dr2_valid(dr2_valid),
    .dr2_slot(dr2_slot),
    .dr2_bank(dr2_bank),
    .dr2(dr2),
    .status_valid(status_valid),
    .status_bank(status_bank),
    .status_present(status_present),
    .status_veto(status_veto),
    .read_bank(read_bank),
    .read_mass(read_mass),
    .read_dr2(read_dr2),
    .read_present(read_present),
    .read_veto(read_veto)
  );

  topo_tile_sum_engine u_sum_engine (
    .clk(clk),
    .rst_n(rst_n),
    .mass_valid(mass_valid),
    .mass_slot(mass_slot),
    .mass_bank(mass_bank),
    .mass_apply(mass_apply),
    .read_bank(read_bank),
    .read_mass(read_mass),
    .read_dr2(read_dr2),
    .read_present(read_present),
    .read_veto(read_veto),
    .config_load(config_load),
    .candidate_valid(candidate_valid),
    .candidate_first(candidate_first),
    .candidate_last(candidate_last),
    .candidate_transverse(candidate_transverse),
    .candidate_pair(candidate_pair),
    .candidate_pair_live(candidate_pair_live),
    .candidate_dr2(candidate_dr2),
    .candidate_dr2_live(candidate_dr2_live),
    .candidate_triple(candidate_triple),
    .candidate_triple_live(candidate_triple_live),
    .candidate_quad(candidate_quad),
    .candidate_quad_live(candidate_quad_live)
  );

  topo_tile_compare u_compare (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .shadow_windows(shadow_config.windows),
    .shadow_target(shadow_config.target_mass),
    .config_load(config_load),
    .candidate_valid(candidate_valid),
    .candidate_first(candidate_first),
    .candidate_last(candidate_last),
    .candidate_transverse(candidate_transverse),
    .candidate_pair(candidate_pair),
    .candidate_pair_live(candidate_pair_live),
    .candidate_dr2(candidate_dr2),
    .candidate_dr2_live(candidate_dr2_live),
    .candidate_triple(candidate_triple),
    .candidate_triple_live(candidate_triple_live),
    .candidate_quad(candidate_quad),
    .candidate_quad_live(candidate_quad_live),
    .result_valid(result_valid),
    .result_cond(result_cond),
    .result_mass(result_mass)
  );

  topo_tile_result u_result (
    .clk(clk),
    .rst_n(rst_n),
    .result_valid(result_valid),
    .result_cond(result_cond),
    .result_mass(result_mass),
    .res_valid(res_valid),
    .res_cond(res_cond),
    .res_mass(res_mass)
  );

  topo_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .shadow_config(shadow_config)
  );

  // Tie the scan outputs until the chains are stitched
  assign scan_out = '0;

endmodule
