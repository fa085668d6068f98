// Register port: AXI4-Lite slave on axi_clk and the register file on clk
module axi_regs #(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic axi_clk,
  input  logic axi_rst,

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

  // Crossing
  logic req;
  logic access_write;
  logic [3:0] access_index;
  logic [21:0] access_wdata;
  logic [2:0] access_wstrb;
  logic ack;
  logic core_up;
  logic [31:0] read_data;
  logic read_error;

  axi_slave slave (
    .axi_clk(axi_clk),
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
    .req(req),
    .access_write(access_write),
    .access_index(access_index),
    .access_wdata(access_wdata),
    .access_wstrb(access_wstrb),
    .ack(ack),
    .core_up(core_up),
    .core_rdata(read_data),
    .core_error(read_error)
  );

  core_regs #(
    .LANES(LANES)
  ) registers (
    .clk(clk),
    .rst(rst),
    .req(req),
    .access_write(access_write),
    .access_index(access_index),
    .access_wdata(access_wdata),
    .access_wstrb(access_wstrb),
    .ack(ack),
    .core_up(core_up),
    .read_data(read_data),
    .read_error(read_error),
    .tile_id(tile_id),
    .neighbor_id(neighbor_id),
    .idle(idle),
    .peer_up(peer_up),
    .bist_start(bist_start),
    .bist_active(bist_active),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .stat_desc_done(stat_desc_done),
    .stat_match(stat_match),
    .stat_update(stat_update),
    .stat_coalesced(stat_coalesced),
    .stat_drop_dispatch(stat_drop_dispatch),
    .stat_drop_rx(stat_drop_rx),
    .stat_bad_flit(stat_bad_flit),
    .stat_link_tx(stat_link_tx),
    .stat_link_rx(stat_link_rx)
  );

endmodule
