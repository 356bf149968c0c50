// Commit apply control

module topo_top_apply
  import topo_pkg::*;
(
  input  logic clk,
  input  logic sync_rst_n,
  input  logic rst_n,
  input  logic apply_request,
  input  logic event_tag,
  input  logic applied_event,
  output logic apply_armed,
  output logic result_apply,
  output logic apply_held,
  output logic apply_done
);

  // The tag is decided in cycle 0 and leaves the selection stage at edge 1,
  // and the tiles sample it at edge 4, so the tagged event's results are
  // captured at edge 61. The state follows the tag itself rather than the
  // registered copy, so that a request withdrawn in the tag's cycle cannot
  // leave a tagged event that the top's own copies miss.
  localparam int TAG_EDGE = 1;
  localparam int TILE_EDGE = 4;
  localparam int CAPTURE_EDGE = TILE_EDGE + TILE_LATENCY + 1;
  localparam logic [5:0] CAPTURE_TIME = 6'(CAPTURE_EDGE - TAG_EDGE - 1);

  typedef enum logic [1:0] {
    APPLY_IDLE,
    APPLY_ARMED,
    APPLY_TAGGED,
    APPLY_DONE
  } apply_state_t;

  apply_state_t state;
  logic request_sync;
  logic cancelled;
  logic [5:0] tag_time;

  // The synchronizer leaves reset two cycles before this unit, so that the
  // request level seen after a main reset is already the real one.
  topo_sync u_request_sync (
    .clk(clk),
    .rst_n(sync_rst_n),
    .async_in(apply_request),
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

  // Track the request and its tagged event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= APPLY_IDLE;
      tag_time <= 6'd0;
    end else begin
      case (state)
        APPLY_IDLE: begin
          if (request_sync && !cancelled) begin
            state <= APPLY_ARMED;
          end
        end
        APPLY_ARMED: begin
          if (event_tag) begin
            state <= APPLY_TAGGED;
            tag_time <= 6'd0;
          end else if (!request_sync) begin
            state <= APPLY_IDLE;
          end
        end
        APPLY_TAGGED: begin
          tag_time <= tag_time + 6'd1;
          if (applied_event) begin
            state <= APPLY_DONE;
          end
        end
        default: begin
          if (!request_sync) begin
            state <= APPLY_IDLE;
          end
        end
      endcase
    end
  end

  assign apply_armed = (state == APPLY_ARMED);

  // Mark the tagged event at result capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_apply <= 1'b0;
    end else begin
      result_apply <= (state == APPLY_TAGGED) && (tag_time == CAPTURE_TIME);
    end
  end

  // Report back to the ring domain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_held <= 1'b0;
      apply_done <= 1'b0;
    end else begin
      apply_held <= request_sync || (state != APPLY_IDLE);
      apply_done <= (state == APPLY_DONE);
    end
  end

endmodule
