// NoC request port. Flits are registered at the port, held in a three-entry
// skid buffer and decoded in order from its head into one output register per
// destination. A descriptor waits at the head while an earlier SET is unwritten,
// and a FENCE waits there for a quiet tile, then holds back every later flit
// until the egress has taken its tag.
module noc_ingress
  import douse_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst,

  input  logic noc_in_valid,
  output logic noc_in_ready,
  input  logic [255:0] noc_in_data,

  output logic edge_wr_valid,
  output logic [2:0] edge_wr_bank,
  output logic [7:0] edge_wr_addr,
  output logic [127:0] edge_wr_data,

  output logic desc_valid,
  input  logic desc_ready,
  output logic [9:0] desc_u,
  output logic [9:0] desc_v,
  output logic desc_op,
  output logic [31:0] desc_operand,
  output logic [15:0] desc_tag,

  output logic host_valid,
  input  logic host_ready,
  output logic host_is_set,
  output logic [9:0] host_vertex,
  output logic host_load,
  output logic [9:0] host_vertex_next,
  output logic [63:0] host_value,
  output logic [15:0] host_tag,
  input  logic set_written,

  output logic fence_valid,
  input  logic fence_ready,
  output logic [15:0] fence_tag,
  input  logic tile_quiet,

  input  logic bist_active,
  output logic bad_flit,
  output logic busy
);

  localparam int BANKS = 2 * LANES;
  localparam int BODY_BITS = 139;
  localparam int FLIT_BITS = 20 + BODY_BITS;
  localparam int SKID_DEPTH = 3;

  // Cycles that tile_quiet is ignored after a handoff. The units' busy flags and
  // the quiet tree may each add a register, so a fresh handoff shows up late.
  localparam logic [2:0] QUIET_DELAY = 3'd4;

  // Port register
  logic port_take;
  logic in_valid_q;
  logic [FLIT_BITS-1:0] in_flit_q;

  assign port_take = noc_in_valid & noc_in_ready;

  always_ff @(posedge clk) begin
    if (rst) in_valid_q <= 1'b0;
    else if (port_take | in_valid_q) in_valid_q <= port_take;
  end

  // Bits 235:139 carry no field of any flit type, so they are not stored.
  always_ff @(posedge clk) begin
    if (port_take) in_flit_q <= {noc_in_data[255:TAG_LSB], noc_in_data[BODY_BITS-1:0]};
  end

  // Skid buffer
  logic [FLIT_BITS-1:0] skid_q [SKID_DEPTH];
  logic [1:0] write_ptr_q;
  logic [1:0] read_ptr_q;
  logic [1:0] skid_count_q;
  logic [1:0] skid_count_next;
  logic pop;

  function automatic logic [1:0] skid_advance(input logic [1:0] pointer);
    return (pointer == 2'(SKID_DEPTH - 1)) ? 2'd0 : pointer + 2'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (in_valid_q) skid_q[write_ptr_q] <= in_flit_q;
  end

  always_ff @(posedge clk) begin
    if (rst) write_ptr_q <= 2'd0;
    else if (in_valid_q) write_ptr_q <= skid_advance(write_ptr_q);
  end

  always_ff @(posedge clk) begin
    if (rst) read_ptr_q <= 2'd0;
    else if (pop) read_ptr_q <= skid_advance(read_ptr_q);
  end

  assign skid_count_next = skid_count_q + 2'(in_valid_q) - 2'(pop);

  always_ff @(posedge clk) begin
    if (rst) skid_count_q <= 2'd0;
    else if (in_valid_q | pop) skid_count_q <= skid_count_next;
  end

  // Ready stays high only while the buffer can take both the flit that may be
  // in the port register next cycle and one more accepted in that cycle.
  logic ready_next;
  logic ready_q;

  assign ready_next = ~bist_active & ({1'b0, skid_count_next} + 3'(ready_q) < 3'(SKID_DEPTH));

  always_ff @(posedge clk) begin
    if (rst) ready_q <= 1'b0;
    else ready_q <= ready_next;
  end

  // The ready flop clears one edge after the synchronized reset rises, so the reset also
  // masks the port. Otherwise a flit could be taken at that edge and lost in reset.
  assign noc_in_ready = ready_q & ~rst;

  // Head decode
  logic [FLIT_BITS-1:0] head;
  logic head_valid;
  logic [3:0] head_type;
  logic [15:0] head_tag;
  logic [BODY_BITS-1:0] head_body;
  logic is_desc;
  logic is_edge;
  logic is_get;
  logic is_set;
  logic is_fence;
  logic bank_missing;
  logic is_bad;

  assign head = skid_q[read_ptr_q];
  assign head_valid = skid_count_q != 2'd0;
  assign head_type = head[FLIT_BITS-1 -: 4];
  assign head_tag = head[FLIT_BITS-5 -: 16];
  assign head_body = head[BODY_BITS-1:0];

  assign is_desc = head_type == FLIT_DESC;
  assign is_edge = head_type == FLIT_EDGE;
  assign is_get = head_type == FLIT_GET;
  assign is_set = head_type == FLIT_SET;
  assign is_fence = head_type == FLIT_FENCE;
  assign bank_missing = {1'b0, head_body[EDGE_BANK_LSB +: 3]} >= 4'(BANKS);
  assign is_bad = ~(is_desc | is_edge | is_get | is_set | is_fence) | (is_edge & bank_missing);

  // SETs not yet written
  logic [4:0] set_count_q;
  logic set_pending;
  logic set_full;
  logic pop_set;

  assign set_pending = set_count_q != 5'd0;
  assign set_full = &set_count_q;

  always_ff @(posedge clk) begin
    if (rst) set_count_q <= 5'd0;
    else if (pop_set & ~set_written) set_count_q <= set_count_q + 5'd1;
    else if (set_written & ~pop_set) set_count_q <= set_count_q - 5'd1;
  end

  // Quiet tracking
  logic tile_quiet_q;
  logic [2:0] settle_q;
  logic handoff;

  assign handoff = (desc_valid & desc_ready) | (host_valid & host_ready) | edge_wr_valid;

  always_ff @(posedge clk) begin
    if (rst) tile_quiet_q <= 1'b0;
    else tile_quiet_q <= tile_quiet;
  end

  always_ff @(posedge clk) begin
    if (rst) settle_q <= QUIET_DELAY;
    else if (handoff) settle_q <= QUIET_DELAY;
    else if (settle_q != 3'd0) settle_q <= settle_q - 3'd1;
  end

  // Head issue
  logic decode_enable;
  logic desc_slot_free;
  logic host_slot_free;
  logic fence_clear;
  logic get_waiting;
  logic pop_desc;
  logic pop_edge;
  logic pop_get;
  logic pop_fence;
  logic pop_bad;

  assign decode_enable = head_valid & ~bist_active & ~fence_valid;
  assign get_waiting = host_valid & ~host_is_set;
  assign desc_slot_free = ~desc_valid | desc_ready;
  assign host_slot_free = ~host_valid | host_ready;
  assign fence_clear = tile_quiet_q & (settle_q == 3'd0) & ~desc_valid & ~host_valid & ~edge_wr_valid & ~set_pending;

  // A GET waiting in the host register is not yet in the table, so a later descriptor
  // waits behind it. Otherwise the descriptor's updates could reach the vertex first.
  assign pop_desc = decode_enable & is_desc & desc_slot_free & ~set_pending & ~get_waiting;
  assign pop_edge = decode_enable & is_edge & ~is_bad;
  assign pop_get = decode_enable & is_get & host_slot_free;
  assign pop_set = decode_enable & is_set & host_slot_free & ~set_full;
  assign pop_fence = decode_enable & is_fence & fence_clear;
  assign pop_bad = decode_enable & is_bad;
  assign pop = pop_desc | pop_edge | pop_get | pop_set | pop_fence | pop_bad;

  // Edge write
  always_ff @(posedge clk) begin
    if (rst) edge_wr_valid <= 1'b0;
    else if (pop_edge | edge_wr_valid) edge_wr_valid <= pop_edge;
  end

  always_ff @(posedge clk) begin
    if (pop_edge) begin
      edge_wr_data <= head_body[127:0];
      edge_wr_addr <= head_body[EDGE_ADDR_LSB +: 8];
      edge_wr_bank <= head_body[EDGE_BANK_LSB +: 3];
    end
  end

  // Descriptor
  always_ff @(posedge clk) begin
    if (rst) desc_valid <= 1'b0;
    else if (desc_slot_free) desc_valid <= pop_desc;
  end

  always_ff @(posedge clk) begin
    if (pop_desc) begin
      desc_operand <= head_body[31:0];
      desc_u <= head_body[DESC_U_LSB +: 10];
      desc_v <= head_body[DESC_V_LSB +: 10];
      desc_op <= head_body[DESC_OP_BIT];
      desc_tag <= head_tag;
    end
  end

  // GET and SET
  always_ff @(posedge clk) begin
    if (rst) host_valid <= 1'b0;
    else if (host_slot_free) host_valid <= pop_get | pop_set;
  end

  // load and next vertex, for the registered host and link vertex compare
  assign host_load = pop_get | pop_set;
  assign host_vertex_next = is_set ? head_body[SET_VERTEX_LSB +: 10] : head_body[9:0];

  always_ff @(posedge clk) begin
    if (host_load) begin
      host_is_set <= is_set;
      host_vertex <= host_vertex_next;
      host_value <= head_body[63:0];
      host_tag <= head_tag;
    end
  end

  // FENCE
  always_ff @(posedge clk) begin
    if (rst) fence_valid <= 1'b0;
    else if (pop_fence) fence_valid <= 1'b1;
    else if (fence_ready) fence_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (pop_fence) fence_tag <= head_tag;
  end

  // Status
  always_ff @(posedge clk) begin
    if (rst) bad_flit <= 1'b0;
    else if (pop_bad | bad_flit) bad_flit <= pop_bad;
  end

  assign busy = in_valid_q | head_valid | desc_valid | host_valid | edge_wr_valid | fence_valid | set_pending;

endmodule
