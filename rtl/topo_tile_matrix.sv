// Tile pair matrix

module topo_tile_matrix
  import topo_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic mass_valid,
  input  logic [4:0] mass_slot,
  input  logic mass_bank,
  input  logic [MASS_BITS-1:0] mass,
  input  logic dr2_valid,
  input  logic [4:0] dr2_slot,
  input  logic dr2_bank,
  input  logic [DR2_BITS-1:0] dr2,
  input  logic status_valid,
  input  logic status_bank,
  input  logic [OBJECTS:0] status_present,
  input  logic [2:0] status_veto,
  input  logic read_bank,
  output logic [PAIR_SLOTS-1:0][MASS_BITS-1:0] read_mass,
  output logic [CROSS_SLOTS-1:0][DR2_BITS-1:0] read_dr2,
  output logic [OBJECTS:0] read_present,
  output logic [2:0] read_veto
);

  logic [1:0][PAIR_SLOTS-1:0][MASS_BITS-1:0] bank_mass;
  logic [1:0][CROSS_SLOTS-1:0][DR2_BITS-1:0] bank_dr2;
  logic [1:0][OBJECTS:0] bank_present;
  logic [1:0][2:0] bank_veto;

  // Each entry has its own clock gate and is written once per event. A bank is
  // next written by the event after next, at the 24-cycle spacing from cycle 54
  // of the event that it replaces, three cycles after that event's last read.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar s = 0; s < PAIR_SLOTS; s++) begin : g_mass
      logic write_clk;
      logic write_enable;
      logic [MASS_BITS-1:0] value;

      assign write_enable = mass_valid & (mass_bank == 1'(b)) & (mass_slot == 5'(s));

      topo_clock_gate u_gate (
        .clk(clk),
        .enable(write_enable),
        .test_enable(scan_en),
        .gated_clk(write_clk)
      );

      always_ff @(posedge write_clk) begin
        value <= mass;
      end

      assign bank_mass[b][s] = value;
    end

    for (genvar s = 0; s < CROSS_SLOTS; s++) begin : g_dr2
      logic write_clk;
      logic write_enable;
      logic [DR2_BITS-1:0] value;

      assign write_enable = dr2_valid & (dr2_bank == 1'(b)) & (dr2_slot == 5'(s));

      topo_clock_gate u_gate (
        .clk(clk),
        .enable(write_enable),
        .test_enable(scan_en),
        .gated_clk(write_clk)
      );

      always_ff @(posedge write_clk) begin
        value <= dr2;
      end

      assign bank_dr2[b][s] = value;
    end

    logic status_clk;
    logic status_enable;
    logic [OBJECTS:0] present;
    logic [2:0] veto;

    assign status_enable = status_valid & (status_bank == 1'(b));

    topo_clock_gate u_status_gate (
      .clk(clk),
      .enable(status_enable),
      .test_enable(scan_en),
      .gated_clk(status_clk)
    );

    always_ff @(posedge status_clk) begin
      present <= status_present;
      veto <= status_veto;
    end

    assign bank_present[b] = present;
    assign bank_veto[b] = veto;
  end

  // Select the bank being read
  assign read_mass = bank_mass[read_bank];
  assign read_dr2 = bank_dr2[read_bank];
  assign read_present = bank_present[read_bank];
  assign read_veto = bank_veto[read_bank];

endmodule
