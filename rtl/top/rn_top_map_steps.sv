// Global map after each held slot of the group
// Step j is the map once every held slot up to j has been renamed: a
// destination makes its cluster the home and the only holder, and a source
// adds its cluster, by a copy or because it was there already. RN2 picks the
// step at the cut for the map register and the step at each branch for the
// checkpoint store, so none of this waits for the cut. For the lookup of the
// next group, RN1 also gets the slots that survive the whole held group.
module rn_top_map_steps
  import rename_pkg::*;
(
  input  logic [ARCH_REGS-1:1][2:0]                    home,
  input  logic [ARCH_REGS-1:1][CLUSTERS-1:0]           bitmap,
  input  logic [SLOTS-1:0]                             held_valid,
  input  logic [SLOTS-1:0][2:0]                        cluster,
  input  logic [SLOTS-1:0][CLUSTERS-1:0]               cluster_hot,
  input  logic [SLOTS-1:0][ARCH_REGS-1:1]              dst_hot,
  input  logic [2*SLOTS-1:0][ARCH_REGS-1:1]            src_hot,
  output logic [SLOTS-1:0][ARCH_REGS-1:1][2:0]         step_home,
  output logic [SLOTS-1:0][ARCH_REGS-1:1][CLUSTERS-1:0] step_bitmap,
  output logic [SLOTS-1:0][ARCH_REGS-1:1]              survivor,
  output logic [ARCH_REGS-1:1]                         any_write
);

  logic [SLOTS-1:0][ARCH_REGS-1:1] writes;
  logic [SLOTS-1:0][ARCH_REGS-1:1] touches;
  logic [SLOTS-1:0][ARCH_REGS-1:1] later_write;

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      for (int r = 1; r < ARCH_REGS; r++) begin
        writes[j][r] = held_valid[j] & dst_hot[j][r];
        touches[j][r] = held_valid[j] & (dst_hot[j][r] | src_hot[2*j][r] | src_hot[2*j+1][r]);
      end
    end
  end

  // One and-or level a slot
  // The steps are built in one block from a running map, which is written
  // before it is read.
  always_comb begin
    logic [ARCH_REGS-1:1][2:0]          running_home;
    logic [ARCH_REGS-1:1][CLUSTERS-1:0] running_bitmap;
    running_home = home;
    running_bitmap = bitmap;
    for (int j = 0; j < SLOTS; j++) begin
      for (int r = 1; r < ARCH_REGS; r++) begin
        running_bitmap[r] = (touches[j][r] ? cluster_hot[j] : '0) | (writes[j][r] ? '0 : running_bitmap[r]);
        running_home[r] = writes[j][r] ? cluster[j] : running_home[r];
      end
      step_home[j] = running_home;
      step_bitmap[j] = running_bitmap;
    end
  end

  // Slots whose cluster stays in the bitmap after the whole held group
  always_comb begin
    for (int r = 1; r < ARCH_REGS; r++) begin
      any_write[r] = 1'b0;
      for (int j = SLOTS - 1; j >= 0; j--) begin
        later_write[j][r] = any_write[r];
        any_write[r] = any_write[r] | writes[j][r];
      end
      for (int j = 0; j < SLOTS; j++) begin
        survivor[j][r] = touches[j][r] & ~later_write[j][r];
      end
    end
  end

endmodule
