// Descriptor scheduler with lookups answered out of order and lanes busy for random times
`timescale 1ns / 1ps

module desc_sched_tb;
  import douse_pkg::*;

  localparam int LANES = 4;

  logic clk = 1'b0;
  always #0.625 clk = ~clk;

  logic rst;
  logic desc_valid;
  logic desc_ready;
  logic [9:0] desc_u;
  logic [9:0] desc_v;
  logic desc_op;
  logic [31:0] desc_operand;
  logic [15:0] desc_tag;
  logic lk_req_valid;
  logic lk_req_ready;
  logic [9:0] lk_req_vertex;
  logic lk_req_side;
  logic lk_rsp_valid;
  logic lk_rsp_side;
  logic [63:0] lk_rsp_data;
  logic [LANES-1:0] start_valid;
  logic [LANES-1:0] start_ready;
  logic [31:0] start_ptr_a;
  logic [31:0] start_ptr_b;
  logic start_op;
  logic [31:0] start_operand;
  logic [15:0] start_tag;
  logic busy;

  desc_sched #(.LANES(LANES)) dut (.*);

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string text);
    errors++;
    if (errors < 20) $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // List pointer of each vertex
  function automatic logic [31:0] pointer_of(input logic [9:0] vertex);
    return {vertex, 12'h5a5, vertex};
  endfunction

  typedef struct {
    logic [9:0] u;
    logic [9:0] v;
    logic op;
    logic [31:0] operand;
    logic [15:0] tag;
  } descriptor_t;

  descriptor_t expected [$];
  int send_rate = 50;
  int lane_time_max = 40;
  int started = 0;
  int lane_starts [LANES];

  // Host side
  always @(posedge clk) begin
    if (rst) begin
      desc_valid <= 1'b0;
    end else begin
      if (desc_valid && desc_ready) begin
        descriptor_t entry;
        entry.u = desc_u;
        entry.v = desc_v;
        entry.op = desc_op;
        entry.operand = desc_operand;
        entry.tag = desc_tag;
        expected.push_back(entry);
      end
      if (!desc_valid || desc_ready) begin
        desc_valid <= $urandom_range(99) < send_rate;
        desc_u <= 10'($urandom);
        desc_v <= 10'($urandom);
        desc_op <= 1'($urandom);
        desc_operand <= $urandom;
        desc_tag <= 16'($urandom);
      end
    end
  end

  // Lookups answered after 1 to 6 cycles in any order
  int due [$];
  logic [10:0] pending [$];

  always @(posedge clk) begin
    lk_req_ready <= $urandom_range(99) < 60;
    lk_rsp_valid <= 1'b0;
    if (rst) begin
      due.delete();
      pending.delete();
    end else begin
      if (lk_req_valid && lk_req_ready) begin
        due.push_back(cycle + $urandom_range(1, 6));
        pending.push_back({lk_req_side, lk_req_vertex});
      end
      for (int index = 0; index < due.size(); index++) begin
        if (due[index] <= cycle) begin
          lk_rsp_valid <= 1'b1;
          lk_rsp_side <= pending[index][10];
          lk_rsp_data <= {pointer_of(pending[index][9:0]), 32'($urandom)};
          due.delete(index);
          pending.delete(index);
          break;
        end
      end
    end
  end

  // Lanes busy for a random time after a start
  int lane_left [LANES];

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst) begin
        lane_left[lane] = 0;
      end else if (start_valid[lane] && start_ready[lane]) begin
        lane_left[lane] = $urandom_range(2, lane_time_max);
      end else if (lane_left[lane] > 0) begin
        lane_left[lane]--;
      end
      start_ready[lane] <= !rst && lane_left[lane] == 0;
    end
  end

  // Checks
  logic previous_request_valid;
  logic previous_request_side;
  logic [9:0] previous_request_vertex;
  logic previous_request_take;

  always @(posedge clk) begin
    cycle++;
    if (!rst && cycle > 2) begin
      if ($countones(start_valid) > 1) fail("start offered to two lanes");
      if ((start_valid & start_ready) != '0) begin
        int lane;
        lane = $clog2(start_valid);
        if (expected.size() == 0) begin
          fail("lane started without a descriptor");
        end else begin
          descriptor_t entry;
          entry = expected.pop_front();
          if (start_ptr_a != pointer_of(entry.u) || start_ptr_b != pointer_of(entry.v)) fail("wrong list pointers");
          if (start_op != entry.op || start_operand != entry.operand || start_tag != entry.tag) fail("wrong descriptor fields");
        end
        started++;
        lane_starts[lane]++;
      end
      if (previous_request_valid && !previous_request_take
          && (!lk_req_valid || lk_req_side != previous_request_side || lk_req_vertex != previous_request_vertex))
        fail("lookup request dropped before it was taken");
    end
    previous_request_valid <= lk_req_valid;
    previous_request_side <= lk_req_side;
    previous_request_vertex <= lk_req_vertex;
    previous_request_take <= lk_req_valid && lk_req_ready;
  end

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic drain(input string step);
    send_rate = 0;
    settle(400);
    if (expected.size() != 0) fail($sformatf("%s: %0d descriptors never started", step, expected.size()));
    if (busy) fail($sformatf("%s: still busy", step));
    $display("%s: %0d started, per lane %0d %0d %0d %0d", step, started, lane_starts[0], lane_starts[1],
             lane_starts[2], lane_starts[3]);
  endtask

  initial begin
    for (int lane = 0; lane < LANES; lane++) lane_starts[lane] = 0;
    rst = 1'b1;
    settle(5);
    rst <= 1'b0;

    send_rate = 60;
    lane_time_max = 60;
    settle(20000);
    drain("busy lanes");

    // one descriptor at a time always lands on lane 0
    for (int lane = 0; lane < LANES; lane++) lane_starts[lane] = 0;
    lane_time_max = 10;
    repeat (50) begin
      send_rate = 100;
      @(posedge clk);
      send_rate = 0;
      settle(60);
    end
    drain("one at a time");
    if (lane_starts[0] < 50 || lane_starts[1] + lane_starts[2] + lane_starts[3] != 0)
      fail("a free lane 0 was passed over");

    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
