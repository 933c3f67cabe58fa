// Decode input register and skid (RN0)
// dec_ready is a register, so a group offered while RN0 cannot move on is
// caught in the skid, and ready falls once the skid is full. Ready is low
// in the cycle after any restore is presented, before the top has judged
// it, and once more while a live restore's part is applied.
module rn_top_input
  import rename_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   dec_valid,
  output logic                   dec_ready,
  input  logic [SLOTS-1:0]       dec_slot_valid,
  input  logic [SLOTS-1:0][4:0]  dec_src1,
  input  logic [SLOTS-1:0][4:0]  dec_src2,
  input  logic [SLOTS-1:0][4:0]  dec_dst,
  input  logic [SLOTS-1:0][2:0]  dec_cluster,
  input  logic [SLOTS-1:0]       dec_branch,

  input  logic                   restore_presented,
  input  logic                   restore,
  input  logic                   hold,
  input  logic                   advance,

  output logic                   group_valid,
  output logic [SLOTS-1:0]       group_slot_valid,
  output logic [SLOTS-1:0][4:0]  group_src1,
  output logic [SLOTS-1:0][4:0]  group_src2,
  output logic [SLOTS-1:0][4:0]  group_dst,
  output logic [SLOTS-1:0][2:0]  group_cluster,
  output logic [SLOTS-1:0]       group_branch
);

  logic                  skid_valid;
  logic [SLOTS-1:0]      skid_slot_valid;
  logic [SLOTS-1:0][4:0] skid_src1;
  logic [SLOTS-1:0][4:0] skid_src2;
  logic [SLOTS-1:0][4:0] skid_dst;
  logic [SLOTS-1:0][2:0] skid_cluster;
  logic [SLOTS-1:0]      skid_branch;

  logic transfer;
  logic group_space;
  logic group_load;
  logic skid_load;
  logic next_group_valid;
  logic next_skid_valid;
  logic skid_clk;

  assign transfer = dec_valid & dec_ready;
  assign group_space = ~group_valid | advance;
  assign group_load = group_space & (skid_valid | transfer);
  assign skid_load = transfer & ~group_space;

  // The skid is only full while ready is low, so it never meets a transfer
  always_comb begin
    if (restore) begin
      next_group_valid = 1'b0;
      next_skid_valid = 1'b0;
    end else begin
      next_group_valid = group_space ? (skid_valid | transfer) : 1'b1;
      next_skid_valid = skid_valid ? ~group_space : skid_load;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      skid_valid <= 1'b0;
      dec_ready <= 1'b0;
    end else begin
      group_valid <= next_group_valid;
      skid_valid <= next_skid_valid;
      dec_ready <= ~next_skid_valid & ~hold & ~restore_presented & ~restore;
    end
  end

  // Group register. Its load waits for the end of the RN2 loop, so it holds
  // through a multiplexer rather than a clock gate.
  always_ff @(posedge clk) begin
    if (group_load && skid_valid) begin
      group_slot_valid <= skid_slot_valid;
      group_src1 <= skid_src1;
      group_src2 <= skid_src2;
      group_dst <= skid_dst;
      group_cluster <= skid_cluster;
      group_branch <= skid_branch;
    end else if (group_load) begin
      group_slot_valid <= dec_slot_valid;
      group_src1 <= dec_src1;
      group_src2 <= dec_src2;
      group_dst <= dec_dst;
      group_cluster <= dec_cluster;
      group_branch <= dec_branch;
    end
  end

  // The skid takes every transfer. It counts only when the group register
  // could not, and while it is full ready is low, so nothing overwrites it.
  rn_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_slot_valid <= dec_slot_valid;
    skid_src1 <= dec_src1;
    skid_src2 <= dec_src2;
    skid_dst <= dec_dst;
    skid_cluster <= dec_cluster;
    skid_branch <= dec_branch;
  end

endmodule
