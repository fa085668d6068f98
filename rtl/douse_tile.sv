// Douse-SDS tile top. It holds the resets, the test clock select for the AXI
// domain, every unit, and one coarse clock gate per unit instance. A gate opens
// while its unit is busy, while a valid or pulse is on the unit's own inputs or
// outputs, and while the core reset is asserted, so every flop sees reset edges.
module douse_tile #(
  parameter int LANES = 3
) (
  input  logic clk,
  input  logic rst_n,

  input  logic noc_in_valid,
  output logic noc_in_ready,
  input  logic [255:0] noc_in_data,
  output logic noc_out_valid,
  input  logic noc_out_ready,
  output logic [255:0] noc_out_data,

  output logic link_out_valid,
  output logic [95:0] link_out_data,
  input  logic link_out_credit,
  input  logic link_out_up,
  input  logic link_in_valid,
  input  logic [95:0] link_in_data,
  output logic link_in_credit,
  output logic link_in_up,

  input  logic axi_clk,
  input  logic axi_rst_n,
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  output logic [1:0] s_axi_bresp,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,

  input  logic scan_en,
  input  logic scan_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  localparam int BANKS = 2 * LANES;
  localparam int OPERANDS = 2 * LANES;
  localparam int OPERAND_BITS = $clog2(OPERANDS);

  // Clocks and resets
  logic rst;
  logic axi_domain_clk;
  logic axi_rst;

  reset_sync core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .rst(rst)
  );

  clock_mux axi_clock_select (
    .clk0(axi_clk),
    .clk1(clk),
    .select(scan_mode),
    .clk(axi_domain_clk)
  );

  reset_sync axi_reset (
    .clk(axi_domain_clk),
    .rst_n(axi_rst_n),
    .rst(axi_rst)
  );

  // Scan chains are stitched after placement.
  assign scan_out = 8'd0;

  // Unit signals
  logic edge_wr_valid;
  logic [2:0] edge_wr_bank;
  logic [7:0] edge_wr_addr;
  logic [127:0] edge_wr_data;

  logic desc_valid;
  logic desc_ready;
  logic [9:0] desc_u;
  logic [9:0] desc_v;
  logic desc_op;
  logic [31:0] desc_operand;
  logic [15:0] desc_tag;

  logic host_valid;
  logic host_ready;
  logic host_is_set;
  logic [9:0] host_vertex;
  logic host_load;
  logic [9:0] host_vertex_next;
  logic [63:0] host_value;
  logic [15:0] host_tag;
  logic set_written;

  logic fence_valid;
  logic fence_ready;
  logic [15:0] fence_tag;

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

  logic [OPERANDS-1:0] ctx_valid;
  logic [OPERANDS-1:0][2:0] ctx_bank;
  logic [OPERANDS-1:0][7:0] ctx_addr;
  logic [OPERANDS-1:0][8:0] ctx_words;
  logic [OPERANDS-1:0] opnd_valid;
  logic [OPERANDS-1:0][127:0] opnd_data;
  logic [OPERANDS-1:0] opnd_pop;

  logic [BANKS-1:0] rd_valid;
  logic [BANKS-1:0][OPERAND_BITS-1:0] rd_operand;
  logic [BANKS-1:0][127:0] bank_rd;

  logic [LANES-1:0][1:0] match_valid;
  logic [LANES-1:0][1:0][31:0] match_key;
  logic [LANES-1:0] lane_op;
  logic [LANES-1:0][31:0] lane_operand;
  logic [LANES-1:0][1:0] match_take;

  logic [LANES-1:0] done_valid;
  logic [LANES-1:0] done_ready;
  logic [LANES-1:0][15:0] done_tag;
  logic [LANES-1:0][31:0] done_matches;

  logic grp_valid;
  logic grp_ready;
  logic [3:0] grp_slot_valid;
  logic [3:0][9:0] grp_vertex;
  logic [3:0] grp_op;
  logic [3:0][31:0] grp_operand;

  logic rmt_valid;
  logic rmt_ready;
  logic [31:0] rmt_key;
  logic rmt_op;
  logic [31:0] rmt_operand;

  logic rx_valid;
  logic rx_ready;
  logic [9:0] rx_vertex;
  logic rx_load;
  logic [9:0] rx_vertex_next;
  logic rx_op;
  logic [31:0] rx_operand;

  logic getr_valid;
  logic getr_ready;
  logic [15:0] getr_tag;
  logic [9:0] getr_vertex;
  logic [63:0] getr_value;

  logic [21:0] tile_id;
  logic [21:0] neighbor_id;

  logic bist_start;
  logic bist_active;
  logic bist_done;
  logic [BANKS+3:0] bist_fail;
  logic bist_ce;
  logic bist_we;
  logic [7:0] bist_addr;
  logic [127:0] bist_wd;
  logic [3:0][63:0] vertex_rd;

  logic ingress_busy;
  logic sched_busy;
  logic [LANES-1:0] lane_busy;
  logic [BANKS-1:0] bank_busy;
  logic dispatch_busy;
  logic atomic_busy;
  logic atomic_local_busy;
  logic egress_busy;
  logic tx_busy;
  logic tx_credits_full;
  logic rx_busy;

  logic bad_flit;
  logic desc_done;
  logic [3:0] match_count;
  logic [3:0] drop_count;
  logic [2:0] update_written;
  logic [2:0] coalesced;
  logic rx_received;
  logic rx_drop;
  logic xbar_words_q;

  // FENCE waits on this. The AND spans the whole tile, so it is registered.
  logic tile_quiet;

  always_ff @(posedge clk) begin
    if (rst) tile_quiet <= 1'b0;
    else tile_quiet <= ~sched_busy & ~(|lane_busy) & ~dispatch_busy & ~atomic_local_busy & tx_credits_full;
  end

  // NoC ports, link and registers on the free-running clock
  noc_ingress #(
    .LANES(LANES)
  ) ingress (
    .clk(clk),
    .rst(rst),
    .noc_in_valid(noc_in_valid),
    .noc_in_ready(noc_in_ready),
    .noc_in_data(noc_in_data),
    .edge_wr_valid(edge_wr_valid),
    .edge_wr_bank(edge_wr_bank),
    .edge_wr_addr(edge_wr_addr),
    .edge_wr_data(edge_wr_data),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_u(desc_u),
    .desc_v(desc_v),
    .desc_op(desc_op),
    .desc_operand(desc_operand),
    .desc_tag(desc_tag),
    .host_valid(host_valid),
    .host_ready(host_ready),
    .host_is_set(host_is_set),
    .host_vertex(host_vertex),
    .host_load(host_load),
    .host_vertex_next(host_vertex_next),
    .host_value(host_value),
    .host_tag(host_tag),
    .set_written(set_written),
    .fence_valid(fence_valid),
    .fence_ready(fence_ready),
    .fence_tag(fence_tag),
    .tile_quiet(tile_quiet),
    .bist_active(bist_active),
    .bad_flit(bad_flit),
    .busy(ingress_busy)
  );

  noc_egress #(
    .LANES(LANES)
  ) egress (
    .clk(clk),
    .rst(rst),
    .done_valid(done_valid),
    .done_ready(done_ready),
    .done_tag(done_tag),
    .done_matches(done_matches),
    .getr_valid(getr_valid),
    .getr_ready(getr_ready),
    .getr_tag(getr_tag),
    .getr_vertex(getr_vertex),
    .getr_value(getr_value),
    .fence_valid(fence_valid),
    .fence_ready(fence_ready),
    .fence_tag(fence_tag),
    .noc_out_valid(noc_out_valid),
    .noc_out_ready(noc_out_ready),
    .noc_out_data(noc_out_data),
    .desc_done(desc_done),
    .busy(egress_busy)
  );

  link_tx transmit (
    .clk(clk),
    .rst(rst),
    .rmt_valid(rmt_valid),
    .rmt_ready(rmt_ready),
    .rmt_key(rmt_key),
    .rmt_op(rmt_op),
    .rmt_operand(rmt_operand),
    .link_out_valid(link_out_valid),
    .link_out_data(link_out_data),
    .link_out_credit(link_out_credit),
    .link_out_up(link_out_up),
    .credits_full(tx_credits_full),
    .busy(tx_busy)
  );

  link_rx receive (
    .clk(clk),
    .rst(rst),
    .link_in_valid(link_in_valid),
    .link_in_data(link_in_data),
    .link_in_credit(link_in_credit),
    .link_in_up(link_in_up),
    .link_out_up(link_out_up),
    .tile_id(tile_id),
    .bist_active(bist_active),
    .rx_valid(rx_valid),
    .rx_ready(rx_ready),
    .rx_vertex(rx_vertex),
    .rx_load(rx_load),
    .rx_vertex_next(rx_vertex_next),
    .rx_op(rx_op),
    .rx_operand(rx_operand),
    .received(rx_received),
    .drop(rx_drop),
    .busy(rx_busy)
  );

  logic idle;

  assign idle = ~ingress_busy & ~sched_busy & ~(|lane_busy) & ~(|bank_busy) & ~xbar_words_q & ~(|opnd_valid)
                & ~dispatch_busy & ~atomic_busy & ~egress_busy & ~tx_busy & ~rx_busy;

  axi_regs #(
    .LANES(LANES)
  ) registers (
    .clk(clk),
    .rst(rst),
    .axi_clk(axi_domain_clk),
    .axi_rst(axi_rst),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .tile_id(tile_id),
    .neighbor_id(neighbor_id),
    .idle(idle),
    .peer_up(link_out_up),
    .bist_start(bist_start),
    .bist_active(bist_active),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .stat_desc_done(desc_done),
    .stat_match(match_count),
    .stat_update(update_written),
    .stat_coalesced(coalesced),
    .stat_drop_dispatch(drop_count),
    .stat_drop_rx(rx_drop),
    .stat_bad_flit(bad_flit),
    .stat_link_tx(link_out_valid),
    .stat_link_rx(rx_received)
  );

  // Descriptor scheduler
  logic sched_clk;

  clock_gate sched_gate (
    .clk(clk),
    .enable(sched_busy | desc_valid | lk_rsp_valid | rst),
    .test_en(scan_en),
    .gclk(sched_clk)
  );

  desc_sched #(
    .LANES(LANES)
  ) scheduler (
    .clk(sched_clk),
    .rst(rst),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_u(desc_u),
    .desc_v(desc_v),
    .desc_op(desc_op),
    .desc_operand(desc_operand),
    .desc_tag(desc_tag),
    .lk_req_valid(lk_req_valid),
    .lk_req_ready(lk_req_ready),
    .lk_req_vertex(lk_req_vertex),
    .lk_req_side(lk_req_side),
    .lk_rsp_valid(lk_rsp_valid),
    .lk_rsp_side(lk_rsp_side),
    .lk_rsp_data(lk_rsp_data),
    .start_valid(start_valid),
    .start_ready(start_ready),
    .start_ptr_a(start_ptr_a),
    .start_ptr_b(start_ptr_b),
    .start_op(start_op),
    .start_operand(start_operand),
    .start_tag(start_tag),
    .busy(sched_busy)
  );

  // Lanes. An idle lane raises its registered start_ready one edge after reset,
  // so the gate also opens while that flop is low.
  for (genvar l = 0; l < LANES; l++) begin : lanes
    logic lane_clk;

    clock_gate gate (
      .clk(clk),
      .enable(lane_busy[l] | start_valid[l] | ~start_ready[l] | (|opnd_valid[2 * l +: 2]) | rst),
      .test_en(scan_en),
      .gclk(lane_clk)
    );

    isect_lane #(
      .LANE(l),
      .LANES(LANES)
    ) lane (
      .clk(lane_clk),
      .rst(rst),
      .start_valid(start_valid[l]),
      .start_ready(start_ready[l]),
      .start_ptr_a(start_ptr_a),
      .start_ptr_b(start_ptr_b),
      .start_op(start_op),
      .start_operand(start_operand),
      .start_tag(start_tag),
      .ctx_valid(ctx_valid[2 * l +: 2]),
      .ctx_bank(ctx_bank[2 * l +: 2]),
      .ctx_addr(ctx_addr[2 * l +: 2]),
      .ctx_words(ctx_words[2 * l +: 2]),
      .opnd_valid(opnd_valid[2 * l +: 2]),
      .opnd_data(opnd_data[2 * l +: 2]),
      .opnd_pop(opnd_pop[2 * l +: 2]),
      .match_valid(match_valid[l]),
      .match_key(match_key[l]),
      .lane_op(lane_op[l]),
      .lane_operand(lane_operand[l]),
      .match_take(match_take[l]),
      .done_valid(done_valid[l]),
      .done_ready(done_ready[l]),
      .done_tag(done_tag[l]),
      .done_matches(done_matches[l]),
      .busy(lane_busy[l])
    );
  end

  // Address generators with their edge banks, one gate per bank pair.
  // Every generator keeps a credit count for every operand, but a pop changes a count only where the
  // operand owes credits, and that generator is then busy. So operand pops do not open the gate.
  for (genvar p = 0; p < LANES; p++) begin : bank_pairs
    logic pair_clk;
    logic context_hit;
    logic write_hit;

    always_comb begin
      context_hit = 1'b0;
      for (int k = 0; k < OPERANDS; k++) begin
        if (ctx_valid[k] & ((ctx_bank[k][2:1] == 2'(p)) | (ctx_words[k] == 9'd0))) context_hit = 1'b1;
      end
    end

    assign write_hit = edge_wr_valid & (edge_wr_bank[2:1] == 2'(p));

    clock_gate gate (
      .clk(clk),
      .enable((|bank_busy[2 * p +: 2]) | context_hit | write_hit | bist_active | rst),
      .test_en(scan_en),
      .gclk(pair_clk)
    );

    for (genvar s = 0; s < 2; s++) begin : banks
      addr_gen #(
        .BANK(2 * p + s),
        .LANES(LANES)
      ) generator (
        .clk(pair_clk),
        .rst(rst),
        .test_en(scan_en),
        .ctx_valid(ctx_valid),
        .ctx_bank(ctx_bank),
        .ctx_addr(ctx_addr),
        .ctx_words(ctx_words),
        .opnd_pop(opnd_pop),
        .edge_wr_valid(edge_wr_valid),
        .edge_wr_bank(edge_wr_bank),
        .edge_wr_addr(edge_wr_addr),
        .edge_wr_data(edge_wr_data),
        .bist_active(bist_active),
        .bist_ce(bist_ce),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_wd(bist_wd),
        .rd_valid(rd_valid[2 * p + s]),
        .rd_operand(rd_operand[2 * p + s]),
        .bank_rd(bank_rd[2 * p + s]),
        .busy(bank_busy[2 * p + s])
      );
    end
  end

  // Crossbar. It has no busy output, so a copy of its bank-register valid is
  // kept here to hold the gate open while a word moves from bank to operand register.
  logic xbar_clk;

  always_ff @(posedge clk) begin
    if (rst) xbar_words_q <= 1'b0;
    else xbar_words_q <= |rd_valid;
  end

  clock_gate xbar_gate (
    .clk(clk),
    .enable((|rd_valid) | xbar_words_q | (|opnd_valid) | (|ctx_valid) | rst),
    .test_en(scan_en),
    .gclk(xbar_clk)
  );

  edge_xbar #(
    .LANES(LANES)
  ) crossbar (
    .clk(xbar_clk),
    .rst(rst),
    .rd_valid(rd_valid),
    .rd_operand(rd_operand),
    .bank_rd(bank_rd),
    .ctx_valid(ctx_valid),
    .ctx_bank(ctx_bank),
    .ctx_words(ctx_words),
    .opnd_valid(opnd_valid),
    .opnd_data(opnd_data)
  );

  // Dispatch
  logic dispatch_clk;
  logic lane_matches;

  assign lane_matches = |match_valid;

  clock_gate dispatch_gate (
    .clk(clk),
    .enable(dispatch_busy | lane_matches | (|match_count) | (|drop_count) | rst),
    .test_en(scan_en),
    .gclk(dispatch_clk)
  );

  dispatch #(
    .LANES(LANES)
  ) dispatcher (
    .clk(dispatch_clk),
    .rst(rst),
    .match_valid(match_valid),
    .match_key(match_key),
    .lane_op(lane_op),
    .lane_operand(lane_operand),
    .match_take(match_take),
    .tile_id(tile_id),
    .neighbor_id(neighbor_id),
    .grp_valid(grp_valid),
    .grp_ready(grp_ready),
    .grp_slot_valid(grp_slot_valid),
    .grp_vertex(grp_vertex),
    .grp_op(grp_op),
    .grp_operand(grp_operand),
    .rmt_valid(rmt_valid),
    .rmt_ready(rmt_ready),
    .rmt_key(rmt_key),
    .rmt_op(rmt_op),
    .rmt_operand(rmt_operand),
    .drop_count(drop_count),
    .match_count(match_count),
    .busy(dispatch_busy)
  );

  // Host and link vertex compare
  // The atomic unit's side group needs host_vertex == rx_vertex, and the same for their
  // banks, early in its cycle, so the compares are registered from both registers' next
  // values. Each pair of old and new values is compared, and the loads, which come late, only
  // select a result. The flops run on the free clock because both registers load in cycles
  // where the atomic unit's clock is off.
  logic host_rx_same;
  logic host_rx_bank;

  always_ff @(posedge clk) begin
    case ({host_load, rx_load})
      2'b00: host_rx_same <= host_vertex == rx_vertex;
      2'b01: host_rx_same <= host_vertex == rx_vertex_next;
      2'b10: host_rx_same <= host_vertex_next == rx_vertex;
      default: host_rx_same <= host_vertex_next == rx_vertex_next;
    endcase
  end

  always_ff @(posedge clk) begin
    case ({host_load, rx_load})
      2'b00: host_rx_bank <= host_vertex[1:0] == rx_vertex[1:0];
      2'b01: host_rx_bank <= host_vertex[1:0] == rx_vertex_next[1:0];
      2'b10: host_rx_bank <= host_vertex_next[1:0] == rx_vertex[1:0];
      default: host_rx_bank <= host_vertex_next[1:0] == rx_vertex_next[1:0];
    endcase
  end

  // Atomic unit with the vertex banks
  logic atomic_clk;
  logic atomic_pulses;

  assign atomic_pulses = set_written | (|update_written) | (|coalesced);

  clock_gate atomic_gate (
    .clk(clk),
    .enable(atomic_busy | grp_valid | host_valid | rx_valid | lk_req_valid | atomic_pulses | bist_active | rst),
    .test_en(scan_en),
    .gclk(atomic_clk)
  );

  atomic_unit atomic (
    .clk(atomic_clk),
    .rst(rst),
    .test_en(scan_en),
    .grp_valid(grp_valid),
    .grp_ready(grp_ready),
    .grp_slot_valid(grp_slot_valid),
    .grp_vertex(grp_vertex),
    .grp_op(grp_op),
    .grp_operand(grp_operand),
    .host_valid(host_valid),
    .host_ready(host_ready),
    .host_is_set(host_is_set),
    .host_vertex(host_vertex),
    .host_value(host_value),
    .host_tag(host_tag),
    .rx_valid(rx_valid),
    .rx_ready(rx_ready),
    .rx_vertex(rx_vertex),
    .rx_load(rx_load),
    .rx_vertex_next(rx_vertex_next),
    .host_rx_same(host_rx_same),
    .host_rx_bank(host_rx_bank),
    .rx_op(rx_op),
    .rx_operand(rx_operand),
    .getr_valid(getr_valid),
    .getr_ready(getr_ready),
    .getr_tag(getr_tag),
    .getr_vertex(getr_vertex),
    .getr_value(getr_value),
    .set_written(set_written),
    .lk_req_valid(lk_req_valid),
    .lk_req_ready(lk_req_ready),
    .lk_req_vertex(lk_req_vertex),
    .lk_req_side(lk_req_side),
    .lk_rsp_valid(lk_rsp_valid),
    .lk_rsp_side(lk_rsp_side),
    .lk_rsp_data(lk_rsp_data),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wd(bist_wd[63:0]),
    .vertex_rd(vertex_rd),
    .local_busy(atomic_local_busy),
    .busy(atomic_busy),
    .update_written(update_written),
    .coalesced(coalesced)
  );

  // Memory BIST
  logic bist_clk;

  clock_gate bist_gate (
    .clk(clk),
    .enable(bist_active | bist_start | rst),
    .test_en(scan_en),
    .gclk(bist_clk)
  );

  mbist #(
    .LANES(LANES)
  ) memory_test (
    .clk(bist_clk),
    .rst(rst),
    .bist_start(bist_start),
    .bist_active(bist_active),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wd(bist_wd),
    .edge_rd(bank_rd),
    .vertex_rd(vertex_rd)
  );

endmodule
