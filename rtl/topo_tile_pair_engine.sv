// Tile pair engine

module topo_tile_pair_engine
  import topo_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic event_start,
  input  logic event_bank,
  input  logic event_apply,
  input  logic [OBJECTS:0][ET_BITS-1:0] event_et,
  input  logic [OBJECTS-1:0][ETA_BITS-1:0] event_eta,
  input  logic [OBJECTS:0][PHI_BITS-1:0] event_phi,
  output logic threshold_load,
  output logic dr2_valid,
  output logic [4:0] dr2_slot,
  output logic dr2_bank,
  output logic [DR2_BITS-1:0] dr2,
  output logic mass_valid,
  output logic [4:0] mass_slot,
  output logic mass_bank,
  output logic mass_apply,
  output logic [MASS_BITS-1:0] mass
);

  localparam int STAGES = 11;
  localparam int LAST_SLOT = PAIR_SLOTS - 1;
  localparam int FIRST_MET_SLOT = OBJECT_PAIR_SLOTS;
  localparam int PRODUCT_BITS = 2 * MANTISSA_BITS;
  localparam int HALF_BITS = MANTISSA_BITS / 2;
  localparam int QUARTER_BITS = MANTISSA_BITS / 4;
  localparam int PARTIAL_BITS = ET_BITS + QUARTER_BITS;
  localparam int COSH_BITS = FACTOR_BITS - 1;
  localparam int COS_BITS = 30;
  localparam int ETA_SQUARE_BITS = 2 * ETA_BITS;
  localparam int PHI_SQUARE_BITS = 2 * PHI_BITS - 1;
  localparam int SHIFT_BITS = 5;
  localparam int MASS_SHIFT = FACTOR_FRACTION_BITS + 3;
  localparam int MOST_SHIFT = FACTOR_BITS - MANTISSA_BITS;
  localparam int FIXED_SHIFT = MASS_SHIFT - MOST_SHIFT;
  localparam int SCALED_BITS = PRODUCT_BITS - FIXED_SHIFT;

  // Objects of every pair slot, MET as index 6
  localparam int PAIR_OBJECTS [PAIR_SLOTS][2] = '{
    '{0, 3}, '{0, 4}, '{0, 5}, '{1, 3}, '{1, 4}, '{1, 5}, '{2, 3}, '{2, 4}, '{2, 5},
    '{0, 1}, '{0, 2}, '{1, 2}, '{3, 4}, '{3, 5}, '{4, 5},
    '{0, 6}, '{1, 6}, '{2, 6}, '{3, 6}, '{4, 6}, '{5, 6}
  };

  logic slot_active;
  logic [4:0] slot_count;

  logic [STAGES:1] stage_valid;
  logic [STAGES:1][4:0] stage_slot;
  logic [STAGES:1] stage_bank;
  logic [STAGES:1] stage_apply;

  logic [ET_BITS-1:0] stage1_et1;
  logic [ET_BITS-1:0] stage1_et2;
  logic [ETA_BITS-1:0] stage1_eta1;
  logic [ETA_BITS-1:0] stage1_eta2;
  logic [PHI_BITS-1:0] stage1_phi1;
  logic [PHI_BITS-1:0] stage1_phi2;

  logic [ETA_BITS-1:0] stage2_delta_eta;
  logic [PHI_BITS-1:0] stage2_delta_phi;
  logic [PARTIAL_BITS-1:0] stage2_et_low;
  logic [PARTIAL_BITS-1:0] stage2_et_high;

  logic [COSH_BITS-1:0] stage3_cosh;
  logic [COS_BITS-1:0] stage3_cos;
  logic [ETA_SQUARE_BITS-1:0] stage3_eta_square;
  logic [PHI_SQUARE_BITS-1:0] stage3_phi_square;
  logic [MANTISSA_BITS-1:0] stage3_et_product;

  logic [FACTOR_BITS-1:0] stage4_factor;
  logic [DR2_BITS-1:0] stage4_dr2;
  logic [MANTISSA_BITS-1:0] stage4_et_product;

  logic [FACTOR_BITS-1:0] stage5_factor;
  logic [SHIFT_BITS-1:0] stage5_shift;
  logic [MANTISSA_BITS-1:0] stage5_et_product;

  logic [MANTISSA_BITS-1:0] stage6_mantissa;
  logic [SHIFT_BITS-1:0] stage6_shift;
  logic [MANTISSA_BITS-1:0] stage6_et_product;

  logic [PARTIAL_BITS-1:QUARTER_BITS] stage7_partial_ll_low;
  logic [PARTIAL_BITS-1:0] stage7_partial_ll_high;
  logic [PARTIAL_BITS-1:0] stage7_partial_lh_low;
  logic [PARTIAL_BITS-1:0] stage7_partial_lh_high;
  logic [PARTIAL_BITS-1:0] stage7_partial_hl_low;
  logic [PARTIAL_BITS-1:0] stage7_partial_hl_high;
  logic [PARTIAL_BITS-1:0] stage7_partial_hh_low;
  logic [PARTIAL_BITS-1:0] stage7_partial_hh_high;
  logic [SHIFT_BITS-1:0] stage7_shift;

  logic [MANTISSA_BITS-1:FIXED_SHIFT] stage8_partial_ll;
  logic [MANTISSA_BITS-1:0] stage8_partial_lh;
  logic [MANTISSA_BITS-1:0] stage8_partial_hl;
  logic [MANTISSA_BITS-1:0] stage8_partial_hh;
  logic [SHIFT_BITS-1:0] stage8_shift;

  logic [SCALED_BITS-1:0] stage9_product;
  logic [SHIFT_BITS-1:0] stage9_shift;

  logic [SCALED_BITS-1:0] stage10_scaled;

  logic [MASS_BITS-1:0] stage11_mass;

  logic [OBJECTS-1:0] first_select;
  logic [OBJECTS:0] second_select;
  logic [ET_BITS-1:0] first_et;
  logic [ET_BITS-1:0] second_et;
  logic [ETA_BITS-1:0] first_eta;
  logic [ETA_BITS-1:0] second_eta;
  logic [PHI_BITS-1:0] first_phi;
  logic [PHI_BITS-1:0] second_phi;
  logic met_slot;
  logic [ETA_BITS:0] eta_difference;
  logic [PHI_BITS-1:0] phi_difference;
  logic [COSH_BITS-1:0] cosh_value;
  logic [COS_BITS-1:0] cos_value;
  logic [SHIFT_BITS-1:0] shift;
  logic [HALF_BITS-1:0] et_low;
  logic [HALF_BITS-1:0] et_high;
  logic [3:0][QUARTER_BITS-1:0] mantissa_quarter;
  logic [PRODUCT_BITS-1:0] product_sum;
  logic [PRODUCT_BITS-1:0] product_carry;
  logic [SCALED_BITS-1:0] product_high;

  // Step through the 21 slots of an event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_active <= 1'b0;
      slot_count <= '0;
    end else if (event_start) begin
      slot_active <= 1'b1;
      slot_count <= '0;
    end else if (slot_active) begin
      slot_active <= slot_count != 5'(LAST_SLOT);
      slot_count <= slot_count + 5'd1;
    end
  end

  // Advance the slot control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_slot <= '0;
      stage_bank <= '0;
      stage_apply <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], slot_active};
      stage_slot <= {stage_slot[STAGES-1:1], slot_count};
      stage_bank <= {stage_bank[STAGES-1:1], event_bank};
      stage_apply <= {stage_apply[STAGES-1:1], event_apply};
    end
  end

  // Stage 1: select the two objects of the slot
  always_comb begin
    first_select = '0;
    second_select = '0;
    for (int slot = 0; slot < PAIR_SLOTS; slot++) begin
      if (slot_count == 5'(slot)) begin
        first_select[PAIR_OBJECTS[slot][0]] = 1'b1;
        second_select[PAIR_OBJECTS[slot][1]] = 1'b1;
      end
    end
  end

  assign met_slot = slot_count >= 5'(FIRST_MET_SLOT);

  always_comb begin
    first_et = '0;
    second_et = '0;
    first_eta = '0;
    second_eta = '0;
    first_phi = '0;
    second_phi = '0;
    for (int k = 0; k <= OBJECTS; k++) begin
      second_et = second_et | (event_et[k] & {ET_BITS{second_select[k]}});
      second_phi = second_phi | (event_phi[k] & {PHI_BITS{second_select[k]}});
    end
    for (int k = 0; k < OBJECTS; k++) begin
      first_et = first_et | (event_et[k] & {ET_BITS{first_select[k]}});
      first_phi = first_phi | (event_phi[k] & {PHI_BITS{first_select[k]}});
      first_eta = first_eta | (event_eta[k] & {ETA_BITS{first_select[k] & ~met_slot}});
      second_eta = second_eta | (event_eta[k] & {ETA_BITS{second_select[k]}});
    end
  end

  always_ff @(posedge clk) begin
    stage1_et1 <= first_et;
    stage1_et2 <= second_et;
    stage1_eta1 <= first_eta;
    stage1_eta2 <= second_eta;
    stage1_phi1 <= first_phi;
    stage1_phi2 <= second_phi;
  end

  // Stage 2: angular distances and the ET product in two halves
  assign eta_difference = {stage1_eta1[ETA_BITS-1], stage1_eta1} - {stage1_eta2[ETA_BITS-1], stage1_eta2};
  assign phi_difference = stage1_phi1 - stage1_phi2;

  always_ff @(posedge clk) begin
    if (eta_difference[ETA_BITS]) begin
      stage2_delta_eta <= ETA_BITS'(-eta_difference);
    end else begin
      stage2_delta_eta <= eta_difference[ETA_BITS-1:0];
    end
    if (phi_difference[PHI_BITS-1]) begin
      stage2_delta_phi <= -phi_difference;
    end else begin
      stage2_delta_phi <= phi_difference;
    end
    stage2_et_low <= stage1_et1 * stage1_et2[QUARTER_BITS-1:0];
    stage2_et_high <= stage1_et1 * stage1_et2[ET_BITS-1:QUARTER_BITS];
  end

  // Stage 3: table lookups and squares
  topo_cosh_rom u_cosh_rom (
    .index(stage2_delta_eta),
    .value(cosh_value)
  );

  topo_cos_rom u_cos_rom (
    .index(stage2_delta_phi),
    .value(cos_value)
  );

  always_ff @(posedge clk) begin
    stage3_cosh <= cosh_value;
    stage3_cos <= cos_value;
    stage3_eta_square <= stage2_delta_eta * stage2_delta_eta;
    stage3_phi_square <= stage2_delta_phi * stage2_delta_phi;
    stage3_et_product <= MANTISSA_BITS'(stage2_et_low) + (MANTISSA_BITS'(stage2_et_high) << QUARTER_BITS);
  end

  // Stage 4: mass factor and squared distance
  always_ff @(posedge clk) begin
    stage4_factor <= FACTOR_BITS'(stage3_cosh) + FACTOR_BITS'(stage3_cos);
    stage4_dr2 <= DR2_BITS'(stage3_eta_square) + DR2_BITS'(stage3_phi_square);
    stage4_et_product <= stage3_et_product;
  end

  // Stage 5: find the shift that leaves a 24-bit mantissa
  always_comb begin
    shift = '0;
    for (int b = MANTISSA_BITS; b < FACTOR_BITS; b++) begin
      if (stage4_factor[b] && (stage4_factor >> (b + 1)) == '0) begin
        shift = shift | SHIFT_BITS'(b - MANTISSA_BITS + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    stage5_factor <= stage4_factor;
    stage5_shift <= shift;
    stage5_et_product <= stage4_et_product;
  end

  // Stage 6: normalize
  always_ff @(posedge clk) begin
    stage6_mantissa <= MANTISSA_BITS'(stage5_factor >> stage5_shift);
    stage6_shift <= stage5_shift;
    stage6_et_product <= stage5_et_product;
  end

  // Stage 7: eight 12 x 6 partial products
  assign et_low = stage6_et_product[HALF_BITS-1:0];
  assign et_high = stage6_et_product[MANTISSA_BITS-1:HALF_BITS];
  assign mantissa_quarter = stage6_mantissa;

  // Keep only the product bits that can reach the floored result. The low
  // eight bits of the product come from the lowest partial alone, with no
  // carry out of them, and the floor drops them.
  logic [PARTIAL_BITS-1:0] partial_ll_low;
  logic [MANTISSA_BITS-1:0] partial_ll;

  assign partial_ll_low = et_low * mantissa_quarter[0];

  always_ff @(posedge clk) begin
    stage7_partial_ll_low <= partial_ll_low[PARTIAL_BITS-1:QUARTER_BITS];
    stage7_partial_ll_high <= et_low * mantissa_quarter[1];
    stage7_partial_lh_low <= et_low * mantissa_quarter[2];
    stage7_partial_lh_high <= et_low * mantissa_quarter[3];
    stage7_partial_hl_low <= et_high * mantissa_quarter[0];
    stage7_partial_hl_high <= et_high * mantissa_quarter[1];
    stage7_partial_hh_low <= et_high * mantissa_quarter[2];
    stage7_partial_hh_high <= et_high * mantissa_quarter[3];
    stage7_shift <= stage6_shift;
  end

  // Stage 8: four 12 x 12 partial products
  assign partial_ll = (MANTISSA_BITS'(stage7_partial_ll_low) + MANTISSA_BITS'(stage7_partial_ll_high)) << QUARTER_BITS;

  always_ff @(posedge clk) begin
    stage8_partial_ll <= partial_ll[MANTISSA_BITS-1:FIXED_SHIFT];
    stage8_partial_lh <= MANTISSA_BITS'(stage7_partial_lh_low) + (MANTISSA_BITS'(stage7_partial_lh_high) << QUARTER_BITS);
    stage8_partial_hl <= MANTISSA_BITS'(stage7_partial_hl_low) + (MANTISSA_BITS'(stage7_partial_hl_high) << QUARTER_BITS);
    stage8_partial_hh <= MANTISSA_BITS'(stage7_partial_hh_low) + (MANTISSA_BITS'(stage7_partial_hh_high) << QUARTER_BITS);
    stage8_shift <= stage7_shift;
  end

  // Stage 9: add the partial products, the outer two side by side
  always_comb begin
    logic [PRODUCT_BITS-1:0] outer;
    logic [PRODUCT_BITS-1:0] middle_low;
    logic [PRODUCT_BITS-1:0] middle_high;
    outer = {stage8_partial_hh, stage8_partial_ll, FIXED_SHIFT'(0)};
    middle_low = PRODUCT_BITS'(stage8_partial_lh) << HALF_BITS;
    middle_high = PRODUCT_BITS'(stage8_partial_hl) << HALF_BITS;
    product_sum = outer ^ middle_low ^ middle_high;
    product_carry = ((outer & middle_low) | (outer & middle_high) | (middle_low & middle_high)) << 1;
  end

  // Drop the low 8 bits, which the floor never keeps
  assign product_high = SCALED_BITS'((product_sum + product_carry) >> FIXED_SHIFT);

  always_ff @(posedge clk) begin
    stage9_product <= product_high;
    stage9_shift <= stage8_shift;
  end

  // Stage 10: complete the shift by 31 - S
  always_ff @(posedge clk) begin
    stage10_scaled <= stage9_product >> (SHIFT_BITS'(MOST_SHIFT) - stage9_shift);
  end

  // Stage 11: saturate
  always_ff @(posedge clk) begin
    if (stage10_scaled[SCALED_BITS-1:MASS_BITS] != '0) begin
      stage11_mass <= '1;
    end else begin
      stage11_mass <= stage10_scaled[MASS_BITS-1:0];
    end
  end

  // Drive the unit outputs
  assign threshold_load = stage_valid[1] & (stage_slot[1] == '0) & stage_apply[1];

  assign dr2_valid = stage_valid[4];
  assign dr2_slot = stage_slot[4];
  assign dr2_bank = stage_bank[4];
  assign dr2 = stage4_dr2;

  assign mass_valid = stage_valid[STAGES];
  assign mass_slot = stage_slot[STAGES];
  assign mass_bank = stage_bank[STAGES];
  assign mass_apply = stage_apply[STAGES];
  assign mass = stage11_mass;

endmodule
