// RN4 output registers of the dispatch lanes
module tile_dispatch_registers
  import rename_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [LANES-1:0]             op_valid,
  input  logic [LANES-1:0][2:0]        op_slot,
  input  logic [LANES-1:0][5:0]        op_src1_tag,
  input  logic [LANES-1:0][5:0]        op_src2_tag,
  input  logic [LANES-1:0]             op_dst_valid,
  input  logic [LANES-1:0][5:0]        op_dst_tag,
  input  logic [LANES-1:0][7:0]        op_old_map,
  input  logic [LANES-1:0]             op_checkpoint_valid,
  input  logic [LANES-1:0][4:0]        op_checkpoint_id,
  input  logic [COPIES-1:0]            copy_valid,
  input  logic [COPIES-1:0]            copy_receive,
  input  logic [COPIES-1:0][5:0]       copy_tag,
  input  logic [COPIES-1:0][2:0]       copy_slot,
  output logic [LANES-1:0]             disp_op_valid,
  output logic [LANES-1:0][2:0]        disp_op_slot,
  output logic [LANES-1:0][5:0]        disp_op_src1_tag,
  output logic [LANES-1:0][5:0]        disp_op_src2_tag,
  output logic [LANES-1:0]             disp_op_dst_valid,
  output logic [LANES-1:0][5:0]        disp_op_dst_tag,
  output logic [LANES-1:0][7:0]        disp_op_old_map,
  output logic [LANES-1:0]             disp_op_ckpt_valid,
  output logic [LANES-1:0][4:0]        disp_op_ckpt_id,
  output logic [COPIES-1:0]            disp_cpy_valid,
  output logic [COPIES-1:0]            disp_cpy_recv,
  output logic [COPIES-1:0][5:0]       disp_cpy_tag,
  output logic [COPIES-1:0][2:0]       disp_cpy_slot
);

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_op_valid <= '0;
      disp_cpy_valid <= '0;
    end else begin
      disp_op_valid <= op_valid;
      disp_cpy_valid <= copy_valid;
    end
  end

  // Lane contents, meaningful only with their valid bit
  always_ff @(posedge clk) begin
    disp_op_slot <= op_slot;
    disp_op_src1_tag <= op_src1_tag;
    disp_op_src2_tag <= op_src2_tag;
    disp_op_dst_valid <= op_dst_valid;
    disp_op_dst_tag <= op_dst_tag;
    disp_op_old_map <= op_old_map;
    disp_op_ckpt_valid <= op_checkpoint_valid;
    disp_op_ckpt_id <= op_checkpoint_id;
    disp_cpy_recv <= copy_receive;
    disp_cpy_tag <= copy_tag;
    disp_cpy_slot <= copy_slot;
  end

endmodule
