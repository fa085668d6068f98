// NoC result port. A registered round-robin grant takes one result a cycle from
// the lanes' DONE and the atomic unit's GETR into a four-entry queue, and the
// output register is reloaded from the queue when it is empty or being taken.
// A FENCER is granted only when no other result is offered, so it follows every
// result that was produced before it.
module noc_egress
  import douse_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst,

  input  logic [LANES-1:0] done_valid,
  output logic [LANES-1:0] done_ready,
  input  logic [LANES-1:0][15:0] done_tag,
  input  logic [LANES-1:0][31:0] done_matches,

  input  logic getr_valid,
  output logic getr_ready,
  input  logic [15:0] getr_tag,
  input  logic [9:0] getr_vertex,
  input  logic [63:0] getr_value,

  input  logic fence_valid,
  output logic fence_ready,
  input  logic [15:0] fence_tag,

  output logic noc_out_valid,
  input  logic noc_out_ready,
  output logic [255:0] noc_out_data,

  output logic desc_done,
  output logic busy
);

  localparam int SOURCES = LANES + 1;
  localparam int PAYLOAD_BITS = 74;
  localparam int RESULT_BITS = 20 + PAYLOAD_BITS;
  localparam int QUEUE_DEPTH = 4;

  // Grant
  logic [SOURCES-1:0] requests;
  logic [SOURCES-1:0] grant_q;
  logic [SOURCES-1:0] taken;
  logic [SOURCES-1:0] eligible;
  logic [SOURCES-1:0] upper;
  logic [SOURCES-1:0] candidates;
  logic [SOURCES-1:0] pick;
  logic [SOURCES-1:0] priority_q;
  logic fence_grant_q;
  logic fence_taken;
  logic push;
  logic room;

  assign requests = {getr_valid, done_valid};
  assign taken = grant_q & requests;
  assign fence_taken = fence_grant_q & fence_valid;
  assign push = |taken | fence_taken;

  assign done_ready = grant_q[LANES-1:0];
  assign getr_ready = grant_q[LANES];
  assign fence_ready = fence_grant_q;

  assign eligible = requests & ~taken;
  assign upper = eligible & priority_q;
  assign candidates = (|upper) ? upper : eligible;
  assign pick = candidates & (~candidates + SOURCES'(1));

  // Queue space is judged without this cycle's pop to keep noc_out_ready off
  // the grant path. A new grant needs one free entry beyond this cycle's push.
  logic [2:0] count_q;

  assign room = count_q + 3'(push) < 3'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (rst) grant_q <= '0;
    else grant_q <= room ? pick : '0;
  end

  always_ff @(posedge clk) begin
    if (rst) fence_grant_q <= 1'b0;
    else fence_grant_q <= room & fence_valid & ~fence_taken & ~|requests;
  end

  always_ff @(posedge clk) begin
    if (rst) priority_q <= '0;
    else if (room & |pick) priority_q <= ~(pick | (pick - SOURCES'(1)));
  end

  // Result for the queue
  logic [RESULT_BITS-1:0] push_result;

  always_comb begin
    push_result = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (grant_q[lane]) push_result = push_result | {RESULT_DONE, done_tag[lane], 42'd0, done_matches[lane]};
    end
    if (grant_q[LANES]) push_result = push_result | {RESULT_GET, getr_tag, getr_vertex, getr_value};
    if (fence_grant_q) push_result = push_result | {RESULT_FENCE, fence_tag, 74'd0};
  end

  // Result queue
  logic [RESULT_BITS-1:0] queue_q [QUEUE_DEPTH];
  logic [1:0] write_ptr_q;
  logic [1:0] read_ptr_q;
  logic pop;

  always_ff @(posedge clk) begin
    if (push) queue_q[write_ptr_q] <= push_result;
  end

  always_ff @(posedge clk) begin
    if (rst) write_ptr_q <= 2'd0;
    else if (push) write_ptr_q <= write_ptr_q + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) read_ptr_q <= 2'd0;
    else if (pop) read_ptr_q <= read_ptr_q + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) count_q <= 3'd0;
    else if (push | pop) count_q <= count_q + 3'(push) - 3'(pop);
  end

  // Output register
  // noc_out_ready is used unregistered here, as the load enable and the pop.
  logic out_free;
  logic valid_q;
  logic [RESULT_BITS-1:0] out_result_q;

  assign out_free = ~valid_q | noc_out_ready;
  assign pop = out_free & (count_q != 3'd0);

  always_ff @(posedge clk) begin
    if (rst) valid_q <= 1'b0;
    else if (out_free) valid_q <= count_q != 3'd0;
  end

  // The valid flop clears one edge after the synchronized reset rises, so the reset also
  // masks the port. A tile in reset then offers no result.
  assign noc_out_valid = valid_q & ~rst;

  always_ff @(posedge clk) begin
    if (pop) out_result_q <= queue_q[read_ptr_q];
  end

  assign noc_out_data = {out_result_q[RESULT_BITS-1 -: 20], 162'd0, out_result_q[PAYLOAD_BITS-1:0]};

  // Completed descriptors
  logic done_sent;

  assign done_sent = valid_q & noc_out_ready & (out_result_q[RESULT_BITS-1 -: 4] == RESULT_DONE);

  always_ff @(posedge clk) begin
    if (rst) desc_done <= 1'b0;
    else if (done_sent | desc_done) desc_done <= done_sent;
  end

  assign busy = (count_q != 3'd0) | valid_q | (|grant_q) | fence_grant_q;

endmodule
