// Link receiver. Messages are registered at the port, checked for this tile's
// owner field and kept in eight entries (a seven-entry queue and the output
// register to the atomic unit). Credits owed to the peer are counted in owed_q.
// When the peer comes up it is set to the number of free entries, and each
// entry freed later adds one. Nothing is owed while the peer is down, and no
// credit leaves during BIST.
module link_rx
  import douse_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic link_in_valid,
  input  logic [95:0] link_in_data,
  output logic link_in_credit,
  output logic link_in_up,
  input  logic link_out_up,

  input  logic [21:0] tile_id,
  input  logic bist_active,

  output logic rx_valid,
  input  logic rx_ready,
  output logic [9:0] rx_vertex,
  output logic rx_load,
  output logic [9:0] rx_vertex_next,
  output logic rx_op,
  output logic [31:0] rx_operand,

  output logic received,
  output logic drop,
  output logic busy
);

  localparam int QUEUE_DEPTH = LINK_CREDITS - 1;
  localparam int ENTRY_BITS = 43;

  // Port register
  logic [64:0] in_message_q;

  always_ff @(posedge clk) begin
    if (rst) received <= 1'b0;
    else if (link_in_valid | received) received <= link_in_valid;
  end

  always_ff @(posedge clk) begin
    if (link_in_valid) in_message_q <= link_in_data[64:0];
  end

  // The up and credit flops clear one edge after the synchronized reset rises, so the
  // reset also masks both ports. The neighbor then never sees this side up in reset.
  logic up_q;

  always_ff @(posedge clk) begin
    if (rst) up_q <= 1'b0;
    else up_q <= 1'b1;
  end

  assign link_in_up = up_q & ~rst;

  // Owner check
  logic owner_match;
  logic keep;
  logic dropped;

  assign owner_match = in_message_q[31:OWNER_LSB] == tile_id;
  assign keep = received & owner_match;
  assign dropped = received & ~owner_match;

  always_ff @(posedge clk) begin
    if (rst) drop <= 1'b0;
    else if (dropped | drop) drop <= dropped;
  end

  // Receive queue
  logic [ENTRY_BITS-1:0] queue_q [QUEUE_DEPTH];
  logic [2:0] write_ptr_q;
  logic [2:0] read_ptr_q;
  logic [2:0] count_q;
  logic pop;

  function automatic logic [2:0] queue_advance(input logic [2:0] pointer);
    return (pointer == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (keep) queue_q[write_ptr_q] <= {in_message_q[LINK_OP_BIT], in_message_q[LINK_OPERAND_LSB +: 32], in_message_q[9:0]};
  end

  always_ff @(posedge clk) begin
    if (rst) write_ptr_q <= 3'd0;
    else if (keep) write_ptr_q <= queue_advance(write_ptr_q);
  end

  always_ff @(posedge clk) begin
    if (rst) read_ptr_q <= 3'd0;
    else if (pop) read_ptr_q <= queue_advance(read_ptr_q);
  end

  always_ff @(posedge clk) begin
    if (rst) count_q <= 3'd0;
    else if (keep | pop) count_q <= count_q + 3'(keep) - 3'(pop);
  end

  // Output register
  logic out_free;
  logic drained;

  assign out_free = ~rx_valid | rx_ready;
  assign pop = out_free & (count_q != 3'd0);
  assign drained = rx_valid & rx_ready;

  always_ff @(posedge clk) begin
    if (rst) rx_valid <= 1'b0;
    else if (out_free) rx_valid <= count_q != 3'd0;
  end

  always_ff @(posedge clk) begin
    if (pop) {rx_op, rx_operand, rx_vertex} <= queue_q[read_ptr_q];
  end

  // load and next vertex, for the registered host and link vertex compare
  assign rx_load = pop;
  assign rx_vertex_next = queue_q[read_ptr_q][9:0];

  // Peer state
  logic peer_up_q;
  logic peer_was_up_q;
  logic peer_rise;

  always_ff @(posedge clk) begin
    if (rst) peer_up_q <= 1'b0;
    else peer_up_q <= link_out_up;
  end

  always_ff @(posedge clk) begin
    if (rst) peer_was_up_q <= 1'b0;
    else peer_was_up_q <= peer_up_q;
  end

  assign peer_rise = peer_up_q & ~peer_was_up_q;

  // Credits
  // At the rise the free entries are counted after this cycle's drain and drop.
  // No message can be on the way then, because the peer held no credits.
  logic [3:0] held;
  logic [3:0] kept;
  logic [3:0] owed_q;
  logic [3:0] owed_next;
  logic grant;

  assign held = 4'(received) + 4'(count_q) + 4'(rx_valid);
  assign kept = held - 4'(drained) - 4'(dropped);
  assign grant = (owed_q != 4'd0) & peer_up_q & ~bist_active;

  always_comb begin
    if (~peer_up_q) owed_next = 4'd0;
    else if (peer_rise) owed_next = 4'(LINK_CREDITS) - kept;
    else owed_next = owed_q + 4'(drained) + 4'(dropped) - 4'(grant);
  end

  always_ff @(posedge clk) begin
    if (rst) owed_q <= 4'd0;
    else owed_q <= owed_next;
  end

  logic credit_q;

  always_ff @(posedge clk) begin
    if (rst) credit_q <= 1'b0;
    else if (grant | credit_q) credit_q <= grant;
  end

  assign link_in_credit = credit_q & ~rst;

  assign busy = received | (count_q != 3'd0) | rx_valid | (owed_q != 4'd0) | credit_q;

endmodule
