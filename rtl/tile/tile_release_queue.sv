// Release queue of overwritten tags, in program order.
//
// Every slot whose destination overwrites a version held in this cluster
// pushes the old tag at the tail, and commit frees pop tags from the head
// into the free list. The queue needs no full or empty state, because every
// tag is in exactly one place and commit never pops more than was pushed. A
// checkpoint saves the tail from before its part, and a restore moves the
// tail back to that plus the pushes of the part up to the branch.
module tile_release_queue
  import rename_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         drop,
  input  logic [SLOTS-1:0]             release_valid,
  input  logic [SLOTS-1:0][5:0]        release_tag,
  input  logic [2:0]                   pop_count,
  input  logic                         restore_valid,
  input  logic [5:0]                   restore_tail,
  output logic [3:0]                   pop_valid,
  output logic [3:0][5:0]              pop_tag,
  output logic [5:0]                   tail
);

  localparam int DEPTH = TAGS;
  localparam int POPS = 4;

  logic [DEPTH-1:0][5:0]   entry;
  logic [5:0]              head;
  logic [SLOTS-1:0]        push_valid;
  logic [3:0]              push_total;
  logic [SLOTS-1:0]        write_valid;
  logic [SLOTS-1:0][5:0]   write_tag;
  logic [5:0]              write_start;
  logic [3:0]              write_count;
  logic [SLOTS-1:0][2:0]   write_column;
  logic [SLOTS-1:0][5:0]   column_tag;
  logic [6:0]              write_end;
  logic [DEPTH-1:0]        entry_write;
  logic [5:0]              head_next;
  logic [POPS-1:0][5:0]    head_window;

  // Pushes in slot order
  always_comb begin
    push_total = '0;
    for (int i = 0; i < SLOTS; i++) begin
      push_valid[i] = release_valid[i] && !drop;
      push_total = push_total + 4'(push_valid[i]);
    end
  end

  // Entry writes, one cycle after RN4
  // Nothing reads an entry that soon, because a tag is popped only after the
  // instruction that overwrote it has been dispatched and committed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= '0;
    end else begin
      write_valid <= push_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_tag <= release_tag;
    write_start <= tail;
  end

  // At most eight entries are written, so the low three bits of an entry's
  // index choose its push.
  always_comb begin
    write_count = '0;
    for (int i = 0; i < SLOTS; i++) begin
      write_column[i] = write_start[2:0] + write_count[2:0];
      write_count = write_count + 4'(write_valid[i]);
    end
    for (int c = 0; c < SLOTS; c++) begin
      column_tag[c] = '0;
      for (int i = 0; i < SLOTS; i++) begin
        if (write_valid[i] && write_column[i] == 3'(c)) begin
          column_tag[c] = column_tag[c] | write_tag[i];
        end
      end
    end
  end

  // Entries from the start up to the last push, wrapping past the end
  assign write_end = {1'b0, write_start} + 7'(write_count);

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      if (write_end[6]) begin
        entry_write[e] = (6'(e) >= write_start) || (6'(e) < write_end[5:0]);
      end else begin
        entry_write[e] = (6'(e) >= write_start) && (6'(e) < write_end[5:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (entry_write[e]) begin
        entry[e] <= column_tag[e % SLOTS];
      end
    end
  end

  // Pops at the head
  // The four entries at the head are read a cycle ahead. One that is written
  // in that cycle is read stale, but it cannot be popped in the next.
  assign head_next = head + 6'(pop_count);

  always_ff @(posedge clk) begin
    for (int m = 0; m < POPS; m++) begin
      head_window[m] <= entry[head_next + 6'(m)];
    end
  end

  always_comb begin
    for (int m = 0; m < POPS; m++) begin
      pop_valid[m] = 3'(m) < pop_count;
      pop_tag[m] = head_window[m];
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
    end else begin
      head <= head_next;
      tail <= restore_valid ? restore_tail : tail + 6'(push_total);
    end
  end

endmodule
