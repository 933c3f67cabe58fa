// Checkpoint store: global map and allocation counters for each checkpoint
module rn_top_snapshot
  import rename_pkg::*;
(
  input  logic                                            clk,
  input  logic                                            scan_en,

  input  logic [BRANCHES-1:0]                             write_valid,
  input  logic [BRANCHES-1:0][CHECKPOINTS-1:0]            write_hot,
  input  logic [BRANCHES-1:0][ARCH_REGS-1:1][2:0]         write_home,
  input  logic [BRANCHES-1:0][ARCH_REGS-1:1][CLUSTERS-1:0] write_bitmap,
  input  logic [BRANCHES-1:0][CLUSTERS-1:0][6:0]          write_allocated,

  input  logic [3:0]                                      read_id,
  output logic [ARCH_REGS-1:1][2:0]                       read_home,
  output logic [ARCH_REGS-1:1][CLUSTERS-1:0]              read_bitmap,
  output logic [CLUSTERS-1:0][6:0]                        read_allocated
);

  logic [CHECKPOINTS-1:0][ARCH_REGS-1:1][2:0]          home;
  logic [CHECKPOINTS-1:0][ARCH_REGS-1:1][CLUSTERS-1:0] bitmap;
  logic [CHECKPOINTS-1:0][CLUSTERS-1:0][6:0]           allocated;
  logic [CHECKPOINTS-1:0]                              slot_clk;

  // A checkpoint is clocked whenever a branch of the held group would take
  // it, whether or not the cut lets the branch through. The ID is free, so
  // writing it early harms nothing, and the clock gate's enable then comes
  // from registers instead of from the end of the RN2 loop.
  for (genvar k = 0; k < CHECKPOINTS; k++) begin : g_slot
    logic [ARCH_REGS-1:1][2:0]          slot_home;
    logic [ARCH_REGS-1:1][CLUSTERS-1:0] slot_bitmap;
    logic [CLUSTERS-1:0][6:0]           slot_allocated;

    rn_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      ((write_valid[0] & write_hot[0][k]) | (write_valid[1] & write_hot[1][k])),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[k])
    );

    always_ff @(posedge slot_clk[k]) begin
      if (write_hot[1][k]) begin
        slot_home <= write_home[1];
        slot_bitmap <= write_bitmap[1];
        slot_allocated <= write_allocated[1];
      end else begin
        slot_home <= write_home[0];
        slot_bitmap <= write_bitmap[0];
        slot_allocated <= write_allocated[0];
      end
    end

    assign home[k] = slot_home;
    assign bitmap[k] = slot_bitmap;
    assign allocated[k] = slot_allocated;
  end

  assign read_home = home[read_id];
  assign read_bitmap = bitmap[read_id];
  assign read_allocated = allocated[read_id];

endmodule
