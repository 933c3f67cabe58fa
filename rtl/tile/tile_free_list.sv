// Free list of the cluster's local registers.
//
// The free tags sit in a circular queue. Allocation takes them from the head
// and commit frees append them at the tail. The eight tags at the head are
// kept in prefetch registers, refilled every cycle from the queue, so that
// allocation never waits on the queue. A part allocates in program order,
// so the tags allocated after a branch are the queue positions from the
// head right after that branch to the present head, and a restore returns
// them all by moving the head back there.
module tile_free_list
  import rename_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,
  input  logic [2:0]                          cluster_id,
  input  logic [3:0]                          allocate_count,
  input  logic [3:0]                          freed_valid,
  input  logic [3:0][5:0]                     freed_tag,
  input  logic                                restore_valid,
  input  logic [6:0]                          restore_head,
  input  logic [LANES+COPIES-1:0][5:0]        restore_tags,
  output logic [LANES+COPIES-1:0][5:0]        prefetch_tag,
  output logic [6:0]                          head,
  output logic [6:0]                          free_total
);

  localparam int PREFETCH = LANES + COPIES;
  localparam int DEPTH = TAGS;
  localparam int HELD = ARCH_REGS / CLUSTERS;

  // Positions count modulo 2 * DEPTH, so that a full queue differs from an
  // empty one.
  logic [DEPTH-1:0][5:0]      entry;
  logic [6:0]                 tail;
  logic [3:0]                 prefetch_count;
  logic [5:0]                 fill;
  logic [DEPTH-1:0]           fill_select;
  logic [PREFETCH-1:0][5:0]   window;
  logic [3:0]                 keep;
  logic [PREFETCH-1:0][5:0]   prefetch_next;
  logic [6:0]                 head_advanced;
  logic [6:0]                 head_next;
  logic [6:0]                 ready_next;
  logic [3:0]                 count_next;
  logic [2:0]                 freed_count;
  logic [6:0]                 freed_end;
  logic [DEPTH-1:0]           entry_write;
  logic [3:0][5:0]            column_tag;

  // Queue positions behind the valid prefetch
  assign fill = head[5:0] + 6'(prefetch_count);

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      fill_select[e] = fill == 6'(e);
    end
    for (int f = 0; f < PREFETCH; f++) begin
      window[f] = '0;
      for (int e = 0; e < DEPTH; e++) begin
        if (fill_select[(e - f + DEPTH) % DEPTH]) begin
          window[f] = window[f] | entry[e];
        end
      end
    end
  end

  // Prefetch refill
  // Unused tags move down and the gap is filled from the window. Only tags
  // already in the queue at the start of the cycle count as ready, so a tag
  // freed in this cycle enters the prefetch one cycle later.
  assign keep = prefetch_count - allocate_count;
  assign head_advanced = head + 7'(allocate_count);
  assign head_next = restore_valid ? restore_head : head_advanced;
  assign ready_next = tail - head_advanced;
  assign count_next = (ready_next > 7'(PREFETCH)) ? 4'(PREFETCH) : ready_next[3:0];

  always_comb begin
    for (int f = 0; f < PREFETCH; f++) begin
      if (4'(f) < keep) begin
        prefetch_next[f] = prefetch_tag[3'(4'(f) + allocate_count)];
      end else begin
        prefetch_next[f] = window[3'(4'(f) - keep)];
      end
    end
  end

  // Commit frees at the tail
  always_comb begin
    freed_count = '0;
    for (int m = 0; m < 4; m++) begin
      freed_count = freed_count + 3'(freed_valid[m]);
    end
    for (int c = 0; c < 4; c++) begin
      column_tag[c] = freed_tag[2'(c) - tail[1:0]];
    end
  end

  assign freed_end = {1'b0, tail[5:0]} + 7'(freed_count);

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      if (freed_end[6]) begin
        entry_write[e] = (6'(e) >= tail[5:0]) || (6'(e) < freed_end[5:0]);
      end else begin
        entry_write[e] = (6'(e) >= tail[5:0]) && (6'(e) < freed_end[5:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < DEPTH; e++) begin
        entry[e] <= 6'((e + HELD) % DEPTH);
      end
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (entry_write[e]) begin
          entry[e] <= column_tag[e % 4];
        end
      end
    end
  end

  // Pointers and prefetch
  // Tile 0 holds no register in tag 0, so its reset queue has one more tag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= 7'(DEPTH - HELD) + 7'(cluster_id == 3'd0);
      prefetch_count <= '0;
    end else begin
      head <= head_next;
      tail <= tail + 7'(freed_count);
      prefetch_count <= restore_valid ? 4'd0 : count_next;
    end
  end

  // A restore drops the prefetch and holds the restored part's own tags
  // here for one cycle, for RN4 to write the map with. They do not count as
  // prefetched.
  always_ff @(posedge clk) begin
    prefetch_tag <= restore_valid ? restore_tags : prefetch_next;
  end

  // The spine's free count must never promise more than the prefetch holds.
  // The check waits for a second edge in functional mode, because rst_n comes
  // through a register of the top that holds its power-up or scan value
  // until the first.
  assert property (@(posedge clk) (!test_mode) |=> (rst_n && !test_mode) |-> allocate_count <= prefetch_count);

  // FREE register
  assign free_total = tail - head;

endmodule
