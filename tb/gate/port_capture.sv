// Port values of the tile at every input change, bound into douse_tb for a replay on the netlist
// Times are kept in ps, because Verilator gives $realtime to whole time units only.
`timescale 1ps/1ps
`include "tile_ports.svh"
module gate_capture;

  wire         clk = douse_tb.clk;
  wire         rst_n = douse_tb.rst_n;
  wire         noc_in_valid = douse_tb.noc_in_valid;
  wire [255:0] noc_in_data = douse_tb.noc_in_data;
  wire         noc_out_ready = douse_tb.noc_out_ready;
  wire         link_out_credit = douse_tb.link_out_credit;
  wire         link_out_up = douse_tb.link_out_up;
  wire         link_in_valid = douse_tb.link_in_valid;
  wire [95:0]  link_in_data = douse_tb.link_in_data;
  wire         axi_clk = douse_tb.axi_clk;
  wire         axi_rst_n = douse_tb.axi_rst_n;
  wire         s_axi_awvalid = douse_tb.s_axi_awvalid;
  wire [11:0]  s_axi_awaddr = douse_tb.s_axi_awaddr;
  wire         s_axi_wvalid = douse_tb.s_axi_wvalid;
  wire [31:0]  s_axi_wdata = douse_tb.s_axi_wdata;
  wire [3:0]   s_axi_wstrb = douse_tb.s_axi_wstrb;
  wire         s_axi_bready = douse_tb.s_axi_bready;
  wire         s_axi_arvalid = douse_tb.s_axi_arvalid;
  wire [11:0]  s_axi_araddr = douse_tb.s_axi_araddr;
  wire         s_axi_rready = douse_tb.s_axi_rready;
  wire         scan_en = douse_tb.scan_en;
  wire         scan_mode = douse_tb.scan_mode;
  wire [7:0]   scan_in = douse_tb.scan_in;

  wire         noc_in_ready = douse_tb.noc_in_ready;
  wire         noc_out_valid = douse_tb.noc_out_valid;
  wire [255:0] noc_out_data = douse_tb.noc_out_data;
  wire         link_out_valid = douse_tb.link_out_valid;
  wire [95:0]  link_out_data = douse_tb.link_out_data;
  wire         link_in_credit = douse_tb.link_in_credit;
  wire         link_in_up = douse_tb.link_in_up;
  wire         s_axi_awready = douse_tb.s_axi_awready;
  wire         s_axi_wready = douse_tb.s_axi_wready;
  wire         s_axi_bvalid = douse_tb.s_axi_bvalid;
  wire [1:0]   s_axi_bresp = douse_tb.s_axi_bresp;
  wire         s_axi_arready = douse_tb.s_axi_arready;
  wire         s_axi_rvalid = douse_tb.s_axi_rvalid;
  wire [31:0]  s_axi_rdata = douse_tb.s_axi_rdata;
  wire [1:0]   s_axi_rresp = douse_tb.s_axi_rresp;
  wire [7:0]   scan_out = douse_tb.scan_out;

  wire [`TILE_INPUT_BITS-1:0] inputs = `TILE_INPUTS;
  wire [`TILE_OUTPUT_BITS-1:0] outputs = `TILE_OUTPUTS;

  string file_name;
  integer file = 0;

  initial
    if ($value$plusargs("capture=%s", file_name))
      file = $fopen(file_name, "w");

  always @(inputs)
    if (file != 0)
      $fwrite(file, "%0d %h %h\n", $time, inputs, outputs);

  final
    if (file != 0)
      $fclose(file);

endmodule

bind douse_tb gate_capture capture ();
