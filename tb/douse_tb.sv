// Douse-SDS tile testbench
module douse_tb;

  // program opcodes, numbered as in model/make_cases.py
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_NOC = 8'h01;
  localparam logic [7:0] OP_EXPECT = 8'h02;
  localparam logic [7:0] OP_AXI_WR = 8'h03;
  localparam logic [7:0] OP_AXI_RD = 8'h04;
  localparam logic [7:0] OP_LINK = 8'h05;
  localparam logic [7:0] OP_WAIT = 8'h06;
  localparam logic [7:0] OP_WAIT_TAG = 8'h07;
  localparam logic [7:0] OP_WAIT_NOC = 8'h08;
  localparam logic [7:0] OP_CORE_RST = 8'h09;
  localparam logic [7:0] OP_AXI_RST = 8'h0A;
  localparam logic [7:0] OP_WAIT_RST = 8'h0B;
  localparam logic [7:0] OP_NEIGHBOR = 8'h0C;
  localparam logic [7:0] OP_EXPECT_LINK = 8'h0D;
  localparam logic [7:0] OP_MARK = 8'h0E;
  localparam logic [7:0] OP_FLUSH = 8'h0F;
  localparam logic [7:0] OP_PARAM = 8'h10;
  localparam logic [7:0] OP_READY = 8'h11;
  localparam logic [7:0] OP_BIST_POLL = 8'h12;
  localparam logic [7:0] OP_CHECK_PENDING = 8'h13;
  localparam logic [7:0] OP_SEED = 8'h14;
  localparam logic [7:0] OP_QUIET = 8'h15;
  localparam logic [7:0] OP_NOTE = 8'h16;
  localparam logic [7:0] OP_LATENCY = 8'h17;
  localparam logic [7:0] OP_WAIT_ALL = 8'h18;
  localparam logic [7:0] OP_SAMPLE = 8'h19;
  localparam logic [7:0] OP_BURST = 8'h1A;
  localparam logic [7:0] OP_AXI_RACE = 8'h1B;
  localparam logic [7:0] OP_AFTER_MARK = 8'h1C;

  // parameters set by the program
  localparam int P_FIGURES = 0;
  localparam int P_LANES = 2;
  localparam int P_WATCHDOG = 3;
  localparam int P_REF_TAG = 4;
  localparam int P_AXI_RESET_READY = 5;
  localparam int P_EMPTY_TAG = 16;
  localparam int P_REAL_TAG = 24;
  localparam int P_LIST_WORDS = 32;

  localparam int FIG_DUTY = 1;
  localparam int FIG_WINDOW = 2;
  localparam int FIG_THROUGHPUT = 3;

  // full-load latencies in cycles (specification, full load)
  localparam int DONE_AFTER_READ = 12;
  localparam int ALLOCATION_AFTER_READ = 13;

  localparam logic [3:0] TYPE_FENCER = 4'hB;
  localparam logic [11:0] REG_BAD_FLIT = 12'h034;
  localparam logic [11:0] REG_BIST_STATUS = 12'h014;
  localparam int TIMEOUT = 50000;
  localparam int PROGRAM_WORDS = 16384;

  // ports
  logic        clk;
  logic        rst_n;
  logic        noc_in_valid;
  logic        noc_in_ready;
  logic [255:0] noc_in_data;
  logic        noc_out_valid;
  logic        noc_out_ready;
  logic [255:0] noc_out_data;
  logic        link_out_valid;
  logic [95:0] link_out_data;
  logic        link_out_credit;
  logic        link_out_up;
  logic        link_in_valid;
  logic [95:0] link_in_data;
  logic        link_in_credit;
  logic        link_in_up;
  logic        axi_clk;
  logic        axi_rst_n;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  douse_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .noc_in_valid(noc_in_valid),
    .noc_in_ready(noc_in_ready),
    .noc_in_data(noc_in_data),
    .noc_out_valid(noc_out_valid),
    .noc_out_ready(noc_out_ready),
    .noc_out_data(noc_out_data),
    .link_out_valid(link_out_valid),
    .link_out_data(link_out_data),
    .link_out_credit(link_out_credit),
    .link_out_up(link_out_up),
    .link_in_valid(link_in_valid),
    .link_in_data(link_in_data),
    .link_in_credit(link_in_credit),
    .link_in_up(link_in_up),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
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
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string       test_name;
  int          lanes;
  real         period_ns;
  int unsigned cycle;
  int unsigned errors;
  int unsigned watchdog;
  int          program_line;
  logic [7:0]  program_op;
  bit          checks_on;
  logic [31:0] random_state;
  int          noc_ready_percent;
  int          axi_ready_percent;
  bit          quiet_window;
  int unsigned param [64];
  logic [31:0] store [16];
  int unsigned mark_cycle [8];
  realtime     mark_time [8];
  logic [327:0] program_memory [PROGRAM_WORDS];

  // register samples taken while a burst runs
  int unsigned sample_cycle [$];
  logic [31:0] sample_value [$];

  // expected results by tag
  logic [255:0] expected_flit [int];
  logic [7:0]   expected_flags [int];
  logic [31:0]  expected_alternative [int];
  bit           result_seen [int];
  logic [255:0] result_flit [int];
  int unsigned  accept_cycle [int];
  int unsigned  arrival_cycle [int];

  // expected link totals by key
  logic [31:0] link_add [logic [31:0]];
  logic [31:0] link_min [logic [31:0]];
  bit          link_add_unknown [logic [31:0]];
  bit          link_min_unknown [logic [31:0]];

  // NoC source
  typedef struct {
    int           gap;
    logic [255:0] flit;
  } flit_t;
  flit_t       noc_queue [$];
  flit_t       noc_current;
  bit          noc_current_valid;
  int          noc_wait;
  bit          noc_fire;

  // result port
  bit           out_hold;
  logic [255:0] out_hold_data;

  // AXI master and its response channels
  bit          write_outstanding;
  bit          read_outstanding;
  bit          b_received;
  logic [1:0]  b_resp;
  bit          r_received;
  logic [1:0]  r_resp;
  logic [31:0] r_data;
  bit          b_hold;
  logic [1:0]  b_hold_resp;
  bit          r_hold;
  logic [1:0]  r_hold_resp;
  logic [31:0] r_hold_data;
  int          axi_high_samples;

  // resets
  logic        core_sync_first;
  logic        core_sync_second;
  bit          core_reset_marked;
  int          lossy_tags [$];
  int          core_resets_pending;
  int          axi_resets_pending;
  int          core_low_samples;
  int          axi_low_samples;

  // activity counts for the BIST window
  int unsigned ready_high_total;
  int unsigned credit_total;

  int          neighbor_errors;
  int          settle_baseline;

  link_neighbor u_neighbor (
    .clk(clk),
    .checks_on(checks_on),
    .cycle(cycle),
    .tile_tx_valid(link_out_valid),
    .tile_tx_data(link_out_data),
    .credit_to_tile(link_out_credit),
    .up(link_out_up),
    .message_valid(link_in_valid),
    .message_data(link_in_data),
    .credit_from_tile(link_in_credit),
    .tile_up(link_in_up),
    .errors(neighbor_errors)
  );

  // utilities

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  task automatic fail(input string text);
    $display("BENCH FAIL %s (cycle %0d, %0.3f ns)", text, cycle, $realtime);
    errors = errors + 1;
  endtask

  task automatic finish_run();
    if (errors == 0 && neighbor_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, %0d in the neighbor model", errors, neighbor_errors);
    end
    $finish(0);
  endtask

  task automatic fatal(input string text);
    fail(text);
    finish_run();
  endtask

  function automatic bit is_fencer(input logic [255:0] flit);
    return flit[255:252] == TYPE_FENCER;
  endfunction

  // clocks and cycle count

  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    cycle = 0;
    period_ns = 1.25;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        // the AXI clock is asynchronous, so its edges are offset from the core's
        #(0.37);
        forever #(1.25) axi_clk = ~axi_clk;
      end
    join_none
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // core reset behind its two-flop synchronizer, as the logic sees it in this cycle

  always @(posedge clk) begin
    core_sync_second <= core_sync_first;
    core_sync_first <= rst_n;
  end

  function automatic bit core_in_reset();
    return core_sync_second !== 1'b1;
  endfunction

  // AXI reset behind its two-flop synchronizer, and the count of AXI edges that have
  // sampled axi_rst_n low
  logic        axi_sync_first;
  logic        axi_sync_second;
  int          axi_low_edges;

  always @(posedge axi_clk) begin
    axi_sync_second <= axi_sync_first;
    axi_sync_first <= axi_rst_n;
    axi_low_edges <= axi_rst_n ? 0 : axi_low_edges + 1;
  end

  function automatic bit axi_in_reset();
    return axi_sync_second !== 1'b1;
  endfunction

  // Requests marked lossy that were taken before the reset and are not answered may be lost.
  // Those not yet taken are held at the port and must be answered after it.
  task automatic mark_lost_to_reset();
    int waiting [$];
    foreach (lossy_tags[index]) begin
      if (!accept_cycle.exists(lossy_tags[index]))
        waiting.push_back(lossy_tags[index]);
      else if (!result_seen[lossy_tags[index]])
        expected_flags[lossy_tags[index]][2] = 1'b1;
    end
    lossy_tags = waiting;
  endtask

  // NoC source. Inputs change at the falling edge; a transfer seen there
  // happens at the next rising edge, so the flit is retired one falling edge later.

  always @(negedge clk) begin
    if (noc_fire) begin
      if (noc_in_data[255:252] inside {4'h1, 4'h3, 4'h5})
        accept_cycle[int'(noc_in_data[251:236])] = cycle;
      noc_in_valid = 1'b0;
      noc_current_valid = 0;
    end
    if (!noc_in_valid) begin
      if (!noc_current_valid && noc_queue.size() > 0) begin
        noc_current = noc_queue.pop_front();
        noc_current_valid = 1;
        noc_wait = 0;
      end
      if (noc_current_valid) begin
        if (noc_wait >= noc_current.gap) begin
          noc_in_valid = 1'b1;
          noc_in_data = noc_current.flit;
        end else begin
          noc_wait = noc_wait + 1;
        end
      end
    end
    noc_fire = noc_in_valid && noc_in_ready;
    if (checks_on && core_in_reset()) begin
      if (noc_fire) begin
        fail("noc_in_ready took a flit while the core is in reset");
        // the flit is lost, so its result is not waited for
        if (expected_flags.exists(int'(noc_in_data[251:236])))
          expected_flags[int'(noc_in_data[251:236])][2] = 1'b1;
      end
      if (!core_reset_marked)
        mark_lost_to_reset();
    end
    core_reset_marked = core_in_reset();
    if (noc_in_ready)
      ready_high_total = ready_high_total + 1;
    if (link_in_credit)
      credit_total = credit_total + 1;
  end

  function automatic bit noc_idle();
    return noc_queue.size() == 0 && !noc_current_valid && !noc_in_valid && !noc_fire;
  endfunction

  // result port: ready, protocol check, scoreboard

  task automatic check_result(input logic [255:0] flit);
    int tag;
    logic [255:0] mask;
    logic [255:0] other;
    logic [7:0] flags;
    tag = int'(flit[251:236]);
    if (!expected_flit.exists(tag)) begin
      fail($sformatf("unexpected result %h", flit));
      return;
    end
    flags = expected_flags[tag];
    if (result_seen[tag]) begin
      fail($sformatf("result for tag %0d came twice: %h", tag, flit));
      return;
    end
    if (flags[5]) begin
      fail($sformatf("result for tag %0d came after the reset that should have lost it", tag));
      return;
    end
    result_seen[tag] = 1;
    result_flit[tag] = flit;
    arrival_cycle[tag] = cycle + 1;
    mask = '1;
    if (flags[0])
      mask[31:0] = '0;
    if (flags[1])
      mask[63:32] = '0;
    other = expected_flit[tag];
    other[31:0] = expected_alternative[tag];
    if (((flit ^ expected_flit[tag]) & mask) != '0 &&
        !(flags[3] && ((flit ^ other) & mask) == '0)) begin
      fail($sformatf("result for tag %0d\n  got      %h\n  expected %h", tag, flit,
                     expected_flit[tag]));
    end
    if (is_fencer(flit)) begin
      // FENCE waits for every earlier link send to be taken by the neighbor
      if (u_neighbor.occupancy != 0)
        fail($sformatf("FENCER %0d while the neighbor still holds %0d updates", tag,
                       u_neighbor.occupancy));
      if (!u_neighbor.up && cycle - u_neighbor.down_cycle > 3)
        fail($sformatf("FENCER %0d while the neighbor is down", tag));
    end
  endtask

  always @(negedge clk) begin
    if (checks_on && out_hold && rst_n) begin
      if (!noc_out_valid)
        fail("noc_out_valid dropped before it was taken");
      else if (noc_out_data != out_hold_data)
        fail("noc_out_data changed before it was taken");
    end
    noc_out_ready = (next_random() % 100) < noc_ready_percent;
    if (checks_on && noc_out_valid && noc_out_ready)
      check_result(noc_out_data);
    out_hold = noc_out_valid && !noc_out_ready;
    out_hold_data = noc_out_data;
    if (quiet_window) begin
      if (noc_out_valid || link_out_valid || link_in_credit || link_out_credit)
        fail("activity at a port during the idle window");
    end
  end

  // AXI response channels: ready, protocol check, capture

  always @(negedge axi_clk) begin
    if (axi_high_samples > 2) begin
      if (b_hold && (!s_axi_bvalid || s_axi_bresp != b_hold_resp))
        fail("write response changed before it was taken");
      if (r_hold && (!s_axi_rvalid || s_axi_rresp != r_hold_resp || s_axi_rdata != r_hold_data))
        fail("read data changed before it was taken");
    end
    // In an AXI reset the readies are low, or, with P_AXI_RESET_READY = N (2 or more),
    // high for the N-th edge that samples axi_rst_n low only. A master may drive them
    // either way in reset, and no response may transfer once the AXI logic is in reset.
    if (!axi_rst_n) begin
      s_axi_bready = param[P_AXI_RESET_READY] >= 2 && axi_low_edges + 1 == int'(param[P_AXI_RESET_READY]);
      s_axi_rready = s_axi_bready;
    end else begin
      s_axi_bready = (next_random() % 100) < axi_ready_percent;
      s_axi_rready = (next_random() % 100) < axi_ready_percent;
    end
    if (checks_on && axi_in_reset() && (s_axi_bvalid && s_axi_bready || s_axi_rvalid && s_axi_rready))
      fail("AXI response taken while the AXI logic is in reset");
    // a response taken in reset before the slave sees it belongs to a transfer abandoned
    // at the reset
    if (axi_rst_n) begin
      if (checks_on && s_axi_bvalid && s_axi_bready) begin
        if (!write_outstanding) begin
          fail("write response without a write");
        end else begin
          b_received = 1;
          b_resp = s_axi_bresp;
          write_outstanding = 0;
        end
      end
      if (checks_on && s_axi_rvalid && s_axi_rready) begin
        if (!read_outstanding) begin
          fail("read data without a read");
        end else begin
          r_received = 1;
          r_resp = s_axi_rresp;
          r_data = s_axi_rdata;
          read_outstanding = 0;
        end
      end
    end
    b_hold = s_axi_bvalid && !s_axi_bready;
    b_hold_resp = s_axi_bresp;
    r_hold = s_axi_rvalid && !s_axi_rready;
    r_hold_resp = s_axi_rresp;
    r_hold_data = s_axi_rdata;
    axi_high_samples = axi_rst_n ? axi_high_samples + 1 : 0;
  end

  // The link is not up and returns no credit in any cycle in which the logic is in reset.
  always @(negedge clk) begin
    if (checks_on && core_in_reset()) begin
      if (link_in_up)
        fail("link_in_up high while the core is in reset");
      if (link_in_credit)
        fail("link_in_credit high while the core is in reset");
    end
  end

  // ports in reset; the synchronizers take two edges, so we look from the fifth

  always @(negedge clk) begin
    core_low_samples = rst_n ? 0 : core_low_samples + 1;
    if (core_low_samples >= 5) begin
      if (noc_in_ready)
        fail("noc_in_ready high in core reset");
      if (noc_out_valid)
        fail("noc_out_valid high in core reset");
      if (link_in_up)
        fail("link_in_up high in core reset");
      if (link_in_credit)
        fail("link_in_credit high in core reset");
      if (link_out_valid)
        fail("link_out_valid high in core reset");
    end
  end

  always @(negedge axi_clk) begin
    axi_low_samples = axi_rst_n ? 0 : axi_low_samples + 1;
    if (axi_low_samples >= 5) begin
      if (s_axi_awready || s_axi_arready)
        fail("AXI address ready high in AXI reset");
      if (s_axi_bvalid || s_axi_rvalid)
        fail("AXI response valid high in AXI reset");
    end
  end

  // watchdog

  task automatic report_state();
    int missing;
    int first;
    missing = 0;
    first = -1;
    foreach (expected_flit[tag])
      if (!result_seen[tag] && !expected_flags[tag][2]) begin
        missing = missing + 1;
        if (first < 0)
          first = tag;
        if (missing <= 6)
          $display("note: waiting for tag %0d, type %h, low bits %h", tag,
                   expected_flit[tag][255:252], expected_flit[tag][73:0]);
      end
    $display("note: %0d results outstanding (first tag %0d), %0d flits queued, noc_in valid %b ready %b",
             missing, first, noc_queue.size() + noc_current_valid, noc_in_valid, noc_in_ready);
    $display("note: neighbor holds %0d, has %0d credits, %0d messages queued, up %b, tile up %b",
             u_neighbor.occupancy, u_neighbor.tx_credits,
             u_neighbor.tx_queue.size() + u_neighbor.tx_head_valid, u_neighbor.up, link_in_up);
  endtask

  always @(posedge clk) begin
    if (cycle > watchdog) begin
      report_state();
      fatal($sformatf("watchdog: %0d cycles, program line %0d (opcode %h)", watchdog,
                      program_line, program_op));
    end
  end

  // resets

  task automatic core_reset(input int length, input int delay);
    core_resets_pending = core_resets_pending + 1;
    fork
      begin
        repeat (delay + 1) @(negedge clk);
        rst_n = 1'b0;
        repeat (length) @(negedge clk);
        rst_n = 1'b1;
        core_resets_pending = core_resets_pending - 1;
      end
    join_none
  endtask

  task automatic axi_reset(input int length, input int delay);
    axi_resets_pending = axi_resets_pending + 1;
    fork
      begin
        repeat (delay + 1) @(negedge axi_clk);
        axi_rst_n = 1'b0;
        repeat (length) @(negedge axi_clk);
        axi_rst_n = 1'b1;
        axi_resets_pending = axi_resets_pending - 1;
      end
    join_none
  endtask

  // AXI master; a transfer is abandoned when the AXI reset asserts

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] resp, output bit aborted);
    bit aw_fire;
    bit w_fire;
    bit aw_done;
    bit w_done;
    int waited;
    aborted = 0;
    resp = 2'b11;
    aw_done = 0;
    w_done = 0;
    waited = 0;
    @(negedge axi_clk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    b_received = 0;
    write_outstanding = 1;
    forever begin
      aw_fire = s_axi_awvalid && s_axi_awready;
      w_fire = s_axi_wvalid && s_axi_wready;
      @(negedge axi_clk);
      if (!axi_rst_n) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        write_outstanding = 0;
        aborted = 1;
        return;
      end
      if (aw_fire) begin
        s_axi_awvalid = 1'b0;
        aw_done = 1;
      end
      if (w_fire) begin
        s_axi_wvalid = 1'b0;
        w_done = 1;
      end
      if (b_received) begin
        if (!aw_done || !w_done)
          fail("write response before address and data were taken");
        resp = b_resp;
        b_received = 0;
        return;
      end
      waited = waited + 1;
      if (waited > 4000)
        fatal($sformatf("AXI write to %h got no response", address));
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] resp, output bit aborted);
    bit ar_fire;
    bit ar_done;
    int waited;
    aborted = 0;
    resp = 2'b11;
    data = '0;
    ar_done = 0;
    waited = 0;
    @(negedge axi_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    r_received = 0;
    read_outstanding = 1;
    forever begin
      ar_fire = s_axi_arvalid && s_axi_arready;
      @(negedge axi_clk);
      if (!axi_rst_n) begin
        s_axi_arvalid = 1'b0;
        read_outstanding = 0;
        aborted = 1;
        return;
      end
      if (ar_fire) begin
        s_axi_arvalid = 1'b0;
        ar_done = 1;
      end
      if (r_received) begin
        if (!ar_done)
          fail("read data before the address was taken");
        resp = r_resp;
        data = r_data;
        r_received = 0;
        return;
      end
      waited = waited + 1;
      if (waited > 4000)
        fatal($sformatf("AXI read of %h got no response", address));
    end
  endtask

  // program operations

  task automatic wait_for_tag(input int tag);
    int waited;
    waited = 0;
    while (!(result_seen.exists(tag) && result_seen[tag])) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > TIMEOUT)
        fatal($sformatf("no result for tag %0d", tag));
    end
  endtask

  task automatic wait_for_all();
    int waited;
    bit missing;
    waited = 0;
    do begin
      missing = 0;
      foreach (expected_flit[tag]) begin
        if (!result_seen[tag] && !expected_flags[tag][2])
          missing = 1;
      end
      if (missing) begin
        repeat (16) @(posedge clk);
        waited = waited + 16;
        if (waited > TIMEOUT) begin
          foreach (expected_flit[tag])
            if (!result_seen[tag] && !expected_flags[tag][2])
              fail($sformatf("no result for tag %0d, expected %h", tag, expected_flit[tag]));
          finish_run();
        end
      end
    end while (missing);
  endtask

  task automatic run_axi_write(input logic [31:0] a, input logic [31:0] b, input logic [255:0] data);
    logic [1:0] resp;
    bit aborted;
    axi_write(a[11:0], data[31:0], data[35:32], resp, aborted);
    if (aborted)
      $display("note: AXI write to %h abandoned in AXI reset", a[11:0]);
    else if (b[4])
      $display("note: AXI write to %h answered %0d", a[11:0], resp);
    if (aborted && !b[5])
      fail($sformatf("AXI write to %h abandoned", a[11:0]));
    if (!aborted && !b[4] && resp != b[1:0])
      fail($sformatf("AXI write to %h: response %0d, expected %0d", a[11:0], resp, b[1:0]));
  endtask

  task automatic run_axi_read(input logic [31:0] a, input logic [31:0] b, input logic [255:0] data);
    logic [31:0] value;
    logic [1:0] resp;
    bit aborted;
    bit good;
    int refused;
    axi_read(a[11:0], value, resp, aborted);
    // Right after a core reset the core side may not be re-armed yet and
    // refuses with SLVERR. We retry, within a bound, and check the answer.
    refused = 0;
    while (b[6] && !aborted && resp == 2'b10 && refused < 16) begin
      refused = refused + 1;
      axi_read(a[11:0], value, resp, aborted);
    end
    if (refused != 0)
      $display("note: AXI read of %h refused %0d times after reset", a[11:0], refused);
    if (b[5] || b[4])
      $display("note: AXI read of %h %s", a[11:0],
               aborted ? "abandoned in AXI reset" : $sformatf("answered %0d, %h", resp, value));
    if (aborted) begin
      if (!b[5])
        fail($sformatf("AXI read of %h abandoned", a[11:0]));
      return;
    end
    if (!b[4] && resp != b[1:0]) begin
      fail($sformatf("AXI read of %h: response %0d, expected %0d", a[11:0], resp, b[1:0]));
      return;
    end
    if (b[15:12] != 0)
      store[b[15:12]] = value;
    if (resp != 2'b00)
      return;
    case (b[9:8])
      2'd0: good = ((value ^ data[31:0]) & data[63:32]) == 0;
      2'd1: good = value >= data[31:0] && value <= data[95:64];
      2'd2: good = ((value ^ data[31:0]) & data[63:32]) == 0 || ((value ^ data[95:64]) & data[63:32]) == 0;
      default: good = 1;
    endcase
    if (!good)
      fail($sformatf("AXI read of %h: %h, expected %h (mask %h, mode %0d, other %h)", a[11:0],
                     value, data[31:0], data[63:32], b[9:8], data[95:64]));
  endtask

  task automatic run_neighbor(input logic [31:0] command, input logic [31:0] argument);
    int waited;
    waited = 0;
    case (command)
      0: begin
        u_neighbor.drain_period = int'(argument);
        u_neighbor.hold = 0;
      end
      1: u_neighbor.hold = 1;
      2: u_neighbor.up_request = 0;
      3: u_neighbor.up_request = 1;
      4: u_neighbor.tx_paused = 1;
      5: u_neighbor.tx_paused = 0;
      6: begin
        // every message sent and its credit back, so it has entered the tile's table
        while (!u_neighbor.settled()) begin
          @(posedge clk);
          waited = waited + 1;
          if (waited > TIMEOUT)
            fatal($sformatf("link to the tile did not settle: %0d queued, %0d credits",
                            u_neighbor.tx_queue.size(), u_neighbor.tx_credits));
        end
      end
      12: begin
        // Settle time of the messages just queued. Argument 0 records it as
        // the idle figure, otherwise it is the allowance over that figure.
        while (!u_neighbor.settled()) begin
          @(posedge clk);
          waited = waited + 1;
          if (waited > TIMEOUT)
            fatal("link to the tile did not settle");
        end
        if (argument == 0) begin
          settle_baseline = waited;
          $display("note: link messages settled in %0d cycles on an idle tile", waited);
        end else begin
          $display("note: link messages settled in %0d cycles against %0d on an idle tile", waited,
                   settle_baseline);
          if (waited - settle_baseline > int'(argument))
            fail($sformatf("link messages took %0d cycles more to settle than on an idle tile, bound %0d",
                           waited - settle_baseline, argument));
        end
      end
      7: u_neighbor.received = 0;
      8: begin
        if (u_neighbor.received != argument)
          fail($sformatf("neighbor received %0d link messages, expected %0d",
                         u_neighbor.received, argument));
      end
      9: begin
        while (u_neighbor.received < argument) begin
          @(posedge clk);
          waited = waited + 1;
          if (waited > TIMEOUT)
            fatal($sformatf("neighbor received %0d link messages, waiting for %0d",
                            u_neighbor.received, argument));
        end
      end
      10: begin
        if (u_neighbor.occupancy != int'(argument))
          fail($sformatf("neighbor holds %0d updates, expected %0d", u_neighbor.occupancy,
                         argument));
      end
      11: begin
        while (!u_neighbor.tx_idle()) begin
          @(posedge clk);
          waited = waited + 1;
          if (waited > TIMEOUT)
            fatal("neighbor could not send its messages");
        end
      end
      default: fatal($sformatf("unknown neighbor command %0d", command));
    endcase
  endtask

  task automatic run_bist_poll(input logic [31:0] polls, input logic [255:0] data);
    logic [31:0] value;
    logic [1:0] resp;
    bit aborted;
    bit done;
    int unsigned ready_start;
    int unsigned credit_start;
    int unsigned ready_checked;
    int unsigned credit_checked;
    int unsigned ready_now;
    int unsigned credit_now;
    repeat (4) @(posedge clk);
    ready_start = ready_high_total;
    credit_start = credit_total;
    ready_checked = ready_start;
    credit_checked = credit_start;
    done = 0;
    for (int poll = 0; poll < int'(polls) && !done; poll++) begin
      ready_now = ready_high_total;
      credit_now = credit_total;
      axi_read(REG_BIST_STATUS, value, resp, aborted);
      if (resp != 2'b00)
        fail("BIST_STATUS read refused");
      if (value[0]) begin
        done = 1;
        if (((value ^ data[31:0]) & data[63:32]) != 0)
          fail($sformatf("BIST_STATUS %h, expected %h", value, data[31:0]));
        $display("note: BIST done after %0d polls, BIST_STATUS %h", poll + 1, value);
      end else begin
        // BIST was still running when this poll was issued
        ready_checked = ready_now;
        credit_checked = credit_now;
      end
    end
    if (!done)
      fail("BIST did not finish");
    if (ready_checked != ready_start)
      fail($sformatf("noc_in_ready high for %0d cycles during BIST", ready_checked - ready_start));
    if (credit_checked != credit_start)
      fail($sformatf("%0d link credits returned during BIST", credit_checked - credit_start));
  endtask

  task automatic flush_expectations(input logic [31:0] mode);
    foreach (expected_flit[tag]) begin
      if (!result_seen[tag]) begin
        if (mode == 0)
          expected_flags[tag][2] = 1'b1;
        else if (expected_flags[tag][2])
          expected_flags[tag][5] = 1'b1;
      end
    end
  endtask

  // The bound is a number of cycles plus a share of the idle time in percent.
  task automatic check_latency(input int tag, input int base, input logic [31:0] cycles,
                               input logic [31:0] percent);
    int latency;
    int baseline;
    int bound;
    latency = int'(arrival_cycle[tag]) - int'(accept_cycle[tag]);
    baseline = int'(arrival_cycle[base]) - int'(accept_cycle[base]);
    bound = int'(cycles) + baseline * int'(percent) / 100;
    $display("note: tag %0d took %0d cycles against %0d on an idle tile", tag, latency, baseline);
    if (latency - baseline > bound)
      fail($sformatf("tag %0d took %0d cycles more than on an idle tile, bound %0d", tag,
                     latency - baseline, bound));
  endtask

  // Requests of a stream taken at or after a mark. At least one must be, so the stream
  // outlasted the event that the mark records, and with exact set each must return its
  // expected result and not the alternative.
  task automatic check_after_mark(input int first, input int last, input logic [31:0] options);
    int taken;
    logic [255:0] mask;
    int unsigned from_cycle;
    from_cycle = mark_cycle[options[2:0]];
    taken = 0;
    for (int tag = first; tag <= last; tag++) begin
      if (!accept_cycle.exists(tag) || accept_cycle[tag] < from_cycle)
        continue;
      taken = taken + 1;
      if (!options[8] || !result_seen[tag])
        continue;
      mask = '1;
      if (expected_flags[tag][0])
        mask[31:0] = '0;
      if (expected_flags[tag][1])
        mask[63:32] = '0;
      if (((result_flit[tag] ^ expected_flit[tag]) & mask) != '0)
        fail($sformatf("tag %0d taken in cycle %0d, after mark %0d in cycle %0d: %h, expected %h",
                       tag, accept_cycle[tag], options[2:0], from_cycle,
                       result_flit[tag][63:0], expected_flit[tag][63:0]));
    end
    $display("note: %0d of tags %0d to %0d taken after mark %0d (cycle %0d)", taken, first, last,
             options[2:0], from_cycle);
    if (taken == 0)
      fail($sformatf("no request of tags %0d to %0d was taken after mark %0d (cycle %0d)", first,
                     last, options[2:0], from_cycle));
  endtask

  // A counter read is stamped with the middle of its transfer. The crossing
  // delay is about the same for every read, so differences of stamps hold.
  task automatic sample_register(input logic [11:0] address, input int first, input int last);
    logic [31:0] value;
    logic [1:0] resp;
    bit aborted;
    bit pending;
    int unsigned issued;
    int unsigned started;
    started = cycle;
    do begin
      issued = cycle;
      axi_read(address, value, resp, aborted);
      if (aborted || resp != 2'b00)
        fail($sformatf("sample read of %h: response %0d", address, resp));
      sample_cycle.push_back((issued + cycle) / 2);
      sample_value.push_back(value);
      pending = 0;
      for (int tag = first; tag <= last; tag++)
        if (!result_seen[tag])
          pending = 1;
      if (cycle - started > TIMEOUT)
        fatal($sformatf("results of tags %0d to %0d did not come", first, last));
    end while (pending);
  endtask

  // Descriptors accepted on consecutive cycles by an idle tile start on their
  // lanes a fixed number of cycles apart, which the DONEs of empty pairs show.
  task automatic check_burst(input int first, input int count, input int spacing);
    int gap;
    bit differs;
    string seen;
    for (int index = 1; index < count; index++) begin
      gap = int'(accept_cycle[first + index]) - int'(accept_cycle[first + index - 1]);
      if (gap != 1)
        fail($sformatf("descriptor %0d of a burst was accepted %0d cycles after the one before",
                       index, gap));
    end
    if (spacing == 0)
      return;
    differs = 0;
    seen = "";
    for (int index = 1; index < count; index++) begin
      gap = int'(arrival_cycle[first + index]) - int'(arrival_cycle[first + index - 1]);
      seen = {seen, $sformatf(" %0d", gap)};
      if (gap != spacing)
        differs = 1;
    end
    $display("note: lane starts%s cycles apart", seen);
    if (differs)
      fail($sformatf("lane starts on an idle tile are%s cycles apart, the lists assume %0d", seen,
                     spacing));
  endtask

  // A write stream and a read stream to one register start in the same cycle.
  // Each keeps one access waiting, so the slave must take them in turn, and
  // every read returns the value of the write taken just before it.
  task automatic run_axi_race(input logic [31:0] a, input logic [31:0] b, input logic [255:0] data);
    int count;
    string order;
    string expected;
    logic [31:0] mask;
    logic [31:0] value [$];
    logic [31:0] write_value;
    logic [31:0] read_value;
    logic [31:0] want;
    logic [1:0] write_resp;
    logic [1:0] read_resp;
    bit write_aborted;
    bit read_aborted;
    count = int'(b[15:0]);
    mask = data[95:64];
    order = "";
    fork
      for (int index = 0; index < count; index++) begin
        write_value = (index % 2 == 0) ? data[31:0] : data[63:32];
        axi_write(a[11:0], write_value, 4'hF, write_resp, write_aborted);
        if (write_aborted || write_resp != 2'b00)
          fail($sformatf("AXI write %0d of a race to %h: response %0d", index, a[11:0], write_resp));
        order = {order, "W"};
      end
      for (int index = 0; index < count; index++) begin
        axi_read(a[11:0], read_value, read_resp, read_aborted);
        if (read_aborted || read_resp != 2'b00)
          fail($sformatf("AXI read %0d of a race to %h: response %0d", index, a[11:0], read_resp));
        value.push_back(read_value);
        order = {order, "R"};
      end
    join
    $display("note: AXI race on %h taken in order %s", a[11:0], order);

    // after an AXI reset the write goes first
    expected = "";
    for (int index = 0; index < count; index++)
      expected = (b[16] || order.getc(0) == "W") ? {expected, "WR"} : {expected, "RW"};
    if (order != expected)
      fail($sformatf("AXI write and read taken in order %s, expected %s", order, expected));
    for (int index = 0; index < count && index < value.size(); index++) begin
      if (order.getc(0) == "W")
        want = (index % 2 == 0) ? data[31:0] : data[63:32];
      else if (index == 0)
        want = data[127:96];
      else
        want = (index % 2 == 1) ? data[31:0] : data[63:32];
      if (((value[index] ^ want) & mask) != 0)
        fail($sformatf("AXI read %0d of a race to %h: %h, expected %h", index, a[11:0],
                       value[index], want));
    end
  endtask

  task automatic note(input logic [255:0] data);
    string text;
    text = "";
    for (int index = 31; index >= 0; index--)
      text = {text, $sformatf("%c", data[8 * index +: 8])};
    $display("note: %s (cycle %0d)", text, cycle);
  endtask

  task automatic run_program();
    logic [327:0] line;
    logic [7:0]   op;
    logic [31:0]  a;
    logic [31:0]  b;
    logic [255:0] data;
    flit_t        item;
    int           waited;
    for (int pc = 0; pc < PROGRAM_WORDS; pc++) begin
      line = program_memory[pc];
      op = line[327:320];
      program_line = pc;
      program_op = op;
      a = line[319:288];
      b = line[287:256];
      data = line[255:0];
      case (op)
        OP_END: return;
        OP_NOC: begin
          item.gap = int'(a);
          item.flit = data;
          noc_queue.push_back(item);
        end
        OP_EXPECT: begin
          if (expected_flit.exists(int'(data[251:236])))
            fatal($sformatf("program reuses tag %0d", data[251:236]));
          expected_flit[int'(data[251:236])] = data;
          expected_flags[int'(data[251:236])] = b[7:0];
          expected_alternative[int'(data[251:236])] = a;
          result_seen[int'(data[251:236])] = 0;
          if (b[6])
            lossy_tags.push_back(int'(data[251:236]));
        end
        OP_AXI_WR: begin
          run_axi_write(a, b, data);
          @(posedge clk);
        end
        OP_AXI_RD: begin
          run_axi_read(a, b, data);
          @(posedge clk);
        end
        OP_LINK: u_neighbor.push(int'(a), data[95:0]);
        OP_WAIT: repeat (a) @(posedge clk);
        OP_WAIT_TAG: wait_for_tag(int'(a));
        OP_WAIT_NOC: begin
          waited = 0;
          while (!noc_idle()) begin
            @(posedge clk);
            waited = waited + 1;
            if (waited > TIMEOUT)
              fatal("NoC requests were not taken");
          end
        end
        OP_CORE_RST: core_reset(int'(a), int'(b));
        OP_AXI_RST: axi_reset(int'(a), int'(b));
        OP_WAIT_RST: begin
          while (core_resets_pending != 0 || axi_resets_pending != 0)
            @(posedge clk);
        end
        OP_NEIGHBOR: run_neighbor(a, b);
        OP_EXPECT_LINK: begin
          if (b[0] == 1'b0) begin
            link_add[a] = data[31:0];
            link_add_unknown[a] = b[1];
          end else begin
            link_min[a] = data[31:0];
            link_min_unknown[a] = b[1];
          end
        end
        OP_MARK: begin
          mark_cycle[a[2:0]] = cycle;
          mark_time[a[2:0]] = $realtime;
        end
        OP_FLUSH: flush_expectations(a);
        OP_PARAM: param[a[5:0]] = b;
        OP_READY: begin
          noc_ready_percent = int'(a);
          axi_ready_percent = int'(b);
        end
        OP_BIST_POLL: run_bist_poll(a, data);
        OP_CHECK_PENDING: begin
          if (result_seen.exists(int'(a)) && result_seen[int'(a)])
            fail($sformatf("result for tag %0d came too early", a));
        end
        OP_SEED: random_state = a | 32'h1;
        OP_QUIET: quiet_window = a[0];
        OP_NOTE: note(data);
        OP_LATENCY: check_latency(int'(a), int'(b), data[31:0], data[63:32]);
        OP_WAIT_ALL: wait_for_all();
        OP_SAMPLE: sample_register(a[11:0], int'(b), int'(data[31:0]));
        OP_BURST: check_burst(int'(a), int'(b), int'(data[31:0]));
        OP_AXI_RACE: run_axi_race(a, b, data);
        OP_AFTER_MARK: check_after_mark(int'(a), int'(b), data[31:0]);
        default: fatal($sformatf("unknown opcode %h at program line %0d", op, pc));
      endcase
      if (op == OP_PARAM && a == P_WATCHDOG)
        watchdog = cycle + b;
    end
  endtask

  // link totals seen by the neighbor against the model

  task automatic check_link_totals();
    foreach (u_neighbor.add_sum[key]) begin
      if (!link_add.exists(key))
        fail($sformatf("neighbor got ADD for key %h that no descriptor sends", key));
      else if (!link_add_unknown[key] && link_add[key] != u_neighbor.add_sum[key])
        fail($sformatf("neighbor ADD total for key %h is %h, expected %h", key,
                       u_neighbor.add_sum[key], link_add[key]));
    end
    foreach (u_neighbor.min_value[key]) begin
      if (!link_min.exists(key))
        fail($sformatf("neighbor got MIN for key %h that no descriptor sends", key));
      else if (!link_min_unknown[key] && link_min[key] != u_neighbor.min_value[key])
        fail($sformatf("neighbor MIN for key %h is %h, expected %h", key,
                       u_neighbor.min_value[key], link_min[key]));
    end
    foreach (link_add[key])
      if (!link_add_unknown[key] && !u_neighbor.add_sum.exists(key))
        fail($sformatf("neighbor never got ADD for key %h", key));
    foreach (link_min[key])
      if (!link_min_unknown[key] && !u_neighbor.min_value.exists(key))
        fail($sformatf("neighbor never got MIN for key %h", key));
  endtask

  // figures

  task automatic print_window();
    $display("FIGURE power_from_ns %0d", longint'($floor(mark_time[0])));
    $display("FIGURE power_to_ns %0d", longint'($ceil(mark_time[1])));
  endtask

  function automatic int port_time(input int tag);
    return int'(arrival_cycle[tag]) - int'(accept_cycle[tag]);
  endfunction

  // the clock's first rising edge is at half a period, and cycle counts rising edges
  function automatic real cycle_ns(input int at);
    return (real'(at) - 0.5) * period_ns;
  endfunction

  // The full-load window holds exactly the cycles in which every edge and vertex bank is
  // accessed. The bench sees the ports only, so it places the banks' accesses from two latencies
  // of the specification. The one-word pair gives the time from DESC to its lane's first edge read
  // on an idle tile, and the empty burst adds each lane's place in the burst. The first DONE of
  // the burst is held by no other result, so the last read of its lane came DONE_AFTER_READ
  // cycles before it. Every vertex bank is busy from four cycles after the first updates are
  // allocated, because the steps' updates alternate between two bank pairs and a bank then reads
  // and writes in alternate cycles.
  task automatic print_duty();
    int lane_count;
    int empty_tag;
    int real_tag;
    int lead_in;
    int first_read [8];
    int last_read [8];
    int words;
    int idle_cycles;
    int from_cycle;
    int to_cycle;
    int window;
    int first_sample;
    int last_sample;
    int span;
    longint reads;
    longint writes;
    int edge_duty;
    int vertex_duty;
    lane_count = int'(param[P_LANES]);
    lead_in = port_time(int'(param[P_REF_TAG])) - DONE_AFTER_READ;
    from_cycle = 0;
    to_cycle = 0;
    for (int lane = 0; lane < lane_count; lane++) begin
      empty_tag = int'(param[P_EMPTY_TAG + lane]);
      real_tag = int'(param[P_REAL_TAG + lane]);
      first_read[lane] = int'(accept_cycle[real_tag]) + lead_in + port_time(empty_tag) -
                         port_time(int'(param[P_EMPTY_TAG]));
      last_read[lane] = int'(arrival_cycle[real_tag]) - DONE_AFTER_READ;
      if (lane == 0 || first_read[lane] > from_cycle)
        from_cycle = first_read[lane];
      if (lane == 0 || last_read[lane] < to_cycle)
        to_cycle = last_read[lane];
    end
    if (first_read[0] + ALLOCATION_AFTER_READ + 4 > from_cycle)
      from_cycle = first_read[0] + ALLOCATION_AFTER_READ + 4;
    window = to_cycle - from_cycle + 1;
    $display("note: first edge read %0d cycles after DESC on an idle tile", lead_in);
    if (window <= 0) begin
      fail($sformatf("no cycle in which every bank is accessed (from %0d to %0d)", from_cycle,
                     to_cycle));
      return;
    end

    // A lane reads each list word once, so the cycles of its span beyond its words are the
    // most that the window can lack.
    reads = 0;
    for (int lane = 0; lane < lane_count; lane++) begin
      words = int'(param[P_LIST_WORDS + lane]);
      idle_cycles = last_read[lane] - first_read[lane] + 1 - words;
      $display("note: descriptor %0d: edge reads from cycle %0d, last by %0d, %0d words a list",
               lane, first_read[lane], last_read[lane], words);
      if (idle_cycles < 0)
        fail($sformatf("descriptor %0d has %0d words a list but %0d cycles from first to last read",
                       lane, words, last_read[lane] - first_read[lane] + 1));
      else if (idle_cycles < window)
        reads = reads + 2 * (window - idle_cycles);
    end
    edge_duty = int'((100 * reads) / (longint'(window) * 2 * lane_count));

    // every update written is one read and one write
    first_sample = -1;
    last_sample = -1;
    foreach (sample_cycle[index]) begin
      if (first_sample < 0 && int'(sample_cycle[index]) >= from_cycle)
        first_sample = index;
      if (int'(sample_cycle[index]) <= to_cycle)
        last_sample = index;
    end
    vertex_duty = 0;
    if (first_sample < 0 || last_sample <= first_sample) begin
      fail($sformatf("fewer than two UPDATE_COUNT samples from cycle %0d to %0d", from_cycle,
                     to_cycle));
    end else begin
      writes = longint'(32'(sample_value[last_sample] - sample_value[first_sample]));
      span = int'(sample_cycle[last_sample]) - int'(sample_cycle[first_sample]);
      vertex_duty = int'((100 * 2 * writes) / (longint'(span) * 4));
      $display("note: %0d vertex updates written in %0d sampled cycles", writes, span);
    end
    $display("note: window cycles %0d to %0d (%0d), at least %0d edge reads in it", from_cycle,
             to_cycle, window, reads);
    $display("FIGURE edge_bank_duty_pct %0d", edge_duty);
    $display("FIGURE vertex_bank_duty_pct %0d", vertex_duty);
    mark_time[0] = cycle_ns(from_cycle);
    mark_time[1] = cycle_ns(to_cycle);
    print_window();
    if (edge_duty < 95)
      fail($sformatf("edge bank duty %0d%% is below 95%%", edge_duty));
    if (vertex_duty < 95)
      fail($sformatf("vertex bank duty %0d%% is below 95%%", vertex_duty));
  endtask

  task automatic print_figures();
    int longest;
    int lane_time;
    int empty_time;
    int real_time;
    int tag;
    case (param[P_FIGURES])
      FIG_DUTY: print_duty();
      FIG_WINDOW: print_window();
      FIG_THROUGHPUT: begin
        // Port time of a pair, from DESC accepted to DONE sent, less the port time of an
        // empty pair at the same place in a burst of descriptors. An empty pair's lane
        // time counts as one cycle.
        longest = 0;
        for (int lane = 0; lane < int'(param[P_LANES]); lane++) begin
          tag = int'(param[P_EMPTY_TAG + lane]);
          empty_time = int'(arrival_cycle[tag]) - int'(accept_cycle[tag]);
          tag = int'(param[P_REAL_TAG + lane]);
          real_time = int'(arrival_cycle[tag]) - int'(accept_cycle[tag]);
          lane_time = real_time - empty_time + 1;
          $display("note: pair %0d: %0d cycles at the ports, %0d for an empty pair, lane time %0d",
                   lane, real_time, empty_time, lane_time);
          if (lane_time > longest)
            longest = lane_time;
        end
        $display("FIGURE intersect_cycles %0d", longest);
      end
      default: ;
    endcase
  endtask

  // main sequence

  initial begin
    logic [31:0] value;
    logic [1:0] resp;
    bit aborted;
    flit_t item;

    errors = 0;
    checks_on = 0;
    watchdog = 200000;
    program_line = -1;
    program_op = '0;
    random_state = 32'h2545F491;
    noc_ready_percent = 100;
    axi_ready_percent = 100;
    quiet_window = 0;
    foreach (param[index])
      param[index] = 0;
    foreach (store[index])
      store[index] = '0;
    foreach (mark_cycle[index]) begin
      mark_cycle[index] = 0;
      mark_time[index] = 0.0;
    end
    noc_current_valid = 0;
    noc_wait = 0;
    noc_fire = 0;
    out_hold = 0;
    out_hold_data = '0;
    write_outstanding = 0;
    read_outstanding = 0;
    b_received = 0;
    b_resp = '0;
    r_received = 0;
    r_resp = '0;
    r_data = '0;
    b_hold = 0;
    b_hold_resp = '0;
    r_hold = 0;
    r_hold_resp = '0;
    r_hold_data = '0;
    axi_high_samples = 0;
    core_resets_pending = 0;
    axi_resets_pending = 0;
    core_low_samples = 0;
    axi_low_samples = 0;
    core_reset_marked = 0;
    ready_high_total = 0;
    credit_total = 0;
    settle_baseline = 0;

    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    noc_in_valid = 1'b0;
    noc_in_data = '0;
    noc_out_ready = 1'b0;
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
    u_neighbor.up_request = 1;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "full_load";
    $display("note: run %s, core clock %0.3f ns", test_name, period_ns);

    // reset from power-up; outputs are judged only after the reset has acted
    repeat (8) @(negedge clk);
    checks_on = 1;
    repeat (16) @(negedge clk);
    axi_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // An edge write to bank 7 counts as a bad flit when the tile has three lanes.
    item.gap = 0;
    item.flit = '0;
    item.flit[255:252] = 4'h2;
    item.flit[138:136] = 3'd7;
    noc_queue.push_back(item);
    for (int waited = 0; !noc_idle(); waited++) begin
      if (waited > 2000)
        fatal("noc_in_ready never rose after reset");
      @(posedge clk);
    end
    repeat (16) @(posedge clk);
    axi_read(REG_BAD_FLIT, value, resp, aborted);
    if (!$value$plusargs("lanes=%d", lanes))
      lanes = (value == 1) ? 3 : 4;
    $display("note: %0d lanes (BAD_FLIT_COUNT %0d after the bank probe)", lanes, value);

    $readmemh($sformatf("tests/cases/%s/lanes%0d/program.hex", test_name, lanes), program_memory);
    @(posedge clk);
    run_program();

    wait_for_all();
    repeat (32) @(posedge clk);
    check_link_totals();
    print_figures();
    $display("note: %0d cycles", cycle);
    finish_run();
  end

endmodule
