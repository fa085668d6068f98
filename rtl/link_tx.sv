// Link transmitter. Remote updates from dispatch wait in a four-entry queue and
// leave one a cycle while the peer's receiver is up and a credit is held. While
// the peer is down the credit count is held at zero and the queue keeps its
// updates, so sending resumes on the credits the peer grants when it comes up.
module link_tx
  import douse_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic rmt_valid,
  output logic rmt_ready,
  input  logic [31:0] rmt_key,
  input  logic rmt_op,
  input  logic [31:0] rmt_operand,

  output logic link_out_valid,
  output logic [95:0] link_out_data,
  input  logic link_out_credit,
  input  logic link_out_up,

  output logic credits_full,
  output logic busy
);

  localparam int QUEUE_DEPTH = 4;
  localparam int MESSAGE_BITS = 65;

  // Port inputs
  logic up_q;
  logic credit_q;

  always_ff @(posedge clk) begin
    if (rst) up_q <= 1'b0;
    else up_q <= link_out_up;
  end

  always_ff @(posedge clk) begin
    if (rst) credit_q <= 1'b0;
    else if (link_out_credit | credit_q) credit_q <= link_out_credit;
  end

  // Update queue
  logic [MESSAGE_BITS-1:0] queue_q [QUEUE_DEPTH];
  logic [1:0] write_ptr_q;
  logic [1:0] read_ptr_q;
  logic [2:0] count_q;
  logic [2:0] count_next;
  logic push;
  logic send;

  assign push = rmt_valid & rmt_ready;

  always_ff @(posedge clk) begin
    if (push) queue_q[write_ptr_q] <= {rmt_op, rmt_operand, rmt_key};
  end

  always_ff @(posedge clk) begin
    if (rst) write_ptr_q <= 2'd0;
    else if (push) write_ptr_q <= write_ptr_q + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) read_ptr_q <= 2'd0;
    else if (send) read_ptr_q <= read_ptr_q + 2'd1;
  end

  assign count_next = count_q + 3'(push) - 3'(send);

  always_ff @(posedge clk) begin
    if (rst) count_q <= 3'd0;
    else if (push | send) count_q <= count_next;
  end

  always_ff @(posedge clk) begin
    if (rst) rmt_ready <= 1'b0;
    else rmt_ready <= count_next != 3'(QUEUE_DEPTH);
  end

  // Credits
  logic [3:0] credits_q;
  logic [3:0] credits_next;

  assign send = (count_q != 3'd0) & (credits_q != 4'd0) & up_q;

  always_comb begin
    if (up_q) credits_next = credits_q + 4'(credit_q) - 4'(send);
    else credits_next = 4'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) credits_q <= 4'd0;
    else if (credit_q | send | ~up_q) credits_q <= credits_next;
  end

  // A peer in reset has lost whatever it held, so its missing credits no longer block a FENCE.
  always_ff @(posedge clk) begin
    if (rst) credits_full <= 1'b0;
    else credits_full <= ((credits_next == 4'(LINK_CREDITS)) | ~link_out_up) & (count_next == 3'd0);
  end

  // Output register
  logic [MESSAGE_BITS-1:0] message_q;

  logic valid_q;

  always_ff @(posedge clk) begin
    if (rst) valid_q <= 1'b0;
    else if (send | valid_q) valid_q <= send;
  end

  // The valid flop clears one edge after the synchronized reset rises, so the reset also
  // masks the port. A tile in reset then sends nothing.
  assign link_out_valid = valid_q & ~rst;

  always_ff @(posedge clk) begin
    if (send) message_q <= queue_q[read_ptr_q];
  end

  assign link_out_data = {31'd0, message_q};

  assign busy = (count_q != 3'd0) | valid_q;

endmodule
