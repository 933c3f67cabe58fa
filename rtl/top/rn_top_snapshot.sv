// Checkpoint store of the top: the global map and allocation counts from
// before the part, and the part's own destinations and copies
module rn_top_snapshot
  import rename_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     scan_en,

  input  logic                                     write_valid,
  input  logic [CHECKPOINTS-1:0]                   write_hot,
  input  logic [ARCH_REGS-1:1][2:0]                write_home,
  input  logic [ARCH_REGS-1:1][CLUSTERS-1:0]       write_bitmap,
  input  logic [CLUSTERS-1:0][6:0]                 write_allocated,
  input  logic [SLOTS-1:0][4:0]                    write_dst,
  input  logic [SLOTS-1:0][2:0]                    write_cluster,
  input  logic [COPIES-1:0]                        write_copy_valid,
  input  logic [COPIES-1:0][4:0]                   write_copy_reg,
  input  logic [COPIES-1:0][2:0]                   write_copy_slot,

  input  logic [3:0]                               read_id,
  output logic [ARCH_REGS-1:1][2:0]                read_home,
  output logic [ARCH_REGS-1:1][CLUSTERS-1:0]       read_bitmap,
  output logic [CLUSTERS-1:0][6:0]                 read_allocated,
  output logic [SLOTS-1:0][4:0]                    read_dst,
  output logic [SLOTS-1:0][2:0]                    read_cluster,
  output logic [COPIES-1:0]                        read_copy_valid,
  output logic [COPIES-1:0][4:0]                   read_copy_reg,
  output logic [COPIES-1:0][2:0]                   read_copy_slot
);

  logic [CHECKPOINTS-1:0][ARCH_REGS-1:1][2:0]          home;
  logic [CHECKPOINTS-1:0][ARCH_REGS-1:1][CLUSTERS-1:0] bitmap;
  logic [CHECKPOINTS-1:0][CLUSTERS-1:0][6:0]           allocated;
  logic [CHECKPOINTS-1:0][SLOTS-1:0][4:0]              dst;
  logic [CHECKPOINTS-1:0][SLOTS-1:0][2:0]              cluster;
  logic [CHECKPOINTS-1:0][COPIES-1:0]                  copy_valid;
  logic [CHECKPOINTS-1:0][COPIES-1:0][4:0]             copy_reg;
  logic [CHECKPOINTS-1:0][COPIES-1:0][2:0]             copy_slot;

  // A checkpoint is written whenever the held group has a branch, into the
  // checkpoint that the part would take, whether or not the cut lets the
  // branch through. That checkpoint is free, so an early write harms
  // nothing, and the clock gate's enable comes from registers instead of
  // from the end of the RN2 loop.
  for (genvar k = 0; k < CHECKPOINTS; k++) begin : g_checkpoint
    logic                                checkpoint_clk;
    logic [ARCH_REGS-1:1][2:0]           saved_home;
    logic [ARCH_REGS-1:1][CLUSTERS-1:0]  saved_bitmap;
    logic [CLUSTERS-1:0][6:0]            saved_allocated;
    logic [SLOTS-1:0][4:0]               saved_dst;
    logic [SLOTS-1:0][2:0]               saved_cluster;
    logic [COPIES-1:0]                   saved_copy_valid;
    logic [COPIES-1:0][4:0]              saved_copy_reg;
    logic [COPIES-1:0][2:0]              saved_copy_slot;

    rn_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid & write_hot[k]),
      .test_enable (scan_en),
      .gated_clk   (checkpoint_clk)
    );

    always_ff @(posedge checkpoint_clk) begin
      saved_home <= write_home;
      saved_bitmap <= write_bitmap;
      saved_allocated <= write_allocated;
      saved_dst <= write_dst;
      saved_cluster <= write_cluster;
      saved_copy_valid <= write_copy_valid;
      saved_copy_reg <= write_copy_reg;
      saved_copy_slot <= write_copy_slot;
    end

    assign home[k] = saved_home;
    assign bitmap[k] = saved_bitmap;
    assign allocated[k] = saved_allocated;
    assign dst[k] = saved_dst;
    assign cluster[k] = saved_cluster;
    assign copy_valid[k] = saved_copy_valid;
    assign copy_reg[k] = saved_copy_reg;
    assign copy_slot[k] = saved_copy_slot;
  end

  // Read-out for a restore
  // The ID register takes every restore, live or not, so an ID beyond the
  // last checkpoint reads zero. Only a live restore uses the read.
  always_comb begin
    read_home = '0;
    read_bitmap = '0;
    read_allocated = '0;
    read_dst = '0;
    read_cluster = '0;
    read_copy_valid = '0;
    read_copy_reg = '0;
    read_copy_slot = '0;
    for (int k = 0; k < CHECKPOINTS; k++) begin
      if (read_id == 4'(k)) begin
        read_home = home[k];
        read_bitmap = bitmap[k];
        read_allocated = allocated[k];
        read_dst = dst[k];
        read_cluster = cluster[k];
        read_copy_valid = copy_valid[k];
        read_copy_reg = copy_reg[k];
        read_copy_slot = copy_slot[k];
      end
    end
  end

endmodule
