// Checkpoint control: branch masks, generations and ages.
// A part with a branch takes the lowest free checkpoint, whose mask then
// holds the part's branch slots and whose generation bit toggles. Releases
// and the restore name a branch by checkpoint, generation and slot, and act
// only on a live branch. An age matrix orders the live checkpoints, so that
// a restore can free every younger one.
module rn_top_checkpoints
  import rename_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,

  // RN2
  input  logic                                       take_valid,
  input  logic [SLOTS-1:0]                           take_branch,
  output logic [3:0]                                 take_id,
  output logic                                       take_generation,
  output logic [CHECKPOINTS-1:0]                     take_hot,
  output logic                                       free_any,

  // RS0 and the release input registers
  input  logic                                       restore_valid,
  input  logic [7:0]                                 restore_id,
  output logic                                       restore_live,
  input  logic [RELEASE_PORTS-1:0]                   release_valid,
  input  logic [RELEASE_PORTS-1:0][7:0]              release_id
);

  // older[a][b], kept for a < b only: checkpoint a was taken before b
  logic [CHECKPOINTS-1:0][SLOTS-1:0]       mask;
  logic [CHECKPOINTS-1:0][SLOTS-1:0]       next_mask;
  logic [CHECKPOINTS-1:0]                  generation;
  logic [CHECKPOINTS-1:0]                  free;
  logic [CHECKPOINTS-1:0][CHECKPOINTS-1:0] older;
  logic [CHECKPOINTS-1:0][CHECKPOINTS-1:0] younger_than;

  logic [CHECKPOINTS-1:0]                  taken;
  logic [CHECKPOINTS-1:0][SLOTS-1:0]       release_clear;
  logic [CHECKPOINTS-1:0][SLOTS-1:0]       restore_clear;
  logic [CHECKPOINTS-1:0]                  restore_hot;
  logic [2:0]                              restore_slot;
  logic [SLOTS-1:0]                        restore_tail_slots;

  // Lowest free checkpoint
  always_comb begin
    take_hot = '0;
    take_id = '0;
    for (int k = CHECKPOINTS - 1; k >= 0; k--) begin
      if (free[k]) begin
        take_hot = CHECKPOINTS'(1) << k;
        take_id = 4'(k);
      end
    end
  end

  assign free_any = |free;
  assign take_generation = ~|(generation & take_hot);
  assign taken = take_valid ? take_hot : '0;

  // Restore judgement
  // The restore acts on the masks as they stand before this cycle's
  // releases, so a release of the same branch in the same cycle has no
  // effect of its own.
  // An ID beyond the last checkpoint names nothing.
  assign restore_slot = restore_id[7:5];

  always_comb begin
    restore_live = 1'b0;
    for (int k = 0; k < CHECKPOINTS; k++) begin
      restore_hot[k] = restore_valid && restore_id[3:0] == 4'(k);
      if (restore_hot[k] && mask[k][restore_slot] && generation[k] == restore_id[4]) begin
        restore_live = 1'b1;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      restore_tail_slots[i] = 3'(i) >= restore_slot;
    end
    restore_clear = '0;
    for (int k = 0; k < CHECKPOINTS; k++) begin
      if (restore_live && restore_hot[k]) begin
        restore_clear[k] = restore_tail_slots;
        for (int j = 0; j < CHECKPOINTS; j++) begin
          if (younger_than[k][j]) begin
            restore_clear[j] = '1;
          end
        end
      end
    end
  end

  // Release decode, one-hot by checkpoint and slot behind the input
  // registers. A release of another generation clears nothing.
  always_comb begin
    release_clear = '0;
    for (int p = 0; p < RELEASE_PORTS; p++) begin
      for (int k = 0; k < CHECKPOINTS; k++) begin
        if (release_valid[p]
            && release_id[p][3:0] == 4'(k)
            && release_id[p][4] == generation[k]) begin
          release_clear[k][release_id[p][7:5]] = 1'b1;
        end
      end
    end
  end

  // Masks. A checkpoint that is taken was free, so no release or restore of
  // this cycle can name it.
  always_comb begin
    for (int k = 0; k < CHECKPOINTS; k++) begin
      if (taken[k]) begin
        next_mask[k] = take_branch;
      end else begin
        next_mask[k] = mask[k] & ~release_clear[k] & ~restore_clear[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= '0;
      free <= '1;
      generation <= '0;
    end else begin
      mask <= next_mask;
      for (int k = 0; k < CHECKPOINTS; k++) begin
        free[k] <= ~|next_mask[k];
      end
      generation <= generation ^ taken;
    end
  end

  // A new checkpoint is younger than every other. Pairs with a free
  // checkpoint may hold any order, because a restore only frees live ones.
  always_ff @(posedge clk) begin
    for (int a = 0; a < CHECKPOINTS; a++) begin
      for (int b = 0; b < CHECKPOINTS; b++) begin
        if (a < b) begin
          if (taken[b]) begin
            older[a][b] <= 1'b1;
          end else if (taken[a]) begin
            older[a][b] <= 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int a = 0; a < CHECKPOINTS; a++) begin
      for (int b = 0; b < CHECKPOINTS; b++) begin
        if (a < b) begin
          younger_than[a][b] = older[a][b];
        end else if (a > b) begin
          younger_than[a][b] = ~older[b][a];
        end else begin
          younger_than[a][b] = 1'b0;
        end
      end
    end
  end

endmodule
