// Group analysis that depends on the decode group alone (RN1)
// For every source and destination we find the latest earlier writer of the
// same register in the group, group the sources that can share a copy, and
// decide whether the first source of each group needs a copy. The result is
// held while RN2 renames the group, in several parts if it cuts. A restore
// replaces the held group with the restored checkpoint's saved part.
module rn_top_prepare
  import rename_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             in_valid,
  input  logic [SLOTS-1:0]                 in_slot_valid,
  input  logic [SLOTS-1:0][4:0]            in_src1,
  input  logic [SLOTS-1:0][4:0]            in_src2,
  input  logic [SLOTS-1:0][4:0]            in_dst,
  input  logic [SLOTS-1:0][2:0]            in_cluster,
  input  logic [SLOTS-1:0]                 in_branch,

  input  logic [ARCH_REGS-1:1][CLUSTERS-1:0] map_bitmap,
  input  logic [SLOTS-1:0][ARCH_REGS-1:1]  survivor,
  input  logic [ARCH_REGS-1:1]             any_write,
  input  logic                             load,
  input  logic [SLOTS-1:0]                 accepted,

  input  logic                             replay_load,
  input  logic [SLOTS-1:0]                 replay_valid,
  input  logic [SLOTS-1:0]                 replay_write,
  input  logic [SLOTS-1:0][2:0]            replay_cluster,
  input  logic [SLOTS-1:0][4:0]            replay_dst,
  input  logic [2*SLOTS-1:0][4:0]          replay_source,
  input  logic [2*SLOTS-1:0]               replay_copy,

  output logic [SLOTS-1:0]                 held_valid,
  output logic [SLOTS-1:0]                 held_write,
  output logic [SLOTS-1:0]                 held_branch,
  output logic [2*SLOTS-1:0]               held_copy,
  output logic [SLOTS-1:0][2:0]            cluster,
  output logic [SLOTS-1:0][CLUSTERS-1:0]   cluster_hot,
  output logic [SLOTS-1:0][4:0]            dst,
  output logic [2*SLOTS-1:0][4:0]          source,
  output logic [SLOTS-1:0][SLOTS-1:0]      same_cluster,
  output logic [SLOTS-1:0][SLOTS-1:0]      dst_producer,
  output logic [SLOTS-1:0][CLUSTERS-1:0]   old_readers,
  output logic [2*SLOTS-1:0][SLOTS-1:0]    src_producer,
  output logic [2*SLOTS-1:0][3:0]          src_leader
);

  localparam int SOURCES = 2 * SLOTS;

  logic [SOURCES-1:0][4:0]        in_source;
  logic [SLOTS-1:0]               writes;
  logic [SOURCES-1:0]             source_valid;
  logic [SLOTS-1:0][SLOTS-1:0]    dst_match;
  logic [SOURCES-1:0][SLOTS-1:0]  src_match;
  logic [SOURCES-1:0][SOURCES-1:0] src_equal;
  logic [SLOTS-1:0][SLOTS-1:0]    next_same_cluster;
  logic [SLOTS-1:0][SLOTS-1:0]    next_dst_producer;
  logic [SLOTS-1:0][CLUSTERS-1:0] next_old_readers;
  logic [SOURCES-1:0][SLOTS-1:0]  next_src_producer;
  logic [SOURCES-1:0]             next_src_first;
  logic [SOURCES-1:0]             next_src_copy;
  logic [SOURCES-1:0][3:0]        next_src_leader;
  logic [SOURCES-1:0][SOURCES-1:0] same_class;
  logic [SLOTS-1:0][ARCH_REGS-1:0] start_column;
  logic [SLOTS-1:0][SLOTS-1:0]    held_same_cluster;
  logic [SOURCES-1:0]             start_local;
  logic [SOURCES-1:0]             producer_local;
  logic [SLOTS-1:0][SLOTS-1:0]    replay_same_cluster;

  // Register compares
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      in_source[2*i] = in_src1[i];
      in_source[2*i+1] = in_src2[i];
      writes[i] = in_slot_valid[i] & (in_dst[i] != 5'd0);
    end

    for (int s = 0; s < SOURCES; s++) begin
      source_valid[s] = in_slot_valid[s/2] & (in_source[s] != 5'd0);
    end

    for (int i = 0; i < SLOTS; i++) begin
      for (int m = 0; m < SLOTS; m++) begin
        dst_match[i][m] = writes[m] & (in_dst[m] == in_dst[i]);
        next_same_cluster[i][m] = (m < i) & (in_cluster[m] == in_cluster[i]);
      end
    end

    for (int s = 0; s < SOURCES; s++) begin
      for (int m = 0; m < SLOTS; m++) begin
        src_match[s][m] = writes[m] & (in_dst[m] == in_source[s]);
      end
      for (int t = 0; t < SOURCES; t++) begin
        src_equal[s][t] = (t < s) & (in_source[t] == in_source[s]);
      end
    end
  end

  // Latest earlier writer
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int m = 0; m < SLOTS; m++) begin
        next_dst_producer[i][m] = (m < i) & dst_match[i][m] & writes[i];
        for (int n = 0; n < SLOTS; n++) begin
          if (n > m && n < i && dst_match[i][n]) begin
            next_dst_producer[i][m] = 1'b0;
          end
        end
      end
    end

    for (int s = 0; s < SOURCES; s++) begin
      for (int m = 0; m < SLOTS; m++) begin
        next_src_producer[s][m] = (m < s/2) & src_match[s][m];
        for (int n = 0; n < SLOTS; n++) begin
          if (n > m && n < s/2 && src_match[s][n]) begin
            next_src_producer[s][m] = 1'b0;
          end
        end
      end
    end
  end

  // Copy sharing: same register, same producer, same cluster. Two sources
  // have the same producer exactly when no slot from the earlier one up to
  // the later one's slot writes the register.
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      for (int t = 0; t < SOURCES; t++) begin
        same_class[s][t] = src_equal[s][t] & source_valid[s] & source_valid[t];
        if (t/2 != s/2 && !next_same_cluster[s/2][t/2]) begin
          same_class[s][t] = 1'b0;
        end
        for (int m = 0; m < SLOTS; m++) begin
          if (m >= t/2 && m < s/2 && src_match[s][m]) begin
            same_class[s][t] = 1'b0;
          end
        end
      end
    end

    for (int s = 0; s < SOURCES; s++) begin
      next_src_first[s] = ~|same_class[s];
      next_src_leader[s] = 4'(s);
      for (int t = SOURCES - 1; t >= 0; t--) begin
        if (same_class[s][t]) begin
          next_src_leader[s] = 4'(t);
        end
      end
    end
  end

  // Clusters that read the version a destination overwrites, up to and
  // including its own slot
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      next_old_readers[i] = '0;
      for (int t = 0; t < SOURCES; t++) begin
        logic reads_old;
        reads_old = (t/2 <= i) & source_valid[t] & src_match[t][i];
        for (int m = 0; m < SLOTS; m++) begin
          if (m >= t/2 && m < i && dst_match[i][m]) begin
            reads_old = 1'b0;
          end
        end
        if (reads_old) begin
          next_old_readers[i][in_cluster[t/2]] = 1'b1;
        end
      end
    end
  end

  // Copy need of the first source of each sharing group. The group reaches
  // RN2 only once the held group has gone through whole, so a source with no
  // producer in its group sees the map after every held slot. No earlier
  // part of its own group can change its cluster's bit either: that would
  // take a writer of the register, which would be its producer, or an
  // earlier source of its sharing group. Each slot's column of that map is
  // built here from the map register and the held slots of its own cluster
  // that survive, which is shorter than a lookup behind the map update.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = 0; j < SLOTS; j++) begin
        held_same_cluster[i][j] = held_valid[j] & cluster_hot[j][in_cluster[i]];
      end
    end

    for (int i = 0; i < SLOTS; i++) begin
      start_column[i][0] = 1'b0;
      for (int r = 1; r < ARCH_REGS; r++) begin
        start_column[i][r] = ~any_write[r] & map_bitmap[r][in_cluster[i]];
        for (int j = 0; j < SLOTS; j++) begin
          start_column[i][r] = start_column[i][r] | (survivor[j][r] & held_same_cluster[i][j]);
        end
      end
    end

    for (int s = 0; s < SOURCES; s++) begin
      start_local[s] = start_column[s/2][in_source[s]];
      producer_local[s] = |(next_src_producer[s] & next_same_cluster[s/2]);
      if (|next_src_producer[s]) begin
        next_src_copy[s] = source_valid[s] & next_src_first[s] & ~producer_local[s];
      end else begin
        next_src_copy[s] = source_valid[s] & next_src_first[s] & ~start_local[s];
      end
    end
  end

  // Held group. The per-slot bits that the cut reads are kept with the held
  // mask applied, so that the cut starts from registers.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
      held_write <= '0;
      held_branch <= '0;
      held_copy <= '0;
    end else if (replay_load) begin
      held_valid <= replay_valid;
      held_write <= replay_write;
      held_branch <= '0;
      held_copy <= replay_copy;
    end else if (load) begin
      held_valid <= in_valid ? in_slot_valid : '0;
      held_write <= in_valid ? writes : '0;
      held_branch <= in_valid ? (in_slot_valid & in_branch) : '0;
      held_copy <= in_valid ? next_src_copy : '0;
    end else begin
      held_valid <= held_valid & ~accepted;
      held_write <= held_write & ~accepted;
      held_branch <= held_branch & ~accepted;
      for (int s = 0; s < SOURCES; s++) begin
        held_copy[s] <= held_copy[s] & ~accepted[s/2];
      end
    end
  end

  // Saved part of a restore
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int m = 0; m < SLOTS; m++) begin
        replay_same_cluster[i][m] = (m < i) & (replay_cluster[m] == replay_cluster[i]);
      end
    end
  end

  // The load comes from the end of the RN2 loop, too late for a clock gate's
  // enable, so these registers hold their value through a multiplexer. A
  // replay needs only the fields of the map update and the allocation
  // counts, and leaves the rest as it was.
  always_ff @(posedge clk) begin
    if (replay_load) begin
      cluster <= replay_cluster;
      for (int i = 0; i < SLOTS; i++) begin
        cluster_hot[i] <= CLUSTERS'(1) << replay_cluster[i];
      end
      dst <= replay_dst;
      source <= replay_source;
      same_cluster <= replay_same_cluster;
    end else if (load) begin
      cluster <= in_cluster;
      for (int i = 0; i < SLOTS; i++) begin
        cluster_hot[i] <= CLUSTERS'(1) << in_cluster[i];
      end
      dst <= in_dst;
      source <= in_source;
      same_cluster <= next_same_cluster;
      dst_producer <= next_dst_producer;
      old_readers <= next_old_readers;
      src_producer <= next_src_producer;
      src_leader <= next_src_leader;
    end
  end

endmodule
