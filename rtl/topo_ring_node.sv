// Configuration ring node

module topo_ring_node
  import topo_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic scan_en,
  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,
  output tile_config_t shadow_config
);

  localparam int WRITE_GROUPS = 20;
  localparam int GROUP_OVERLAP = 0;
  localparam int GROUP_QUALITY = 1;
  localparam int GROUP_TARGET = 2;
  localparam int GROUP_CONTROL = 3;
  localparam int GROUP_LOW = 4;
  localparam int GROUP_HIGH = 12;

  logic in_valid;
  logic [7:0] in_data;
  logic [2:0] byte_index;
  logic hop_zero;
  logic [7:0] op;
  logic [7:0] address;
  logic [31:0] write_data;

  // Register the input byte
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
      in_data <= 8'd0;
    end else begin
      in_valid <= ring_in_valid;
      in_data <= ring_in_data;
    end
  end

  // Track the position of the input byte
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      byte_index <= 3'd0;
    end else if (!in_valid) begin
      byte_index <= 3'd0;
    end else begin
      byte_index <= byte_index + 3'd1;
    end
  end

  // Capture the packet header
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      hop_zero <= 1'b0;
      op <= 8'd0;
      address <= 8'd0;
    end else if (in_valid) begin
      if (byte_index == 3'd0) begin
        hop_zero <= (in_data == 8'd0);
      end
      if (byte_index == 3'd1) begin
        op <= in_data;
      end
      if (byte_index == 3'd2) begin
        address <= in_data;
      end
    end
  end

  // Decode the operation
  logic is_broadcast;
  logic executing;
  logic op_known;
  logic address_known;
  logic reading;
  logic writing;
  logic execute_error;

  assign is_broadcast = (op == OP_BROADCAST);
  assign executing = hop_zero || is_broadcast;
  assign op_known = (op == OP_WRITE) || (op == OP_READ) || is_broadcast;
  assign address_known = (address <= ADDR_WINDOW_CONTROL)
                      || ((address >= ADDR_WINDOW_LOW) && (address < ADDR_WINDOW_HIGH + 8'd8));
  assign execute_error = executing && !(op_known && address_known);
  assign reading = executing && (op == OP_READ);
  assign writing = executing && ((op == OP_WRITE) || is_broadcast) && address_known;

  // Hold the write data until the status byte
  logic data_byte;
  logic data_clk;

  assign data_byte = in_valid && (byte_index >= 3'd3) && (byte_index <= 3'd6);

  topo_clock_gate u_data_gate (
    .clk(ring_clk),
    .enable(data_byte),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data <= {write_data[23:0], in_data};
  end

  // Read back the addressed shadow register
  logic [31:0] read_word;
  logic [2:0] window_index;

  assign window_index = address[2:0];

  always_comb begin
    read_word = 32'd0;
    if (address == ADDR_OVERLAP) begin
      read_word[DR2_BITS-1:0] = shadow_config.dr2_threshold;
    end
    if (address == ADDR_QUALITY) begin
      read_word[1:0] = shadow_config.quality_min_a;
      read_word[3:2] = shadow_config.quality_min_b;
    end
    if (address == ADDR_TARGET) begin
      read_word[MASS_BITS-1:0] = shadow_config.target_mass;
    end
    if (address == ADDR_WINDOW_CONTROL) begin
      for (int k = 0; k < WINDOWS; k++) begin
        read_word[4*k +: 3] = shadow_config.windows[k].source;
        read_word[4*k + 3] = shadow_config.windows[k].enable;
      end
    end
    if ((address & 8'hF8) == ADDR_WINDOW_LOW) begin
      read_word[MASS_BITS-1:0] = shadow_config.windows[window_index].low;
    end
    if ((address & 8'hF8) == ADDR_WINDOW_HIGH) begin
      read_word[MASS_BITS-1:0] = shadow_config.windows[window_index].high;
    end
  end

  // Modify the byte on its way through
  logic next_is_broadcast;
  logic [7:0] next_data;

  // The op byte is still at the port when the hop leaves, so a broadcast is
  // recognized there to keep its hop unchanged.
  assign next_is_broadcast = ring_in_valid && (ring_in_data == OP_BROADCAST);

  always_comb begin
    next_data = in_data;
    case (byte_index)
      3'd0: begin
        if (next_is_broadcast) begin
          next_data = in_data;
        end else if ((in_data == 8'd0) || (in_data == HOP_EXECUTED)) begin
          next_data = HOP_EXECUTED;
        end else begin
          next_data = in_data - 8'd1;
        end
      end
      3'd3: begin
        if (reading) begin
          next_data = read_word[31:24];
        end
      end
      3'd4: begin
        if (reading) begin
          next_data = read_word[23:16];
        end
      end
      3'd5: begin
        if (reading) begin
          next_data = read_word[15:8];
        end
      end
      3'd6: begin
        if (reading) begin
          next_data = read_word[7:0];
        end
      end
      3'd7: begin
        next_data[STATUS_DONE] = in_data[STATUS_DONE] || executing;
        next_data[STATUS_ERROR] = in_data[STATUS_ERROR] || execute_error;
      end
      default: begin
        next_data = in_data;
      end
    endcase
  end

  // Register the output byte
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      ring_out_valid <= in_valid;
      ring_out_data <= in_valid ? next_data : 8'd0;
    end
  end

  // Decode the write strobes
  logic status_byte;
  logic [WRITE_GROUPS-1:0] write_enable;
  logic [WRITE_GROUPS-1:0] group_clk;

  assign status_byte = in_valid && (byte_index == 3'd7) && writing;

  always_comb begin
    write_enable = '0;
    write_enable[GROUP_OVERLAP] = status_byte && (address == ADDR_OVERLAP);
    write_enable[GROUP_QUALITY] = status_byte && (address == ADDR_QUALITY);
    write_enable[GROUP_TARGET] = status_byte && (address == ADDR_TARGET);
    write_enable[GROUP_CONTROL] = status_byte && (address == ADDR_WINDOW_CONTROL);
    for (int k = 0; k < WINDOWS; k++) begin
      write_enable[GROUP_LOW + k] = status_byte && (address == ADDR_WINDOW_LOW + 8'(k));
      write_enable[GROUP_HIGH + k] = status_byte && (address == ADDR_WINDOW_HIGH + 8'(k));
    end
  end

  for (genvar g = 0; g < WRITE_GROUPS; g++) begin : g_gate
    topo_clock_gate u_gate (
      .clk(ring_clk),
      .enable(write_enable[g]),
      .test_enable(scan_en),
      .gated_clk(group_clk[g])
    );
  end

  // Hold the shadow registers
  logic [DR2_BITS-1:0] overlap_threshold;
  logic [QUALITY_BITS-1:0] quality_min_a;
  logic [QUALITY_BITS-1:0] quality_min_b;
  logic [MASS_BITS-1:0] target_mass;
  logic [WINDOWS-1:0] window_enable;
  logic [WINDOWS-1:0][2:0] window_source;

  always_ff @(posedge group_clk[GROUP_OVERLAP]) begin
    overlap_threshold <= write_data[DR2_BITS-1:0];
  end

  always_ff @(posedge group_clk[GROUP_QUALITY]) begin
    quality_min_a <= write_data[1:0];
    quality_min_b <= write_data[3:2];
  end

  always_ff @(posedge group_clk[GROUP_TARGET]) begin
    target_mass <= write_data[MASS_BITS-1:0];
  end

  always_ff @(posedge group_clk[GROUP_CONTROL]) begin
    for (int k = 0; k < WINDOWS; k++) begin
      window_source[k] <= write_data[4*k +: 3];
      window_enable[k] <= write_data[4*k + 3];
    end
  end

  assign shadow_config.dr2_threshold = overlap_threshold;
  assign shadow_config.quality_min_a = quality_min_a;
  assign shadow_config.quality_min_b = quality_min_b;
  assign shadow_config.target_mass = target_mass;

  for (genvar k = 0; k < WINDOWS; k++) begin : g_window
    logic [MASS_BITS-1:0] low;
    logic [MASS_BITS-1:0] high;

    always_ff @(posedge group_clk[GROUP_LOW + k]) begin
      low <= write_data[MASS_BITS-1:0];
    end

    always_ff @(posedge group_clk[GROUP_HIGH + k]) begin
      high <= write_data[MASS_BITS-1:0];
    end

    assign shadow_config.windows[k].enable = window_enable[k];
    assign shadow_config.windows[k].source = window_source[k];
    assign shadow_config.windows[k].low = low;
    assign shadow_config.windows[k].high = high;
  end

endmodule
