// Rename tile of one execution cluster.
//
// The spine's word is registered at the south edge (RN3), and the next
// cycle (RN4) renames the part against the partial map, allocates from the
// free list, pushes overwritten tags into the release queue, takes the
// part's checkpoint and loads the dispatch output registers. A restore
// arrives beside the spine word and drops the part in RN4. At the end of
// that cycle it reloads the map, moves the release-queue tail and the
// free-list head to just after the branch, and loads the restored part into
// the RN3 registers, whose map writes RN4 applies in the next cycle.
module rename_tile
  import rename_pkg::*;
(
  // clocks, resets, test
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         shift_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic [2:0]   cluster_id,
  input  logic         test_mode,
  input  logic         scan_en,
  // Scan is stitched in the layout, so the RTL leaves scan_in open
  // verilator lint_off UNUSEDSIGNAL
  input  logic [TILE_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [TILE_CHAINS-1:0] scan_out,
  // group broadcast
  input  logic [7:0]   grp_valid,
  input  logic [23:0]  grp_cluster,
  input  logic [39:0]  grp_dst,
  input  logic [63:0]  grp_old_map,
  input  logic [31:0]  grp_old_prod,
  input  logic [39:0]  grp_src1,
  input  logic [39:0]  grp_src2,
  input  logic [39:0]  grp_src1_sel,
  input  logic [39:0]  grp_src2_sel,
  // copy list
  input  logic [3:0]   cpy_valid,
  input  logic [19:0]  cpy_reg,
  input  logic [11:0]  cpy_home,
  input  logic [11:0]  cpy_dest,
  input  logic [15:0]  cpy_prod,
  input  logic [11:0]  cpy_slot,
  // checkpoints and frees
  input  logic [7:0]   ckpt_take_branch,
  input  logic [4:0]   ckpt_take_id,
  input  logic         ckpt_restore_valid,
  input  logic [6:0]   ckpt_restore_id,
  input  logic [2:0]   free_count,
  // dispatch
  output logic [3:0]   disp_op_valid,
  output logic [11:0]  disp_op_slot,
  output logic [23:0]  disp_op_src1_tag,
  output logic [23:0]  disp_op_src2_tag,
  output logic [3:0]   disp_op_dst_valid,
  output logic [23:0]  disp_op_dst_tag,
  output logic [31:0]  disp_op_old_map,
  output logic [3:0]   disp_op_ckpt_valid,
  output logic [19:0]  disp_op_ckpt_id,
  output logic [3:0]   disp_cpy_valid,
  output logic [3:0]   disp_cpy_recv,
  output logic [23:0]  disp_cpy_tag,
  output logic [11:0]  disp_cpy_slot,
  // ring
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_start,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_start
);

  localparam int PREFETCH = LANES + COPIES;
  localparam int READS = 3 * SLOTS + COPIES;

  logic                                       select_shift;
  logic                                       core_clk;
  logic                                       ring_side_clk;
  logic [3:0]                                 node_id;

  // RN3 decode
  logic [SLOTS-1:0]                           decode_local_slot;
  logic [SLOTS-1:0]                           decode_writes;
  logic [SLOTS-1:0]                           decode_allocates;
  logic [SLOTS-1:0]                           decode_releases;
  logic [SLOTS-1:0]                           decode_producer_local;
  logic [LANES-1:0][SLOTS-1:0]                decode_lane_hit;
  logic [SLOTS-1:0][2:0]                      decode_allocations_before;
  logic [SLOTS-1:0][2:0]                      decode_receives_through;
  logic [COPIES-1:0]                          decode_sends;
  logic [COPIES-1:0]                          decode_receives;
  logic [COPIES-1:0][2:0]                     decode_copy_allocations_before;

  // Restored part
  logic [SLOTS-1:0]                           replay_local_slot;
  logic [SLOTS-1:0]                           replay_writes;
  logic [SLOTS-1:0]                           replay_allocates;
  logic [COPIES-1:0]                          replay_receives;
  logic [SLOTS-1:0][2:0]                      replay_allocations_before;
  logic [SLOTS-1:0][2:0]                      replay_receives_through;
  logic [COPIES-1:0][2:0]                     replay_copy_allocations_before;

  // RN3 registers
  logic [SLOTS-1:0]                           local_slot;
  logic [SLOTS-1:0]                           writes;
  logic [SLOTS-1:0]                           allocates;
  logic [SLOTS-1:0]                           releases;
  logic [SLOTS-1:0]                           producer_local;
  logic [LANES-1:0][SLOTS-1:0]                lane_hit;
  logic [SLOTS-1:0][2:0]                      allocations_before;
  logic [SLOTS-1:0][2:0]                      receives_through;
  logic [COPIES-1:0]                          sends;
  logic [COPIES-1:0]                          receives;
  logic [COPIES-1:0][2:0]                     copy_allocations_before;
  logic [SLOTS-1:0][4:0]                      slot_dst;
  logic [SLOTS-1:0][7:0]                      slot_old_map;
  logic [SLOTS-1:0][3:0]                      slot_old_producer;
  logic [SLOTS-1:0][4:0]                      slot_src1;
  logic [SLOTS-1:0][4:0]                      slot_src2;
  logic [SLOTS-1:0][4:0]                      slot_src1_select;
  logic [SLOTS-1:0][4:0]                      slot_src2_select;
  logic [COPIES-1:0][4:0]                     copy_reg;
  logic [COPIES-1:0][3:0]                     copy_producer;
  logic [COPIES-1:0][2:0]                     copy_slot;
  logic [SLOTS-1:0]                           take_branch;
  logic [4:0]                                 take_id;
  logic                                       restore_valid;
  logic [6:0]                                 restore_id;
  logic                                       replay;
  logic [2:0]                                 commit_frees;

  // RN4
  logic [PREFETCH-1:0][5:0]                   prefetch_tag;
  logic [6:0]                                 free_head;
  logic [6:0]                                 free_total;
  logic [3:0]                                 allocate_count;
  logic [READS-1:0][4:0]                      read_reg;
  logic [READS-1:0]                           read_required;
  logic [READS-1:0][5:0]                      read_tag;
  logic [ARCH_REGS-1:1][6:0]                  map_entry;
  logic [SLOTS-1:0]                           write_valid;
  logic [SLOTS-1:0][5:0]                      write_tag;
  logic [COPIES-1:0]                          receive_valid;
  logic [COPIES-1:0][5:0]                     receive_tag;
  logic [SLOTS-1:0][5:0]                      push_tag;
  logic [5:0]                                 release_tail;
  logic [3:0]                                 pop_valid;
  logic [3:0][5:0]                            pop_tag;
  logic                                       take_apply;
  logic [LANES-1:0]                           op_valid;
  logic [LANES-1:0][2:0]                      op_slot;
  logic [LANES-1:0][5:0]                      op_src1_tag;
  logic [LANES-1:0][5:0]                      op_src2_tag;
  logic [LANES-1:0]                           op_dst_valid;
  logic [LANES-1:0][5:0]                      op_dst_tag;
  logic [LANES-1:0][7:0]                      op_old_map;
  logic [LANES-1:0]                           op_checkpoint_valid;
  logic [LANES-1:0][4:0]                      op_checkpoint_id;
  logic [COPIES-1:0]                          copy_out_valid;
  logic [COPIES-1:0]                          copy_out_receive;
  logic [COPIES-1:0][5:0]                     copy_out_tag;
  logic [COPIES-1:0][2:0]                     copy_out_slot;
  logic [2:0]                                 renamed_count;
  logic [2:0]                                 sent_count;
  logic [2:0]                                 received_count;

  // Checkpoint read-out
  logic [ARCH_REGS-1:1][6:0]                  restore_map;
  logic [5:0]                                 saved_tail;
  logic [6:0]                                 saved_head;
  logic [SLOTS-1:0]                           saved_writes;
  logic [SLOTS-1:0]                           saved_local;
  logic [SLOTS-1:0]                           saved_releases;
  logic [SLOTS-1:0][4:0]                      saved_dst;
  logic [COPIES-1:0]                          saved_receives;
  logic [COPIES-1:0][4:0]                     saved_copy_reg;
  logic [COPIES-1:0][2:0]                     saved_copy_slot;
  logic [PREFETCH-1:0][5:0]                   saved_tags;
  logic [6:0]                                 restore_head;
  logic [5:0]                                 restore_tail;

  // Ring access
  logic                                       access_valid;
  logic                                       access_write;
  logic [7:0]                                 access_addr;
  logic [31:0]                                access_wdata;
  logic [31:0]                                access_rdata;
  logic                                       access_exists;

  // Clocks
  assign select_shift = test_mode & scan_en;

  rn_clock_mux u_core_clock_mux (
    .func_clk     (clk),
    .shift_clk    (shift_clk),
    .select_shift (select_shift),
    .clk_out      (core_clk)
  );

  rn_clock_mux u_ring_clock_mux (
    .func_clk     (ring_clk),
    .shift_clk    (shift_clk),
    .select_shift (select_shift),
    .clk_out      (ring_side_clk)
  );

  // Scan is stitched after the floorplan
  assign scan_out = '0;

  // RN3
  tile_part_decode u_part_decode (
    .cluster_id              (cluster_id),
    .slot_valid              (grp_valid),
    .slot_cluster            (grp_cluster),
    .slot_dst                (grp_dst),
    .slot_old_map            (grp_old_map),
    .slot_old_producer       (grp_old_prod),
    .copy_valid              (cpy_valid),
    .copy_home               (cpy_home),
    .copy_dest               (cpy_dest),
    .copy_slot               (cpy_slot),
    .local_slot              (decode_local_slot),
    .writes                  (decode_writes),
    .allocates               (decode_allocates),
    .releases                (decode_releases),
    .producer_local          (decode_producer_local),
    .lane_hit                (decode_lane_hit),
    .allocations_before      (decode_allocations_before),
    .receives_through        (decode_receives_through),
    .sends                   (decode_sends),
    .receives                (decode_receives),
    .copy_allocations_before (decode_copy_allocations_before)
  );

  tile_replay u_replay (
    .branch_slot             (restore_id[6:4]),
    .saved_head              (saved_head),
    .saved_tail              (saved_tail),
    .saved_writes            (saved_writes),
    .saved_local             (saved_local),
    .saved_releases          (saved_releases),
    .saved_receives          (saved_receives),
    .saved_copy_slot         (saved_copy_slot),
    .local_slot              (replay_local_slot),
    .writes                  (replay_writes),
    .allocates               (replay_allocates),
    .receives                (replay_receives),
    .allocations_before      (replay_allocations_before),
    .receives_through        (replay_receives_through),
    .copy_allocations_before (replay_copy_allocations_before),
    .head                    (restore_head),
    .tail                    (restore_tail)
  );

  // In a reload cycle the spine word is empty, because the top renames
  // nothing in the cycle that it reloads, so the RN3 registers take the
  // restored part instead.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      local_slot <= '0;
      writes <= '0;
      allocates <= '0;
      releases <= '0;
      producer_local <= '0;
      lane_hit <= '0;
      sends <= '0;
      receives <= '0;
      take_branch <= '0;
      restore_valid <= 1'b0;
      replay <= 1'b0;
      commit_frees <= '0;
    end else if (restore_valid) begin
      local_slot <= replay_local_slot;
      writes <= replay_writes;
      allocates <= replay_allocates;
      releases <= '0;
      producer_local <= '0;
      lane_hit <= '0;
      sends <= '0;
      receives <= replay_receives;
      take_branch <= '0;
      restore_valid <= ckpt_restore_valid;
      replay <= 1'b1;
      commit_frees <= free_count;
    end else begin
      local_slot <= decode_local_slot;
      writes <= decode_writes;
      allocates <= decode_allocates;
      releases <= decode_releases;
      producer_local <= decode_producer_local;
      lane_hit <= decode_lane_hit;
      sends <= decode_sends;
      receives <= decode_receives;
      take_branch <= ckpt_take_branch;
      restore_valid <= ckpt_restore_valid;
      replay <= 1'b0;
      commit_frees <= free_count;
    end
  end

  always_ff @(posedge core_clk) begin
    if (restore_valid) begin
      allocations_before <= replay_allocations_before;
      receives_through <= replay_receives_through;
      copy_allocations_before <= replay_copy_allocations_before;
      slot_dst <= saved_dst;
      copy_reg <= saved_copy_reg;
      copy_slot <= saved_copy_slot;
    end else begin
      allocations_before <= decode_allocations_before;
      receives_through <= decode_receives_through;
      copy_allocations_before <= decode_copy_allocations_before;
      slot_dst <= grp_dst;
      copy_reg <= cpy_reg;
      copy_slot <= cpy_slot;
    end
  end

  always_ff @(posedge core_clk) begin
    slot_old_map <= grp_old_map;
    slot_old_producer <= grp_old_prod;
    slot_src1 <= grp_src1;
    slot_src2 <= grp_src2;
    slot_src1_select <= grp_src1_sel;
    slot_src2_select <= grp_src2_sel;
    copy_producer <= cpy_prod;
    take_id <= ckpt_take_id;
    restore_id <= ckpt_restore_id;
  end

  // RN4
  tile_rename u_rename (
    .drop                    (restore_valid),
    .replay                  (replay),
    .local_slot              (local_slot),
    .writes                  (writes),
    .allocates               (allocates),
    .releases                (releases),
    .producer_local          (producer_local),
    .lane_hit                (lane_hit),
    .allocations_before      (allocations_before),
    .receives_through        (receives_through),
    .sends                   (sends),
    .receives                (receives),
    .copy_allocations_before (copy_allocations_before),
    .slot_dst                (slot_dst),
    .slot_old_map            (slot_old_map),
    .slot_old_producer       (slot_old_producer),
    .slot_src1               (slot_src1),
    .slot_src2               (slot_src2),
    .slot_src1_select        (slot_src1_select),
    .slot_src2_select        (slot_src2_select),
    .copy_reg                (copy_reg),
    .copy_producer           (copy_producer),
    .copy_slot               (copy_slot),
    .take_branch             (take_branch),
    .take_id                 (take_id),
    .prefetch_tag            (prefetch_tag),
    .allocate_count          (allocate_count),
    .read_reg                (read_reg),
    .read_required           (read_required),
    .read_tag                (read_tag),
    .write_valid             (write_valid),
    .write_tag               (write_tag),
    .receive_valid           (receive_valid),
    .receive_tag             (receive_tag),
    .push_tag                (push_tag),
    .take_apply              (take_apply),
    .op_valid                (op_valid),
    .op_slot                 (op_slot),
    .op_src1_tag             (op_src1_tag),
    .op_src2_tag             (op_src2_tag),
    .op_dst_valid            (op_dst_valid),
    .op_dst_tag              (op_dst_tag),
    .op_old_map              (op_old_map),
    .op_checkpoint_valid     (op_checkpoint_valid),
    .op_checkpoint_id        (op_checkpoint_id),
    .copy_out_valid          (copy_out_valid),
    .copy_out_receive        (copy_out_receive),
    .copy_out_tag            (copy_out_tag),
    .copy_out_slot           (copy_out_slot),
    .renamed_count           (renamed_count),
    .sent_count              (sent_count),
    .received_count          (received_count)
  );

  tile_partial_map u_partial_map (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .cluster_id    (cluster_id),
    .write_valid   (write_valid),
    .write_reg     (slot_dst),
    .write_local   (local_slot),
    .write_tag     (write_tag),
    .receive_valid (receive_valid),
    .receive_reg   (copy_reg),
    .receive_slot  (copy_slot),
    .receive_tag   (receive_tag),
    .restore_valid (restore_valid),
    .restore_map   (restore_map),
    .read_reg      (read_reg),
    .read_required (read_required),
    .read_tag      (read_tag),
    .current_map   (map_entry)
  );

  tile_free_list u_free_list (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .cluster_id     (cluster_id),
    .allocate_count (allocate_count),
    .freed_valid    (pop_valid),
    .freed_tag      (pop_tag),
    .restore_valid  (restore_valid),
    .restore_head   (restore_head),
    .restore_tags   (saved_tags),
    .prefetch_tag   (prefetch_tag),
    .head           (free_head),
    .free_total     (free_total)
  );

  tile_release_queue u_release_queue (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .drop          (restore_valid),
    .release_valid (releases),
    .release_tag   (push_tag),
    .pop_count     (commit_frees),
    .restore_valid (restore_valid),
    .restore_tail  (restore_tail),
    .pop_valid     (pop_valid),
    .pop_tag       (pop_tag),
    .tail          (release_tail)
  );

  tile_checkpoints u_checkpoints (
    .clk               (core_clk),
    .scan_en           (scan_en),
    .take_valid        (take_apply),
    .take_id           (take_id[3:0]),
    .take_map          (map_entry),
    .take_tail         (release_tail),
    .take_head         (free_head),
    .take_writes       (writes),
    .take_local        (local_slot),
    .take_releases     (releases),
    .take_dst          (slot_dst),
    .take_receives     (receives),
    .take_copy_reg     (copy_reg),
    .take_copy_slot    (copy_slot),
    .take_tags         (prefetch_tag),
    .restore_id        (restore_id[3:0]),
    .restore_map       (restore_map),
    .restore_tail      (saved_tail),
    .restore_head      (saved_head),
    .restore_writes    (saved_writes),
    .restore_local     (saved_local),
    .restore_releases  (saved_releases),
    .restore_dst       (saved_dst),
    .restore_receives  (saved_receives),
    .restore_copy_reg  (saved_copy_reg),
    .restore_copy_slot (saved_copy_slot),
    .restore_tags      (saved_tags)
  );

  tile_dispatch_registers u_dispatch_registers (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .op_valid            (op_valid),
    .op_slot             (op_slot),
    .op_src1_tag         (op_src1_tag),
    .op_src2_tag         (op_src2_tag),
    .op_dst_valid        (op_dst_valid),
    .op_dst_tag          (op_dst_tag),
    .op_old_map          (op_old_map),
    .op_checkpoint_valid (op_checkpoint_valid),
    .op_checkpoint_id    (op_checkpoint_id),
    .copy_valid          (copy_out_valid),
    .copy_receive        (copy_out_receive),
    .copy_tag            (copy_out_tag),
    .copy_slot           (copy_out_slot),
    .disp_op_valid       (disp_op_valid),
    .disp_op_slot        (disp_op_slot),
    .disp_op_src1_tag    (disp_op_src1_tag),
    .disp_op_src2_tag    (disp_op_src2_tag),
    .disp_op_dst_valid   (disp_op_dst_valid),
    .disp_op_dst_tag     (disp_op_dst_tag),
    .disp_op_old_map     (disp_op_old_map),
    .disp_op_ckpt_valid  (disp_op_ckpt_valid),
    .disp_op_ckpt_id     (disp_op_ckpt_id),
    .disp_cpy_valid      (disp_cpy_valid),
    .disp_cpy_recv       (disp_cpy_recv),
    .disp_cpy_tag        (disp_cpy_tag),
    .disp_cpy_slot       (disp_cpy_slot)
  );

  // Register ring, node cluster_id + 1
  assign node_id = {1'b0, cluster_id} + 4'd1;

  rn_ring_node u_ring_node (
    .ring_clk       (ring_side_clk),
    .ring_rst_n     (ring_rst_n),
    .node_id        (node_id),
    .ring_in_data   (ring_in_data),
    .ring_in_start  (ring_in_start),
    .ring_out_data  (ring_out_data),
    .ring_out_start (ring_out_start),
    .clk            (core_clk),
    .rst_n          (rst_n),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata),
    .access_exists  (access_exists)
  );

  tile_ring_registers u_ring_registers (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .node_id         (node_id),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_rdata    (access_rdata),
    .access_exists   (access_exists),
    .renamed_count   (renamed_count),
    .sent_count      (sent_count),
    .received_count  (received_count),
    .allocated_count (allocate_count),
    .freed_count     (commit_frees),
    .restored        (restore_valid),
    .free_total      (free_total)
  );

endmodule
