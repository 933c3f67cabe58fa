// RN4 rename logic of one group part.
//
// The part's slots of this cluster go to lanes 0 to 3 in slot order, and
// its allocations take the prefetched tags in program order, each copy
// receive just before its first reader. Sources, old destinations and copy
// sends read the map as it was at the start of the part, so none of the
// part's own writes sits on a read path. A part that meets a restore reload
// is dropped, and in the next cycle RN4 writes the map for the restored part
// up to its branch and does nothing else.
module tile_rename
  import rename_pkg::*;
(
  input  logic                                       drop,
  input  logic                                       replay,
  // group part, decoded in RN3
  input  logic [SLOTS-1:0]                           local_slot,
  input  logic [SLOTS-1:0]                           writes,
  input  logic [SLOTS-1:0]                           allocates,
  input  logic [SLOTS-1:0]                           releases,
  input  logic [SLOTS-1:0]                           producer_local,
  input  logic [LANES-1:0][SLOTS-1:0]                lane_hit,
  input  logic [SLOTS-1:0][2:0]                      allocations_before,
  input  logic [SLOTS-1:0][2:0]                      receives_through,
  input  logic [COPIES-1:0]                          sends,
  input  logic [COPIES-1:0]                          receives,
  input  logic [COPIES-1:0][2:0]                     copy_allocations_before,
  // group part
  input  logic [SLOTS-1:0][4:0]                      slot_dst,
  input  logic [SLOTS-1:0][7:0]                      slot_old_map,
  input  logic [SLOTS-1:0][3:0]                      slot_old_producer,
  input  logic [SLOTS-1:0][4:0]                      slot_src1,
  input  logic [SLOTS-1:0][4:0]                      slot_src2,
  input  logic [SLOTS-1:0][4:0]                      slot_src1_select,
  input  logic [SLOTS-1:0][4:0]                      slot_src2_select,
  input  logic [COPIES-1:0][4:0]                     copy_reg,
  input  logic [COPIES-1:0][3:0]                     copy_producer,
  input  logic [COPIES-1:0][2:0]                     copy_slot,
  input  logic [SLOTS-1:0]                           take_branch,
  input  logic [4:0]                                 take_id,
  // free list
  input  logic [LANES+COPIES-1:0][5:0]               prefetch_tag,
  output logic [3:0]                                 allocate_count,
  // partial map
  output logic [3*SLOTS+COPIES-1:0][4:0]             read_reg,
  output logic [3*SLOTS+COPIES-1:0]                  read_required,
  input  logic [3*SLOTS+COPIES-1:0][5:0]             read_tag,
  output logic [SLOTS-1:0]                           write_valid,
  output logic [SLOTS-1:0][5:0]                      write_tag,
  output logic [COPIES-1:0]                          receive_valid,
  output logic [COPIES-1:0][5:0]                     receive_tag,
  // release queue
  output logic [SLOTS-1:0][5:0]                      push_tag,
  // checkpoints
  output logic                                       take_apply,
  // dispatch lanes
  output logic [LANES-1:0]                           op_valid,
  output logic [LANES-1:0][2:0]                      op_slot,
  output logic [LANES-1:0][5:0]                      op_src1_tag,
  output logic [LANES-1:0][5:0]                      op_src2_tag,
  output logic [LANES-1:0]                           op_dst_valid,
  output logic [LANES-1:0][5:0]                      op_dst_tag,
  output logic [LANES-1:0][7:0]                      op_old_map,
  output logic [LANES-1:0]                           op_checkpoint_valid,
  output logic [LANES-1:0][4:0]                      op_checkpoint_id,
  output logic [COPIES-1:0]                          copy_out_valid,
  output logic [COPIES-1:0]                          copy_out_receive,
  output logic [COPIES-1:0][5:0]                     copy_out_tag,
  output logic [COPIES-1:0][2:0]                     copy_out_slot,
  // counter events
  output logic [2:0]                                 renamed_count,
  output logic [2:0]                                 sent_count,
  output logic [2:0]                                 received_count
);

  localparam int SOURCE_READS = 0;
  localparam int OLD_READS = 2 * SLOTS;
  localparam int SEND_READS = 3 * SLOTS;

  logic [SLOTS-1:0][2:0]             entry_of_slot;
  logic [SLOTS-1:0][5:0]             new_tag;
  logic [COPIES-1:0][2:0]            entry_of_copy;
  logic [2:0]                        receives_before;
  logic [3:0]                        part_allocations;
  logic                              quiet;
  logic [SLOTS-1:0][5:0]             src1_tag;
  logic [SLOTS-1:0][5:0]             src2_tag;
  logic [SLOTS-1:0][COPIES-1:0]      old_copy_match;
  logic [COPIES-1:0][5:0]            send_tag;

  function automatic logic [5:0] source_tag(
    logic [4:0]                  select,
    logic [5:0]                  map_tag,
    logic [SLOTS-1:0][5:0]       slot_tag,
    logic [COPIES-1:0][5:0]      copy_tag
  );
    case (select[4:3])
      2'd0:    return map_tag;
      2'd1:    return slot_tag[select[2:0]];
      2'd2:    return copy_tag[select[1:0]];
      default: return 6'd0;
    endcase
  endfunction

  // Allocated tags, in program order
  // Copies are numbered in the order of their first reader, so the receives
  // ahead of copy j are those with a lower number.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      entry_of_slot[i] = allocations_before[i] + receives_through[i];
      new_tag[i] = prefetch_tag[entry_of_slot[i]];
    end
    receives_before = '0;
    for (int j = 0; j < COPIES; j++) begin
      entry_of_copy[j] = copy_allocations_before[j] + receives_before;
      receive_tag[j] = prefetch_tag[entry_of_copy[j]];
      receives_before = receives_before + 3'(receives[j]);
    end
  end

  always_comb begin
    part_allocations = '0;
    for (int i = 0; i < SLOTS; i++) begin
      part_allocations = part_allocations + 4'(allocates[i]);
    end
    for (int j = 0; j < COPIES; j++) begin
      part_allocations = part_allocations + 4'(receives[j]);
    end
  end

  // A replay writes the map alone. The restore has already moved the
  // free-list head past its allocations and the release-queue tail past its
  // pushes, and its lanes and copies were dispatched the first time.
  assign quiet = drop | replay;
  assign allocate_count = quiet ? 4'd0 : part_allocations;

  // Map writes
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      write_valid[i] = writes[i] && !drop;
      write_tag[i] = new_tag[i];
    end
    for (int j = 0; j < COPIES; j++) begin
      receive_valid[j] = receives[j] && !drop;
    end
  end

  // Map reads
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      read_reg[SOURCE_READS + 2 * i] = slot_src1[i];
      read_reg[SOURCE_READS + 2 * i + 1] = slot_src2[i];
      read_reg[OLD_READS + i] = slot_dst[i];
    end
    for (int j = 0; j < COPIES; j++) begin
      read_reg[SEND_READS + j] = copy_reg[j];
    end
  end

  // Reads that must find the register held here, for the map's assertion
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      read_required[SOURCE_READS + 2 * i] = local_slot[i] && slot_src1_select[i][4:3] == 2'd0 && !quiet;
      read_required[SOURCE_READS + 2 * i + 1] = local_slot[i] && slot_src2_select[i][4:3] == 2'd0 && !quiet;
      read_required[OLD_READS + i] = releases[i] && !producer_local[i] && !(|old_copy_match[i]) && !quiet;
    end
    for (int j = 0; j < COPIES; j++) begin
      read_required[SEND_READS + j] = sends[j] && !copy_producer[j][3] && !quiet;
    end
  end

  // Source tags of every slot, before the lanes are chosen
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      src1_tag[i] = source_tag(slot_src1_select[i], read_tag[SOURCE_READS + 2 * i], new_tag, receive_tag);
      src2_tag[i] = source_tag(slot_src2_select[i], read_tag[SOURCE_READS + 2 * i + 1], new_tag, receive_tag);
    end
  end

  // Checkpoint of the part
  assign take_apply = |take_branch && !quiet;

  // Lanes
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      op_valid[l] = (|lane_hit[l]) && !quiet;
      op_slot[l] = '0;
      op_src1_tag[l] = '0;
      op_src2_tag[l] = '0;
      op_dst_valid[l] = 1'b0;
      op_dst_tag[l] = '0;
      op_old_map[l] = '0;
      op_checkpoint_valid[l] = 1'b0;
      op_checkpoint_id[l] = '0;
      for (int i = 0; i < SLOTS; i++) begin
        if (lane_hit[l][i]) begin
          op_slot[l] = op_slot[l] | 3'(i);
          op_src1_tag[l] = op_src1_tag[l] | src1_tag[i];
          op_src2_tag[l] = op_src2_tag[l] | src2_tag[i];
          op_dst_valid[l] = op_dst_valid[l] | writes[i];
          op_dst_tag[l] = op_dst_tag[l] | new_tag[i];
          op_old_map[l] = op_old_map[l] | slot_old_map[i];
          op_checkpoint_valid[l] = op_checkpoint_valid[l] | take_branch[i];
          op_checkpoint_id[l] = op_checkpoint_id[l] | (take_branch[i] ? take_id : 5'd0);
        end
      end
    end
  end

  // Release pushes
  // The old tag is the producer's new tag when the producer is in this
  // cluster, the received tag when a copy of that version came here in this
  // part, and the map entry otherwise.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = 0; j < COPIES; j++) begin
        old_copy_match[i][j] = receives[j]
                            && copy_reg[j] == slot_dst[i]
                            && copy_producer[j][3] == slot_old_producer[i][3]
                            && (!slot_old_producer[i][3] || copy_producer[j][2:0] == slot_old_producer[i][2:0]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      if (producer_local[i]) begin
        push_tag[i] = new_tag[slot_old_producer[i][2:0]];
      end else if (|old_copy_match[i]) begin
        push_tag[i] = '0;
        for (int j = 0; j < COPIES; j++) begin
          if (old_copy_match[i][j]) begin
            push_tag[i] = push_tag[i] | receive_tag[j];
          end
        end
      end else begin
        push_tag[i] = read_tag[OLD_READS + i];
      end
    end
  end

  // Copy halves
  always_comb begin
    for (int j = 0; j < COPIES; j++) begin
      send_tag[j] = copy_producer[j][3] ? new_tag[copy_producer[j][2:0]] : read_tag[SEND_READS + j];
      copy_out_valid[j] = (sends[j] || receives[j]) && !quiet;
      copy_out_receive[j] = receives[j];
      copy_out_tag[j] = receives[j] ? receive_tag[j] : send_tag[j];
      copy_out_slot[j] = copy_slot[j];
    end
  end

  // Counter events
  always_comb begin
    renamed_count = '0;
    sent_count = '0;
    received_count = '0;
    if (!quiet) begin
      for (int i = 0; i < SLOTS; i++) begin
        renamed_count = renamed_count + 3'(local_slot[i]);
      end
      for (int j = 0; j < COPIES; j++) begin
        sent_count = sent_count + 3'(sends[j]);
        received_count = received_count + 3'(receives[j]);
      end
    end
  end

endmodule
