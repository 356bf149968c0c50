// Rate counters and snapshot: a snapshot copies the counters and clears them in the same cycle

module topo_top_counters
  import topo_pkg::*;
#(
  parameter int NUM_TILES = 16,
  localparam int MAX_SLOTS = 16,
  localparam int SNAPSHOT_BITS = 32 * MAX_SLOTS
) (
  input  logic clk,
  input  logic sync_rst_n,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [NUM_TILES-1:0] count_trigger,
  input  logic [NUM_TILES-1:0] count_decision,
  input  logic event_dropped,
  input  logic snapshot_request,
  output logic snapshot_done,
  output logic [MAX_SLOTS-1:0][31:0] rate_before_snapshot,
  output logic [MAX_SLOTS-1:0][31:0] rate_after_snapshot,
  output logic [31:0] dropped_snapshot,
  output logic snapshot_sequence
);

  // The copy cycle of a snapshot, in which no counter changes
  logic take;

  // Count triggers and decisions, and clear the counts in the copy cycle
  logic [NUM_TILES-1:0][31:0] rate_before;
  logic [NUM_TILES-1:0][31:0] rate_after;
  logic rate_clk;
  logic rate_change;

  assign rate_change = (count_trigger != '0);

  topo_clock_gate u_rate_gate (
    .clk(clk),
    .enable(rate_change || take || !rst_n),
    .test_enable(scan_en),
    .gated_clk(rate_clk)
  );

  always_ff @(posedge rate_clk) begin
    if (!rst_n || take) begin
      rate_before <= '0;
      rate_after <= '0;
    end else begin
      for (int k = 0; k < NUM_TILES; k++) begin
        rate_before[k] <= rate_before[k] + 32'(count_trigger[k]);
        rate_after[k] <= rate_after[k] + 32'(count_decision[k]);
      end
    end
  end

  // Count dropped events, and clear the count in the copy cycle
  logic [31:0] dropped;
  logic dropped_clk;

  topo_clock_gate u_dropped_gate (
    .clk(clk),
    .enable(event_dropped || take || !rst_n),
    .test_enable(scan_en),
    .gated_clk(dropped_clk)
  );

  always_ff @(posedge dropped_clk) begin
    if (!rst_n || take) begin
      dropped <= '0;
    end else begin
      dropped <= dropped + 32'd1;
    end
  end

  // Synchronize the snapshot request
  logic request_sync;
  logic cancelled;

  topo_sync u_request_sync (
    .clk(clk),
    .rst_n(sync_rst_n),
    .async_in(snapshot_request),
    .sync_out(request_sync)
  );

  // Ignore a request that was pending across a main reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cancelled <= 1'b1;
    end else if (!request_sync) begin
      cancelled <= 1'b0;
    end
  end

  // Take the copy in a cycle in which no counter changes
  assign take = request_sync && !cancelled && !snapshot_done && !rate_change && !event_dropped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_done <= 1'b0;
    end else if (take) begin
      snapshot_done <= 1'b1;
    end else if (!request_sync) begin
      snapshot_done <= 1'b0;
    end
  end

  // Copy into the snapshot registers, and toggle the sequence bit at every copy
  logic snapshot_clk;

  topo_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(take || !rst_n),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (!rst_n) begin
      rate_before_snapshot <= '0;
      rate_after_snapshot <= '0;
      dropped_snapshot <= '0;
      snapshot_sequence <= 1'b0;
    end else begin
      rate_before_snapshot <= SNAPSHOT_BITS'(rate_before);
      rate_after_snapshot <= SNAPSHOT_BITS'(rate_after);
      dropped_snapshot <= dropped;
      snapshot_sequence <= !snapshot_sequence;
    end
  end

endmodule
