// Top registers of the ring master

module topo_ring_master_registers
  import topo_pkg::*;
#(
  parameter int NUM_TILES = 16,
  localparam int MAX_SLOTS = 16,
  localparam int PRESCALE_BITS = 24
) (
  input  logic ring_clk,
  input  logic scan_en,
  input  logic write_enable,
  input  logic [7:0] address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  output logic readable,
  output logic writable,
  input  logic [MAX_SLOTS-1:0][31:0] rate_before_snapshot,
  input  logic [MAX_SLOTS-1:0][31:0] rate_after_snapshot,
  input  logic [31:0] dropped_snapshot,
  input  logic snapshot_sequence,
  output logic [3:0] select_shadow,
  output logic [MAX_SLOTS-1:0][7:0] mask_shadow,
  output logic [MAX_SLOTS-1:0][PRESCALE_BITS-1:0] prescale_shadow
);

  localparam int MASK_REGISTERS = MAX_SLOTS / 4;

  // Revision of the top's function in TILE_COUNT[15:8]: 1 from release 1.5, in which a snapshot clears the counters
  localparam logic [7:0] REVISION = 8'd1;

  // Decode the address
  logic is_select;
  logic is_mask;
  logic is_prescale;
  logic is_rate_before;
  logic is_rate_after;
  logic is_dropped;
  logic is_tile_count;
  logic [1:0] mask_index;
  logic [3:0] slot;

  assign is_select = (address == ADDR_COLLECTION_SELECT);
  assign is_mask = (address >= ADDR_TRIGGER_MASK) && (address < ADDR_TRIGGER_MASK + 8'(MASK_REGISTERS));
  assign is_prescale = (address[7:4] == ADDR_PRESCALE[7:4]);
  assign is_rate_before = (address[7:4] == ADDR_RATE_BEFORE[7:4]);
  assign is_rate_after = (address[7:4] == ADDR_RATE_AFTER[7:4]);
  assign is_dropped = (address == ADDR_DROPPED_EVENTS);
  assign is_tile_count = (address == ADDR_TILE_COUNT);
  assign mask_index = 2'(address - ADDR_TRIGGER_MASK);
  assign slot = address[3:0];

  assign writable = is_select || is_mask || is_prescale;
  assign readable = writable || is_rate_before || is_rate_after || is_dropped || is_tile_count;

  // Hold the shadow registers
  logic select_clk;
  logic [MASK_REGISTERS-1:0][31:0] mask_word;

  topo_clock_gate u_select_gate (
    .clk(ring_clk),
    .enable(write_enable && is_select),
    .test_enable(scan_en),
    .gated_clk(select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_shadow <= write_data[3:0];
  end

  for (genvar r = 0; r < MASK_REGISTERS; r++) begin : g_mask
    logic mask_clk;
    logic [31:0] word;

    topo_clock_gate u_mask_gate (
      .clk(ring_clk),
      .enable(write_enable && is_mask && (mask_index == 2'(r))),
      .test_enable(scan_en),
      .gated_clk(mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      word <= write_data;
    end

    assign mask_word[r] = word;

    for (genvar q = 0; q < 4; q++) begin : g_slot
      assign mask_shadow[4*r + q] = mask_word[r][8*q +: 8];
    end
  end

  for (genvar k = 0; k < MAX_SLOTS; k++) begin : g_prescale
    logic prescale_clk;
    logic [PRESCALE_BITS-1:0] factor;

    topo_clock_gate u_prescale_gate (
      .clk(ring_clk),
      .enable(write_enable && is_prescale && (slot == 4'(k))),
      .test_enable(scan_en),
      .gated_clk(prescale_clk)
    );

    always_ff @(posedge prescale_clk) begin
      factor <= write_data[PRESCALE_BITS-1:0];
    end

    assign prescale_shadow[k] = factor;
  end

  // Read back a register
  always_comb begin
    read_data = 32'd0;
    if (is_select) begin
      read_data[3:0] = select_shadow;
    end
    if (is_mask) begin
      read_data = mask_word[mask_index];
    end
    if (is_prescale) begin
      read_data[PRESCALE_BITS-1:0] = prescale_shadow[slot];
    end
    if (is_rate_before) begin
      read_data = rate_before_snapshot[slot];
    end
    if (is_rate_after) begin
      read_data = rate_after_snapshot[slot];
    end
    if (is_dropped) begin
      read_data = dropped_snapshot;
    end
    if (is_tile_count) begin
      read_data = {15'd0, snapshot_sequence, REVISION, 8'(NUM_TILES)};
    end
  end

endmodule
