// Global-map loop (RN2)
// Each cycle we rename the part of the held group that the cut rules let
// through. The copy needs come from RN1, so the cut depends on registers
// alone, and the new map is the map step at the cut. In the cycle after a
// restore the held group is the restored part up to its branch, which goes
// through the same map update and counts whole and leaves nothing on the
// spine.
module rn_top_rename
  import rename_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     restore,

  input  logic [SLOTS-1:0]                         held_valid,
  input  logic [SLOTS-1:0]                         held_write,
  input  logic [SLOTS-1:0]                         held_branch,
  input  logic [2*SLOTS-1:0]                       held_copy,
  input  logic [SLOTS-1:0][2:0]                    cluster,
  input  logic [SLOTS-1:0][CLUSTERS-1:0]           cluster_hot,
  input  logic [SLOTS-1:0][4:0]                    dst,
  input  logic [2*SLOTS-1:0][4:0]                  source,
  input  logic [SLOTS-1:0][SLOTS-1:0]              same_cluster,
  input  logic [SLOTS-1:0][SLOTS-1:0]              dst_producer,
  input  logic [SLOTS-1:0][CLUSTERS-1:0]           old_readers,
  input  logic [2*SLOTS-1:0][SLOTS-1:0]            src_producer,
  input  logic [2*SLOTS-1:0][3:0]                  src_leader,
  output logic [ARCH_REGS-1:1][CLUSTERS-1:0]       map_bitmap,
  output logic [SLOTS-1:0][ARCH_REGS-1:1]          survivor,
  output logic [ARCH_REGS-1:1]                     any_write,

  input  logic [2:0]                               copy_cap,
  input  logic [CLUSTERS-1:0][2:0]                 commit_count,

  input  logic [3:0]                               take_id,
  input  logic                                     take_generation,
  input  logic                                     free_any,
  output logic                                     take_valid,
  output logic [SLOTS-1:0]                         take_branch,

  input  logic [ARCH_REGS-1:1][2:0]                restore_home,
  input  logic [ARCH_REGS-1:1][CLUSTERS-1:0]       restore_bitmap,
  input  logic [CLUSTERS-1:0][6:0]                 restore_allocated,
  output logic                                     snap_write,
  output logic [ARCH_REGS-1:1][2:0]                snap_home,
  output logic [ARCH_REGS-1:1][CLUSTERS-1:0]       snap_bitmap,
  output logic [CLUSTERS-1:0][6:0]                 snap_allocated,
  output logic [SLOTS-1:0][4:0]                    snap_dst,
  output logic [SLOTS-1:0][2:0]                    snap_cluster,
  output logic [COPIES-1:0]                        snap_copy_valid,
  output logic [COPIES-1:0][4:0]                   snap_copy_reg,
  output logic [COPIES-1:0][2:0]                   snap_copy_slot,

  output logic [SLOTS-1:0]                         accepted,
  output logic                                     done,

  output logic [SLOTS-1:0]                         grp_valid,
  output logic [SLOTS-1:0][2:0]                    grp_cluster,
  output logic [SLOTS-1:0][4:0]                    grp_dst,
  output logic [SLOTS-1:0][CLUSTERS-1:0]           grp_old_map,
  output logic [SLOTS-1:0][3:0]                    grp_old_prod,
  output logic [SLOTS-1:0][4:0]                    grp_src1,
  output logic [SLOTS-1:0][4:0]                    grp_src2,
  output logic [SLOTS-1:0][4:0]                    grp_src1_sel,
  output logic [SLOTS-1:0][4:0]                    grp_src2_sel,
  output logic [COPIES-1:0]                        cpy_valid,
  output logic [COPIES-1:0][4:0]                   cpy_reg,
  output logic [COPIES-1:0][2:0]                   cpy_home,
  output logic [COPIES-1:0][2:0]                   cpy_dest,
  output logic [COPIES-1:0][3:0]                   cpy_prod,
  output logic [COPIES-1:0][2:0]                   cpy_slot,
  output logic [SLOTS-1:0]                         ckpt_take_branch,
  output logic [4:0]                               ckpt_take_id,

  output logic [3:0]                               event_stall
);

  localparam int SOURCES = 2 * SLOTS;

  logic [ARCH_REGS-1:1][2:0]          map_home;
  logic [SLOTS:0]                     map_pick;
  logic [ARCH_REGS-1:1][2:0]          next_home;
  logic [ARCH_REGS-1:1][CLUSTERS-1:0] next_bitmap;
  logic [SLOTS-1:0][ARCH_REGS-1:1][2:0]          step_home;
  logic [SLOTS-1:0][ARCH_REGS-1:1][CLUSTERS-1:0] step_bitmap;

  logic [CLUSTERS-1:0][6:0]           allocated;
  logic [CLUSTERS-1:0][7:0]           last_allocs;
  logic [CLUSTERS-1:0][6:0]           allocated_now;
  logic [CLUSTERS-1:0][6:0]           freed;
  logic [CLUSTERS-1:0][15:0]          spare_count;
  logic [CLUSTERS-1:0][7:0]           free_count;
  logic [CLUSTERS-1:0][6:0]           next_freed;
  logic [CLUSTERS-1:0][6:0]           next_allocated;
  logic [CLUSTERS-1:0][6:0]           next_spare;
  logic [CLUSTERS-1:0][15:0]          next_spare_count;

  logic [SLOTS-1:0][ARCH_REGS-1:1]    dst_hot;
  logic [SOURCES-1:0][ARCH_REGS-1:1]  src_hot;
  logic [SOURCES-1:0]                 needs_copy;

  logic [SOURCES-1:0]                 src_in_part;
  logic [SOURCES-1:0]                 src_producer_local;
  logic [SOURCES-1:0][2:0]            src_producer_cluster;
  logic [SOURCES-1:0][2:0]            src_producer_slot;
  logic [SLOTS-1:0]                   dst_in_part;
  logic [SLOTS-1:0][CLUSTERS-1:0]     dst_producer_hot;
  logic [SLOTS-1:0][2:0]              dst_producer_slot;
  logic [SLOTS-1:0][CLUSTERS-1:0]     dst_map_bitmap;

  logic [SOURCES-1:0][3:0]            copy_rank;
  logic [SOURCES-1:0][1:0]            copy_number;
  logic [SLOTS-1:0][1:0]              copy_pair;
  logic [SLOTS-1:0][4:0]              copies_through;
  logic [SLOTS-1:0][3:0]              ops_before;
  logic [SLOTS-1:0][3:0]              cluster_dsts;
  logic [SLOTS-1:0][3:0]              cluster_copies;
  logic [SLOTS-1:0][7:0]              cluster_allocs;
  logic                               replay;
  logic [SLOTS-1:0]                   branch_before;
  logic [SLOTS-1:0]                   first_held;
  logic [3:0]                         cap_hot;
  logic [SLOTS-1:0][7:0]              slot_free;

  logic [SLOTS-1:0]                   cut_copies;
  logic [SLOTS-1:0]                   cut_cap;
  logic [SLOTS-1:0]                   cut_cluster;
  logic [SLOTS-1:0]                   cut_checkpoint;
  logic [SLOTS-1:0]                   cut_free;
  logic [SLOTS-1:0]                   fail;
  logic [SLOTS-1:0]                   blocked;
  logic [SLOTS-1:0]                   first_fail;

  logic [SLOTS-1:0]                   counted;
  logic [CLUSTERS-1:0][7:0]           part_allocs;

  logic [COPIES-1:0][SOURCES-1:0]     copy_source;
  logic [COPIES-1:0]                  copy_taken;
  logic [COPIES-1:0][4:0]             copy_reg;
  logic [COPIES-1:0]                  copy_in_part;
  logic [COPIES-1:0][2:0]             copy_producer_cluster;
  logic [COPIES-1:0][2:0]             copy_producer_slot;
  logic [COPIES-1:0][2:0]             copy_dest;
  logic [COPIES-1:0][2:0]             copy_slot;
  logic [COPIES-1:0][2:0]             copy_map_home;
  logic [SOURCES-1:0][4:0]            src_select;
  logic [SLOTS-1:0][CLUSTERS-1:0]     old_map;

  // Decode
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int r = 1; r < ARCH_REGS; r++) begin
        dst_hot[i][r] = (dst[i] == 5'(r));
      end
    end

    for (int s = 0; s < SOURCES; s++) begin
      for (int r = 1; r < ARCH_REGS; r++) begin
        src_hot[s][r] = (source[s] == 5'(r));
      end
    end
  end

  // Small counts are kept as thermometer codes, bit k set when the count is
  // at least k + 1, so that adding two is one and-or level. Every count of
  // the cut comes from registers.
  function automatic logic [3:0] add_four(logic [3:0] a, logic [3:0] b);
    logic [4:0] x;
    logic [4:0] y;
    x = {a, 1'b1};
    y = {b, 1'b1};
    add_four = '0;
    for (int k = 1; k <= 4; k++) begin
      for (int m = 0; m <= k; m++) begin
        add_four[k-1] = add_four[k-1] | (x[m] & y[k-m]);
      end
    end
  endfunction

  function automatic logic [4:0] add_five(logic [4:0] a, logic [4:0] b);
    logic [5:0] x;
    logic [5:0] y;
    x = {a, 1'b1};
    y = {b, 1'b1};
    add_five = '0;
    for (int k = 1; k <= 5; k++) begin
      for (int m = 0; m <= k; m++) begin
        add_five[k-1] = add_five[k-1] | (x[m] & y[k-m]);
      end
    end
  endfunction

  function automatic logic [7:0] add_eight(logic [3:0] a, logic [3:0] b);
    logic [8:0] x;
    logic [8:0] y;
    x = {4'b0000, a, 1'b1};
    y = {4'b0000, b, 1'b1};
    add_eight = '0;
    for (int k = 1; k <= 8; k++) begin
      for (int m = 0; m <= k; m++) begin
        add_eight[k-1] = add_eight[k-1] | (x[m] & y[k-m]);
      end
    end
  endfunction

  function automatic logic [3:0] tree_four(logic [SLOTS-1:0][3:0] leaf);
    logic [3:0][3:0] pair;
    for (int n = 0; n < 4; n++) begin
      pair[n] = add_four(leaf[2*n], leaf[2*n+1]);
    end
    tree_four = add_four(add_four(pair[0], pair[1]), add_four(pair[2], pair[3]));
  endfunction

  function automatic logic [3:0] binary(logic [7:0] count);
    binary = '0;
    for (int k = 0; k < 8; k++) begin
      binary = binary + 4'(count[k]);
    end
  endfunction

  // Copies of the part up to each slot, as a prefix over slot pairs
  always_comb begin
    logic [SLOTS-1:0][4:0] level_one;
    logic [SLOTS-1:0][4:0] level_two;
    for (int j = 0; j < SLOTS; j++) begin
      copy_pair[j] = {held_copy[2*j] & held_copy[2*j+1], held_copy[2*j] | held_copy[2*j+1]};
    end

    for (int j = 0; j < SLOTS; j++) begin
      level_one[j] = (j % 2 == 1) ? add_five({3'b000, copy_pair[j-1]}, {3'b000, copy_pair[j]}) : {3'b000, copy_pair[j]};
    end
    for (int j = 0; j < SLOTS; j++) begin
      level_two[j] = (j % 4 >= 2) ? add_five(level_one[(j/4)*4+1], level_one[j]) : level_one[j];
    end
    for (int j = 0; j < SLOTS; j++) begin
      copies_through[j] = (j >= 4) ? add_five(level_two[3], level_two[j]) : level_two[j];
    end
  end

  // Copies ahead of each source, which number the copies in source order
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      copy_rank[2*i] = (i == 0) ? 4'b0000 : copies_through[(i == 0) ? 0 : i-1][3:0];
      copy_rank[2*i+1] = add_four(copy_rank[2*i], {3'b000, held_copy[2*i]});
    end

    for (int s = 0; s < SOURCES; s++) begin
      copy_number[s] = 2'(binary({5'b00000, copy_rank[s][2:0]}));
    end
  end

  // Operations, destinations and copies of the slot's own cluster up to it
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      logic [SLOTS-1:0][3:0] ops_leaf;
      logic [SLOTS-1:0][3:0] dst_leaf;
      logic [SLOTS-1:0][3:0] copy_leaf;
      for (int j = 0; j < SLOTS; j++) begin
        logic mine;
        mine = (j == i) | ((j < i) & same_cluster[i][j]);
        ops_leaf[j] = {3'b000, (j < i) & same_cluster[i][j] & held_valid[j]};
        dst_leaf[j] = {3'b000, mine & held_write[j]};
        copy_leaf[j] = mine ? {2'b00, copy_pair[j]} : 4'b0000;
      end
      ops_before[i] = tree_four(ops_leaf);
      cluster_dsts[i] = tree_four(dst_leaf);
      cluster_copies[i] = tree_four(copy_leaf);
      cluster_allocs[i] = add_eight(cluster_dsts[i], cluster_copies[i]);
    end
  end

  // Branches before each slot, the first held slot, and the slot's free count
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      branch_before[i] = 1'b0;
      first_held[i] = held_valid[i];
      for (int j = 0; j < SLOTS; j++) begin
        if (j < i) begin
          branch_before[i] = branch_before[i] | held_branch[j];
          first_held[i] = first_held[i] & ~held_valid[j];
        end
      end
      slot_free[i] = '0;
      for (int c = 0; c < CLUSTERS; c++) begin
        slot_free[i] = slot_free[i] | (cluster_hot[i][c] ? free_count[c] : 8'd0);
      end
    end

    for (int k = 0; k < 4; k++) begin
      cap_hot[k] = (copy_cap == 3'(k + 1));
    end
  end

  // Cut rules
  // A replay was renamed once already, so nothing cuts it.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      cut_copies[i] = copies_through[i][4];
      cut_cap[i] = |(cap_hot & copies_through[i][4:1]) & ~first_held[i];
      cut_cluster[i] = ops_before[i][3];
      cut_checkpoint[i] = held_branch[i] & ~branch_before[i] & ~free_any;
      cut_free[i] = |(cluster_allocs[i] & ~slot_free[i]);
      fail[i] = held_valid[i] & ~replay & (cut_copies[i] | cut_cap[i] | cut_cluster[i] | cut_checkpoint[i] | cut_free[i]);
    end

    for (int i = 0; i < SLOTS; i++) begin
      blocked[i] = 1'b0;
      for (int j = 0; j < SLOTS; j++) begin
        if (j < i) begin
          blocked[i] = blocked[i] | fail[j];
        end
      end
      first_fail[i] = fail[i] & ~blocked[i];
      accepted[i] = held_valid[i] & ~blocked[i] & ~fail[i] & ~restore & ~replay;
    end
  end

  assign done = ~|fail;

  // Replay of a restored part, in the cycle after its reload
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay <= 1'b0;
    end else begin
      replay <= restore;
    end
  end

  // Checkpoint take
  // The part takes a checkpoint when it accepts a branch. The checkpoint
  // store is written whenever a branch is held, into the checkpoint that
  // the part would take, so its enable comes from registers.
  assign take_branch = accepted & held_branch;
  assign take_valid = |take_branch;
  assign snap_write = |held_branch;

  // Map steps and the new map
  rn_top_map_steps u_steps (
    .home        (map_home),
    .bitmap      (map_bitmap),
    .held_valid  (held_valid),
    .cluster     (cluster),
    .cluster_hot (cluster_hot),
    .dst_hot     (dst_hot),
    .src_hot     (src_hot),
    .step_home   (step_home),
    .step_bitmap (step_bitmap),
    .survivor    (survivor),
    .any_write   (any_write)
  );

  // The cut picks the step ahead of the first failing slot; a restore
  // clears every pick and loads the checkpoint instead
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      map_pick[j] = first_fail[j] & ~restore;
    end
    map_pick[SLOTS] = done & ~restore;

    next_home = restore ? restore_home : '0;
    next_bitmap = restore ? restore_bitmap : '0;
    if (map_pick[0]) begin
      next_home = next_home | map_home;
      next_bitmap = next_bitmap | map_bitmap;
    end
    for (int j = 1; j <= SLOTS; j++) begin
      if (map_pick[j]) begin
        next_home = next_home | step_home[j-1];
        next_bitmap = next_bitmap | step_bitmap[j-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 1; r < ARCH_REGS; r++) begin
        map_home[r] <= 3'(r % CLUSTERS);
        map_bitmap[r] <= CLUSTERS'(1) << (r % CLUSTERS);
      end
    end else begin
      map_home <= next_home;
      map_bitmap <= next_bitmap;
    end
  end

  // Allocations by tile. Within a cluster the count only grows from slot to
  // slot, so the count of the part is the largest among its slots there. A
  // replay counts its slots like an accepted part.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      counted[i] = accepted[i] | (held_valid[i] & replay & ~restore);
    end
    for (int c = 0; c < CLUSTERS; c++) begin
      part_allocs[c] = '0;
      for (int i = 0; i < SLOTS; i++) begin
        if (cluster_hot[i][c]) begin
          part_allocs[c] = part_allocs[c] | (counted[i] ? cluster_allocs[i] : 8'd0);
        end
      end
      allocated_now[c] = allocated[c] + 7'(binary(last_allocs[c]));
    end
  end

  // A checkpoint saves the counts from the same adder that updates them,
  // which already holds the part just before, whose allocations enter the
  // counters one cycle late.
  assign snap_allocated = allocated_now;

  // Tag counts of each tile. The allocation count takes each part one cycle
  // late, from last_allocs, so that no sum waits for the cut. The spare
  // count is the free count before the last part, as a thermometer code up
  // to sixteen, and the free count that the cut reads is the spare count
  // less the last part, up to eight, which is enough for one part. A restore
  // reloads only the allocation count, so it never takes back a commit free.
  // Its reload also drops the counts of a replay still in last_allocs, since
  // the part that made them is undone by the reload.
  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int k = 1; k <= 8; k++) begin
        free_count[c][k-1] = ~last_allocs[c][0] & spare_count[c][k-1];
        for (int v = 1; v <= 8; v++) begin
          logic last_is_v;
          last_is_v = last_allocs[c][v-1] & ((v == 8) | ~last_allocs[c][(v == 8) ? 7 : v]);
          free_count[c][k-1] = free_count[c][k-1] | (last_is_v & spare_count[c][k+v-1]);
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      next_freed[c] = freed[c] + 7'(commit_count[c]);
      next_allocated[c] = restore ? restore_allocated[c] : allocated_now[c];
      next_spare[c] = next_freed[c] - next_allocated[c];
      for (int n = 1; n <= 16; n++) begin
        next_spare_count[c][n-1] = next_spare[c] >= 7'(n);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated <= '0;
      last_allocs <= '0;
      spare_count <= '1;
      for (int c = 0; c < CLUSTERS; c++) begin
        freed[c] <= (c == 0) ? 7'd61 : 7'd60;
      end
    end else begin
      allocated <= next_allocated;
      last_allocs <= part_allocs;
      freed <= next_freed;
      spare_count <= next_spare_count;
    end
  end

  // Producers still held belong to this part; the others are in the map
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      src_in_part[s] = |(src_producer[s] & held_valid);
      src_producer_local[s] = |(src_producer[s] & same_cluster[s/2]);
      src_producer_cluster[s] = '0;
      src_producer_slot[s] = '0;
      for (int j = 0; j < SLOTS; j++) begin
        if (src_producer[s][j]) begin
          src_producer_cluster[s] = src_producer_cluster[s] | cluster[j];
          src_producer_slot[s] = src_producer_slot[s] | 3'(j);
        end
      end
    end

    for (int i = 0; i < SLOTS; i++) begin
      dst_in_part[i] = |(dst_producer[i] & held_valid);
      dst_producer_hot[i] = '0;
      dst_producer_slot[i] = '0;
      for (int j = 0; j < SLOTS; j++) begin
        if (dst_producer[i][j]) begin
          dst_producer_hot[i] = dst_producer_hot[i] | cluster_hot[j];
          dst_producer_slot[i] = dst_producer_slot[i] | 3'(j);
        end
      end
    end
  end

  // Old bitmaps from the map
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      dst_map_bitmap[i] = '0;
      for (int r = 1; r < ARCH_REGS; r++) begin
        dst_map_bitmap[i] = dst_map_bitmap[i] | (dst_hot[i][r] ? map_bitmap[r] : '0);
      end
    end
  end

  // Source selects and old bitmaps. A source shares the copy of the first
  // source of its sharing group, and needs none once that one has gone in
  // an earlier part.
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      needs_copy[s] = held_copy[src_leader[s]];
      if (source[s] == 5'd0) begin
        src_select[s] = 5'b11000;
      end else if (src_in_part[s] && src_producer_local[s]) begin
        src_select[s] = {2'b01, src_producer_slot[s]};
      end else if (needs_copy[s]) begin
        src_select[s] = {3'b100, copy_number[src_leader[s]]};
      end else begin
        src_select[s] = 5'b00000;
      end
    end

    for (int i = 0; i < SLOTS; i++) begin
      old_map[i] = dst_in_part[i] ? dst_producer_hot[i] : dst_map_bitmap[i];
      old_map[i] = held_write[i] ? (old_map[i] | old_readers[i]) : '0;
    end
  end

  // Copy list. Each copy's source follows from the copy numbers alone; the
  // cut only decides whether the copy goes in this part.
  always_comb begin
    for (int j = 0; j < COPIES; j++) begin
      copy_reg[j] = '0;
      copy_in_part[j] = 1'b0;
      copy_producer_cluster[j] = '0;
      copy_producer_slot[j] = '0;
      copy_dest[j] = '0;
      copy_slot[j] = '0;
      copy_taken[j] = 1'b0;
      for (int s = 0; s < SOURCES; s++) begin
        copy_source[j][s] = held_copy[s] & (copy_number[s] == 2'(j)) & ~copy_rank[s][3];
        if (copy_source[j][s]) begin
          copy_reg[j] = copy_reg[j] | source[s];
          copy_in_part[j] = copy_in_part[j] | src_in_part[s];
          copy_producer_cluster[j] = copy_producer_cluster[j] | src_producer_cluster[s];
          copy_producer_slot[j] = copy_producer_slot[j] | src_producer_slot[s];
          copy_dest[j] = copy_dest[j] | cluster[s/2];
          copy_slot[j] = copy_slot[j] | 3'(s/2);
        end
        copy_taken[j] = copy_taken[j] | (copy_source[j][s] & accepted[s/2]);
      end

      copy_map_home[j] = '0;
      for (int r = 1; r < ARCH_REGS; r++) begin
        if (copy_reg[j] == 5'(r)) begin
          copy_map_home[j] = map_home[r];
        end
      end
    end
  end

  // Saved part
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      snap_dst[i] = held_write[i] ? dst[i] : 5'd0;
    end
    snap_cluster = cluster;
    for (int j = 0; j < COPIES; j++) begin
      snap_copy_valid[j] = |copy_source[j];
    end
    snap_copy_reg = copy_reg;
    snap_copy_slot = copy_slot;
  end

  assign snap_home = map_home;
  assign snap_bitmap = map_bitmap;

  // Spine word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grp_valid <= '0;
      cpy_valid <= '0;
      ckpt_take_branch <= '0;
    end else begin
      grp_valid <= accepted;
      cpy_valid <= copy_taken;
      ckpt_take_branch <= take_branch;
    end
  end

  always_ff @(posedge clk) begin
    grp_cluster <= cluster;
    grp_dst <= dst;
    grp_old_map <= old_map;
    for (int i = 0; i < SLOTS; i++) begin
      grp_old_prod[i] <= {dst_in_part[i], dst_producer_slot[i]};
      grp_src1[i] <= source[2*i];
      grp_src2[i] <= source[2*i+1];
      grp_src1_sel[i] <= src_select[2*i];
      grp_src2_sel[i] <= src_select[2*i+1];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < COPIES; j++) begin
      cpy_reg[j] <= copy_reg[j];
      cpy_home[j] <= copy_in_part[j] ? copy_producer_cluster[j] : copy_map_home[j];
      cpy_dest[j] <= copy_dest[j];
      cpy_prod[j] <= {copy_in_part[j], copy_in_part[j] ? copy_producer_slot[j] : 3'd0};
      cpy_slot[j] <= copy_slot[j];
    end
  end

  always_ff @(posedge clk) begin
    ckpt_take_id <= {take_generation, take_id};
  end

  // Stall cause, counted one cycle late under the lowest rule that cut
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_stall <= '0;
    end else begin
      event_stall[0] <= ~restore & |(first_fail & (cut_copies | cut_cap));
      event_stall[1] <= ~restore & |(first_fail & cut_cluster & ~cut_copies & ~cut_cap);
      event_stall[2] <= ~restore & |(first_fail & cut_checkpoint & ~cut_cluster & ~cut_copies & ~cut_cap);
      event_stall[3] <= ~restore & |(first_fail & cut_free & ~cut_checkpoint & ~cut_cluster & ~cut_copies & ~cut_cap);
    end
  end

endmodule
