// Checkpoint control: branch masks, generations and ages.
// A part with a branch takes the lowest free checkpoint, which then holds the
// part's branch slots in its mask and toggles its generation. Releases and
// restores act only on a live branch, and a restore is judged as it enters
// its register (RS0), so RS0 holds live restores alone. An age matrix orders
// the live checkpoints, so that a restore can free every younger one.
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

  // Restore pins, RS0 and the release input registers
  input  logic                                       restore_presented,
  input  logic [4:0]                                 restore_pin_id,
  output logic                                       restore_live,
  input  logic [3:0]                                 restore_checkpoint,
  input  logic [2:0]                                 restore_slot,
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
  logic [CHECKPOINTS-1:0][SLOTS-1:0]       kept;
  logic [SLOTS-1:0]                        restore_tail_slots;
  logic                                    restore_held;
  logic [SLOTS-1:0]                        restore_kept;
  logic                                    restore_generation_match;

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

  // Restore of RS0
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      restore_tail_slots[i] = 3'(i) >= restore_slot;
    end
    restore_clear = '0;
    for (int k = 0; k < CHECKPOINTS; k++) begin
      if (restore_live && restore_checkpoint == 4'(k)) begin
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
      kept[k] = mask[k] & ~release_clear[k] & ~restore_clear[k];
      next_mask[k] = taken[k] ? take_branch : kept[k];
    end
  end

  // Judgement of a restore across its register
  // A restore presented now acts in the next cycle, on the masks as this
  // cycle leaves them. Releases presented in the same cycle clear their
  // bits only then, so they do not take the restore's branch away. A
  // checkpoint that RN2 takes now was free, and its branches are not yet
  // dispatched, so no restore can name its new generation, and the take can
  // be left out. The pins pick the named checkpoint's kept mask and
  // generation, and RS0 picks the slot, so that neither the 500 ps retire
  // budget nor the dispatch clear behind RS0 carries the whole judgement.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restore_held <= 1'b0;
    end else begin
      restore_held <= restore_presented;
    end
  end

  always_ff @(posedge clk) begin
    restore_kept <= kept[restore_pin_id[3:0]];
    restore_generation_match <= restore_pin_id[4] == generation[restore_pin_id[3:0]];
  end

  assign restore_live = restore_held & restore_generation_match & restore_kept[restore_slot];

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
