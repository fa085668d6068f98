// Four-state check of the control outputs of a tile netlist through and after both resets
`timescale 1ns/1ps
module xcheck_tb;

  localparam real CORE_HALF = 0.625;
  localparam real AXI_HALF = 1.25;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int RESET_LOW_FROM = 5;
  localparam int CHECK_CYCLES = 64;
  localparam int CONTROL_BITS = 22;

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

  // control outputs, named bit by bit for the report
  wire [CONTROL_BITS-1:0] control = {
    noc_in_ready, noc_out_valid, link_out_valid, link_in_credit, link_in_up,
    s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
    s_axi_rresp, scan_out
  };
  string control_name [CONTROL_BITS];

  // outputs held low in reset, from the fifth cycle of their own domain
  localparam int CORE_LOW = 5;
  localparam int AXI_LOW = 5;
  wire [CORE_LOW-1:0] core_low = {noc_in_ready, noc_out_valid, link_out_valid, link_in_credit,
                                  link_in_up};
  wire [AXI_LOW-1:0] axi_low = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid,
                                s_axi_rvalid};
  string core_low_name [CORE_LOW] = '{"link_in_up", "link_in_credit", "link_out_valid",
                                       "noc_out_valid", "noc_in_ready"};
  string axi_low_name [AXI_LOW] = '{"s_axi_rvalid", "s_axi_bvalid", "s_axi_arready",
                                     "s_axi_wready", "s_axi_awready"};

  int unsigned failures;
  int unsigned core_cycle;
  int unsigned axi_cycle;
  bit          checking;

  initial begin
    for (int i = 0; i < 8; i++)
      control_name[i] = $sformatf("scan_out[%0d]", i);
    control_name[8] = "s_axi_rresp[0]";
    control_name[9] = "s_axi_rresp[1]";
    control_name[10] = "s_axi_rvalid";
    control_name[11] = "s_axi_arready";
    control_name[12] = "s_axi_bresp[0]";
    control_name[13] = "s_axi_bresp[1]";
    control_name[14] = "s_axi_bvalid";
    control_name[15] = "s_axi_wready";
    control_name[16] = "s_axi_awready";
    control_name[17] = "link_in_up";
    control_name[18] = "link_in_credit";
    control_name[19] = "link_out_valid";
    control_name[20] = "noc_out_valid";
    control_name[21] = "noc_in_ready";
  end

  task automatic report(input string text);
    failures++;
    if (failures <= 20)
      $display("xcheck: %s at %0.3f ns", text, $realtime);
  endtask

  function automatic string state();
    string text;
    text = "";
    for (int i = CONTROL_BITS - 1; i >= 0; i--)
      text = {text, $sformatf("%s=%b ", control_name[i], control[i])};
    return text;
  endfunction

  // clocks; the AXI edges are offset from the core's as in the bench
  initial begin
    clk = 1'b0;
    forever #(CORE_HALF) clk = ~clk;
  end

  initial begin
    axi_clk = 1'b0;
    #(0.37);
    forever #(AXI_HALF) axi_clk = ~axi_clk;
  end

  // idle inputs; the ready inputs stay low so that any state a reset misses is held
  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    noc_in_valid = 1'b0;
    noc_in_data = '0;
    noc_out_ready = 1'b0;
    link_out_credit = 1'b0;
    link_out_up = 1'b1;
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
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    failures = 0;
    checking = 0;
  end

  // resets at their minimum lengths, released at a falling edge
  initial begin
    core_cycle = 0;
    repeat (CORE_RESET_CYCLES) begin
      @(posedge clk);
      core_cycle++;
      @(negedge clk);
    end
    rst_n = 1'b1;
  end

  initial begin
    axi_cycle = 0;
    repeat (AXI_RESET_CYCLES) begin
      @(posedge axi_clk);
      axi_cycle++;
      @(negedge axi_clk);
    end
    axi_rst_n = 1'b1;
  end

  // values in reset
  always @(negedge clk)
    if (!rst_n && core_cycle >= RESET_LOW_FROM)
      for (int i = 0; i < CORE_LOW; i++)
        if (core_low[i] !== 1'b0)
          report($sformatf("%s is %b in core reset cycle %0d", core_low_name[i], core_low[i],
                           core_cycle));

  always @(negedge axi_clk)
    if (!axi_rst_n && axi_cycle >= RESET_LOW_FROM)
      for (int i = 0; i < AXI_LOW; i++)
        if (axi_low[i] !== 1'b0)
          report($sformatf("%s is %b in AXI reset cycle %0d", axi_low_name[i], axi_low[i],
                           axi_cycle));

  // no X or Z once both resets have ended
  always @(negedge clk)
    if (checking)
      for (int i = 0; i < CONTROL_BITS; i++)
        if (control[i] !== 1'b0 && control[i] !== 1'b1)
          report($sformatf("%s is %b", control_name[i], control[i]));

  initial begin
    wait (rst_n && axi_rst_n);
    checking = 1;
    repeat (CHECK_CYCLES) @(posedge clk);
    @(negedge clk);
    checking = 0;
    $display("xcheck: after reset %s", state());
    if (failures == 0)
      $display("XCHECK PASS: %0d control bits known for %0d core cycles after reset", CONTROL_BITS,
               CHECK_CYCLES);
    else
      $display("XCHECK FAIL: %0d findings", failures);
    $finish;
  end

endmodule
