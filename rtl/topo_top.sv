// Photinia-TOPO top level

module topo_top
  import topo_pkg::*;
#(
  parameter int NUM_TILES = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic obj_valid,
  input  logic [391:0] obj_data,
  output logic decision_valid,
  output logic [15:0] decision,
  output logic readout_valid,
  output logic [511:0] readout,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_cmd_valid,
  input  logic [7:0] ring_cmd_data,
  output logic ring_rsp_valid,
  output logic [7:0] ring_rsp_data,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int GROUPS = (NUM_TILES + 3) / 4;
  localparam int MAX_SLOTS = 16;
  localparam int PRESCALE_BITS = 24;
  localparam int SCAN_CHAINS = 16;
  localparam int UNIT_INPUT = 0;
  localparam int UNIT_CONTROL = 1;
  localparam int UNIT_RESULT = 2;
  localparam int UNITS = 3;

  // Synchronize and distribute the resets
  logic main_sync_rst_n;
  logic [GROUPS+UNITS-1:0] main_copy_rst_n;
  logic [GROUPS-1:0] main_group_rst_n;
  logic [UNITS-1:0] main_unit_rst_n;
  logic ring_sync_rst_n;
  logic [GROUPS-1:0] ring_group_rst_n;

  topo_top_reset #(
    .COPIES(GROUPS + UNITS)
  ) u_main_reset (
    .clk(clk),
    .async_rst_n(rst_n),
    .sync_rst_n(main_sync_rst_n),
    .copy_rst_n(main_copy_rst_n)
  );

  // Release the top's units on the same edge as the tiles
  assign main_group_rst_n = main_copy_rst_n[GROUPS-1:0];
  assign main_unit_rst_n = main_copy_rst_n[GROUPS +: UNITS];

  // The ring master runs from the synchronizer output, which lets a host
  // command start in the second ring_clk cycle after ring_rst_n rises.
  topo_top_reset #(
    .COPIES(GROUPS)
  ) u_ring_reset (
    .clk(ring_clk),
    .async_rst_n(ring_rst_n),
    .sync_rst_n(ring_sync_rst_n),
    .copy_rst_n(ring_group_rst_n)
  );

  // Declare the crossing signals
  logic [3:0] select_shadow;
  logic [MAX_SLOTS-1:0][7:0] mask_shadow;
  logic [MAX_SLOTS-1:0][PRESCALE_BITS-1:0] prescale_shadow;
  logic [MAX_SLOTS-1:0][31:0] rate_before_snapshot;
  logic [MAX_SLOTS-1:0][31:0] rate_after_snapshot;
  logic [31:0] dropped_snapshot;
  logic snapshot_sequence;
  logic apply_request;
  logic apply_held;
  logic apply_done;
  logic snapshot_request;
  logic snapshot_done;

  // Accept events and select collections
  logic apply_armed;
  logic event_valid;
  logic event_apply;
  logic event_tag;
  logic [TILE_BUS_BITS-1:0] event_data;
  logic event_dropped;

  topo_top_input u_input (
    .clk(clk),
    .rst_n(main_unit_rst_n[UNIT_INPUT]),
    .scan_en(scan_en),
    .obj_valid(obj_valid),
    .obj_data(obj_data),
    .apply_armed(apply_armed),
    .select_shadow(select_shadow),
    .event_valid(event_valid),
    .event_apply(event_apply),
    .event_tag(event_tag),
    .event_data(event_data),
    .event_dropped(event_dropped)
  );

  // Broadcast the tile bus
  logic [GROUPS-1:0] group_valid;
  logic [GROUPS-1:0] group_apply;
  logic [GROUPS-1:0][TILE_BUS_BITS-1:0] group_data;

  topo_top_broadcast #(
    .GROUPS(GROUPS)
  ) u_broadcast (
    .clk(clk),
    .rst_n(main_unit_rst_n[UNIT_INPUT]),
    .scan_en(scan_en),
    .event_valid(event_valid),
    .event_apply(event_apply),
    .event_data(event_data),
    .group_valid(group_valid),
    .group_apply(group_apply),
    .group_data(group_data)
  );

  // Chain the tiles in ring order
  logic [NUM_TILES-1:0] res_valid;
  logic [NUM_TILES-1:0][WINDOWS-1:0] res_cond;
  logic [NUM_TILES-1:0][MASS_BITS-1:0] res_mass;
  logic [NUM_TILES:0] ring_valid;
  logic [NUM_TILES:0][7:0] ring_data;
  logic [NUM_TILES:0][SCAN_CHAINS-1:0] scan_chain;

  assign scan_chain[0] = scan_in;

  for (genvar k = 0; k < NUM_TILES; k++) begin : g_tile
    topo_tile u_tile (
      .clk(clk),
      .rst_n(main_group_rst_n[k / 4]),
      .ring_clk(ring_clk),
      .ring_rst_n(ring_group_rst_n[k / 4]),
      .obj_valid(group_valid[k / 4]),
      .obj_data(group_data[k / 4]),
      .cfg_apply(group_apply[k / 4]),
      .ring_in_valid(ring_valid[k]),
      .ring_in_data(ring_data[k]),
      .scan_en(scan_en),
      .scan_in(scan_chain[k]),
      .res_valid(res_valid[k]),
      .res_cond(res_cond[k]),
      .res_mass(res_mass[k]),
      .ring_out_valid(ring_valid[k + 1]),
      .ring_out_data(ring_data[k + 1]),
      .scan_out(scan_chain[k + 1])
    );
  end

  assign scan_out = scan_chain[NUM_TILES];

  // Control the commit apply
  logic result_apply;
  logic applied_event;

  topo_top_apply u_apply (
    .clk(clk),
    .sync_rst_n(main_sync_rst_n),
    .rst_n(main_unit_rst_n[UNIT_CONTROL]),
    .apply_request(apply_request),
    .event_tag(event_tag),
    .applied_event(applied_event),
    .apply_armed(apply_armed),
    .result_apply(result_apply),
    .apply_held(apply_held),
    .apply_done(apply_done)
  );

  // Form triggers and decisions
  logic [NUM_TILES-1:0] count_trigger;
  logic [NUM_TILES-1:0] count_decision;

  topo_top_result #(
    .NUM_TILES(NUM_TILES)
  ) u_result (
    .clk(clk),
    .rst_n(main_unit_rst_n[UNIT_RESULT]),
    .scan_en(scan_en),
    .res_valid(res_valid),
    .res_cond(res_cond),
    .res_mass(res_mass),
    .result_apply(result_apply),
    .mask_shadow(mask_shadow),
    .prescale_shadow(prescale_shadow),
    .count_trigger(count_trigger),
    .count_decision(count_decision),
    .applied_event(applied_event),
    .decision_valid(decision_valid),
    .decision(decision),
    .readout_valid(readout_valid),
    .readout(readout)
  );

  // Count rates and take snapshots
  topo_top_counters #(
    .NUM_TILES(NUM_TILES)
  ) u_counters (
    .clk(clk),
    .sync_rst_n(main_sync_rst_n),
    .rst_n(main_unit_rst_n[UNIT_CONTROL]),
    .scan_en(scan_en),
    .count_trigger(count_trigger),
    .count_decision(count_decision),
    .event_dropped(event_dropped),
    .snapshot_request(snapshot_request),
    .snapshot_done(snapshot_done),
    .rate_before_snapshot(rate_before_snapshot),
    .rate_after_snapshot(rate_after_snapshot),
    .dropped_snapshot(dropped_snapshot),
    .snapshot_sequence(snapshot_sequence)
  );

  // Serve the host
  topo_ring_master #(
    .NUM_TILES(NUM_TILES)
  ) u_ring_master (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_sync_rst_n),
    .scan_en(scan_en),
    .ring_cmd_valid(ring_cmd_valid),
    .ring_cmd_data(ring_cmd_data),
    .ring_rsp_valid(ring_rsp_valid),
    .ring_rsp_data(ring_rsp_data),
    .ring_out_valid(ring_valid[0]),
    .ring_out_data(ring_data[0]),
    .ring_in_valid(ring_valid[NUM_TILES]),
    .ring_in_data(ring_data[NUM_TILES]),
    .apply_request(apply_request),
    .apply_held(apply_held),
    .apply_done(apply_done),
    .snapshot_request(snapshot_request),
    .snapshot_done(snapshot_done),
    .rate_before_snapshot(rate_before_snapshot),
    .rate_after_snapshot(rate_after_snapshot),
    .dropped_snapshot(dropped_snapshot),
    .snapshot_sequence(snapshot_sequence),
    .select_shadow(select_shadow),
    .mask_shadow(mask_shadow),
    .prescale_shadow(prescale_shadow)
  );

endmodule
