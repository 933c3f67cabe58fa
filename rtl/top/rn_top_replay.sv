// Saved part of a restored checkpoint, laid out as a held group for RN1
// Slots up to the branch keep their destinations, and each copy up to the
// branch becomes a source of its first reader that needs a copy, so that
// RN2 applies them through its normal map update and allocation counts.
module rn_top_replay
  import rename_pkg::*;
(
  input  logic [2:0]                       branch_slot,
  input  logic [SLOTS-1:0][4:0]            saved_dst,
  input  logic [COPIES-1:0]                saved_copy_valid,
  input  logic [COPIES-1:0][4:0]           saved_copy_reg,
  input  logic [COPIES-1:0][2:0]           saved_copy_slot,
  output logic [SLOTS-1:0]                 replay_valid,
  output logic [SLOTS-1:0]                 replay_write,
  output logic [2*SLOTS-1:0][4:0]          replay_source,
  output logic [2*SLOTS-1:0]               replay_copy
);

  logic [COPIES-1:0]      copy_kept;
  logic [COPIES-1:0]      second_source;
  logic [COPIES-1:0][3:0] source_index;

  // Slots up to the branch
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      replay_valid[i] = 3'(i) <= branch_slot;
      replay_write[i] = replay_valid[i] && saved_dst[i] != 5'd0;
    end
  end

  // Copies up to the branch
  // Copies are numbered by their first reader, so a copy that shares its
  // reader's slot with the copy before it is that slot's second source.
  always_comb begin
    for (int j = 0; j < COPIES; j++) begin
      copy_kept[j] = saved_copy_valid[j] && saved_copy_slot[j] <= branch_slot;
      if (j == 0) begin
        second_source[j] = 1'b0;
      end else begin
        second_source[j] = saved_copy_valid[(j == 0) ? 0 : j-1] && saved_copy_slot[(j == 0) ? 0 : j-1] == saved_copy_slot[j];
      end
      source_index[j] = {saved_copy_slot[j], second_source[j]};
    end

    replay_source = '0;
    replay_copy = '0;
    for (int j = 0; j < COPIES; j++) begin
      if (copy_kept[j]) begin
        replay_source[source_index[j]] = saved_copy_reg[j];
        replay_copy[source_index[j]] = 1'b1;
      end
    end
  end

endmodule
