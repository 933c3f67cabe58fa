// Checkpoint storage of the tile.
//
// Each checkpoint keeps the partial map, the release-queue tail and the
// free-list head from before its part, and what RN4 did in each slot of the
// part: the map writes, the copy receives, the release pushes and the tags
// that the part took from the free list, in allocation order. A checkpoint's
// clock runs only in the cycle that writes it. A restore reads one back.
module tile_checkpoints
  import rename_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 scan_en,
  input  logic                                 take_valid,
  input  logic [3:0]                           take_id,
  input  logic [ARCH_REGS-1:1][6:0]            take_map,
  input  logic [5:0]                           take_tail,
  input  logic [6:0]                           take_head,
  input  logic [SLOTS-1:0]                     take_writes,
  input  logic [SLOTS-1:0]                     take_local,
  input  logic [SLOTS-1:0]                     take_releases,
  input  logic [SLOTS-1:0][4:0]                take_dst,
  input  logic [COPIES-1:0]                    take_receives,
  input  logic [COPIES-1:0][4:0]               take_copy_reg,
  input  logic [COPIES-1:0][2:0]               take_copy_slot,
  input  logic [LANES+COPIES-1:0][5:0]         take_tags,
  input  logic [3:0]                           restore_id,
  output logic [ARCH_REGS-1:1][6:0]            restore_map,
  output logic [5:0]                           restore_tail,
  output logic [6:0]                           restore_head,
  output logic [SLOTS-1:0]                     restore_writes,
  output logic [SLOTS-1:0]                     restore_local,
  output logic [SLOTS-1:0]                     restore_releases,
  output logic [SLOTS-1:0][4:0]                restore_dst,
  output logic [COPIES-1:0]                    restore_receives,
  output logic [COPIES-1:0][4:0]               restore_copy_reg,
  output logic [COPIES-1:0][2:0]               restore_copy_slot,
  output logic [LANES+COPIES-1:0][5:0]         restore_tags
);

  localparam int PREFETCH = LANES + COPIES;

  logic [CHECKPOINTS-1:0][ARCH_REGS-1:1][6:0]   saved_map;
  logic [CHECKPOINTS-1:0][5:0]                  saved_tail;
  logic [CHECKPOINTS-1:0][6:0]                  saved_head;
  logic [CHECKPOINTS-1:0][SLOTS-1:0]            saved_writes;
  logic [CHECKPOINTS-1:0][SLOTS-1:0]            saved_local;
  logic [CHECKPOINTS-1:0][SLOTS-1:0]            saved_releases;
  logic [CHECKPOINTS-1:0][SLOTS-1:0][4:0]       saved_dst;
  logic [CHECKPOINTS-1:0][COPIES-1:0]           saved_receives;
  logic [CHECKPOINTS-1:0][COPIES-1:0][4:0]      saved_copy_reg;
  logic [CHECKPOINTS-1:0][COPIES-1:0][2:0]      saved_copy_slot;
  logic [CHECKPOINTS-1:0][PREFETCH-1:0][5:0]    saved_tags;

  for (genvar k = 0; k < CHECKPOINTS; k++) begin : g_checkpoint
    logic                         checkpoint_clk;
    logic [ARCH_REGS-1:1][6:0]    map;
    logic [5:0]                   tail;
    logic [6:0]                   head;
    logic [SLOTS-1:0]             writes;
    logic [SLOTS-1:0]             local_slot;
    logic [SLOTS-1:0]             releases;
    logic [SLOTS-1:0][4:0]        dst;
    logic [COPIES-1:0]            receives;
    logic [COPIES-1:0][4:0]       copy_reg;
    logic [COPIES-1:0][2:0]       copy_slot;
    logic [PREFETCH-1:0][5:0]     tags;

    rn_clock_gate u_gate (
      .clk         (clk),
      .enable      (take_valid && take_id == 4'(k)),
      .test_enable (scan_en),
      .gated_clk   (checkpoint_clk)
    );

    always_ff @(posedge checkpoint_clk) begin
      map <= take_map;
      tail <= take_tail;
      head <= take_head;
      writes <= take_writes;
      local_slot <= take_local;
      releases <= take_releases;
      dst <= take_dst;
      receives <= take_receives;
      copy_reg <= take_copy_reg;
      copy_slot <= take_copy_slot;
      tags <= take_tags;
    end

    assign saved_map[k] = map;
    assign saved_tail[k] = tail;
    assign saved_head[k] = head;
    assign saved_writes[k] = writes;
    assign saved_local[k] = local_slot;
    assign saved_releases[k] = releases;
    assign saved_dst[k] = dst;
    assign saved_receives[k] = receives;
    assign saved_copy_reg[k] = copy_reg;
    assign saved_copy_slot[k] = copy_slot;
    assign saved_tags[k] = tags;
  end

  // Restore read-out
  assign restore_map = saved_map[restore_id];
  assign restore_tail = saved_tail[restore_id];
  assign restore_head = saved_head[restore_id];
  assign restore_writes = saved_writes[restore_id];
  assign restore_local = saved_local[restore_id];
  assign restore_releases = saved_releases[restore_id];
  assign restore_dst = saved_dst[restore_id];
  assign restore_receives = saved_receives[restore_id];
  assign restore_copy_reg = saved_copy_reg[restore_id];
  assign restore_copy_slot = saved_copy_slot[restore_id];
  assign restore_tags = saved_tags[restore_id];

endmodule
