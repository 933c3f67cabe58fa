// Checkpoint storage of the tile.
//
// Each checkpoint keeps the partial map, the release-queue tail and the
// free-list head as they stand right after its branch. Up to two branches of
// a part write their slots in one cycle, and a slot's clock runs only in the
// cycle that writes it. A restore reads one slot back.
module tile_checkpoints
  import rename_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       scan_en,
  input  logic [BRANCHES-1:0]                        take_valid,
  input  logic [BRANCHES-1:0][3:0]                   take_id,
  input  logic [BRANCHES-1:0][ARCH_REGS-1:1][6:0]    take_map,
  input  logic [BRANCHES-1:0][5:0]                   take_tail,
  input  logic [BRANCHES-1:0][6:0]                   take_head,
  input  logic [3:0]                                 restore_id,
  output logic [ARCH_REGS-1:1][6:0]                  restore_map,
  output logic [5:0]                                 restore_tail,
  output logic [6:0]                                 restore_head
);

  logic [CHECKPOINTS-1:0][ARCH_REGS-1:1][6:0]   saved_map;
  logic [CHECKPOINTS-1:0][5:0]                  saved_tail;
  logic [CHECKPOINTS-1:0][6:0]                  saved_head;

  for (genvar c = 0; c < CHECKPOINTS; c++) begin : g_slot
    logic                        taken_first;
    logic                        taken_second;
    logic                        slot_clk;
    logic [ARCH_REGS-1:1][6:0]   slot_map;
    logic [5:0]                  slot_tail;
    logic [6:0]                  slot_head;

    assign taken_first = take_valid[0] && take_id[0] == 4'(c);
    assign taken_second = take_valid[1] && take_id[1] == 4'(c);

    rn_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (taken_first | taken_second),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_map <= taken_second ? take_map[1] : take_map[0];
      slot_tail <= taken_second ? take_tail[1] : take_tail[0];
      slot_head <= taken_second ? take_head[1] : take_head[0];
    end

    assign saved_map[c] = slot_map;
    assign saved_tail[c] = slot_tail;
    assign saved_head[c] = slot_head;
  end

  // Restore read-out
  assign restore_map = saved_map[restore_id];
  assign restore_tail = saved_tail[restore_id];
  assign restore_head = saved_head[restore_id];

endmodule
