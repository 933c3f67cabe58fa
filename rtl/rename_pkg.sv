// Sizes shared by the top and the tiles
package rename_pkg;

  // Checkpoints, the sizing parameter of the block (4 to 16)
  localparam int CHECKPOINTS = 16;

  localparam int CLUSTERS = 8;
  localparam int SLOTS = 8;
  localparam int COPIES = 4;
  localparam int LANES = 4;
  localparam int TAGS = 64;
  localparam int ARCH_REGS = 32;
  localparam int TILE_CHAINS = 10;

  // Sizes of the top alone
  // verilator lint_off UNUSEDPARAM
  localparam int RELEASE_PORTS = 4;
  localparam int TOP_CHAINS = 14;
  // verilator lint_on UNUSEDPARAM

endpackage
