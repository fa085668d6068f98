// Replay of captured tile ports on a netlist, with a VCD of the tile for power analysis
// The module takes the bench's name, so that the dump scope is douse_tb.dut as in a bench run.
`timescale 1ns/1ps
`include "tile_ports.svh"
module douse_tb;

  logic         clk;
  logic         rst_n;
  logic         noc_in_valid;
  wire          noc_in_ready;
  logic [255:0] noc_in_data;
  wire          noc_out_valid;
  logic         noc_out_ready;
  wire  [255:0] noc_out_data;
  wire          link_out_valid;
  wire  [95:0]  link_out_data;
  logic         link_out_credit;
  logic         link_out_up;
  logic         link_in_valid;
  logic [95:0]  link_in_data;
  wire          link_in_credit;
  wire          link_in_up;
  logic         axi_clk;
  logic         axi_rst_n;
  logic         s_axi_awvalid;
  wire          s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  wire          s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  wire          s_axi_bvalid;
  logic         s_axi_bready;
  wire  [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  wire          s_axi_arready;
  logic [11:0]  s_axi_araddr;
  wire          s_axi_rvalid;
  logic         s_axi_rready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  douse_tile dut (.*);

  wire [`TILE_OUTPUT_BITS-1:0] outputs = `TILE_OUTPUTS;

  string       stimulus_name;
  string       dump_name;
  integer      stimulus;
  integer      fields;
  longint      at_ps;
  longint      now_ps;
  logic [`TILE_INPUT_BITS-1:0] next_inputs;
  logic [`TILE_OUTPUT_BITS-1:0] captured;
  bit          previous_clk;
  int unsigned records;
  int unsigned compared;
  int unsigned differing;
  int unsigned unknown;

  // Outputs are compared at falling core clock edges, where every flop output has settled.
  task automatic compare();
    logic [`TILE_OUTPUT_BITS-1:0] known;
    known = ~(outputs ^ outputs);
    compared++;
    if (known !== {`TILE_OUTPUT_BITS{1'b1}})
      unknown++;
    if (((outputs ^ captured) & known) != '0) begin
      differing++;
      if (differing <= 5)
        $display("replay: outputs differ at %0d ps\n  netlist  %h\n  captured %h", now_ps, outputs,
                 captured);
    end
  endtask

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_name)) begin
      $display("REPLAY FAIL: no +stimulus");
      $finish;
    end
    stimulus = $fopen(stimulus_name, "r");
    if (stimulus == 0) begin
      $display("REPLAY FAIL: cannot open %s", stimulus_name);
      $finish;
    end
    if ($value$plusargs("vcd=%s", dump_name)) begin
      // OpenSTA read_vcd annotates cell pins, which sit one level below the tile's nets.
      $dumpfile(dump_name);
      $dumpvars(2, douse_tb.dut);
    end

    now_ps = 0;
    previous_clk = 0;
    records = 0;
    compared = 0;
    differing = 0;
    unknown = 0;
    forever begin
      fields = $fscanf(stimulus, "%d %h %h\n", at_ps, next_inputs, captured);
      if (fields != 3)
        break;
      if (at_ps > now_ps) begin
        #((at_ps - now_ps) / 1000.0);
        now_ps = at_ps;
      end
      if (previous_clk && !next_inputs[`TILE_INPUT_BITS-1])
        compare();
      previous_clk = next_inputs[`TILE_INPUT_BITS-1];
      `TILE_INPUTS = next_inputs;
      records++;
    end
    #1;
    $display("replay: %0d records to %0d ps, outputs compared at %0d falling edges, %0d differ, %0d with X",
             records, now_ps, compared, differing, unknown);
    if (records == 0)
      $display("REPLAY FAIL: empty stimulus");
    else if (differing != 0)
      $display("REPLAY FAIL: the netlist differs from the captured run");
    else
      $display("REPLAY PASS");
    $finish;
  end

endmodule
