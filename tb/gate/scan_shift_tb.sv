// Scan shift through every chain of a stitched tile netlist
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real SCAN_HALF = 5.0;
  localparam int COMPARE_DEFAULT = 256;
  localparam int HISTORY = 65536;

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

  int unsigned length [CHAINS];
  bit          invert [CHAINS];
  logic [31:0] random_state [CHAINS];
  bit          history [CHAINS * HISTORY];
  int unsigned compared [CHAINS];
  int unsigned mismatches [CHAINS];
  int unsigned unknown [CHAINS];
  int unsigned first_bad [CHAINS];
  int unsigned longest;
  int unsigned pattern_bits;
  int unsigned cycle;
  int unsigned seed;
  bit          setup_error;

  initial begin
    clk = 1'b0;
    forever #(SCAN_HALF) clk = ~clk;
  end

  // shift mode with both resets inactive; the AXI domain runs on clk through the test mux
  initial begin
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    axi_clk = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    noc_in_valid = 1'b0;
    noc_in_data = '0;
    noc_out_ready = 1'b0;
    link_out_credit = 1'b0;
    link_out_up = 1'b0;
    link_in_valid = 1'b0;
    link_in_data = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
  end

  function automatic bit next_bit(input int chain);
    logic [31:0] state;
    state = random_state[chain];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    random_state[chain] = state;
    return state[0];
  endfunction

  task automatic drive(input int chain);
    bit value;
    value = next_bit(chain);
    history[chain * HISTORY + cycle] = value;
    scan_in[chain] = value;
  endtask

  task automatic compare(input int chain);
    bit expected;
    if (cycle < length[chain] || compared[chain] >= pattern_bits)
      return;
    expected = history[chain * HISTORY + cycle - length[chain]] ^ invert[chain];
    compared[chain]++;
    if (scan_out[chain] === expected)
      return;
    if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1)
      unknown[chain]++;
    if (mismatches[chain] == 0)
      first_bad[chain] = cycle;
    mismatches[chain]++;
  endtask

  initial begin
    int unsigned value;
    setup_error = 0;
    longest = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("compare=%d", pattern_bits))
      pattern_bits = COMPARE_DEFAULT;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), value) || value == 0) begin
        $display("scan: no +length%0d", i);
        setup_error = 1;
      end
      length[i] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", i), value)) begin
        $display("scan: no +invert%0d", i);
        setup_error = 1;
      end
      invert[i] = value[0];
      if (length[i] > longest)
        longest = length[i];
      random_state[i] = 32'h9E37_79B9 * (seed + i + 1);
      compared[i] = 0;
      mismatches[i] = 0;
      unknown[i] = 0;
    end
    if (longest + pattern_bits >= HISTORY) begin
      $display("scan: chains of %0d flops are longer than the testbench keeps", longest);
      setup_error = 1;
    end
    if (setup_error) begin
      $display("SCAN FAIL: no usable chain description");
      $finish;
    end

    // The compared bits have each passed every stage of their chain, so a short pattern already
    // exercises every flop; +compare=N with N above the chain length also flushes a full load.
    cycle = 0;
    for (int i = 0; i < CHAINS; i++)
      drive(i);
    while (cycle < longest + pattern_bits) begin
      @(posedge clk);
      @(negedge clk);
      cycle++;
      for (int i = 0; i < CHAINS; i++) begin
        compare(i);
        drive(i);
      end
    end

    setup_error = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("scan: chain %0d length %0d %s compared %0d mismatches %0d (%0d unknown)%s", i,
               length[i], invert[i] ? "inverting" : "non-inverting", compared[i], mismatches[i],
               unknown[i],
               mismatches[i] ? $sformatf(", first in shift cycle %0d", first_bad[i]) : "");
      if (mismatches[i] != 0 || compared[i] != pattern_bits)
        setup_error = 1;
    end
    if (setup_error)
      $display("SCAN FAIL: %0d shift cycles at %0.1f ns", cycle, 2 * SCAN_HALF);
    else
      $display("SCAN PASS: %0d chains, %0d bits compared on each, %0d shift cycles at %0.1f ns", CHAINS,
               pattern_bits, cycle, 2 * SCAN_HALF);
    $finish;
  end

endmodule
