// RN3 decode of the spine word: this cluster's slots, copies, lanes and allocation order
module tile_part_decode
  import rename_pkg::*;
(
  input  logic [2:0]                     cluster_id,
  input  logic [SLOTS-1:0]               slot_valid,
  input  logic [SLOTS-1:0][2:0]          slot_cluster,
  input  logic [SLOTS-1:0][4:0]          slot_dst,
  input  logic [SLOTS-1:0][7:0]          slot_old_map,
  input  logic [SLOTS-1:0][3:0]          slot_old_producer,
  input  logic [COPIES-1:0]              copy_valid,
  input  logic [COPIES-1:0][2:0]         copy_home,
  input  logic [COPIES-1:0][2:0]         copy_dest,
  input  logic [COPIES-1:0][2:0]         copy_slot,
  output logic [SLOTS-1:0]               local_slot,
  output logic [SLOTS-1:0]               writes,
  output logic [SLOTS-1:0]               allocates,
  output logic [SLOTS-1:0]               releases,
  output logic [SLOTS-1:0]               producer_local,
  output logic [LANES-1:0][SLOTS-1:0]    lane_hit,
  output logic [SLOTS-1:0][2:0]          allocations_before,
  output logic [SLOTS-1:0][2:0]          receives_through,
  output logic [COPIES-1:0]              sends,
  output logic [COPIES-1:0]              receives,
  output logic [COPIES-1:0][2:0]         copy_allocations_before
);

  logic [2:0] local_count;
  logic [2:0] allocation_count;

  // This logic sits between the spine pins and the RN3 registers, so that
  // RN4 starts with the allocation order at hand. It takes part of the spine
  // hop's cycle and must stay shallow.

  // Slot classes
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      local_slot[i] = slot_valid[i] && slot_cluster[i] == cluster_id;
      writes[i] = slot_valid[i] && slot_dst[i] != 5'd0;
      allocates[i] = local_slot[i] && writes[i];
      releases[i] = writes[i] && slot_old_map[i][cluster_id];
    end
    for (int i = 0; i < SLOTS; i++) begin
      producer_local[i] = slot_old_producer[i][3] && local_slot[slot_old_producer[i][2:0]];
    end
    for (int j = 0; j < COPIES; j++) begin
      sends[j] = copy_valid[j] && copy_home[j] == cluster_id;
      receives[j] = copy_valid[j] && copy_dest[j] == cluster_id;
    end
  end

  // Lanes in slot order
  always_comb begin
    local_count = '0;
    for (int i = 0; i < SLOTS; i++) begin
      for (int l = 0; l < LANES; l++) begin
        lane_hit[l][i] = local_slot[i] && local_count == 3'(l);
      end
      local_count = local_count + 3'(local_slot[i]);
    end
  end

  // Allocations ahead of each slot and each copy receive
  always_comb begin
    allocation_count = '0;
    for (int i = 0; i < SLOTS; i++) begin
      allocations_before[i] = allocation_count;
      allocation_count = allocation_count + 3'(allocates[i]);
    end
    for (int i = 0; i < SLOTS; i++) begin
      receives_through[i] = '0;
      for (int j = 0; j < COPIES; j++) begin
        receives_through[i] = receives_through[i] + 3'(receives[j] && copy_slot[j] <= 3'(i));
      end
    end
    for (int j = 0; j < COPIES; j++) begin
      copy_allocations_before[j] = '0;
      for (int i = 0; i < SLOTS; i++) begin
        copy_allocations_before[j] = copy_allocations_before[j] + 3'(allocates[i] && 3'(i) < copy_slot[j]);
      end
    end
  end

endmodule
