// Photinia-TOPO shared types

package topo_pkg;

  // Event format
  localparam int ET_BITS = 12;
  localparam int ETA_BITS = 9;
  localparam int PHI_BITS = 8;
  localparam int QUALITY_BITS = 2;
  localparam int OBJECT_BITS = 31;
  localparam int MET_BITS = 20;
  localparam int OBJECTS = 6;
  localparam int TILE_BUS_BITS = OBJECTS * OBJECT_BITS + MET_BITS;
  localparam int COLLECTIONS = 4;
  localparam int TOP_BUS_BITS = COLLECTIONS * 3 * OBJECT_BITS + MET_BITS;

  // Pair, triple and quad slots
  localparam int PAIR_SLOTS = 21;
  localparam int CROSS_SLOTS = 9;
  localparam int OBJECT_PAIR_SLOTS = 15;
  localparam int TRIPLES = 20;
  localparam int QUADS = 15;
  localparam int EVENT_SPACING = 24;

  // Mass factor arithmetic
  localparam int FACTOR_FRACTION_BITS = 28;
  localparam int FACTOR_BITS = 47;
  localparam int MANTISSA_BITS = 24;
  localparam int COSH_ENTRIES = 512;
  localparam int COS_ENTRIES = 129;

  // Result widths
  localparam int MASS_BITS = 24;
  localparam int DR2_BITS = 19;
  localparam int WINDOWS = 8;

  // Fixed latencies in clk cycles
  localparam int TILE_LATENCY = 56;
  localparam int TOP_LATENCY = 64;

  // Window sources
  localparam logic [2:0] SOURCE_PAIR_MASS = 3'd0;
  localparam logic [2:0] SOURCE_TRANSVERSE_MASS = 3'd1;
  localparam logic [2:0] SOURCE_CROSS_DR2 = 3'd2;
  localparam logic [2:0] SOURCE_TRIPLE_MASS = 3'd3;
  localparam logic [2:0] SOURCE_QUAD_MASS = 3'd4;

  typedef struct packed {
    logic enable;
    logic [2:0] source;
    logic [MASS_BITS-1:0] low;
    logic [MASS_BITS-1:0] high;
  } window_t;

  // Tile configuration, as held in the shadow and active registers
  typedef struct packed {
    logic [DR2_BITS-1:0] dr2_threshold;
    logic [QUALITY_BITS-1:0] quality_min_a;
    logic [QUALITY_BITS-1:0] quality_min_b;
    logic [MASS_BITS-1:0] target_mass;
    window_t [WINDOWS-1:0] windows;
  } tile_config_t;

  // Ring packet
  localparam int PACKET_BYTES = 8;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_BROADCAST = 8'h03;
  localparam logic [7:0] OP_COMMIT = 8'h04;
  localparam logic [7:0] OP_SNAPSHOT = 8'h05;
  localparam logic [7:0] HOP_EXECUTED = 8'hFF;
  localparam logic [7:0] TARGET_TOP = 8'h80;
  localparam int STATUS_DONE = 0;
  localparam int STATUS_ERROR = 1;
  localparam int STATUS_BUSY = 2;
  localparam int STATUS_TIMEOUT = 3;

  // Tile register addresses
  localparam logic [7:0] ADDR_OVERLAP = 8'h00;
  localparam logic [7:0] ADDR_QUALITY = 8'h01;
  localparam logic [7:0] ADDR_TARGET = 8'h02;
  localparam logic [7:0] ADDR_WINDOW_CONTROL = 8'h03;
  localparam logic [7:0] ADDR_WINDOW_LOW = 8'h08;
  localparam logic [7:0] ADDR_WINDOW_HIGH = 8'h10;

  // Top register addresses
  localparam logic [7:0] ADDR_COLLECTION_SELECT = 8'h00;
  localparam logic [7:0] ADDR_TRIGGER_MASK = 8'h01;
  localparam logic [7:0] ADDR_PRESCALE = 8'h10;
  localparam logic [7:0] ADDR_RATE_BEFORE = 8'h20;
  localparam logic [7:0] ADDR_RATE_AFTER = 8'h30;
  localparam logic [7:0] ADDR_DROPPED_EVENTS = 8'h40;
  localparam logic [7:0] ADDR_TILE_COUNT = 8'h41;

  // Ring master time-outs in ring_clk cycles
  localparam int PACKET_TIMEOUT = 64;
  localparam int HANDSHAKE_TIMEOUT = 512;

endpackage
