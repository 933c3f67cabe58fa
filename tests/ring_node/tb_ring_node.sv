// Unit test of the register-ring node
`timescale 1ps / 1ps

module tb_ring_node;

  localparam logic [3:0] NODE = 4'd3;
  localparam logic [3:0] OTHER_NODE = 4'd5;
  localparam int CLK_HALF = 476;
  localparam int RING_HALF = 5000;
  localparam int RING_OFFSET = 1713;

  localparam logic [7:0] DONE = 8'h01;
  localparam logic [7:0] REFUSED_RESET = 8'h02;
  localparam logic [7:0] MISSING = 8'h04;
  localparam logic [7:0] BUSY = 8'h08;

  logic        clk;
  logic        clk_run;
  logic        ring_clk;
  logic        rst_n;
  logic        ring_rst_n;
  logic [7:0]  ring_in_data;
  logic        ring_in_start;
  logic [7:0]  ring_out_data;
  logic        ring_out_start;
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        access_exists;

  rn_ring_node dut (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .node_id        (NODE),
    .ring_in_data   (ring_in_data),
    .ring_in_start  (ring_in_start),
    .ring_out_data  (ring_out_data),
    .ring_out_start (ring_out_start),
    .clk            (clk),
    .rst_n          (rst_n),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata),
    .access_exists  (access_exists)
  );

  // Clocks
  // clk can be parked low to hold an access pending in the core domain
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_HALF);
      clk = clk_run ? ~clk : 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_OFFSET);
    forever begin
      #(RING_HALF);
      ring_clk = ~ring_clk;
    end
  end

  // Registers behind the node
  localparam logic [31:0] CTRL_RESET = 32'h1;
  localparam logic [31:0] CAP_RESET = 32'h4;
  localparam logic [31:0] PATTERN = 32'h8765_4321;

  logic [31:0] ctrl;
  logic [31:0] cap;

  always_comb begin
    access_rdata = 32'h0;
    access_exists = 1'b1;
    case (access_addr)
      8'h00: access_rdata = {28'h0, NODE};
      8'h01: access_rdata = ctrl;
      8'h02: access_rdata = cap;
      8'h03: access_rdata = PATTERN;
      default: access_exists = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl <= CTRL_RESET;
      cap <= CAP_RESET;
    end else if (access_valid && access_write) begin
      if (access_addr == 8'h01) begin
        ctrl <= access_wdata;
      end
      if (access_addr == 8'h02) begin
        cap <= access_wdata;
      end
    end
  end

  // Port rules
  int   access_count = 0;
  int   rule_errors = 0;
  logic access_valid_last = 1'b0;

  always @(posedge clk) begin
    if (access_valid) begin
      access_count++;
      if (access_valid_last) begin
        $display("ERROR %0t: access_valid high for two cycles", $time);
        rule_errors++;
      end
      if (!rst_n) begin
        $display("ERROR %0t: access during core reset", $time);
        rule_errors++;
      end
      if ($isunknown({access_write, access_addr}) || (access_write && $isunknown(access_wdata))) begin
        $display("ERROR %0t: unknown access fields", $time);
        rule_errors++;
      end
    end
    access_valid_last = access_valid;
  end

  // Ring output is 0 from the first edge of a ring reset
  logic ring_reset_taken = 1'b0;
  logic resets_applied = 1'b0;

  always @(posedge ring_clk) begin
    ring_reset_taken <= !ring_rst_n;
  end

  always @(negedge ring_clk) begin
    if (ring_reset_taken && (ring_out_data != 8'h00 || ring_out_start != 1'b0)) begin
      $display("ERROR %0t: ring output not cleared in ring reset", $time);
      rule_errors++;
    end
    if (resets_applied && $isunknown({ring_out_start, ring_out_data})) begin
      $display("ERROR %0t: unknown ring output", $time);
      rule_errors++;
    end
  end

  // Frame monitor
  logic [87:0] returned [$];
  logic [87:0] collected;
  int          collected_bytes = -1;

  always @(negedge ring_clk) begin
    if (ring_reset_taken) begin
      collected_bytes = -1;
    end else if (ring_out_start) begin
      collected = '0;
      collected[7:0] = ring_out_data;
      collected_bytes = 1;
    end else if (collected_bytes > 0) begin
      collected[8 * collected_bytes +: 8] = ring_out_data;
      collected_bytes++;
      if (collected_bytes == 11) begin
        returned.push_back(collected);
        collected_bytes = -1;
      end
    end
  end

  // Frame driver
  task automatic drive(input logic start, input logic [7:0] data);
    @(negedge ring_clk);
    ring_in_start = start;
    ring_in_data = data;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) drive(1'b0, 8'h00);
  endtask

  task automatic send(input logic [87:0] frame);
    for (int k = 0; k < 11; k++) begin
      drive(k == 0, frame[8 * k +: 8]);
    end
  endtask

  function automatic logic [87:0] read_frame(input logic [3:0] node, input logic [7:0] address);
    logic [87:0] frame;
    frame = '0;
    frame[7:0] = {4'h0, node};
    frame[15:8] = address;
    return frame;
  endfunction

  function automatic logic [87:0] write_frame(input logic [3:0] node, input logic [7:0] address, input logic [31:0] data);
    logic [87:0] frame;
    frame = '0;
    frame[7:0] = {4'h8, node};
    frame[15:8] = address;
    frame[47:16] = data;
    return frame;
  endfunction

  function automatic logic [87:0] answer(input logic [87:0] frame, input logic [31:0] data, input logic [7:0] status);
    logic [87:0] result;
    result = frame;
    if (!frame[7]) begin
      result[79:48] = data;
    end
    result[87:80] = status;
    return result;
  endfunction

  // Results
  int passed = 0;
  int failed = 0;
  int case_errors = 0;

  task automatic expect_frame(input string what, input logic [87:0] expected);
    int waited;
    waited = 0;
    while (returned.size() == 0 && waited < 40) begin
      @(negedge ring_clk);
      waited++;
    end
    if (returned.size() == 0) begin
      $display("ERROR %0t: %s: no frame came back", $time, what);
      case_errors++;
    end else begin
      logic [87:0] frame;
      frame = returned.pop_front();
      if (frame !== expected) begin
        $display("ERROR %0t: %s: got %h, expected %h", $time, what, frame, expected);
        case_errors++;
      end
    end
  endtask

  task automatic expect_value(input string what, input logic [31:0] actual, input logic [31:0] expected);
    if (actual !== expected) begin
      $display("ERROR %0t: %s: got %h, expected %h", $time, what, actual, expected);
      case_errors++;
    end
  endtask

  task automatic finish_case(input string name);
    if (case_errors == 0 && returned.size() == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      if (returned.size() != 0) begin
        $display("ERROR %s: %0d unexpected frames", name, returned.size());
        returned.delete();
      end
      failed++;
      $display("FAIL %s", name);
    end
    case_errors = 0;
  endtask

  task automatic set_core_reset(input logic value);
    if (clk_run) begin
      @(negedge clk);
    end
    rst_n = value;
  endtask

  // Tests
  logic [87:0] frame;
  logic [87:0] second;
  logic [87:0] third;
  int          count_before;

  typedef struct {
    logic       write;
    int         restart_byte;
    logic [7:0] status;
  } late_case_t;

  late_case_t  late_cases [4];
  logic [31:0] ctrl_before_ring_reset;

  initial begin
    clk_run = 1'b1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_in_start = 1'b0;
    ring_in_data = 8'h00;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    set_core_reset(1'b1);
    resets_applied = 1'b1;
    idle(4);

    // read
    frame = read_frame(NODE, 8'h00);
    send(frame);
    idle(2);
    expect_frame("read ID", answer(frame, {28'h0, NODE}, DONE));
    frame = read_frame(NODE, 8'h03);
    send(frame);
    idle(2);
    expect_frame("read pattern", answer(frame, PATTERN, DONE));
    finish_case("read");

    // write
    frame = write_frame(NODE, 8'h02, 32'hA1B2_C3D4);
    send(frame);
    idle(2);
    expect_frame("write", answer(frame, 32'h0, DONE));
    expect_value("register after write", cap, 32'hA1B2_C3D4);
    frame = read_frame(NODE, 8'h02);
    send(frame);
    idle(2);
    expect_frame("read back", answer(frame, 32'hA1B2_C3D4, DONE));
    frame = write_frame(NODE, 8'h00, 32'hFFFF_FFFF);
    send(frame);
    idle(2);
    expect_frame("write read-only", answer(frame, 32'h0, DONE));
    frame = read_frame(NODE, 8'h00);
    send(frame);
    idle(2);
    expect_frame("read-only unchanged", answer(frame, {28'h0, NODE}, DONE));
    finish_case("write");

    // missing register
    frame = read_frame(NODE, 8'h40);
    send(frame);
    idle(2);
    expect_frame("read missing", answer(frame, 32'h0, DONE | MISSING));
    frame = write_frame(NODE, 8'h41, 32'h1234_5678);
    send(frame);
    idle(2);
    expect_frame("write missing", answer(frame, 32'h0, DONE | MISSING));
    expect_value("CTRL after missing write", ctrl, CTRL_RESET);
    expect_value("cap after missing write", cap, 32'hA1B2_C3D4);
    finish_case("missing register");

    // frames for other nodes
    count_before = access_count;
    frame = read_frame(OTHER_NODE, 8'h00);
    frame[87:48] = 40'h01_1122_3344;
    send(frame);
    idle(2);
    expect_frame("read for another node", frame);
    frame = write_frame(OTHER_NODE, 8'h02, 32'h5555_AAAA);
    send(frame);
    idle(2);
    expect_frame("write for another node", frame);
    frame = read_frame(4'hF, 8'h00);
    send(frame);
    idle(2);
    expect_frame("read for no node", frame);
    expect_value("accesses for other nodes", access_count - count_before, 0);
    finish_case("other node");

    // back-to-back frames
    count_before = access_count;
    send(write_frame(NODE, 8'h01, 32'h0000_0003));
    send(read_frame(NODE, 8'h01));
    send(read_frame(OTHER_NODE, 8'h01));
    send(write_frame(NODE, 8'h02, 32'h1122_3344));
    send(read_frame(NODE, 8'h02));
    send(read_frame(NODE, 8'h03));
    idle(2);
    expect_frame("back-to-back write", answer(write_frame(NODE, 8'h01, 32'h0000_0003), 32'h0, DONE));
    expect_frame("back-to-back read", answer(read_frame(NODE, 8'h01), 32'h0000_0003, DONE));
    expect_frame("back-to-back other node", read_frame(OTHER_NODE, 8'h01));
    expect_frame("back-to-back second write", answer(write_frame(NODE, 8'h02, 32'h1122_3344), 32'h0, DONE));
    expect_frame("back-to-back second read", answer(read_frame(NODE, 8'h02), 32'h1122_3344, DONE));
    expect_frame("back-to-back third read", answer(read_frame(NODE, 8'h03), PATTERN, DONE));
    expect_value("accesses back-to-back", access_count - count_before, 5);
    finish_case("back-to-back");

    // busy: clk parked, so the first read stays pending
    count_before = access_count;
    clk_run = 1'b0;
    frame = read_frame(NODE, 8'h02);
    second = write_frame(NODE, 8'h02, 32'hDEAD_0000);
    third = read_frame(OTHER_NODE, 8'h02);
    send(frame);
    send(second);
    send(third);
    idle(2);
    expect_frame("late read", answer(frame, 32'h0, 8'h00));
    expect_frame("busy write", answer(second, 32'h0, BUSY));
    expect_frame("other node while busy", third);
    expect_value("accesses while clk parked", access_count - count_before, 0);
    clk_run = 1'b1;
    idle(4);
    expect_value("late read carried out once", access_count - count_before, 1);
    expect_value("busy write not carried out", cap, 32'h1122_3344);
    frame = read_frame(NODE, 8'h02);
    send(frame);
    idle(2);
    expect_frame("read after busy", answer(frame, 32'h1122_3344, DONE));
    finish_case("busy");

    // clk restarted while byte restart_byte is driven: the acknowledge comes
    // just in time, or one ring cycle too late
    count_before = access_count;
    late_cases[0] = '{1'b0, 3, DONE};
    late_cases[1] = '{1'b0, 4, 8'h00};
    late_cases[2] = '{1'b1, 7, DONE};
    late_cases[3] = '{1'b1, 8, 8'h00};
    for (int k = 0; k < 4; k++) begin
      clk_run = 1'b0;
      if (late_cases[k].write) begin
        frame = write_frame(NODE, 8'h01, 32'h10 + k);
      end else begin
        frame = read_frame(NODE, 8'h03);
      end
      fork
        send(frame);
        begin
          repeat (late_cases[k].restart_byte + 1) @(negedge ring_clk);
          clk_run = 1'b1;
        end
      join
      idle(2);
      if (late_cases[k].status == DONE && !late_cases[k].write) begin
        expect_frame("late read", answer(frame, PATTERN, DONE));
      end else begin
        expect_frame("late access", answer(frame, 32'h0, late_cases[k].status));
      end
    end
    expect_value("late accesses carried out", access_count - count_before, 4);
    expect_value("last late write", ctrl, 32'h13);
    finish_case("late acknowledge");

    // refusal during core reset
    count_before = access_count;
    set_core_reset(1'b0);
    idle(3);
    frame = read_frame(NODE, 8'h00);
    second = write_frame(NODE, 8'h02, 32'h0000_0055);
    third = write_frame(OTHER_NODE, 8'h02, 32'h0000_0066);
    send(frame);
    send(second);
    send(third);
    idle(2);
    expect_frame("read in core reset", answer(frame, 32'h0, REFUSED_RESET));
    expect_frame("write in core reset", answer(second, 32'h0, REFUSED_RESET));
    expect_frame("other node in core reset", third);
    expect_value("accesses in core reset", access_count - count_before, 0);
    expect_value("register in core reset", cap, CAP_RESET);
    finish_case("refusal in core reset");

    // first ring cycle after the core reset: the end of the reset needs two
    // ring edges to cross, so a read in the cycle where it ends is refused and
    // one that starts a cycle later is carried out
    count_before = access_count;
    @(posedge ring_clk);
    #100;
    rst_n = 1'b1;
    frame = read_frame(NODE, 8'h02);
    second = write_frame(NODE, 8'h02, 32'h0000_0002);
    third = read_frame(NODE, 8'h02);
    send(frame);
    send(second);
    send(third);
    idle(2);
    expect_frame("read as core reset ends", answer(frame, 32'h0, REFUSED_RESET));
    expect_frame("write after core reset", answer(second, 32'h0, DONE));
    expect_frame("read after core reset", answer(third, 32'h0000_0002, DONE));
    expect_value("accesses after core reset", access_count - count_before, 2);
    set_core_reset(1'b0);
    idle(3);
    count_before = access_count;
    set_core_reset(1'b1);
    frame = read_frame(NODE, 8'h02);
    send(frame);
    idle(2);
    expect_frame("read one cycle after core reset", answer(frame, CAP_RESET, DONE));
    expect_value("accesses one cycle after core reset", access_count - count_before, 1);
    finish_case("access after core reset");

    // core reset meets a request that the ring has already sent
    count_before = access_count;
    frame = write_frame(NODE, 8'h02, 32'h0000_0077);
    fork
      send(frame);
      begin
        repeat (6) @(negedge ring_clk);
        #2000;
        rst_n = 1'b0;
      end
    join
    idle(2);
    expect_frame("write met by core reset", answer(frame, 32'h0, REFUSED_RESET));
    expect_value("accesses met by core reset", access_count - count_before, 0);
    idle(2);
    set_core_reset(1'b1);
    idle(4);
    finish_case("cancel at core reset");

    // a request held pending, then a short core reset
    count_before = access_count;
    clk_run = 1'b0;
    frame = write_frame(NODE, 8'h02, 32'h0000_0088);
    fork
      send(frame);
      begin
        repeat (7) @(negedge ring_clk);
        rst_n = 1'b0;
        clk_run = 1'b1;
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    idle(2);
    expect_frame("pending write cancelled", answer(frame, 32'h0, REFUSED_RESET));
    idle(4);
    expect_value("accesses of cancelled write", access_count - count_before, 0);
    expect_value("register after short core reset", cap, CAP_RESET);
    frame = read_frame(NODE, 8'h02);
    send(frame);
    idle(2);
    expect_frame("read after short core reset", answer(frame, CAP_RESET, DONE));
    finish_case("cancel pending at short core reset");

    // ring reset after the core domain took the write
    count_before = access_count;
    ctrl_before_ring_reset = ctrl;
    frame = write_frame(NODE, 8'h02, 32'h0BAD_F00D);
    fork
      begin
        for (int k = 0; k < 7; k++) begin
          drive(k == 0, frame[8 * k +: 8]);
        end
        send(read_frame(NODE, 8'h00));
      end
      begin
        repeat (7) @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (8) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    idle(2);
    expect_value("write taken before ring reset", cap, 32'h0BAD_F00D);
    expect_value("accesses around ring reset", access_count - count_before, 1);
    expect_value("CTRL across ring reset", ctrl, ctrl_before_ring_reset);
    finish_case("ring reset after access taken");

    // ring reset drops a request the core domain has not seen
    count_before = access_count;
    clk_run = 1'b0;
    frame = write_frame(NODE, 8'h02, 32'h0000_0099);
    send(frame);
    idle(2);
    expect_frame("late write before ring reset", answer(frame, 32'h0, 8'h00));
    ring_rst_n = 1'b0;
    idle(2);
    clk_run = 1'b1;
    idle(2);
    ring_rst_n = 1'b1;
    expect_value("accesses of dropped request", access_count - count_before, 0);
    expect_value("register after dropped request", cap, 32'h0BAD_F00D);

    // first ring cycle after the ring reset
    frame = read_frame(NODE, 8'h02);
    send(frame);
    idle(2);
    expect_frame("read in first cycle after ring reset", answer(frame, 32'h0BAD_F00D, DONE));
    expect_value("accesses after ring reset", access_count - count_before, 1);
    finish_case("ring reset before access taken");

    if (rule_errors != 0) begin
      failed++;
      $display("FAIL port rules: %0d errors", rule_errors);
    end else begin
      passed++;
      $display("PASS port rules");
    end

    $display("ring_node: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "ring node test failed");
    end
    $finish;
  end

  initial begin
    #(20_000_000);
    $fatal(1, "ring node test timed out");
  end

endmodule
