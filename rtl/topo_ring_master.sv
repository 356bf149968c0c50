// Ring master

module topo_ring_master
  import topo_pkg::*;
#(
  parameter int NUM_TILES = 16,
  localparam int MAX_SLOTS = 16,
  localparam int PRESCALE_BITS = 24
) (
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic scan_en,
  input  logic ring_cmd_valid,
  input  logic [7:0] ring_cmd_data,
  output logic ring_rsp_valid,
  output logic [7:0] ring_rsp_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,
  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic apply_request,
  input  logic apply_held,
  input  logic apply_done,
  output logic snapshot_request,
  input  logic snapshot_done,
  input  logic [MAX_SLOTS-1:0][31:0] rate_before_snapshot,
  input  logic [MAX_SLOTS-1:0][31:0] rate_after_snapshot,
  input  logic [31:0] dropped_snapshot,
  input  logic snapshot_sequence,
  output logic [3:0] select_shadow,
  output logic [MAX_SLOTS-1:0][7:0] mask_shadow,
  output logic [MAX_SLOTS-1:0][PRESCALE_BITS-1:0] prescale_shadow
);

  localparam logic [7:0] STATUS_DONE_CODE = 8'h01;
  localparam logic [7:0] STATUS_ERROR_CODE = 8'h02;
  localparam logic [7:0] STATUS_BUSY_CODE = 8'h04;
  localparam logic [7:0] STATUS_TIMEOUT_CODE = 8'h0A;
  localparam logic [9:0] PACKET_TIME = 10'(PACKET_TIMEOUT);
  localparam logic [9:0] HANDSHAKE_TIME = 10'(HANDSHAKE_TIMEOUT);
  localparam logic [9:0] SETTLE_TIME = 10'd4;

  typedef enum logic [2:0] {
    EXEC_IDLE,
    EXEC_DECODE,
    EXEC_SEND,
    EXEC_WAIT,
    EXEC_REQUEST,
    EXEC_WITHDRAW,
    EXEC_RESPOND
  } exec_state_t;

  exec_state_t state;
  logic outstanding;

  assign outstanding = (state != EXEC_IDLE);

  // Register the command bytes
  // These registers have no reset, so that a command already running when
  // the ring reset ends is seen as such and skipped to its end.
  logic command_valid;
  logic command_previous;
  logic [7:0] command_data;

  always_ff @(posedge ring_clk) begin
    command_valid <= ring_cmd_valid;
    command_previous <= command_valid;
    command_data <= ring_cmd_data;
  end

  // Assemble host commands
  logic receiving;
  logic [2:0] receive_index;
  logic receive_busy;
  logic [7:0] receive_target;
  logic [7:0] receive_op;
  logic [7:0] receive_address;
  logic [31:0] receive_data;
  logic command_complete;
  logic command_start;

  assign command_start = command_valid && !receiving && (!command_previous || command_complete);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      receiving <= 1'b0;
      receive_index <= 3'd0;
      receive_busy <= 1'b0;
      command_complete <= 1'b0;
    end else begin
      command_complete <= 1'b0;
      if (command_start) begin
        receiving <= 1'b1;
        receive_index <= 3'd1;
        receive_busy <= outstanding || command_complete;
      end else if (receiving && !command_valid) begin
        receiving <= 1'b0;
      end else if (receiving) begin
        receive_index <= receive_index + 3'd1;
        if (receive_index == 3'd7) begin
          receiving <= 1'b0;
          command_complete <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (command_start) begin
      receive_target <= command_data;
    end
    if (receiving && command_valid) begin
      case (receive_index)
        3'd1: receive_op <= command_data;
        3'd2: receive_address <= command_data;
        3'd3, 3'd4, 3'd5, 3'd6: receive_data <= {receive_data[23:0], command_data};
        default: begin
        end
      endcase
    end
  end

  // Collect packets returning from the last tile
  logic [2:0] return_index;
  logic return_complete;
  logic [7:0] return_op;
  logic [7:0] return_address;
  logic [31:0] return_data;
  logic [7:0] return_status;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      return_index <= 3'd0;
      return_complete <= 1'b0;
    end else begin
      return_complete <= ring_in_valid && (return_index == 3'd7);
      if (ring_in_valid) begin
        return_index <= return_index + 3'd1;
      end else begin
        return_index <= 3'd0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid) begin
      case (return_index)
        3'd1: return_op <= ring_in_data;
        3'd2: return_address <= ring_in_data;
        3'd3, 3'd4, 3'd5, 3'd6: return_data <= {return_data[23:0], ring_in_data};
        3'd7: return_status <= ring_in_data;
        default: begin
        end
      endcase
    end
  end

  // Synchronize the handshake levels
  logic apply_held_sync;
  logic apply_done_sync;
  logic snapshot_done_sync;

  topo_sync u_held_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .async_in(apply_held),
    .sync_out(apply_held_sync)
  );

  topo_sync u_done_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .async_in(apply_done),
    .sync_out(apply_done_sync)
  );

  topo_sync u_snapshot_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .async_in(snapshot_done),
    .sync_out(snapshot_done_sync)
  );

  // Decode the command
  logic [7:0] target;
  logic [7:0] op;
  logic [7:0] address;
  logic [31:0] data;
  logic [7:0] response_status;
  logic [31:0] response_data;
  logic [9:0] timer;
  logic [2:0] send_index;

  logic target_valid;
  logic target_top;
  logic op_known;
  logic is_write;
  logic is_read;
  logic is_commit;
  logic to_ring;
  logic [31:0] echo_data;

  assign target_top = (target == TARGET_TOP);
  assign target_valid = target_top || (target < 8'(NUM_TILES));
  assign op_known = (op >= OP_WRITE) && (op <= OP_SNAPSHOT);
  assign is_write = (op == OP_WRITE);
  assign is_read = (op == OP_READ);
  assign is_commit = (op == OP_COMMIT);
  assign to_ring = (op == OP_BROADCAST) || (!target_top && (is_write || is_read));
  assign echo_data = (is_write || (op == OP_BROADCAST)) ? data : 32'd0;

  // Access the top registers
  logic register_write;
  logic [31:0] register_read_data;
  logic register_readable;
  logic register_writable;

  assign register_write = (state == EXEC_DECODE) && target_valid && target_top && is_write && register_writable;

  topo_ring_master_registers #(
    .NUM_TILES(NUM_TILES)
  ) u_registers (
    .ring_clk(ring_clk),
    .scan_en(scan_en),
    .write_enable(register_write),
    .address(address),
    .write_data(data),
    .read_data(register_read_data),
    .readable(register_readable),
    .writable(register_writable),
    .rate_before_snapshot(rate_before_snapshot),
    .rate_after_snapshot(rate_after_snapshot),
    .dropped_snapshot(dropped_snapshot),
    .snapshot_sequence(snapshot_sequence),
    .select_shadow(select_shadow),
    .mask_shadow(mask_shadow),
    .prescale_shadow(prescale_shadow)
  );

  // Follow the commit or snapshot handshake
  logic handshake_clear;
  logic handshake_acknowledged;
  logic request_raised;

  assign handshake_clear = is_commit ? !(apply_held_sync || apply_done_sync) : !snapshot_done_sync;
  assign handshake_acknowledged = is_commit ? apply_done_sync : snapshot_done_sync;
  assign request_raised = is_commit ? apply_request : snapshot_request;

  // Order the responses
  logic response_begin;
  logic busy_valid;
  logic busy_ready;
  logic busy_begin;
  logic [2:0] response_index;
  logic [63:0] response_shift;
  logic [23:0] busy_header;

  assign busy_begin = !ring_rsp_valid && busy_valid && busy_ready;
  assign response_begin = !ring_rsp_valid && !(busy_valid && busy_ready) && (state == EXEC_RESPOND);

  // Execute commands
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= EXEC_IDLE;
      timer <= 10'd0;
      send_index <= 3'd0;
      apply_request <= 1'b0;
      snapshot_request <= 1'b0;
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
      case (state)
        EXEC_IDLE: begin
          if (command_complete && !receive_busy) begin
            state <= EXEC_DECODE;
          end
        end
        EXEC_DECODE: begin
          timer <= 10'd0;
          send_index <= 3'd0;
          if (!target_valid || !op_known) begin
            state <= EXEC_RESPOND;
          end else if (to_ring) begin
            state <= EXEC_SEND;
          end else if (is_write || is_read) begin
            state <= EXEC_RESPOND;
          end else begin
            state <= EXEC_REQUEST;
          end
        end
        EXEC_SEND: begin
          timer <= timer + 10'd1;
          send_index <= send_index + 3'd1;
          ring_out_valid <= 1'b1;
          case (send_index)
            3'd0: ring_out_data <= (op == OP_BROADCAST) ? HOP_EXECUTED : target;
            3'd1: ring_out_data <= op;
            3'd2: ring_out_data <= address;
            3'd3: ring_out_data <= data[31:24];
            3'd4: ring_out_data <= data[23:16];
            3'd5: ring_out_data <= data[15:8];
            3'd6: ring_out_data <= data[7:0];
            default: ring_out_data <= 8'd0;
          endcase
          if (send_index == 3'd7) begin
            state <= EXEC_WAIT;
          end
        end
        EXEC_WAIT: begin
          timer <= timer + 10'd1;
          if (return_complete && (return_op == op) && (return_address == address)) begin
            state <= EXEC_RESPOND;
          end else if (timer >= PACKET_TIME) begin
            state <= EXEC_RESPOND;
          end
        end
        EXEC_REQUEST: begin
          timer <= timer + 10'd1;
          if (!request_raised && handshake_clear) begin
            apply_request <= is_commit;
            snapshot_request <= !is_commit;
          end
          if (request_raised && handshake_acknowledged) begin
            apply_request <= 1'b0;
            snapshot_request <= 1'b0;
            state <= EXEC_RESPOND;
          end else if (timer >= HANDSHAKE_TIME) begin
            apply_request <= 1'b0;
            snapshot_request <= 1'b0;
            timer <= 10'd0;
            state <= EXEC_WITHDRAW;
          end
        end
        EXEC_WITHDRAW: begin
          if (timer < SETTLE_TIME) begin
            timer <= timer + 10'd1;
          end else if (handshake_clear) begin
            state <= EXEC_RESPOND;
          end
        end
        default: begin
          if (response_begin) begin
            state <= EXEC_IDLE;
          end
        end
      endcase
    end
  end

  // Load the command and form its response
  always_ff @(posedge ring_clk) begin
    if ((state == EXEC_IDLE) && command_complete && !receive_busy) begin
      target <= receive_target;
      op <= receive_op;
      address <= receive_address;
      data <= receive_data;
    end
    case (state)
      EXEC_DECODE: begin
        response_data <= echo_data;
        if (!target_valid || !op_known) begin
          response_status <= STATUS_ERROR_CODE;
        end else if (target_top && is_write) begin
          response_status <= register_writable ? STATUS_DONE_CODE : STATUS_ERROR_CODE;
        end else if (target_top && is_read) begin
          response_status <= register_readable ? STATUS_DONE_CODE : STATUS_ERROR_CODE;
          response_data <= register_readable ? register_read_data : 32'd0;
        end
      end
      EXEC_WAIT: begin
        if (return_complete && (return_op == op) && (return_address == address)) begin
          response_status <= return_status;
          response_data <= return_data;
        end else begin
          response_status <= STATUS_TIMEOUT_CODE;
        end
      end
      EXEC_REQUEST: begin
        response_status <= STATUS_DONE_CODE;
        response_data <= 32'd0;
      end
      EXEC_WITHDRAW: begin
        response_status <= STATUS_TIMEOUT_CODE;
      end
      default: begin
      end
    endcase
  end

  // Hold one busy answer behind the outstanding response
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      busy_valid <= 1'b0;
      busy_ready <= 1'b0;
    end else if (command_complete && receive_busy && !busy_valid) begin
      busy_valid <= 1'b1;
      busy_ready <= !outstanding || response_begin;
    end else if (busy_begin) begin
      busy_valid <= 1'b0;
      busy_ready <= 1'b0;
    end else if (response_begin && busy_valid) begin
      busy_ready <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (command_complete && receive_busy && !busy_valid) begin
      busy_header <= {receive_target, receive_op, receive_address};
    end
  end

  // Send responses
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_rsp_valid <= 1'b0;
      response_index <= 3'd0;
      response_shift <= 64'd0;
    end else if (busy_begin) begin
      ring_rsp_valid <= 1'b1;
      response_index <= 3'd0;
      response_shift <= {busy_header, 32'd0, STATUS_BUSY_CODE};
    end else if (response_begin) begin
      ring_rsp_valid <= 1'b1;
      response_index <= 3'd0;
      response_shift <= {target, op, address, response_data, response_status};
    end else if (ring_rsp_valid) begin
      response_index <= response_index + 3'd1;
      response_shift <= {response_shift[55:0], 8'd0};
      if (response_index == 3'd7) begin
        ring_rsp_valid <= 1'b0;
      end
    end
  end

  assign ring_rsp_data = response_shift[63:56];

endmodule
