// Descriptor scheduler. Descriptors wait in a four-entry queue, and the one at
// its head looks up the vertex words of u and v through the atomic unit. The
// resolved pair of list pointers is then offered to the lowest-numbered free
// lane, and the next lookup starts once a lane has taken it.
module desc_sched
  import douse_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst,

  input  logic desc_valid,
  output logic desc_ready,
  input  logic [9:0] desc_u,
  input  logic [9:0] desc_v,
  input  logic desc_op,
  input  logic [31:0] desc_operand,
  input  logic [15:0] desc_tag,

  output logic lk_req_valid,
  input  logic lk_req_ready,
  output logic [9:0] lk_req_vertex,
  output logic lk_req_side,
  input  logic lk_rsp_valid,
  input  logic lk_rsp_side,
  input  logic [63:0] lk_rsp_data,

  output logic [LANES-1:0] start_valid,
  input  logic [LANES-1:0] start_ready,
  output logic [31:0] start_ptr_a,
  output logic [31:0] start_ptr_b,
  output logic start_op,
  output logic [31:0] start_operand,
  output logic [15:0] start_tag,

  output logic busy
);

  localparam int QUEUE_DEPTH = 4;
  localparam int ENTRY_BITS = 69;

  // Descriptor queue
  logic [ENTRY_BITS-1:0] queue_q [QUEUE_DEPTH];
  logic [1:0] write_ptr_q;
  logic [1:0] read_ptr_q;
  logic [2:0] count_q;
  logic [2:0] count_next;
  logic push;
  logic pop;

  assign push = desc_valid & desc_ready;

  always_ff @(posedge clk) begin
    if (push) queue_q[write_ptr_q] <= {desc_u, desc_v, desc_op, desc_operand, desc_tag};
  end

  always_ff @(posedge clk) begin
    if (rst) write_ptr_q <= 2'd0;
    else if (push) write_ptr_q <= write_ptr_q + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) read_ptr_q <= 2'd0;
    else if (pop) read_ptr_q <= read_ptr_q + 2'd1;
  end

  assign count_next = count_q + 3'(push) - 3'(pop);

  always_ff @(posedge clk) begin
    if (rst) count_q <= 3'd0;
    else if (push | pop) count_q <= count_next;
  end

  always_ff @(posedge clk) begin
    if (rst) desc_ready <= 1'b0;
    else desc_ready <= count_next != 3'(QUEUE_DEPTH);
  end

  // Queue head
  logic [9:0] head_u;
  logic [9:0] head_v;
  logic head_op;
  logic [31:0] head_operand;
  logic [15:0] head_tag;

  assign {head_u, head_v, head_op, head_operand, head_tag} = queue_q[read_ptr_q];

  // Lookup stage
  logic look_valid_q;
  logic [9:0] look_v_q;
  logic have_a_q;
  logic have_b_q;
  logic request_take;
  logic response_a;
  logic response_b;
  logic start_take;

  assign request_take = lk_req_valid & lk_req_ready;
  assign response_a = lk_rsp_valid & ~lk_rsp_side;
  assign response_b = lk_rsp_valid & lk_rsp_side;
  assign start_take = |(start_valid & start_ready);
  assign pop = (count_q != 3'd0) & (~look_valid_q | start_take);

  always_ff @(posedge clk) begin
    if (rst) look_valid_q <= 1'b0;
    else if (pop) look_valid_q <= 1'b1;
    else if (start_take) look_valid_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      look_v_q <= head_v;
      start_op <= head_op;
      start_operand <= head_operand;
      start_tag <= head_tag;
    end
  end

  // u goes out first, v in the cycle after u is taken
  always_ff @(posedge clk) begin
    if (rst) lk_req_valid <= 1'b0;
    else if (pop) lk_req_valid <= 1'b1;
    else if (request_take & lk_req_side) lk_req_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) lk_req_side <= 1'b0;
    else if (pop) lk_req_side <= 1'b0;
    else if (request_take) lk_req_side <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (pop) lk_req_vertex <= head_u;
    else if (request_take) lk_req_vertex <= look_v_q;
  end

  // Responses may come back in either order
  always_ff @(posedge clk) begin
    if (rst) have_a_q <= 1'b0;
    else if (pop) have_a_q <= 1'b0;
    else if (response_a) have_a_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) have_b_q <= 1'b0;
    else if (pop) have_b_q <= 1'b0;
    else if (response_b) have_b_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (response_a) start_ptr_a <= lk_rsp_data[63:32];
  end

  always_ff @(posedge clk) begin
    if (response_b) start_ptr_b <= lk_rsp_data[63:32];
  end

  // Lane choice
  // start_valid may not look at this cycle's start_ready, so the choice uses
  // last cycle's ready with the lane started last cycle masked off.
  logic [LANES-1:0] lane_free_q;
  logic [LANES-1:0] lane_started_q;
  logic [LANES-1:0] candidates;
  logic [LANES-1:0] choice;
  logic resolved;

  assign resolved = look_valid_q & have_a_q & have_b_q;
  assign candidates = lane_free_q & ~lane_started_q;
  assign choice = candidates & (~candidates + LANES'(1));

  always_ff @(posedge clk) begin
    if (rst) lane_free_q <= '0;
    else lane_free_q <= start_ready;
  end

  always_ff @(posedge clk) begin
    if (rst) lane_started_q <= '0;
    else lane_started_q <= start_valid & start_ready;
  end

  always_ff @(posedge clk) begin
    if (rst) start_valid <= '0;
    else if (start_take) start_valid <= '0;
    else if (resolved & ~|start_valid) start_valid <= choice;
  end

  assign busy = (count_q != 3'd0) | look_valid_q;

endmodule
