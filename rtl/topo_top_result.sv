// Result capture, trigger bits and prescalers

module topo_top_result
  import topo_pkg::*;
#(
  parameter int NUM_TILES = 16,
  localparam int MAX_SLOTS = 16,
  localparam int PRESCALE_BITS = 24
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [NUM_TILES-1:0] res_valid,
  input  logic [NUM_TILES-1:0][WINDOWS-1:0] res_cond,
  input  logic [NUM_TILES-1:0][MASS_BITS-1:0] res_mass,
  input  logic result_apply,
  input  logic [MAX_SLOTS-1:0][7:0] mask_shadow,
  input  logic [MAX_SLOTS-1:0][PRESCALE_BITS-1:0] prescale_shadow,
  output logic [NUM_TILES-1:0] count_trigger,
  output logic [NUM_TILES-1:0] count_decision,
  output logic applied_event,
  output logic decision_valid,
  output logic [MAX_SLOTS-1:0] decision,
  output logic readout_valid,
  output logic [32*MAX_SLOTS-1:0] readout
);

  // Capture every tile's result
  logic capture_valid;
  logic [NUM_TILES-1:0][WINDOWS-1:0] capture_cond;
  logic [NUM_TILES-1:0][MASS_BITS-1:0] capture_mass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= res_valid[0];
    end
  end

  for (genvar k = 0; k < NUM_TILES; k++) begin : g_capture
    logic capture_clk;
    logic [WINDOWS-1:0] cond;
    logic [MASS_BITS-1:0] mass;

    topo_clock_gate u_capture_gate (
      .clk(clk),
      .enable(res_valid[k]),
      .test_enable(scan_en),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      cond <= res_cond[k];
      mass <= res_mass[k];
    end

    assign capture_cond[k] = cond;
    assign capture_mass[k] = mass;
  end

  // Copy the masks with the tagged event
  logic [NUM_TILES-1:0][7:0] mask_active;
  logic [NUM_TILES-1:0][7:0] mask_used;
  logic mask_clk;

  topo_clock_gate u_mask_gate (
    .clk(clk),
    .enable(result_apply || !rst_n),
    .test_enable(scan_en),
    .gated_clk(mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (!rst_n) begin
      mask_active <= '0;
    end else begin
      mask_active <= mask_shadow[NUM_TILES-1:0];
    end
  end

  assign mask_used = result_apply ? mask_shadow[NUM_TILES-1:0] : mask_active;

  // Form the trigger bits
  logic trigger_valid;
  logic trigger_apply;
  logic [NUM_TILES-1:0] trigger_bits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trigger_valid <= 1'b0;
      trigger_apply <= 1'b0;
      trigger_bits <= '0;
    end else begin
      trigger_valid <= capture_valid;
      trigger_apply <= result_apply;
      for (int k = 0; k < NUM_TILES; k++) begin
        trigger_bits[k] <= capture_valid && ((capture_cond[k] & mask_used[k]) != 8'd0);
      end
    end
  end

  // Apply the prescalers
  logic [NUM_TILES-1:0][PRESCALE_BITS-1:0] factor_active;
  logic [NUM_TILES-1:0][PRESCALE_BITS-1:0] factor_used;
  logic [NUM_TILES-1:0][PRESCALE_BITS-1:0] count;
  logic [NUM_TILES-1:0][PRESCALE_BITS-1:0] count_used;
  logic [NUM_TILES-1:0][PRESCALE_BITS-1:0] count_next;
  logic [NUM_TILES-1:0] passed;
  logic factor_clk;
  logic count_clk;

  assign factor_used = trigger_apply ? prescale_shadow[NUM_TILES-1:0] : factor_active;

  always_comb begin
    for (int k = 0; k < NUM_TILES; k++) begin
      count_used[k] = trigger_apply ? '0 : count[k];
      passed[k] = trigger_bits[k] && (count_used[k] == '0) && (factor_used[k] != '0);
      count_next[k] = count_used[k];
      if (trigger_bits[k]) begin
        if ((factor_used[k] == '0) || (count_used[k] + 1'b1 == factor_used[k])) begin
          count_next[k] = '0;
        end else begin
          count_next[k] = count_used[k] + 1'b1;
        end
      end
    end
  end

  topo_clock_gate u_factor_gate (
    .clk(clk),
    .enable(trigger_apply || !rst_n),
    .test_enable(scan_en),
    .gated_clk(factor_clk)
  );

  always_ff @(posedge factor_clk) begin
    if (!rst_n) begin
      factor_active <= '0;
    end else begin
      factor_active <= prescale_shadow[NUM_TILES-1:0];
    end
  end

  topo_clock_gate u_count_gate (
    .clk(clk),
    .enable(trigger_valid || trigger_apply || !rst_n),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // Register the decisions
  logic prescale_valid;
  logic prescale_apply;
  logic [NUM_TILES-1:0] prescale_decision;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescale_valid <= 1'b0;
      prescale_apply <= 1'b0;
      count_trigger <= '0;
      prescale_decision <= '0;
    end else begin
      prescale_valid <= trigger_valid;
      prescale_apply <= trigger_apply;
      count_trigger <= trigger_bits;
      prescale_decision <= passed;
    end
  end

  assign count_decision = prescale_decision;

  // Assemble the readout record
  logic [32*MAX_SLOTS-1:0] record;

  always_comb begin
    record = '0;
    for (int k = 0; k < NUM_TILES; k++) begin
      record[32*k +: 32] = {capture_mass[k], capture_cond[k]};
    end
  end

  // Drive the outputs
  logic readout_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      decision <= '0;
      readout_valid <= 1'b0;
      applied_event <= 1'b0;
    end else begin
      decision_valid <= prescale_valid;
      decision <= MAX_SLOTS'(prescale_decision);
      readout_valid <= prescale_valid;
      applied_event <= prescale_apply;
    end
  end

  topo_clock_gate u_readout_gate (
    .clk(clk),
    .enable(prescale_valid || readout_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(readout_clk)
  );

  always_ff @(posedge readout_clk) begin
    if (!rst_n) begin
      readout <= '0;
    end else if (prescale_valid) begin
      readout <= record;
    end else begin
      readout <= '0;
    end
  end

endmodule
