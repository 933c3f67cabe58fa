// Saved part of a restored checkpoint, as RN3 fields for RN4 to apply again
// Only the slots up to the restored branch are kept. The head and the tail
// move past that many allocations and pushes here, so RN4 applies only the
// map writes, with the part's own tags in their original order.
module tile_replay
  import rename_pkg::*;
(
  input  logic [2:0]                     branch_slot,
  input  logic [6:0]                     saved_head,
  input  logic [5:0]                     saved_tail,
  input  logic [SLOTS-1:0]               saved_writes,
  input  logic [SLOTS-1:0]               saved_local,
  input  logic [SLOTS-1:0]               saved_releases,
  input  logic [COPIES-1:0]              saved_receives,
  input  logic [COPIES-1:0][2:0]         saved_copy_slot,
  output logic [SLOTS-1:0]               local_slot,
  output logic [SLOTS-1:0]               writes,
  output logic [SLOTS-1:0]               allocates,
  output logic [COPIES-1:0]              receives,
  output logic [SLOTS-1:0][2:0]          allocations_before,
  output logic [SLOTS-1:0][2:0]          receives_through,
  output logic [COPIES-1:0][2:0]         copy_allocations_before,
  output logic [6:0]                     head,
  output logic [5:0]                     tail
);

  logic [SLOTS-1:0] kept;
  logic [3:0]       allocation_count;
  logic [3:0]       push_count;

  // Slots and copies up to the branch
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      kept[i] = 3'(i) <= branch_slot;
      writes[i] = saved_writes[i] && kept[i];
      local_slot[i] = saved_local[i] && kept[i];
      allocates[i] = writes[i] && local_slot[i];
    end
    for (int j = 0; j < COPIES; j++) begin
      receives[j] = saved_receives[j] && saved_copy_slot[j] <= branch_slot;
    end
  end

  // Allocation order, as RN3 decodes it for a part
  always_comb begin
    allocation_count = '0;
    for (int i = 0; i < SLOTS; i++) begin
      allocations_before[i] = allocation_count[2:0];
      allocation_count = allocation_count + 4'(allocates[i]);
    end
    for (int i = 0; i < SLOTS; i++) begin
      receives_through[i] = '0;
      for (int j = 0; j < COPIES; j++) begin
        receives_through[i] = receives_through[i] + 3'(receives[j] && saved_copy_slot[j] <= 3'(i));
      end
    end
    for (int j = 0; j < COPIES; j++) begin
      copy_allocations_before[j] = '0;
      for (int i = 0; i < SLOTS; i++) begin
        copy_allocations_before[j] = copy_allocations_before[j] + 3'(allocates[i] && 3'(i) < saved_copy_slot[j]);
      end
    end
    for (int j = 0; j < COPIES; j++) begin
      allocation_count = allocation_count + 4'(receives[j]);
    end
  end

  // Head and tail right after the branch
  always_comb begin
    push_count = '0;
    for (int i = 0; i < SLOTS; i++) begin
      push_count = push_count + 4'(saved_releases[i] && kept[i]);
    end
  end

  assign head = saved_head + 7'(allocation_count);
  assign tail = saved_tail + 6'(push_count);

endmodule
