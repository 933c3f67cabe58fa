// Ring registers of the tile: ID, CTRL, event counters and FREE
module tile_ring_registers (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   node_id,
  input  logic         access_valid,
  input  logic         access_write,
  input  logic [7:0]   access_addr,
  // Only CTRL takes writes here, from its low bits
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  access_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]  access_rdata,
  output logic         access_exists,
  input  logic [2:0]   renamed_count,
  input  logic [2:0]   sent_count,
  input  logic [2:0]   received_count,
  input  logic [3:0]   allocated_count,
  input  logic [2:0]   freed_count,
  input  logic         restored,
  input  logic [6:0]   free_total
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CTRL = 8'h01;
  localparam logic [7:0] ADDRESS_FIRST_COUNTER = 8'h02;
  localparam logic [7:0] ADDRESS_FREE = 8'h08;
  localparam int COUNTERS = 6;

  logic                         count_enable;
  logic                         clear;
  logic [COUNTERS-1:0][3:0]     event_count;
  logic [COUNTERS-1:0][31:0]    counter;

  // CTRL
  assign clear = access_valid && access_write && access_addr == ADDRESS_CTRL && access_wdata[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_enable <= 1'b1;
    end else if (access_valid && access_write && access_addr == ADDRESS_CTRL) begin
      count_enable <= access_wdata[0];
    end
  end

  // Events, registered to keep the adders apart from RN4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_count <= '0;
    end else begin
      event_count[0] <= 4'(renamed_count);
      event_count[1] <= 4'(sent_count);
      event_count[2] <= 4'(received_count);
      event_count[3] <= allocated_count;
      event_count[4] <= 4'(freed_count);
      event_count[5] <= 4'(restored);
    end
  end

  // Counters at addresses 0x02 to 0x07, in the order above
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      counter <= '0;
    end else if (count_enable) begin
      for (int k = 0; k < COUNTERS; k++) begin
        counter[k] <= counter[k] + 32'(event_count[k]);
      end
    end
  end

  // Read decode
  always_comb begin
    access_exists = access_addr <= ADDRESS_FREE;
    access_rdata = '0;
    if (access_addr == ADDRESS_ID) begin
      access_rdata = 32'(node_id);
    end
    if (access_addr == ADDRESS_CTRL) begin
      access_rdata = 32'(count_enable);
    end
    for (int k = 0; k < COUNTERS; k++) begin
      if (access_addr == ADDRESS_FIRST_COUNTER + 8'(k)) begin
        access_rdata = counter[k];
      end
    end
    if (access_addr == ADDRESS_FREE) begin
      access_rdata = 32'(free_total);
    end
  end

endmodule
