// Register-ring node. Every byte passes through one register stage, and the
// node follows the frames to pick out those whose header names it. The
// register access runs in the clk domain behind a request and acknowledge
// handshake, and the node fills in the read data and the status byte as the
// rest of the frame passes.
module rn_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [3:0]  node_id,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_start,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_start,
  input  logic        clk,
  input  logic        rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic        access_exists
);

  localparam logic [3:0] ADDRESS_BYTE = 4'd1;
  localparam logic [3:0] LAST_WRITE_BYTE = 4'd5;
  localparam logic [3:0] FIRST_READ_BYTE = 4'd6;
  localparam logic [3:0] STATUS_BYTE = 4'd10;

  localparam int STATUS_DONE = 0;
  localparam int STATUS_RESET = 1;
  localparam int STATUS_MISSING = 2;
  localparam int STATUS_BUSY = 3;

  logic        frame_active;
  logic [3:0]  next_position;
  logic [3:0]  position;
  logic        frame_selected;
  logic        frame_write;
  logic        selected_byte;
  logic [7:0]  frame_address;
  logic [23:0] frame_write_data;
  logic [3:0]  frame_status;
  logic        frame_waiting;
  logic        access_point;
  logic        pending;
  logic        launch;
  logic        complete;
  logic        result_closes;
  logic        request;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_write_data;
  logic [31:0] read_data;
  logic [1:0]  read_lane;
  logic [7:0]  read_byte;
  logic [7:0]  out_data;
  logic        acknowledge_seen;
  logic        core_reset_seen;
  logic        request_seen;
  logic        acknowledge;
  logic        core_in_reset;
  logic [31:0] held_read_data;
  logic        held_exists;
  logic        held_refused;

  // Frame position
  assign position = ring_in_start ? 4'd0 : next_position;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      frame_active <= 1'b0;
      next_position <= 4'd0;
    end else if (ring_in_start) begin
      frame_active <= 1'b1;
      next_position <= 4'd1;
    end else if (frame_active) begin
      frame_active <= (next_position != STATUS_BYTE);
      next_position <= next_position + 4'd1;
    end
  end

  // Header
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      frame_selected <= 1'b0;
      frame_write <= 1'b0;
    end else if (ring_in_start) begin
      frame_selected <= (ring_in_data[3:0] == node_id);
      frame_write <= ring_in_data[7];
    end
  end

  assign selected_byte = frame_active & frame_selected & !ring_in_start;

  // Address and write data of the passing frame
  always_ff @(posedge ring_clk) begin
    if (selected_byte && frame_write && position == ADDRESS_BYTE) begin
      frame_address <= ring_in_data;
    end
    if (selected_byte && frame_write && position > ADDRESS_BYTE && position < LAST_WRITE_BYTE) begin
      frame_write_data <= {ring_in_data, frame_write_data[23:8]};
    end
  end

  // Request point and outcome
  assign access_point = selected_byte & (frame_write ? (position == LAST_WRITE_BYTE) : (position == ADDRESS_BYTE));
  assign pending = request | acknowledge_seen;
  assign launch = access_point & !core_reset_seen & !pending;
  assign complete = request & acknowledge_seen;

  // A read must know its result before byte 6 leaves, a write before byte 10.
  // An acknowledge that comes later is not reported, so the bytes already sent
  // never disagree with the status.
  assign result_closes = selected_byte & (frame_write ? (position == STATUS_BYTE) : (position == FIRST_READ_BYTE));

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      frame_status <= 4'd0;
      frame_waiting <= 1'b0;
    end else if (ring_in_start) begin
      frame_status <= 4'd0;
      frame_waiting <= 1'b0;
    end else if (access_point) begin
      frame_status[STATUS_RESET] <= core_reset_seen;
      frame_status[STATUS_BUSY] <= !core_reset_seen & pending;
      frame_waiting <= launch;
    end else if (frame_waiting && result_closes) begin
      frame_waiting <= 1'b0;
    end else if (frame_waiting && complete) begin
      frame_status[STATUS_DONE] <= !held_refused;
      frame_status[STATUS_RESET] <= held_refused;
      frame_status[STATUS_MISSING] <= !held_refused & !held_exists;
      frame_waiting <= 1'b0;
    end
  end

  // Request to the core domain
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (complete) begin
      request <= 1'b0;
    end
  end

  // Held from launch until the acknowledge falls, and left out of the ring
  // reset because the core domain may still be reading them.
  always_ff @(posedge ring_clk) begin
    if (launch) begin
      request_write <= frame_write;
      request_address <= frame_write ? frame_address : ring_in_data;
    end
    if (launch && frame_write) begin
      request_write_data <= {ring_in_data, frame_write_data};
    end
    if (complete) begin
      read_data <= held_read_data;
    end
  end

  // Read data and status into the frame
  assign read_lane = position[1:0] - FIRST_READ_BYTE[1:0];

  always_comb begin
    read_byte = 8'h00;
    if (frame_status[STATUS_DONE] && !frame_status[STATUS_MISSING]) begin
      read_byte = read_data[8 * read_lane +: 8];
    end
  end

  always_comb begin
    out_data = ring_in_data;
    if (selected_byte && !frame_write && position >= FIRST_READ_BYTE && position < STATUS_BYTE) begin
      out_data = read_byte;
    end
    if (selected_byte && position == STATUS_BYTE) begin
      out_data = {4'd0, frame_status};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_data <= 8'h00;
      ring_out_start <= 1'b0;
    end else begin
      ring_out_data <= out_data;
      ring_out_start <= ring_in_start;
    end
  end

  // Crossings into the ring domain
  // These synchronizers are not cleared by the ring reset, so that after it
  // they show the core domain as it is and no new request starts while an
  // old acknowledge is still high.
  rn_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  rn_sync u_core_reset_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (core_in_reset),
    .q     (core_reset_seen)
  );

  // Crossing into the core domain
  // Not cleared by the core reset. A request that arrives during the reset
  // must still be answered, with a refusal, or the ring would wait forever.
  rn_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_seen)
  );

  // Core side of the handshake
  always_ff @(posedge clk) begin
    core_in_reset <= !rst_n;
    acknowledge <= request_seen;
  end

  assign access_valid = request_seen & !acknowledge & rst_n;
  assign access_write = request_write;
  assign access_addr = request_address;
  assign access_wdata = request_write_data;

  // The core domain alone decides between carrying out a request and refusing
  // it, so a core reset that meets a request can never be reported one way
  // and acted on the other.
  always_ff @(posedge clk) begin
    if (request_seen && !acknowledge) begin
      held_refused <= !rst_n;
    end
    if (access_valid) begin
      held_read_data <= access_rdata;
      held_exists <= access_exists;
    end
  end

endmodule
