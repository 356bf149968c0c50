// Event input, acceptance and collection select

module topo_top_input
  import topo_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic obj_valid,
  input  logic [TOP_BUS_BITS-1:0] obj_data,
  input  logic apply_armed,
  input  logic [3:0] select_shadow,
  output logic event_valid,
  output logic event_apply,
  output logic event_tag,
  output logic [TILE_BUS_BITS-1:0] event_data,
  output logic event_dropped
);

  localparam int COLLECTION_BITS = 3 * OBJECT_BITS;
  localparam int TOP_MET_OFFSET = COLLECTIONS * COLLECTION_BITS;
  localparam logic [4:0] SPACING_MET = 5'(EVENT_SPACING);
  localparam logic [3:0] SELECT_RESET = 4'b0100;

  // Register the inputs
  logic input_valid;
  logic [TOP_BUS_BITS-1:0] input_data;
  logic input_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= obj_valid;
    end
  end

  topo_clock_gate u_input_gate (
    .clk(clk),
    .enable(obj_valid),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= obj_data;
  end

  // Accept events at least 24 cycles apart
  logic [4:0] spacing;
  logic [4:0] spacing_next;
  logic spacing_met;
  logic accept;
  logic tag;

  // Decide a cycle ahead whether the spacing is met, because accept drives
  // the load enable of the whole tile bus.
  assign accept = input_valid && spacing_met;
  assign tag = accept && apply_armed;
  assign event_tag = tag;

  always_comb begin
    spacing_next = spacing;
    if (accept) begin
      spacing_next = 5'd1;
    end else if (spacing != SPACING_MET) begin
      spacing_next = spacing + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spacing <= SPACING_MET;
      spacing_met <= 1'b1;
    end else begin
      spacing <= spacing_next;
      spacing_met <= spacing_next == SPACING_MET;
    end
  end

  // Copy the collection select with the tagged event
  logic [3:0] select_active;
  logic [3:0] select_used;
  logic select_clk;

  assign select_used = tag ? select_shadow : select_active;

  topo_clock_gate u_select_gate (
    .clk(clk),
    .enable(tag || !rst_n),
    .test_enable(scan_en),
    .gated_clk(select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (!rst_n) begin
      select_active <= SELECT_RESET;
    end else begin
      select_active <= select_shadow;
    end
  end

  // Select collections A and B
  logic [COLLECTION_BITS-1:0] collection [COLLECTIONS];
  logic [TILE_BUS_BITS-1:0] selected;

  for (genvar c = 0; c < COLLECTIONS; c++) begin : g_collection
    assign collection[c] = input_data[c*COLLECTION_BITS +: COLLECTION_BITS];
  end

  assign selected = {input_data[TOP_MET_OFFSET +: MET_BITS], collection[select_used[3:2]], collection[select_used[1:0]]};

  // Register the tile bus
  logic event_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      event_apply <= 1'b0;
      event_dropped <= 1'b0;
    end else begin
      event_valid <= accept;
      event_apply <= tag;
      event_dropped <= input_valid && !accept;
    end
  end

  topo_clock_gate u_event_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(event_clk)
  );

  always_ff @(posedge event_clk) begin
    event_data <= selected;
  end

endmodule
