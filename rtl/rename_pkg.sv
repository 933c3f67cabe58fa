// Sizes shared by the top and the tiles
package rename_pkg;

  // Checkpoint slots; the sizing parameter of the block (4 to 16)
  localparam int CHECKPOINTS = 16;

  localparam int CLUSTERS = 8;
  localparam int SLOTS = 8;
  localparam int COPIES = 4;
  localparam int LANES = 4;
  localparam int BRANCHES = 2;
  localparam int RELEASE_PORTS = 4;
  localparam int TAGS = 64;
  localparam int ARCH_REGS = 32;

  localparam int TILE_CHAINS = 10;
  localparam int TOP_CHAINS = 14;
  localparam int CHAINS = TOP_CHAINS + CLUSTERS * TILE_CHAINS;

endpackage
