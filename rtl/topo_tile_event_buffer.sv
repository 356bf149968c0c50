// Tile event buffer

module topo_tile_event_buffer
  import topo_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic obj_valid,
  input  logic [TILE_BUS_BITS-1:0] obj_data,
  input  logic cfg_apply,
  input  logic [QUALITY_BITS-1:0] shadow_quality_min_a,
  input  logic [QUALITY_BITS-1:0] shadow_quality_min_b,
  output logic event_start,
  output logic event_bank,
  output logic event_apply,
  output logic [OBJECTS:0][ET_BITS-1:0] event_et,
  output logic [OBJECTS-1:0][ETA_BITS-1:0] event_eta,
  output logic [OBJECTS:0][PHI_BITS-1:0] event_phi,
  output logic [OBJECTS:0] event_present
);

  localparam int MET = OBJECTS;
  localparam int MET_OFFSET = OBJECTS * OBJECT_BITS;

  logic input_valid;
  logic input_apply;
  logic [TILE_BUS_BITS-1:0] input_data;
  logic [QUALITY_BITS-1:0] quality_min_a;
  logic [QUALITY_BITS-1:0] quality_min_b;
  logic [QUALITY_BITS-1:0] selected_min_a;
  logic [QUALITY_BITS-1:0] selected_min_b;
  logic [OBJECTS:0] present;
  logic buffer_clk;
  logic quality_clk;
  logic quality_enable;
  logic [4:0] event_gap;

  // Register the west-edge ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_apply <= 1'b0;
    end else begin
      input_valid <= obj_valid;
      input_apply <= obj_valid & cfg_apply;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= obj_data;
  end

  // Quality minima
  assign quality_enable = input_apply | ~rst_n;

  topo_clock_gate u_quality_gate (
    .clk(clk),
    .enable(quality_enable),
    .test_enable(scan_en),
    .gated_clk(quality_clk)
  );

  always_ff @(posedge quality_clk) begin
    if (!rst_n) begin
      quality_min_a <= '0;
      quality_min_b <= '0;
    end else begin
      quality_min_a <= shadow_quality_min_a;
      quality_min_b <= shadow_quality_min_b;
    end
  end

  // A tagged event is judged by the minima that it brings
  assign selected_min_a = input_apply ? shadow_quality_min_a : quality_min_a;
  assign selected_min_b = input_apply ? shadow_quality_min_b : quality_min_b;

  // Form the presence bits
  always_comb begin
    for (int k = 0; k < OBJECTS; k++) begin
      logic [ET_BITS-1:0] et;
      logic [QUALITY_BITS-1:0] quality;
      logic [QUALITY_BITS-1:0] minimum;
      et = input_data[k*OBJECT_BITS +: ET_BITS];
      quality = input_data[k*OBJECT_BITS + ET_BITS + ETA_BITS + PHI_BITS +: QUALITY_BITS];
      minimum = (k < 3) ? selected_min_a : selected_min_b;
      present[k] = (et != '0) && (quality >= minimum);
    end
    present[MET] = input_data[MET_OFFSET +: ET_BITS] != '0;
  end

  // Event control
  assign event_start = input_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_bank <= 1'b0;
      event_apply <= 1'b0;
    end else if (input_valid) begin
      event_bank <= ~event_bank;
      event_apply <= input_apply;
    end
  end

  // Hold the event for the pair slots
  topo_clock_gate u_buffer_gate (
    .clk(clk),
    .enable(input_valid),
    .test_enable(scan_en),
    .gated_clk(buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    for (int k = 0; k < OBJECTS; k++) begin
      event_et[k] <= input_data[k*OBJECT_BITS +: ET_BITS];
      event_eta[k] <= input_data[k*OBJECT_BITS + ET_BITS +: ETA_BITS];
      event_phi[k] <= input_data[k*OBJECT_BITS + ET_BITS + ETA_BITS +: PHI_BITS];
    end
    event_et[MET] <= input_data[MET_OFFSET +: ET_BITS];
    event_phi[MET] <= input_data[MET_OFFSET + ET_BITS +: PHI_BITS];
    event_present <= present;
  end

  // Check the event spacing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_gap <= '1;
    end else if (input_valid) begin
      event_gap <= '0;
    end else if (event_gap != '1) begin
      event_gap <= event_gap + 5'd1;
    end
  end

  // Arm the check at the first reset. Before it, from a random start, the
  // gap counter and the valid hold noise. The flag feeds only the assertion.
  logic spacing_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spacing_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && spacing_armed && input_valid) begin
      assert_event_spacing: assert (event_gap >= 5'(EVENT_SPACING - 1));
    end
  end

endmodule
