// Orewa-XC shared constants
package orewa_pkg;

  // Frame and slot geometry
  localparam int NUM_PORTS = 4;
  localparam int NUM_WORKING = 3;
  localparam int PROTECT_PORT = 3;
  localparam int NUM_SLOTS = 80;
  localparam int SLOT_BITS = 7;
  localparam int PAIR_BITS = 6;

  // Words and lanes
  localparam int LANE_BITS = 128;
  localparam int LANES = 2;
  localparam int WORD_BITS = LANE_BITS * LANES;
  localparam int TX_BITS = WORD_BITS * 2;

  // Alignment ring
  localparam int RING_DEPTH = 128;
  localparam int RING_ADDR_BITS = 7;
  localparam int COUNT_BITS = 8;

  // Alignment contexts: 80, or 40 with slot pairs sharing one
  localparam int ALIGN_CONTEXTS = 40;

  // Routing map row: I_p read addresses, E_q selects, E_q write addresses
  localparam int MAP_ROW_BITS = 64;
  localparam int MAP_ADDR_BITS = 7;
  localparam int MAP_NO_WRITE = 80;

  // Partition ingress latency: ing_* carry slot n exactly this many div2
  // cycles after ctl_slot = n is sampled at the partition pin
  localparam int ING_LATENCY = 6;

  // Partition configuration port
  localparam int CFG_ADDR_BITS = 4;

  // Scan
  localparam int PORT_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 24;

  // AXI4-Lite
  localparam int AXI_ADDR_BITS = 16;
  localparam int AXI_DATA_BITS = 32;
  localparam logic [31:0] ID_VALUE = 32'h4F58_0001;

  // Internal register bus address bits (word address)
  localparam int REG_ADDR_BITS = 14;

endpackage
