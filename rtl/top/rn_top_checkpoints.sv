// Checkpoint allocation
// The first branch of a part takes the lowest free ID and the second branch
// the next one. An age matrix orders the live checkpoints, so that a restore
// can free its own and every younger one.
module rn_top_checkpoints
  import rename_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [BRANCHES-1:0]          take_valid,
  output logic [BRANCHES-1:0][3:0]     take_id,
  output logic [BRANCHES-1:0][CHECKPOINTS-1:0] take_hot,
  output logic                         free_one,
  output logic                         free_two,

  input  logic                         restore_valid,
  input  logic [3:0]                   restore_id,
  input  logic [CHECKPOINTS-1:0]       release_hot
);

  // older[a][b], kept for a < b only: checkpoint a was taken before b
  logic [CHECKPOINTS-1:0]                  free;
  logic [CHECKPOINTS-1:0]                  available;
  logic [CHECKPOINTS-1:0][CHECKPOINTS-1:0] older;
  logic [CHECKPOINTS-1:0][CHECKPOINTS-1:0] younger_than;

  logic [CHECKPOINTS-1:0] first_hot;
  logic [CHECKPOINTS-1:0] second_hot;
  logic [CHECKPOINTS-1:0] rest_free;
  logic [CHECKPOINTS-1:0] taken;
  logic [CHECKPOINTS-1:0] restored;

  // A checkpoint released in the cycle before is free to take now
  assign available = free | release_hot;

  // Lowest two free IDs
  always_comb begin
    first_hot = '0;
    second_hot = '0;
    take_id = '0;
    for (int k = CHECKPOINTS - 1; k >= 0; k--) begin
      if (available[k]) begin
        first_hot = CHECKPOINTS'(1) << k;
        take_id[0] = 4'(k);
      end
    end

    rest_free = available & ~first_hot;
    for (int k = CHECKPOINTS - 1; k >= 0; k--) begin
      if (rest_free[k]) begin
        second_hot = CHECKPOINTS'(1) << k;
        take_id[1] = 4'(k);
      end
    end
  end

  assign take_hot[0] = first_hot;
  assign take_hot[1] = second_hot;

  // At least one and at least two free, as a tree for the cut
  always_comb begin
    logic [CHECKPOINTS-1:0] one;
    logic [CHECKPOINTS-1:0] two;
    one = available;
    two = '0;
    for (int width = 1; width < CHECKPOINTS; width = width * 2) begin
      for (int k = 0; k + width < CHECKPOINTS; k = k + 2 * width) begin
        two[k] = two[k] | two[k+width] | (one[k] & one[k+width]);
        one[k] = one[k] | one[k+width];
      end
    end
    free_one = one[0];
    free_two = two[0];
  end

  // Frees and takes. RN2 takes nothing in a restore cycle.
  always_comb begin
    taken = (take_valid[0] ? first_hot : '0) | (take_valid[1] ? second_hot : '0);
    restored = '0;
    for (int k = 0; k < CHECKPOINTS; k++) begin
      if (restore_valid && restore_id == 4'(k)) begin
        restored = younger_than[k] & ~free;
        restored[k] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= '1;
    end else begin
      free <= (available & ~taken) | restored;
    end
  end

  // A new checkpoint is younger than every other, and the second take of a
  // cycle is younger than the first. Pairs with a free checkpoint may hold
  // any order, because a restore only frees live ones.
  always_ff @(posedge clk) begin
    for (int a = 0; a < CHECKPOINTS; a++) begin
      for (int b = 0; b < CHECKPOINTS; b++) begin
        if (a < b) begin
          if (taken[a] && taken[b]) begin
            older[a][b] <= first_hot[a];
          end else if (taken[b]) begin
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
