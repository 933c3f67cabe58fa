// Rename block top level
// The top renames decode groups against the global map (RN0 to RN2),
// broadcasts each accepted part to the eight tiles along the spine, and
// judges every restore and release against the live checkpoints. A live
// restore goes to the tiles straight from the restore register. The top
// also divides the shift clock, synchronizes the resets and closes the ring.
module rename_top
  import rename_pkg::*;
(
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         test_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  // decode
  input  logic         dec_valid,
  output logic         dec_ready,
  input  logic [7:0]   dec_slot_valid,
  input  logic [39:0]  dec_src1,
  input  logic [39:0]  dec_src2,
  input  logic [39:0]  dec_dst,
  input  logic [23:0]  dec_cluster,
  input  logic [7:0]   dec_branch,
  // dispatch
  output logic [31:0]  disp_op_valid,
  output logic [95:0]  disp_op_slot,
  output logic [191:0] disp_op_src1_tag,
  output logic [191:0] disp_op_src2_tag,
  output logic [31:0]  disp_op_dst_valid,
  output logic [191:0] disp_op_dst_tag,
  output logic [255:0] disp_op_old_map,
  output logic [31:0]  disp_op_ckpt_valid,
  output logic [159:0] disp_op_ckpt_id,
  output logic [31:0]  disp_cpy_valid,
  output logic [31:0]  disp_cpy_recv,
  output logic [191:0] disp_cpy_tag,
  output logic [95:0]  disp_cpy_slot,
  // commit, restore, release
  input  logic [23:0]  cmt_count,
  input  logic         restore_valid,
  input  logic [7:0]   restore_id,
  input  logic [3:0]   release_valid,
  input  logic [31:0]  release_id,
  // ring
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_start,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_start,
  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         scan_run,
  // The top's own chains are stitched in the layout
  // verilator lint_off UNUSEDSIGNAL
  input  logic [93:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [93:0]  scan_out,
  output logic [3:0]   scan_clk
);

  // Clocks
  logic [3:0] phase;
  logic       shift_select;
  logic       core_clk;
  logic       ring_core_clk;

  rn_shift_divider u_shift_divider (
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_run  (scan_run),
    .phase     (phase)
  );

  assign scan_clk = phase;
  assign shift_select = test_mode & scan_en;

  rn_clock_mux u_core_clock_mux (
    .func_clk     (clk),
    .shift_clk    (phase[0]),
    .select_shift (shift_select),
    .clk_out      (core_clk)
  );

  rn_clock_mux u_ring_clock_mux (
    .func_clk     (ring_clk),
    .shift_clk    (phase[0]),
    .select_shift (shift_select),
    .clk_out      (ring_core_clk)
  );

  // Resets
  logic                core_rst_n;
  logic                ring_side_rst_n;
  logic [CLUSTERS-1:0] tile_rst_n;
  logic [CLUSTERS-1:0] tile_ring_rst_n;
  logic                inputs_open;

  rn_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  rn_reset_sync u_ring_reset_sync (
    .clk       (ring_core_clk),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (ring_side_rst_n)
  );

  // One register per tile, placed under that tile
  always_ff @(posedge core_clk) begin
    tile_rst_n <= {CLUSTERS{core_rst_n}};
  end

  always_ff @(posedge ring_core_clk) begin
    tile_ring_rst_n <= {CLUSTERS{ring_side_rst_n}};
  end

  // Commit, restore and release inputs are taken from the cycle in which
  // dec_ready can first be high after a core reset
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      inputs_open <= 1'b0;
    end else begin
      inputs_open <= 1'b1;
    end
  end

  // Input registers
  logic [CLUSTERS-1:0][2:0]          commit_count;
  logic [3:0]                        restore_checkpoint;
  logic [2:0]                        restore_slot;
  logic [RELEASE_PORTS-1:0]          release_q;
  logic [RELEASE_PORTS-1:0][7:0]     release_id_q;
  logic                              restore_live;
  logic [CLUSTERS-1:0]               restore_echo;
  logic [CLUSTERS-1:0]               dispatch_clear;

  always_ff @(posedge core_clk) begin
    commit_count <= inputs_open ? cmt_count : '0;
    restore_checkpoint <= restore_id[3:0];
    restore_slot <= restore_id[7:5];
    release_q <= inputs_open ? release_valid : '0;
    release_id_q <= release_id;
  end

  // Dispatch valid bits are cleared in the two cycles after a live restore,
  // by one copy of the second-cycle register per cluster beside its outputs
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      restore_echo <= '0;
    end else begin
      restore_echo <= {CLUSTERS{restore_live}};
    end
  end

  assign dispatch_clear = {CLUSTERS{restore_live}} | restore_echo;

  // RN0
  logic                  hold;
  logic                  rename_done;
  logic                  group_valid;
  logic [SLOTS-1:0]      group_slot_valid;
  logic [SLOTS-1:0][4:0] group_src1;
  logic [SLOTS-1:0][4:0] group_src2;
  logic [SLOTS-1:0][4:0] group_dst;
  logic [SLOTS-1:0][2:0] group_cluster;
  logic [SLOTS-1:0]      group_branch;

  rn_top_input u_input (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .dec_valid         (dec_valid),
    .dec_ready         (dec_ready),
    .dec_slot_valid    (dec_slot_valid),
    .dec_src1          (dec_src1),
    .dec_src2          (dec_src2),
    .dec_dst           (dec_dst),
    .dec_cluster       (dec_cluster),
    .dec_branch        (dec_branch),
    .restore_presented (restore_valid),
    .restore           (restore_live),
    .hold              (hold),
    .advance           (rename_done),
    .group_valid       (group_valid),
    .group_slot_valid  (group_slot_valid),
    .group_src1        (group_src1),
    .group_src2        (group_src2),
    .group_dst         (group_dst),
    .group_cluster     (group_cluster),
    .group_branch      (group_branch)
  );

  // RN1
  logic [SLOTS-1:0]                   held_valid;
  logic [SLOTS-1:0]                   held_write;
  logic [SLOTS-1:0]                   held_branch;
  logic [2*SLOTS-1:0]                 held_copy;
  logic [SLOTS-1:0][2:0]              held_cluster;
  logic [SLOTS-1:0][CLUSTERS-1:0]     held_cluster_hot;
  logic [SLOTS-1:0][4:0]              held_dst;
  logic [2*SLOTS-1:0][4:0]            held_source;
  logic [SLOTS-1:0][SLOTS-1:0]        same_cluster;
  logic [SLOTS-1:0][SLOTS-1:0]        dst_producer;
  logic [SLOTS-1:0][CLUSTERS-1:0]     old_readers;
  logic [2*SLOTS-1:0][SLOTS-1:0]      src_producer;
  logic [2*SLOTS-1:0][3:0]            src_leader;
  logic [ARCH_REGS-1:1][CLUSTERS-1:0] map_bitmap;
  logic [SLOTS-1:0][ARCH_REGS-1:1]    survivor;
  logic [ARCH_REGS-1:1]               any_write;
  logic [SLOTS-1:0]                   accepted;

  logic [SLOTS-1:0]                   replay_valid;
  logic [SLOTS-1:0]                   replay_write;
  logic [2*SLOTS-1:0][4:0]            replay_source;
  logic [2*SLOTS-1:0]                 replay_copy;
  logic [SLOTS-1:0][4:0]              restore_dst;
  logic [SLOTS-1:0][2:0]              restore_cluster;
  logic [COPIES-1:0]                  restore_copy_valid;
  logic [COPIES-1:0][4:0]             restore_copy_reg;
  logic [COPIES-1:0][2:0]             restore_copy_slot;

  rn_top_replay u_replay (
    .branch_slot      (restore_slot),
    .saved_dst        (restore_dst),
    .saved_copy_valid (restore_copy_valid),
    .saved_copy_reg   (restore_copy_reg),
    .saved_copy_slot  (restore_copy_slot),
    .replay_valid     (replay_valid),
    .replay_write     (replay_write),
    .replay_source    (replay_source),
    .replay_copy      (replay_copy)
  );

  rn_top_prepare u_prepare (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .in_valid       (group_valid),
    .in_slot_valid  (group_slot_valid),
    .in_src1        (group_src1),
    .in_src2        (group_src2),
    .in_dst         (group_dst),
    .in_cluster     (group_cluster),
    .in_branch      (group_branch),
    .map_bitmap     (map_bitmap),
    .survivor       (survivor),
    .any_write      (any_write),
    .load           (rename_done),
    .accepted       (accepted),
    .replay_load    (restore_live),
    .replay_valid   (replay_valid),
    .replay_write   (replay_write),
    .replay_cluster (restore_cluster),
    .replay_dst     (restore_dst),
    .replay_source  (replay_source),
    .replay_copy    (replay_copy),
    .held_valid     (held_valid),
    .held_write     (held_write),
    .held_branch    (held_branch),
    .held_copy      (held_copy),
    .cluster        (held_cluster),
    .cluster_hot    (held_cluster_hot),
    .dst            (held_dst),
    .source         (held_source),
    .same_cluster   (same_cluster),
    .dst_producer   (dst_producer),
    .old_readers    (old_readers),
    .src_producer   (src_producer),
    .src_leader     (src_leader)
  );

  // RN2 and checkpoints
  logic [2:0]                          copy_cap;
  logic [3:0]                          take_id;
  logic                                take_generation;
  logic [CHECKPOINTS-1:0]              take_hot;
  logic                                take_valid;
  logic [SLOTS-1:0]                    take_branch;
  logic                                free_any;
  logic                                snap_write;
  logic [ARCH_REGS-1:1][2:0]           snap_home;
  logic [ARCH_REGS-1:1][CLUSTERS-1:0]  snap_bitmap;
  logic [CLUSTERS-1:0][6:0]            snap_allocated;
  logic [SLOTS-1:0][4:0]               snap_dst;
  logic [SLOTS-1:0][2:0]               snap_cluster;
  logic [COPIES-1:0]                   snap_copy_valid;
  logic [COPIES-1:0][4:0]              snap_copy_reg;
  logic [COPIES-1:0][2:0]              snap_copy_slot;
  logic [ARCH_REGS-1:1][2:0]           restore_home;
  logic [ARCH_REGS-1:1][CLUSTERS-1:0]  restore_bitmap;
  logic [CLUSTERS-1:0][6:0]            restore_allocated;

  logic [SLOTS-1:0]                  grp_valid;
  logic [SLOTS-1:0][2:0]             grp_cluster;
  logic [SLOTS-1:0][4:0]             grp_dst;
  logic [SLOTS-1:0][CLUSTERS-1:0]    grp_old_map;
  logic [SLOTS-1:0][3:0]             grp_old_prod;
  logic [SLOTS-1:0][4:0]             grp_src1;
  logic [SLOTS-1:0][4:0]             grp_src2;
  logic [SLOTS-1:0][4:0]             grp_src1_sel;
  logic [SLOTS-1:0][4:0]             grp_src2_sel;
  logic [COPIES-1:0]                 cpy_valid;
  logic [COPIES-1:0][4:0]            cpy_reg;
  logic [COPIES-1:0][2:0]            cpy_home;
  logic [COPIES-1:0][2:0]            cpy_dest;
  logic [COPIES-1:0][3:0]            cpy_prod;
  logic [COPIES-1:0][2:0]            cpy_slot;
  logic [SLOTS-1:0]                  ckpt_take_branch;
  logic [4:0]                        ckpt_take_id;
  logic [6:0]                        ckpt_restore_id;

  logic [3:0] event_stall;

  rn_top_rename u_rename (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .restore            (restore_live),
    .held_valid         (held_valid),
    .held_write         (held_write),
    .held_branch        (held_branch),
    .held_copy          (held_copy),
    .cluster            (held_cluster),
    .cluster_hot        (held_cluster_hot),
    .dst                (held_dst),
    .source             (held_source),
    .same_cluster       (same_cluster),
    .dst_producer       (dst_producer),
    .old_readers        (old_readers),
    .src_producer       (src_producer),
    .src_leader         (src_leader),
    .map_bitmap         (map_bitmap),
    .survivor           (survivor),
    .any_write          (any_write),
    .copy_cap           (copy_cap),
    .commit_count       (commit_count),
    .take_id            (take_id),
    .take_generation    (take_generation),
    .free_any           (free_any),
    .take_valid         (take_valid),
    .take_branch        (take_branch),
    .restore_home       (restore_home),
    .restore_bitmap     (restore_bitmap),
    .restore_allocated  (restore_allocated),
    .snap_write         (snap_write),
    .snap_home          (snap_home),
    .snap_bitmap        (snap_bitmap),
    .snap_allocated     (snap_allocated),
    .snap_dst           (snap_dst),
    .snap_cluster       (snap_cluster),
    .snap_copy_valid    (snap_copy_valid),
    .snap_copy_reg      (snap_copy_reg),
    .snap_copy_slot     (snap_copy_slot),
    .accepted           (accepted),
    .done               (rename_done),
    .grp_valid          (grp_valid),
    .grp_cluster        (grp_cluster),
    .grp_dst            (grp_dst),
    .grp_old_map        (grp_old_map),
    .grp_old_prod       (grp_old_prod),
    .grp_src1           (grp_src1),
    .grp_src2           (grp_src2),
    .grp_src1_sel       (grp_src1_sel),
    .grp_src2_sel       (grp_src2_sel),
    .cpy_valid          (cpy_valid),
    .cpy_reg            (cpy_reg),
    .cpy_home           (cpy_home),
    .cpy_dest           (cpy_dest),
    .cpy_prod           (cpy_prod),
    .cpy_slot           (cpy_slot),
    .ckpt_take_branch   (ckpt_take_branch),
    .ckpt_take_id       (ckpt_take_id),
    .event_stall        (event_stall)
  );

  rn_top_checkpoints u_checkpoints (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .take_valid         (take_valid),
    .take_branch        (take_branch),
    .take_id            (take_id),
    .take_generation    (take_generation),
    .take_hot           (take_hot),
    .free_any           (free_any),
    .restore_presented  (inputs_open & restore_valid),
    .restore_pin_id     (restore_id[4:0]),
    .restore_live       (restore_live),
    .restore_checkpoint (restore_checkpoint),
    .restore_slot       (restore_slot),
    .release_valid      (release_q),
    .release_id         (release_id_q)
  );

  rn_top_snapshot u_snapshot (
    .clk              (core_clk),
    .scan_en          (scan_en),
    .write_valid      (snap_write),
    .write_hot        (take_hot),
    .write_home       (snap_home),
    .write_bitmap     (snap_bitmap),
    .write_allocated  (snap_allocated),
    .write_dst        (snap_dst),
    .write_cluster    (snap_cluster),
    .write_copy_valid (snap_copy_valid),
    .write_copy_reg   (snap_copy_reg),
    .write_copy_slot  (snap_copy_slot),
    .read_id          (restore_checkpoint),
    .read_home        (restore_home),
    .read_bitmap      (restore_bitmap),
    .read_allocated   (restore_allocated),
    .read_dst         (restore_dst),
    .read_cluster     (restore_cluster),
    .read_copy_valid  (restore_copy_valid),
    .read_copy_reg    (restore_copy_reg),
    .read_copy_slot   (restore_copy_slot)
  );

  // The tiles take the checkpoint and slot of a live restore, without the
  // generation, which only the top judges
  assign ckpt_restore_id = {restore_slot, restore_checkpoint};

  // Ring node 0 and its registers
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        access_exists;
  logic [7:0]  node_ring_data;
  logic        node_ring_start;

  rn_ring_node u_ring_node (
    .ring_clk       (ring_core_clk),
    .ring_rst_n     (ring_side_rst_n),
    .node_id        (4'd0),
    .ring_in_data   (ring_in_data),
    .ring_in_start  (ring_in_start),
    .ring_out_data  (node_ring_data),
    .ring_out_start (node_ring_start),
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata),
    .access_exists  (access_exists)
  );

  rn_top_registers u_registers (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_addr        (access_addr),
    .access_wdata       (access_wdata),
    .access_rdata       (access_rdata),
    .access_exists      (access_exists),
    .copy_cap           (copy_cap),
    .hold               (hold),
    .part_valid         (grp_valid),
    .copy_valid         (cpy_valid),
    .event_stall        (event_stall),
    .event_restore      (restore_live)
  );

  // Tiles
  logic [CLUSTERS:0][7:0] ring_data;
  logic [CLUSTERS:0]      ring_start;

  logic [CLUSTERS-1:0][3:0]  tile_op_valid;
  logic [CLUSTERS-1:0][3:0]  tile_cpy_valid;

  assign ring_data[0] = node_ring_data;
  assign ring_start[0] = node_ring_start;
  assign scan_out[TOP_CHAINS-1:0] = '0;

  rename_tile u_tile_0 (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .shift_clk          (phase[0]),
    .rst_n              (tile_rst_n[0]),
    .ring_rst_n         (tile_ring_rst_n[0]),
    .cluster_id         (3'd0),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[23:14]),
    .scan_out           (scan_out[23:14]),
    .grp_valid          (grp_valid),
    .grp_cluster        (grp_cluster),
    .grp_dst            (grp_dst),
    .grp_old_map        (grp_old_map),
    .grp_old_prod       (grp_old_prod),
    .grp_src1           (grp_src1),
    .grp_src2           (grp_src2),
    .grp_src1_sel       (grp_src1_sel),
    .grp_src2_sel       (grp_src2_sel),
    .cpy_valid          (cpy_valid),
    .cpy_reg            (cpy_reg),
    .cpy_home           (cpy_home),
    .cpy_dest           (cpy_dest),
    .cpy_prod           (cpy_prod),
    .cpy_slot           (cpy_slot),
    .ckpt_take_branch   (ckpt_take_branch),
    .ckpt_take_id       (ckpt_take_id),
    .ckpt_restore_valid (restore_live),
    .ckpt_restore_id    (ckpt_restore_id),
    .free_count         (commit_count[0]),
    .disp_op_valid      (tile_op_valid[0]),
    .disp_op_slot       (disp_op_slot[11:0]),
    .disp_op_src1_tag   (disp_op_src1_tag[23:0]),
    .disp_op_src2_tag   (disp_op_src2_tag[23:0]),
    .disp_op_dst_valid  (disp_op_dst_valid[3:0]),
    .disp_op_dst_tag    (disp_op_dst_tag[23:0]),
    .disp_op_old_map    (disp_op_old_map[31:0]),
    .disp_op_ckpt_valid (disp_op_ckpt_valid[3:0]),
    .disp_op_ckpt_id    (disp_op_ckpt_id[19:0]),
    .disp_cpy_valid     (tile_cpy_valid[0]),
    .disp_cpy_recv      (disp_cpy_recv[3:0]),
    .disp_cpy_tag       (disp_cpy_tag[23:0]),
    .disp_cpy_slot      (disp_cpy_slot[11:0]),
    .ring_in_data       (ring_data[0]),
    .ring_in_start      (ring_start[0]),
    .ring_out_data      (ring_data[1]),
    .ring_out_start     (ring_start[1])
  );

  rename_tile u_tile_1 (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .shift_clk          (phase[1]),
    .rst_n              (tile_rst_n[1]),
    .ring_rst_n         (tile_ring_rst_n[1]),
    .cluster_id         (3'd1),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[33:24]),
    .scan_out           (scan_out[33:24]),
    .grp_valid          (grp_valid),
    .grp_cluster        (grp_cluster),
    .grp_dst            (grp_dst),
    .grp_old_map        (grp_old_map),
    .grp_old_prod       (grp_old_prod),
    .grp_src1           (grp_src1),
    .grp_src2           (grp_src2),
    .grp_src1_sel       (grp_src1_sel),
    .grp_src2_sel       (grp_src2_sel),
    .cpy_valid          (cpy_valid),
    .cpy_reg            (cpy_reg),
    .cpy_home           (cpy_home),
    .cpy_dest           (cpy_dest),
    .cpy_prod           (cpy_prod),
    .cpy_slot           (cpy_slot),
    .ckpt_take_branch   (ckpt_take_branch),
    .ckpt_take_id       (ckpt_take_id),
    .ckpt_restore_valid (restore_live),
    .ckpt_restore_id    (ckpt_restore_id),
    .free_count         (commit_count[1]),
    .disp_op_valid      (tile_op_valid[1]),
    .disp_op_slot       (disp_op_slot[23:12]),
    .disp_op_src1_tag   (disp_op_src1_tag[47:24]),
    .disp_op_src2_tag   (disp_op_src2_tag[47:24]),
    .disp_op_dst_valid  (disp_op_dst_valid[7:4]),
    .disp_op_dst_tag    (disp_op_dst_tag[47:24]),
    .disp_op_old_map    (disp_op_old_map[63:32]),
    .disp_op_ckpt_valid (disp_op_ckpt_valid[7:4]),
    .disp_op_ckpt_id    (disp_op_ckpt_id[39:20]),
    .disp_cpy_valid     (tile_cpy_valid[1]),
    .disp_cpy_recv      (disp_cpy_recv[7:4]),
    .disp_cpy_tag       (disp_cpy_tag[47:24]),
    .disp_cpy_slot      (disp_cpy_slot[23:12]),
    .ring_in_data       (ring_data[1]),
    .ring_in_start      (ring_start[1]),
    .ring_out_data      (ring_data[2]),
    .ring_out_start     (ring_start[2])
  );

  rename_tile u_tile_2 (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .shift_clk          (phase[2]),
    .rst_n              (tile_rst_n[2]),
    .ring_rst_n         (tile_ring_rst_n[2]),
    .cluster_id         (3'd2),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[43:34]),
    .scan_out           (scan_out[43:34]),
    .grp_valid          (grp_valid),
    .grp_cluster        (grp_cluster),
    .grp_dst            (grp_dst),
    .grp_old_map        (grp_old_map),
    .grp_old_prod       (grp_old_prod),
    .grp_src1           (grp_src1),
    .grp_src2           (grp_src2),
    .grp_src1_sel       (grp_src1_sel),
    .grp_src2_sel       (grp_src2_sel),
    .cpy_valid          (cpy_valid),
    .cpy_reg            (cpy_reg),
    .cpy_home           (cpy_home),
    .cpy_dest           (cpy_dest),
    .cpy_prod           (cpy_prod),
    .cpy_slot           (cpy_slot),
    .ckpt_take_branch   (ckpt_take_branch),
    .ckpt_take_id       (ckpt_take_id),
    .ckpt_restore_valid (restore_live),
    .ckpt_restore_id    (ckpt_restore_id),
    .free_count         (commit_count[2]),
    .disp_op_valid      (tile_op_valid[2]),
    .disp_op_slot       (disp_op_slot[35:24]),
    .disp_op_src1_tag   (disp_op_src1_tag[71:48]),
    .disp_op_src2_tag   (disp_op_src2_tag[71:48]),
    .disp_op_dst_valid  (disp_op_dst_valid[11:8]),
    .disp_op_dst_tag    (disp_op_dst_tag[71:48]),
    .disp_op_old_map    (disp_op_old_map[95:64]),
    .disp_op_ckpt_valid (disp_op_ckpt_valid[11:8]),
    .disp_op_ckpt_id    (disp_op_ckpt_id[59:40]),
    .disp_cpy_valid     (tile_cpy_valid[2]),
    .disp_cpy_recv      (disp_cpy_recv[11:8]),
    .disp_cpy_tag       (disp_cpy_tag[71:48]),
    .disp_cpy_slot      (disp_cpy_slot[35:24]),
    .ring_in_data       (ring_data[2]),
    .ring_in_start      (ring_start[2]),
    .ring_out_data      (ring_data[3]),
    .ring_out_start     (ring_start[3])
  );

  rename_tile u_tile_3 (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .shift_clk          (phase[3]),
    .rst_n              (tile_rst_n[3]),
    .ring_rst_n         (tile_ring_rst_n[3]),
    .cluster_id         (3'd3),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[53:44]),
    .scan_out           (scan_out[53:44]),
    .grp_valid          (grp_valid),
    .grp_cluster        (grp_cluster),
    .grp_dst            (grp_dst),
    .grp_old_map        (grp_old_map),
    .grp_old_prod       (grp_old_prod),
    .grp_src1           (grp_src1),
    .grp_src2           (grp_src2),
    .grp_src1_sel       (grp_src1_sel),
    .grp_src2_sel       (grp_src2_sel),
    .cpy_valid          (cpy_valid),
    .cpy_reg            (cpy_reg),
    .cpy_home           (cpy_home),
    .cpy_dest           (cpy_dest),
    .cpy_prod           (cpy_prod),
    .cpy_slot           (cpy_slot),
    .ckpt_take_branch   (ckpt_take_branch),
    .ckpt_take_id       (ckpt_take_id),
    .ckpt_restore_valid (restore_live),
    .ckpt_restore_id    (ckpt_restore_id),
    .free_count         (commit_count[3]),
    .disp_op_valid      (tile_op_valid[3]),
    .disp_op_slot       (disp_op_slot[47:36]),
    .disp_op_src1_tag   (disp_op_src1_tag[95:72]),
    .disp_op_src2_tag   (disp_op_src2_tag[95:72]),
    .disp_op_dst_valid  (disp_op_dst_valid[15:12]),
    .disp_op_dst_tag    (disp_op_dst_tag[95:72]),
    .disp_op_old_map    (disp_op_old_map[127:96]),
    .disp_op_ckpt_valid (disp_op_ckpt_valid[15:12]),
    .disp_op_ckpt_id    (disp_op_ckpt_id[79:60]),
    .disp_cpy_valid     (tile_cpy_valid[3]),
    .disp_cpy_recv      (disp_cpy_recv[15:12]),
    .disp_cpy_tag       (disp_cpy_tag[95:72]),
    .disp_cpy_slot      (disp_cpy_slot[47:36]),
    .ring_in_data       (ring_data[3]),
    .ring_in_start      (ring_start[3]),
    .ring_out_data      (ring_data[4]),
    .ring_out_start     (ring_start[4])
  );

  rename_tile u_tile_4 (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .shift_clk          (phase[0]),
    .rst_n              (tile_rst_n[4]),
    .ring_rst_n         (tile_ring_rst_n[4]),
    .cluster_id         (3'd4),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[63:54]),
    .scan_out           (scan_out[63:54]),
    .grp_valid          (grp_valid),
    .grp_cluster        (grp_cluster),
    .grp_dst            (grp_dst),
    .grp_old_map        (grp_old_map),
    .grp_old_prod       (grp_old_prod),
    .grp_src1           (grp_src1),
    .grp_src2           (grp_src2),
    .grp_src1_sel       (grp_src1_sel),
    .grp_src2_sel       (grp_src2_sel),
    .cpy_valid          (cpy_valid),
    .cpy_reg            (cpy_reg),
    .cpy_home           (cpy_home),
    .cpy_dest           (cpy_dest),
    .cpy_prod           (cpy_prod),
    .cpy_slot           (cpy_slot),
    .ckpt_take_branch   (ckpt_take_branch),
    .ckpt_take_id       (ckpt_take_id),
    .ckpt_restore_valid (restore_live),
    .ckpt_restore_id    (ckpt_restore_id),
    .free_count         (commit_count[4]),
    .disp_op_valid      (tile_op_valid[4]),
    .disp_op_slot       (disp_op_slot[59:48]),
    .disp_op_src1_tag   (disp_op_src1_tag[119:96]),
    .disp_op_src2_tag   (disp_op_src2_tag[119:96]),
    .disp_op_dst_valid  (disp_op_dst_valid[19:16]),
    .disp_op_dst_tag    (disp_op_dst_tag[119:96]),
    .disp_op_old_map    (disp_op_old_map[159:128]),
    .disp_op_ckpt_valid (disp_op_ckpt_valid[19:16]),
    .disp_op_ckpt_id    (disp_op_ckpt_id[99:80]),
    .disp_cpy_valid     (tile_cpy_valid[4]),
    .disp_cpy_recv      (disp_cpy_recv[19:16]),
    .disp_cpy_tag       (disp_cpy_tag[119:96]),
    .disp_cpy_slot      (disp_cpy_slot[59:48]),
    .ring_in_data       (ring_data[4]),
    .ring_in_start      (ring_start[4]),
    .ring_out_data      (ring_data[5]),
    .ring_out_start     (ring_start[5])
  );

  rename_tile u_tile_5 (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .shift_clk          (phase[1]),
    .rst_n              (tile_rst_n[5]),
    .ring_rst_n         (tile_ring_rst_n[5]),
    .cluster_id         (3'd5),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[73:64]),
    .scan_out           (scan_out[73:64]),
    .grp_valid          (grp_valid),
    .grp_cluster        (grp_cluster),
    .grp_dst            (grp_dst),
    .grp_old_map        (grp_old_map),
    .grp_old_prod       (grp_old_prod),
    .grp_src1           (grp_src1),
    .grp_src2           (grp_src2),
    .grp_src1_sel       (grp_src1_sel),
    .grp_src2_sel       (grp_src2_sel),
    .cpy_valid          (cpy_valid),
    .cpy_reg            (cpy_reg),
    .cpy_home           (cpy_home),
    .cpy_dest           (cpy_dest),
    .cpy_prod           (cpy_prod),
    .cpy_slot           (cpy_slot),
    .ckpt_take_branch   (ckpt_take_branch),
    .ckpt_take_id       (ckpt_take_id),
    .ckpt_restore_valid (restore_live),
    .ckpt_restore_id    (ckpt_restore_id),
    .free_count         (commit_count[5]),
    .disp_op_valid      (tile_op_valid[5]),
    .disp_op_slot       (disp_op_slot[71:60]),
    .disp_op_src1_tag   (disp_op_src1_tag[143:120]),
    .disp_op_src2_tag   (disp_op_src2_tag[143:120]),
    .disp_op_dst_valid  (disp_op_dst_valid[23:20]),
    .disp_op_dst_tag    (disp_op_dst_tag[143:120]),
    .disp_op_old_map    (disp_op_old_map[191:160]),
    .disp_op_ckpt_valid (disp_op_ckpt_valid[23:20]),
    .disp_op_ckpt_id    (disp_op_ckpt_id[119:100]),
    .disp_cpy_valid     (tile_cpy_valid[5]),
    .disp_cpy_recv      (disp_cpy_recv[23:20]),
    .disp_cpy_tag       (disp_cpy_tag[143:120]),
    .disp_cpy_slot      (disp_cpy_slot[71:60]),
    .ring_in_data       (ring_data[5]),
    .ring_in_start      (ring_start[5]),
    .ring_out_data      (ring_data[6]),
    .ring_out_start     (ring_start[6])
  );

  rename_tile u_tile_6 (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .shift_clk          (phase[2]),
    .rst_n              (tile_rst_n[6]),
    .ring_rst_n         (tile_ring_rst_n[6]),
    .cluster_id         (3'd6),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[83:74]),
    .scan_out           (scan_out[83:74]),
    .grp_valid          (grp_valid),
    .grp_cluster        (grp_cluster),
    .grp_dst            (grp_dst),
    .grp_old_map        (grp_old_map),
    .grp_old_prod       (grp_old_prod),
    .grp_src1           (grp_src1),
    .grp_src2           (grp_src2),
    .grp_src1_sel       (grp_src1_sel),
    .grp_src2_sel       (grp_src2_sel),
    .cpy_valid          (cpy_valid),
    .cpy_reg            (cpy_reg),
    .cpy_home           (cpy_home),
    .cpy_dest           (cpy_dest),
    .cpy_prod           (cpy_prod),
    .cpy_slot           (cpy_slot),
    .ckpt_take_branch   (ckpt_take_branch),
    .ckpt_take_id       (ckpt_take_id),
    .ckpt_restore_valid (restore_live),
    .ckpt_restore_id    (ckpt_restore_id),
    .free_count         (commit_count[6]),
    .disp_op_valid      (tile_op_valid[6]),
    .disp_op_slot       (disp_op_slot[83:72]),
    .disp_op_src1_tag   (disp_op_src1_tag[167:144]),
    .disp_op_src2_tag   (disp_op_src2_tag[167:144]),
    .disp_op_dst_valid  (disp_op_dst_valid[27:24]),
    .disp_op_dst_tag    (disp_op_dst_tag[167:144]),
    .disp_op_old_map    (disp_op_old_map[223:192]),
    .disp_op_ckpt_valid (disp_op_ckpt_valid[27:24]),
    .disp_op_ckpt_id    (disp_op_ckpt_id[139:120]),
    .disp_cpy_valid     (tile_cpy_valid[6]),
    .disp_cpy_recv      (disp_cpy_recv[27:24]),
    .disp_cpy_tag       (disp_cpy_tag[167:144]),
    .disp_cpy_slot      (disp_cpy_slot[83:72]),
    .ring_in_data       (ring_data[6]),
    .ring_in_start      (ring_start[6]),
    .ring_out_data      (ring_data[7]),
    .ring_out_start     (ring_start[7])
  );

  rename_tile u_tile_7 (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .shift_clk          (phase[3]),
    .rst_n              (tile_rst_n[7]),
    .ring_rst_n         (tile_ring_rst_n[7]),
    .cluster_id         (3'd7),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[93:84]),
    .scan_out           (scan_out[93:84]),
    .grp_valid          (grp_valid),
    .grp_cluster        (grp_cluster),
    .grp_dst            (grp_dst),
    .grp_old_map        (grp_old_map),
    .grp_old_prod       (grp_old_prod),
    .grp_src1           (grp_src1),
    .grp_src2           (grp_src2),
    .grp_src1_sel       (grp_src1_sel),
    .grp_src2_sel       (grp_src2_sel),
    .cpy_valid          (cpy_valid),
    .cpy_reg            (cpy_reg),
    .cpy_home           (cpy_home),
    .cpy_dest           (cpy_dest),
    .cpy_prod           (cpy_prod),
    .cpy_slot           (cpy_slot),
    .ckpt_take_branch   (ckpt_take_branch),
    .ckpt_take_id       (ckpt_take_id),
    .ckpt_restore_valid (restore_live),
    .ckpt_restore_id    (ckpt_restore_id),
    .free_count         (commit_count[7]),
    .disp_op_valid      (tile_op_valid[7]),
    .disp_op_slot       (disp_op_slot[95:84]),
    .disp_op_src1_tag   (disp_op_src1_tag[191:168]),
    .disp_op_src2_tag   (disp_op_src2_tag[191:168]),
    .disp_op_dst_valid  (disp_op_dst_valid[31:28]),
    .disp_op_dst_tag    (disp_op_dst_tag[191:168]),
    .disp_op_old_map    (disp_op_old_map[255:224]),
    .disp_op_ckpt_valid (disp_op_ckpt_valid[31:28]),
    .disp_op_ckpt_id    (disp_op_ckpt_id[159:140]),
    .disp_cpy_valid     (tile_cpy_valid[7]),
    .disp_cpy_recv      (disp_cpy_recv[31:28]),
    .disp_cpy_tag       (disp_cpy_tag[191:168]),
    .disp_cpy_slot      (disp_cpy_slot[95:84]),
    .ring_in_data       (ring_data[7]),
    .ring_in_start      (ring_start[7]),
    .ring_out_data      (ring_data[8]),
    .ring_out_start     (ring_start[8])
  );

  // Dispatch valid bits through the restore clear
  for (genvar c = 0; c < CLUSTERS; c++) begin : g_dispatch_clear
    assign disp_op_valid[4*c +: 4] = tile_op_valid[c] & ~{4{dispatch_clear[c]}};
    assign disp_cpy_valid[4*c +: 4] = tile_cpy_valid[c] & ~{4{dispatch_clear[c]}};
  end

  // Ring return register
  always_ff @(posedge ring_core_clk) begin
    if (!ring_side_rst_n) begin
      ring_out_data <= '0;
      ring_out_start <= 1'b0;
    end else begin
      ring_out_data <= ring_data[CLUSTERS];
      ring_out_start <= ring_start[CLUSTERS];
    end
  end

endmodule
