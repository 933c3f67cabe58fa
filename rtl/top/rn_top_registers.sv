// Ring registers of node 0: ID, CTRL, CAP and the RN2 event counters
module rn_top_registers (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,
  output logic        access_exists,

  output logic [2:0]  copy_cap,
  output logic        hold,

  input  logic [7:0]  part_valid,
  input  logic [3:0]  copy_valid,
  input  logic [3:0]  event_stall,
  input  logic        event_restore
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CTRL = 8'h01;
  localparam logic [7:0] ADDRESS_CAP = 8'h02;
  localparam logic [7:0] ADDRESS_FIRST_COUNTER = 8'h03;
  localparam int COUNTERS = 8;

  logic                      count_enable;
  logic                      clear;
  logic                      ctrl_write;
  logic                      cap_write;
  logic [COUNTERS-1:0][3:0]  increment;
  logic [COUNTERS-1:0][31:0] counter;
  logic [3:0]                part_count;
  logic [3:0]                copy_count;

  assign ctrl_write = access_valid & access_write & (access_addr == ADDRESS_CTRL);
  assign cap_write = access_valid & access_write & (access_addr == ADDRESS_CAP);
  assign clear = ctrl_write & access_wdata[1];

  // Control and copy cap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_enable <= 1'b1;
      hold <= 1'b0;
    end else if (ctrl_write) begin
      count_enable <= access_wdata[0];
      hold <= access_wdata[2];
    end
  end

  // Written values outside 1 to 4 are clamped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_cap <= 3'd4;
    end else if (cap_write) begin
      if (access_wdata == 32'd0) begin
        copy_cap <= 3'd1;
      end else if (access_wdata > 32'd4) begin
        copy_cap <= 3'd4;
      end else begin
        copy_cap <= access_wdata[2:0];
      end
    end
  end

  // Event counters. Accepted slots and copies are counted from the spine
  // word, one cycle after RN2 took them.
  always_comb begin
    part_count = '0;
    for (int i = 0; i < 8; i++) begin
      part_count = part_count + 4'(part_valid[i]);
    end
    copy_count = '0;
    for (int j = 0; j < 4; j++) begin
      copy_count = copy_count + 4'(copy_valid[j]);
    end
  end

  assign increment[0] = {3'd0, |part_valid};
  assign increment[1] = part_count;
  assign increment[2] = copy_count;
  assign increment[3] = {3'd0, event_stall[0]};
  assign increment[4] = {3'd0, event_stall[1]};
  assign increment[5] = {3'd0, event_stall[2]};
  assign increment[6] = {3'd0, event_stall[3]};
  assign increment[7] = {3'd0, event_restore};

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      counter <= '0;
    end else if (count_enable) begin
      for (int n = 0; n < COUNTERS; n++) begin
        counter[n] <= counter[n] + 32'(increment[n]);
      end
    end
  end

  // Read side
  always_comb begin
    access_rdata = '0;
    access_exists = 1'b0;
    if (access_addr == ADDRESS_ID) begin
      access_exists = 1'b1;
    end
    if (access_addr == ADDRESS_CTRL) begin
      access_rdata = {29'd0, hold, 1'b0, count_enable};
      access_exists = 1'b1;
    end
    if (access_addr == ADDRESS_CAP) begin
      access_rdata = {29'd0, copy_cap};
      access_exists = 1'b1;
    end
    for (int n = 0; n < COUNTERS; n++) begin
      if (access_addr == ADDRESS_FIRST_COUNTER + 8'(n)) begin
        access_rdata = counter[n];
        access_exists = 1'b1;
      end
    end
  end

endmodule
