// Tile sum engine

module topo_tile_sum_engine
  import topo_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic mass_valid,
  input  logic [4:0] mass_slot,
  input  logic mass_bank,
  input  logic mass_apply,
  output logic read_bank,
  input  logic [PAIR_SLOTS-1:0][MASS_BITS-1:0] read_mass,
  input  logic [CROSS_SLOTS-1:0][DR2_BITS-1:0] read_dr2,
  input  logic [OBJECTS:0] read_present,
  input  logic [2:0] read_veto,
  output logic config_load,
  output logic candidate_valid,
  output logic candidate_first,
  output logic candidate_last,
  output logic candidate_transverse,
  output logic [MASS_BITS-1:0] candidate_pair,
  output logic candidate_pair_live,
  output logic [DR2_BITS-1:0] candidate_dr2,
  output logic candidate_dr2_live,
  output logic [MASS_BITS-1:0] candidate_triple,
  output logic candidate_triple_live,
  output logic [MASS_BITS-1:0] candidate_quad,
  output logic candidate_quad_live
);

  localparam int LAST_SLOT = PAIR_SLOTS - 1;
  localparam int START_SLOT = 17;
  localparam int TRIPLE_BITS = MASS_BITS + 2;
  localparam int QUAD_BITS = MASS_BITS + 3;
  localparam int QUAD_SUM_BITS = MASS_BITS + 1;

  // Objects of every pair slot, MET as index 6
  localparam int PAIR_OBJECTS [PAIR_SLOTS][2] = '{
    '{0, 3}, '{0, 4}, '{0, 5}, '{1, 3}, '{1, 4}, '{1, 5}, '{2, 3}, '{2, 4}, '{2, 5},
    '{0, 1}, '{0, 2}, '{1, 2}, '{3, 4}, '{3, 5}, '{4, 5},
    '{0, 6}, '{1, 6}, '{2, 6}, '{3, 6}, '{4, 6}, '{5, 6}
  };

  // Triples and quads in lexicographic order
  localparam int TRIPLE_OBJECTS [TRIPLES][3] = '{
    '{0, 1, 2}, '{0, 1, 3}, '{0, 1, 4}, '{0, 1, 5}, '{0, 2, 3}, '{0, 2, 4}, '{0, 2, 5},
    '{0, 3, 4}, '{0, 3, 5}, '{0, 4, 5}, '{1, 2, 3}, '{1, 2, 4}, '{1, 2, 5}, '{1, 3, 4},
    '{1, 3, 5}, '{1, 4, 5}, '{2, 3, 4}, '{2, 3, 5}, '{2, 4, 5}, '{3, 4, 5}
  };

  localparam int QUAD_OBJECTS [QUADS][4] = '{
    '{0, 1, 2, 3}, '{0, 1, 2, 4}, '{0, 1, 2, 5}, '{0, 1, 3, 4}, '{0, 1, 3, 5},
    '{0, 1, 4, 5}, '{0, 2, 3, 4}, '{0, 2, 3, 5}, '{0, 2, 4, 5}, '{0, 3, 4, 5},
    '{1, 2, 3, 4}, '{1, 2, 3, 5}, '{1, 2, 4, 5}, '{1, 3, 4, 5}, '{2, 3, 4, 5}
  };

  // Slot of the pair of objects a < b
  function automatic int pair_slot(int a, int b);
    if (a < 3 && b >= 3) begin
      return 3 * a + b - 3;
    end
    if (b < 3) begin
      return a + b + 8;
    end
    return a + b + 5;
  endfunction

  logic read_active;
  logic [4:0] read_index;
  logic [PAIR_SLOTS-1:0] read_select;
  logic read_apply;
  logic start;
  logic [OBJECTS:0] live;

  logic [MASS_BITS-1:0] pair;
  logic [DR2_BITS-1:0] cross_dr2;
  logic [2:0][MASS_BITS-1:0] triple_term;
  logic [5:0][MASS_BITS-1:0] quad_term;
  logic pair_live;
  logic triple_live;
  logic quad_live;

  logic stage1_valid;
  logic stage1_first;
  logic stage1_last;
  logic stage1_apply;
  logic stage1_transverse;
  logic stage1_pair_live;
  logic stage1_dr2_live;
  logic stage1_triple_live;
  logic stage1_quad_live;
  logic [MASS_BITS-1:0] stage1_pair;
  logic [DR2_BITS-1:0] stage1_dr2;
  logic [2:0][MASS_BITS-1:0] stage1_triple;
  logic [5:0][MASS_BITS-1:0] stage1_quad;

  logic stage2_valid;
  logic stage2_first;
  logic stage2_last;
  logic stage2_transverse;
  logic stage2_pair_live;
  logic stage2_dr2_live;
  logic stage2_triple_live;
  logic stage2_quad_live;
  logic [MASS_BITS-1:0] stage2_pair;
  logic [DR2_BITS-1:0] stage2_dr2;
  logic [MASS_BITS-1:0] stage2_triple_sum;
  logic [MASS_BITS-1:0] stage2_triple_carry;
  logic [QUAD_SUM_BITS-1:0] stage2_quad_sum;
  logic [MASS_BITS-1:0] stage2_quad_carry;

  logic stage3_valid;
  logic stage3_first;
  logic stage3_last;
  logic stage3_transverse;
  logic stage3_pair_live;
  logic stage3_dr2_live;
  logic stage3_triple_live;
  logic stage3_quad_live;
  logic [MASS_BITS-1:0] stage3_pair;
  logic [DR2_BITS-1:0] stage3_dr2;
  logic [MASS_BITS-1:0] stage3_triple;
  logic [MASS_BITS-1:0] stage3_quad;

  logic [MASS_BITS-1:0] first_sum;
  logic [MASS_BITS-1:0] first_carry;
  logic [MASS_BITS-1:0] second_sum;
  logic [MASS_BITS-1:0] second_carry;
  logic [MASS_BITS:0] third_sum;
  logic [MASS_BITS-1:0] third_carry;
  logic [MASS_BITS:0] fourth_sum;
  logic [MASS_BITS-1:0] fourth_carry;
  logic [TRIPLE_BITS-1:0] triple_total;
  logic [QUAD_BITS-1:0] quad_total;

  // Start reading with the write of slot 17. Slot 0 is written at cycle 13,
  // so candidate 0 is read at cycle 31 and the result leaves at cycle 56.
  // Later slots are still written ahead of their reads.
  assign start = mass_valid & (mass_slot == 5'(START_SLOT));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_index <= '0;
      read_bank <= 1'b0;
      read_apply <= 1'b0;
    end else if (start) begin
      read_active <= 1'b1;
      read_index <= '0;
      read_bank <= mass_bank;
      read_apply <= mass_apply;
    end else if (read_active) begin
      read_active <= read_index != 5'(LAST_SLOT);
      read_index <= read_index + 5'd1;
    end
  end

  always_comb begin
    for (int r = 0; r < PAIR_SLOTS; r++) begin
      read_select[r] = read_active & (read_index == 5'(r));
    end
  end

  // Form liveness from the bank's presence and vetoes
  assign live = read_present & ~{1'b0, read_veto, 3'b000};

  // Read one pair, one triple and one quad
  always_comb begin
    pair = '0;
    cross_dr2 = '0;
    triple_term = '0;
    quad_term = '0;
    pair_live = 1'b0;
    triple_live = 1'b0;
    quad_live = 1'b0;
    for (int r = 0; r < PAIR_SLOTS; r++) begin
      pair = pair | (read_mass[r] & {MASS_BITS{read_select[r]}});
      pair_live = pair_live | (read_select[r] & live[PAIR_OBJECTS[r][0]] & live[PAIR_OBJECTS[r][1]]);
    end
    for (int r = 0; r < CROSS_SLOTS; r++) begin
      cross_dr2 = cross_dr2 | (read_dr2[r] & {DR2_BITS{read_select[r]}});
    end
    for (int r = 0; r < TRIPLES; r++) begin
      int a;
      int b;
      int c;
      a = TRIPLE_OBJECTS[r][0];
      b = TRIPLE_OBJECTS[r][1];
      c = TRIPLE_OBJECTS[r][2];
      triple_term[0] = triple_term[0] | (read_mass[pair_slot(a, b)] & {MASS_BITS{read_select[r]}});
      triple_term[1] = triple_term[1] | (read_mass[pair_slot(a, c)] & {MASS_BITS{read_select[r]}});
      triple_term[2] = triple_term[2] | (read_mass[pair_slot(b, c)] & {MASS_BITS{read_select[r]}});
      triple_live = triple_live | (read_select[r] & live[a] & live[b] & live[c]);
    end
    for (int r = 0; r < QUADS; r++) begin
      int a;
      int b;
      int c;
      int d;
      a = QUAD_OBJECTS[r][0];
      b = QUAD_OBJECTS[r][1];
      c = QUAD_OBJECTS[r][2];
      d = QUAD_OBJECTS[r][3];
      quad_term[0] = quad_term[0] | (read_mass[pair_slot(a, b)] & {MASS_BITS{read_select[r]}});
      quad_term[1] = quad_term[1] | (read_mass[pair_slot(a, c)] & {MASS_BITS{read_select[r]}});
      quad_term[2] = quad_term[2] | (read_mass[pair_slot(a, d)] & {MASS_BITS{read_select[r]}});
      quad_term[3] = quad_term[3] | (read_mass[pair_slot(b, c)] & {MASS_BITS{read_select[r]}});
      quad_term[4] = quad_term[4] | (read_mass[pair_slot(b, d)] & {MASS_BITS{read_select[r]}});
      quad_term[5] = quad_term[5] | (read_mass[pair_slot(c, d)] & {MASS_BITS{read_select[r]}});
      quad_live = quad_live | (read_select[r] & live[a] & live[b] & live[c] & live[d]);
    end
  end

  // Stage 1: read registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_first <= 1'b0;
      stage1_last <= 1'b0;
      stage1_apply <= 1'b0;
      stage1_transverse <= 1'b0;
      stage1_pair_live <= 1'b0;
      stage1_dr2_live <= 1'b0;
      stage1_triple_live <= 1'b0;
      stage1_quad_live <= 1'b0;
    end else begin
      stage1_valid <= read_active;
      stage1_first <= read_select[0];
      stage1_last <= read_select[LAST_SLOT];
      stage1_apply <= read_apply;
      stage1_transverse <= read_select[LAST_SLOT:OBJECT_PAIR_SLOTS] != '0;
      stage1_pair_live <= pair_live;
      stage1_dr2_live <= pair_live & (read_select[CROSS_SLOTS-1:0] != '0);
      stage1_triple_live <= triple_live;
      stage1_quad_live <= quad_live;
    end
  end

  always_ff @(posedge clk) begin
    stage1_pair <= pair;
    stage1_dr2 <= cross_dr2;
    stage1_triple <= triple_term;
    stage1_quad <= quad_term;
  end

  // Stage 2: carry-save reduction
  assign first_sum = stage1_quad[0] ^ stage1_quad[1] ^ stage1_quad[2];
  assign first_carry = (stage1_quad[0] & stage1_quad[1]) | (stage1_quad[0] & stage1_quad[2]) | (stage1_quad[1] & stage1_quad[2]);
  assign second_sum = stage1_quad[3] ^ stage1_quad[4] ^ stage1_quad[5];
  assign second_carry = (stage1_quad[3] & stage1_quad[4]) | (stage1_quad[3] & stage1_quad[5]) | (stage1_quad[4] & stage1_quad[5]);

  // Add first_sum, second_sum and first_carry at weight 2
  always_comb begin
    logic [MASS_BITS:0] a;
    logic [MASS_BITS:0] b;
    logic [MASS_BITS:0] c;
    a = {1'b0, first_sum};
    b = {1'b0, second_sum};
    c = {first_carry, 1'b0};
    third_sum = a ^ b ^ c;
    third_carry = MASS_BITS'((a & b) | (a & c) | (b & c));
  end

  // Add third_sum, third_carry and second_carry, both carries at weight 2
  always_comb begin
    logic [MASS_BITS:0] a;
    logic [MASS_BITS:0] b;
    logic [MASS_BITS:0] c;
    a = third_sum;
    b = {third_carry, 1'b0};
    c = {second_carry, 1'b0};
    fourth_sum = a ^ b ^ c;
    fourth_carry = MASS_BITS'(((a & b) | (a & c) | (b & c)) >> 1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_first <= 1'b0;
      stage2_last <= 1'b0;
      stage2_transverse <= 1'b0;
      stage2_pair_live <= 1'b0;
      stage2_dr2_live <= 1'b0;
      stage2_triple_live <= 1'b0;
      stage2_quad_live <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_first <= stage1_first;
      stage2_last <= stage1_last;
      stage2_transverse <= stage1_transverse;
      stage2_pair_live <= stage1_pair_live;
      stage2_dr2_live <= stage1_dr2_live;
      stage2_triple_live <= stage1_triple_live;
      stage2_quad_live <= stage1_quad_live;
    end
  end

  always_ff @(posedge clk) begin
    stage2_pair <= stage1_pair;
    stage2_dr2 <= stage1_dr2;
    stage2_triple_sum <= stage1_triple[0] ^ stage1_triple[1] ^ stage1_triple[2];
    stage2_triple_carry <= (stage1_triple[0] & stage1_triple[1]) | (stage1_triple[0] & stage1_triple[2]) | (stage1_triple[1] & stage1_triple[2]);
    stage2_quad_sum <= fourth_sum;
    stage2_quad_carry <= fourth_carry;
  end

  // Stage 3: carry-propagate adders and saturation
  assign triple_total = TRIPLE_BITS'(stage2_triple_sum) + {stage2_triple_carry, 1'b0};
  assign quad_total = QUAD_BITS'(stage2_quad_sum) + {stage2_quad_carry, 2'b00};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_first <= 1'b0;
      stage3_last <= 1'b0;
      stage3_transverse <= 1'b0;
      stage3_pair_live <= 1'b0;
      stage3_dr2_live <= 1'b0;
      stage3_triple_live <= 1'b0;
      stage3_quad_live <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
      stage3_first <= stage2_first;
      stage3_last <= stage2_last;
      stage3_transverse <= stage2_transverse;
      stage3_pair_live <= stage2_pair_live;
      stage3_dr2_live <= stage2_dr2_live;
      stage3_triple_live <= stage2_triple_live;
      stage3_quad_live <= stage2_quad_live;
    end
  end

  always_ff @(posedge clk) begin
    stage3_pair <= stage2_pair;
    stage3_dr2 <= stage2_dr2;
    if (triple_total[TRIPLE_BITS-1:MASS_BITS] != '0) begin
      stage3_triple <= '1;
    end else begin
      stage3_triple <= triple_total[MASS_BITS-1:0];
    end
    if (quad_total[QUAD_BITS-1:MASS_BITS] != '0) begin
      stage3_quad <= '1;
    end else begin
      stage3_quad <= quad_total[MASS_BITS-1:0];
    end
  end

  // Drive the candidate stream
  assign config_load = stage1_valid & stage1_first & stage1_apply;
  assign candidate_valid = stage3_valid;
  assign candidate_first = stage3_first;
  assign candidate_last = stage3_last;
  assign candidate_transverse = stage3_transverse;
  assign candidate_pair = stage3_pair;
  assign candidate_pair_live = stage3_pair_live;
  assign candidate_dr2 = stage3_dr2;
  assign candidate_dr2_live = stage3_dr2_live;
  assign candidate_triple = stage3_triple;
  assign candidate_triple_live = stage3_triple_live;
  assign candidate_quad = stage3_quad;
  assign candidate_quad_live = stage3_quad_live;

endmodule
