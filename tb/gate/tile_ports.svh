// Input and output ports of douse_tile packed in one order for capture and replay
`define TILE_INPUTS {clk, rst_n, noc_in_valid, noc_in_data, noc_out_ready, link_out_credit, \
  link_out_up, link_in_valid, link_in_data, axi_clk, axi_rst_n, s_axi_awvalid, s_axi_awaddr, \
  s_axi_wvalid, s_axi_wdata, s_axi_wstrb, s_axi_bready, s_axi_arvalid, s_axi_araddr, s_axi_rready, \
  scan_en, scan_mode, scan_in}
`define TILE_OUTPUTS {noc_in_ready, noc_out_valid, noc_out_data, link_out_valid, link_out_data, \
  link_in_credit, link_in_up, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, \
  s_axi_arready, s_axi_rvalid, s_axi_rdata, s_axi_rresp, scan_out}
`define TILE_INPUT_BITS 436
`define TILE_OUTPUT_BITS 406
