// Sizes and field positions shared by the broadcaster's levels.
package mcast_pkg;

  // SIZES
  localparam int NUM_TILES = 8;
  localparam int NUM_CORES = 16;
  localparam int CORES_PER_TILE = 2;
  localparam int FIFO_DEPTH = 12;           // packet FIFO entries per core port, nearest the planned tile size in 6 to 12
  localparam int GROUP_BYTES = 16;
  localparam int SET_PACKETS = 512;
  localparam int SET_WORDS = 512;           // 128-bit value words per set, two banks
  localparam int BANK_WORDS = 256;
  localparam int FLIT_BYTES = 18;
  localparam int LINK_CREDIT_MAX = 31;
  localparam int LINK_READY_DELAY = 16;     // cycles from reset release to link_ready

  // SCAN
  localparam int TILE_CHAINS = 6;
  localparam int TOP_CHAINS = NUM_TILES * TILE_CHAINS;

  // PACKET BUS AT THE ROOT
  localparam int BITMAP_W = 16;
  localparam int COUNT_W = 5;
  localparam int VALUES_W = 128;
  localparam int TAG_W = 3;
  localparam int MASK_W = NUM_CORES;
  localparam int ROOT_BUS_W = 1 + 1 + MASK_W + BITMAP_W + COUNT_W + VALUES_W + TAG_W;   // 170

  // PACKET BUS INTO A TILE
  localparam int TILE_BUS_W = 1 + 1 + CORES_PER_TILE + BITMAP_W + COUNT_W + VALUES_W + TAG_W;   // 156

  // LINK
  localparam int FLIT_W = FLIT_BYTES * 8;   // 144
  localparam int LINK_BYTES_W = 5;

  // REGISTER MAP
  localparam int AXI_ADDR_W = 12;
  localparam logic [31:0] ID_VALUE = 32'h4D43_0100;

endpackage
