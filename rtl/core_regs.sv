// Core side of the register port. A request is served in the cycle after its
// synchronized req is seen high, with the payload sampled straight from the
// AXI-side flops, which hold still for the whole request. After a core reset
// the side arms, and raises core_up, only once req has been seen low, so a
// request that was pending across the reset is never served.
module core_regs #(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst,

  input  logic req,
  input  logic access_write,
  input  logic [3:0] access_index,
  input  logic [21:0] access_wdata,
  input  logic [2:0] access_wstrb,
  output logic ack,
  output logic core_up,
  output logic [31:0] read_data,
  output logic read_error,

  output logic [21:0] tile_id,
  output logic [21:0] neighbor_id,

  input  logic idle,
  input  logic peer_up,

  output logic bist_start,
  input  logic bist_active,
  input  logic bist_done,
  input  logic [2*LANES+3:0] bist_fail,

  input  logic stat_desc_done,
  input  logic [3:0] stat_match,
  input  logic [2:0] stat_update,
  input  logic [2:0] stat_coalesced,
  input  logic [3:0] stat_drop_dispatch,
  input  logic stat_drop_rx,
  input  logic stat_bad_flit,
  input  logic stat_link_tx,
  input  logic stat_link_rx
);

  localparam int COUNTERS = 8;

  localparam logic [3:0] INDEX_TILE_ID = 4'd1;
  localparam logic [3:0] INDEX_NEIGHBOR_ID = 4'd2;
  localparam logic [3:0] INDEX_STATUS = 4'd3;
  localparam logic [3:0] INDEX_BIST_CTRL = 4'd4;
  localparam logic [3:0] INDEX_BIST_STATUS = 4'd5;

  // Request synchronizer
  logic req_sync;

  sync_cell req_sync_cell (
    .clk(clk),
    .d(req),
    .q(req_sync)
  );

  // Arm and acknowledge
  logic serve;

  always_ff @(posedge clk) begin
    if (rst) core_up <= 1'b0;
    else if (~req_sync) core_up <= 1'b1;
  end

  assign serve = core_up & req_sync & ~ack;

  always_ff @(posedge clk) begin
    if (rst) ack <= 1'b0;
    else if (serve | ~req_sync) ack <= serve;
  end

  // Port inputs
  logic idle_q;
  logic peer_up_q;

  always_ff @(posedge clk) begin
    if (rst) idle_q <= 1'b0;
    else idle_q <= idle;
  end

  always_ff @(posedge clk) begin
    if (rst) peer_up_q <= 1'b0;
    else peer_up_q <= peer_up;
  end

  // Register writes
  logic write_serve;
  logic [21:0] write_mask;
  logic [21:0] tile_id_next;
  logic [21:0] neighbor_id_next;

  assign write_serve = serve & access_write;

  always_comb begin
    for (int i = 0; i < 22; i++) begin
      write_mask[i] = access_wstrb[i / 8];
    end
  end

  assign tile_id_next = (access_wdata & write_mask) | (tile_id & ~write_mask);
  assign neighbor_id_next = (access_wdata & write_mask) | (neighbor_id & ~write_mask);

  always_ff @(posedge clk) begin
    if (rst) tile_id <= 22'd0;
    else if (write_serve & (access_index == INDEX_TILE_ID)) tile_id <= tile_id_next;
  end

  always_ff @(posedge clk) begin
    if (rst) neighbor_id <= 22'd0;
    else if (write_serve & (access_index == INDEX_NEIGHBOR_ID)) neighbor_id <= neighbor_id_next;
  end

  // BIST start
  logic start_request;
  logic start_refused;

  assign start_request = write_serve & (access_index == INDEX_BIST_CTRL) & access_wstrb[0] & access_wdata[0];
  assign start_refused = ~idle_q | bist_active;

  always_ff @(posedge clk) begin
    if (rst) bist_start <= 1'b0;
    else if (start_request | bist_start) bist_start <= start_request & ~start_refused;
  end

  // Event counters
  logic [COUNTERS-1:0][4:0] delta_q;
  logic [COUNTERS-1:0][4:0] delta_next;
  logic [COUNTERS-1:0][31:0] counter_q;

  assign delta_next[0] = 5'(stat_desc_done);
  assign delta_next[1] = 5'(stat_match);
  assign delta_next[2] = 5'(stat_update);
  assign delta_next[3] = 5'(stat_coalesced);
  assign delta_next[4] = 5'(stat_drop_dispatch) + 5'(stat_drop_rx);
  assign delta_next[5] = 5'(stat_bad_flit);
  assign delta_next[6] = 5'(stat_link_tx);
  assign delta_next[7] = 5'(stat_link_rx);

  for (genvar c = 0; c < COUNTERS; c++) begin : counters
    always_ff @(posedge clk) begin
      if (rst) delta_q[c] <= 5'd0;
      else if ((delta_next[c] != 5'd0) | (delta_q[c] != 5'd0)) delta_q[c] <= delta_next[c];
    end

    always_ff @(posedge clk) begin
      if (rst) counter_q[c] <= 32'd0;
      else if (delta_q[c] != 5'd0) counter_q[c] <= counter_q[c] + 32'(delta_q[c]);
    end
  end

  // Read data
  logic [31:0] read_next;

  always_comb begin
    read_next = 32'd0;
    case (access_index)
      INDEX_TILE_ID: read_next = {10'd0, tile_id};
      INDEX_NEIGHBOR_ID: read_next = {10'd0, neighbor_id};
      INDEX_STATUS: read_next = {29'd0, bist_active, peer_up_q, idle_q};
      INDEX_BIST_STATUS: read_next = (32'(bist_fail) << 4) | {30'd0, |bist_fail, bist_done};
      default: begin
        if (access_index[3]) read_next = counter_q[access_index[2:0]];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (serve) read_data <= read_next;
  end

  always_ff @(posedge clk) begin
    if (serve) read_error <= start_request & start_refused;
  end

endmodule
