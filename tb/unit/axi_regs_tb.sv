// Register port on both clocks, with each reset alone and together in every cycle of an access
module axi_regs_tb;

  localparam int LANES = 4;
  localparam int MACROS = 2 * LANES + 4;
  // Minimum reset lengths of the specification, changed only to measure margin
  int core_reset_cycles = 16;
  int axi_reset_cycles = 8;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_TILE_ID = 12'h004;
  localparam logic [11:0] ADDR_NEIGHBOR_ID = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h010;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h014;
  localparam logic [11:0] ADDR_COUNTERS = 12'h020;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int ABORTED = -1;

  // Clocks and resets
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic rst;
  logic axi_rst;

  // The AXI period is slightly off 2.5 ns so the clock phases keep sliding.
  always #0.625 clk = ~clk;
  always #1.2519 axi_clk = ~axi_clk;

  reset_sync core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .rst(rst)
  );

  reset_sync axi_reset (
    .clk(axi_clk),
    .rst_n(axi_rst_n),
    .rst(axi_rst)
  );

  // Device under test
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  logic [21:0] tile_id;
  logic [21:0] neighbor_id;
  logic idle = 1'b1;
  logic peer_up = 1'b0;
  logic bist_start;
  logic bist_active = 1'b0;
  logic bist_done = 1'b0;
  logic [MACROS-1:0] bist_fail = '0;

  logic stat_desc_done = 1'b0;
  logic [3:0] stat_match = '0;
  logic [2:0] stat_update = '0;
  logic [2:0] stat_coalesced = '0;
  logic [3:0] stat_drop_dispatch = '0;
  logic stat_drop_rx = 1'b0;
  logic stat_bad_flit = 1'b0;
  logic stat_link_tx = 1'b0;
  logic stat_link_rx = 1'b0;

  axi_regs #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst(rst),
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

  int errors = 0;

  task automatic fail(string message);
    $display("FAIL at %0t: %s", $time, message);
    errors++;
  endtask

  // AXI cycle: every drive and sample happens just after a rising edge
  task automatic axi_cycle();
    @(posedge axi_clk);
    #0.2;
  endtask

  // Response monitor: random or fixed ready, one entry per handshake
  int ready_mode = 1;
  int write_responses[$];
  int read_responses[$];
  logic [31:0] read_values[$];
  int outstanding_writes = 0;
  int outstanding_reads = 0;

  initial begin
    logic b_take;
    logic r_take;
    logic b_seen;
    logic r_seen;
    logic [1:0] b_resp_seen;
    logic [1:0] r_resp_seen;
    logic [31:0] r_data_seen;
    b_take = 1'b0;
    r_take = 1'b0;
    b_seen = 1'b0;
    r_seen = 1'b0;
    b_resp_seen = '0;
    r_resp_seen = '0;
    r_data_seen = '0;
    forever begin
      axi_cycle();
      if (axi_rst) begin
        write_responses.delete();
        read_responses.delete();
        read_values.delete();
        outstanding_writes = 0;
        outstanding_reads = 0;
      end else begin
        if (b_take) begin
          if (outstanding_writes == 0) fail("write response with no write outstanding");
          else outstanding_writes--;
          write_responses.push_back(int'(b_resp_seen));
        end
        if (r_take) begin
          if (outstanding_reads == 0) fail("read response with no read outstanding");
          else outstanding_reads--;
          read_responses.push_back(int'(r_resp_seen));
          read_values.push_back(r_data_seen);
        end
        if (!axi_rst && b_seen && !b_take && (!s_axi_bvalid || s_axi_bresp != b_resp_seen)) fail("B changed before its handshake");
        if (!axi_rst && r_seen && !r_take && (!s_axi_rvalid || s_axi_rresp != r_resp_seen || s_axi_rdata != r_data_seen)) fail("R changed before its handshake");
      end
      if (axi_rst && (s_axi_awready || s_axi_wready || s_axi_arready)) fail("ready high in AXI reset");
      if (axi_rst) begin
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
      end else if (ready_mode == 1) begin
        s_axi_bready = 1'b1;
        s_axi_rready = 1'b1;
      end else begin
        s_axi_bready = 1'($urandom % 2);
        s_axi_rready = 1'($urandom % 2);
      end
      b_seen = s_axi_bvalid;
      r_seen = s_axi_rvalid;
      b_resp_seen = s_axi_bresp;
      r_resp_seen = s_axi_rresp;
      r_data_seen = s_axi_rdata;
      b_take = s_axi_bvalid & s_axi_bready;
      r_take = s_axi_rvalid & s_axi_rready;
    end
  end

  // Master: AW and W with independent random delays, returns ABORTED on AXI reset.
  // The master leaves and enters reset with the slave's own synchronized reset,
  // so it keeps its valids up to the last cycle before the slave's reset and
  // starts again in the first cycle after it.
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb, output int resp);
    int aw_delay;
    int w_delay;
    int cycle;
    logic aw_done;
    logic w_done;
    logic aw_take;
    logic w_take;
    aw_delay = $urandom % 3;
    w_delay = $urandom % 3;
    aw_done = 1'b0;
    w_done = 1'b0;
    cycle = 0;
    resp = ABORTED;
    while (axi_rst) axi_cycle();
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    while (!(aw_done && w_done)) begin
      if (axi_rst) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
      s_axi_awvalid = !aw_done && cycle >= aw_delay;
      s_axi_wvalid = !w_done && cycle >= w_delay;
      aw_take = s_axi_awvalid & s_axi_awready;
      w_take = s_axi_wvalid & s_axi_wready;
      axi_cycle();
      if (aw_take) aw_done = 1'b1;
      if (w_take) w_done = 1'b1;
      if (aw_take != w_take) fail("AW and W taken in different cycles");
      cycle++;
      if (cycle > 200) begin
        fail("write address never taken");
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    outstanding_writes++;
    cycle = 0;
    while (write_responses.size() == 0) begin
      if (axi_rst) return;
      axi_cycle();
      cycle++;
      if (cycle > 200) begin
        fail("no write response");
        return;
      end
    end
    resp = write_responses.pop_front();
  endtask

  task automatic axi_read(input logic [11:0] addr, output int resp, output logic [31:0] data);
    int cycle;
    logic ar_take;
    resp = ABORTED;
    data = '0;
    while (axi_rst) axi_cycle();
    s_axi_araddr = addr;
    cycle = 0;
    ar_take = 1'b0;
    while (!ar_take || cycle == 0) begin
      if (ar_take) break;
      if (axi_rst) begin
        s_axi_arvalid = 1'b0;
        return;
      end
      s_axi_arvalid = 1'b1;
      ar_take = s_axi_arvalid & s_axi_arready;
      axi_cycle();
      cycle++;
      if (cycle > 200) begin
        fail("read address never taken");
        s_axi_arvalid = 1'b0;
        return;
      end
    end
    s_axi_arvalid = 1'b0;
    outstanding_reads++;
    cycle = 0;
    while (read_responses.size() == 0) begin
      if (axi_rst) return;
      axi_cycle();
      cycle++;
      if (cycle > 200) begin
        fail("no read response");
        return;
      end
    end
    resp = read_responses.pop_front();
    data = read_values.pop_front();
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb, input int expected);
    int resp;
    axi_write(addr, data, strb, resp);
    if (resp != expected) fail($sformatf("write %03x: response %0d, expected %0d", addr, resp, expected));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected_data, input int expected);
    int resp;
    logic [31:0] data;
    axi_read(addr, resp, data);
    if (resp != expected) fail($sformatf("read %03x: response %0d, expected %0d", addr, resp, expected));
    else if (expected == OKAY && data !== expected_data) fail($sformatf("read %03x: %08x, expected %08x", addr, data, expected_data));
  endtask

  // Reads until the core answers, for use right after a core reset
  task automatic read_when_up(input logic [11:0] addr, output logic [31:0] data);
    int resp;
    for (int attempt = 0; attempt < 20; attempt++) begin
      axi_read(addr, resp, data);
      if (resp == OKAY) return;
    end
    fail($sformatf("read %03x refused after 20 attempts", addr));
  endtask

  // Register model
  logic [21:0] model_tile = '0;
  logic [21:0] model_neighbor = '0;

  function automatic logic [21:0] merge(logic [21:0] old, logic [31:0] data, logic [3:0] strb);
    logic [21:0] result;
    for (int i = 0; i < 22; i++) result[i] = strb[i / 8] ? data[i] : old[i];
    return result;
  endfunction

  // Event sources and counter model
  logic stats_on = 1'b0;
  longint model_count [8];

  initial begin
    for (int c = 0; c < 8; c++) model_count[c] = 0;
    forever begin
      @(negedge clk);
      if (stats_on) begin
        stat_desc_done = 1'($urandom % 2);
        stat_match = 4'($urandom % 9);
        stat_update = 3'($urandom % 5);
        stat_coalesced = 3'($urandom % 5);
        stat_drop_dispatch = 4'($urandom % 9);
        stat_drop_rx = 1'($urandom % 2);
        stat_bad_flit = 1'($urandom % 2);
        stat_link_tx = 1'($urandom % 2);
        stat_link_rx = 1'($urandom % 2);
        model_count[0] += stat_desc_done;
        model_count[1] += longint'(stat_match);
        model_count[2] += longint'(stat_update);
        model_count[3] += longint'(stat_coalesced);
        model_count[4] += longint'(stat_drop_dispatch) + longint'(stat_drop_rx);
        model_count[5] += stat_bad_flit;
        model_count[6] += stat_link_tx;
        model_count[7] += stat_link_rx;
      end else begin
        stat_desc_done = 1'b0;
        stat_match = '0;
        stat_update = '0;
        stat_coalesced = '0;
        stat_drop_dispatch = '0;
        stat_drop_rx = 1'b0;
        stat_bad_flit = 1'b0;
        stat_link_tx = 1'b0;
        stat_link_rx = 1'b0;
      end
    end
  end

  task automatic check_counters(string where);
    stats_on = 1'b0;
    repeat (4) @(posedge clk);
    for (int c = 0; c < 8; c++) expect_read(ADDR_COUNTERS + 12'(4 * c), 32'(model_count[c]), OKAY);
    if (errors != 0) $display("counter check after %s", where);
  endtask

  task automatic clear_counter_model();
    for (int c = 0; c < 8; c++) model_count[c] = 0;
  endtask

  // BIST stand-in
  int bist_starts = 0;
  int bist_timer = 0;

  always @(posedge clk) begin
    if (rst) begin
      bist_active <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else if (bist_start) begin
      bist_starts <= bist_starts + 1;
      bist_active <= 1'b1;
      bist_done <= 1'b0;
      bist_fail <= '0;
      bist_timer <= 40;
    end else if (bist_active) begin
      bist_timer <= bist_timer - 1;
      if (bist_timer == 1) begin
        bist_active <= 1'b0;
        bist_done <= 1'b1;
        bist_fail <= MACROS'(12'b1000_0000_0100);
      end
    end
  end

  // Core-side write record, to tell a write served before a core reset from one after it
  realtime tile_serve_time = -1.0;
  realtime core_reset_rise = -1.0;
  logic rst_previous = 1'b0;

  always @(negedge clk) begin
    if (!rst && dut.registers.serve && dut.registers.access_write && dut.registers.access_index == 4'd1) tile_serve_time = $realtime;
    if (rst && !rst_previous) core_reset_rise = $realtime;
    rst_previous = rst;
  end

  // Returns the time the synchronized reset rose and the time rst_n rose again.
  // Event counting stops with the reset, and the counter model starts again from 0.
  task automatic core_reset_pulse(output realtime start_time, output realtime end_time);
    @(negedge clk);
    rst_n = 1'b0;
    stats_on = 1'b0;
    repeat (core_reset_cycles) @(negedge clk);
    rst_n = 1'b1;
    end_time = $realtime;
    start_time = core_reset_rise;
    clear_counter_model();
  endtask

  task automatic axi_reset_pulse();
    @(posedge axi_clk);
    #0.1;
    axi_rst_n = 1'b0;
    repeat (axi_reset_cycles) @(posedge axi_clk);
    #0.1;
    axi_rst_n = 1'b1;
  endtask

  // Register map and ordinary traffic
  task automatic test_register_map();
    int resp;
    logic [31:0] data;
    logic [3:0] strb;
    logic [11:0] addr;
    expect_read(ADDR_ID, 32'h0D05_E5D5, OKAY);
    expect_read(ADDR_TILE_ID, 32'd0, OKAY);
    expect_read(ADDR_NEIGHBOR_ID, 32'd0, OKAY);
    expect_read(ADDR_BIST_STATUS, 32'd0, OKAY);
    for (int c = 0; c < 8; c++) expect_read(ADDR_COUNTERS + 12'(4 * c), 32'd0, OKAY);
    for (int i = 0; i < 400; i++) begin
      ready_mode = 1 + (i / 100) % 2;
      data = $urandom;
      strb = 4'($urandom);
      case ($urandom % 8)
        0: begin
          expect_write(ADDR_TILE_ID | 12'($urandom % 4), data, strb, OKAY);
          model_tile = merge(model_tile, data, strb);
        end
        1: begin
          expect_write(ADDR_NEIGHBOR_ID, data, strb, OKAY);
          model_neighbor = merge(model_neighbor, data, strb);
        end
        2: expect_read(ADDR_TILE_ID, {10'd0, model_tile}, OKAY);
        3: expect_read(ADDR_NEIGHBOR_ID | 12'($urandom % 4), {10'd0, model_neighbor}, OKAY);
        4: expect_read(ADDR_ID, 32'h0D05_E5D5, OKAY);
        5: begin
          addr = ($urandom % 2 == 1) ? (12'h018 + 12'(4 * ($urandom % 2))) : {6'(1 + $urandom % 63), 6'($urandom)};
          if ($urandom % 2 == 1) expect_write(addr, data, strb, SLVERR);
          else expect_read(addr, 32'd0, SLVERR);
        end
        6: begin
          case ($urandom % 4)
            0: addr = ADDR_ID;
            1: addr = ADDR_STATUS;
            2: addr = ADDR_BIST_STATUS;
            default: addr = ADDR_COUNTERS + 12'(4 * ($urandom % 8));
          endcase
          expect_write(addr, data, strb, OKAY);
        end
        default: expect_read(ADDR_BIST_CTRL, 32'd0, OKAY);
      endcase
      if (tile_id != model_tile || neighbor_id != model_neighbor) fail("register outputs differ from the model");
    end
    expect_read(ADDR_TILE_ID, {10'd0, model_tile}, OKAY);
    expect_read(ADDR_NEIGHBOR_ID, {10'd0, model_neighbor}, OKAY);
    for (int c = 0; c < 8; c++) expect_read(ADDR_COUNTERS + 12'(4 * c), 32'd0, OKAY);
  endtask

  // Reads and writes overlapped by two masters on one port, in random order
  task automatic test_overlap();
    int write_resp;
    int read_resp;
    logic [31:0] read_data;
    ready_mode = 2;
    for (int i = 0; i < 40; i++) begin
      fork
        axi_write(ADDR_NEIGHBOR_ID, 32'h0015_5AA5 + 32'(i), 4'hF, write_resp);
        begin
          repeat ($urandom % 3) axi_cycle();
          axi_read(ADDR_TILE_ID, read_resp, read_data);
        end
      join
      model_neighbor = 22'h15_5AA5 + 22'(i);
      if (write_resp != OKAY || read_resp != OKAY) fail("overlapped access refused");
      if (read_data != {10'd0, model_tile}) fail("overlapped read returned wrong data");
      if (neighbor_id != model_neighbor) fail("overlapped write lost");
    end
    ready_mode = 1;
  endtask

  task automatic test_status_and_bist();
    idle = 1'b1;
    peer_up = 1'b1;
    repeat (4) @(posedge clk);
    expect_read(ADDR_STATUS, 32'h3, OKAY);
    peer_up = 1'b0;
    idle = 1'b0;
    repeat (4) @(posedge clk);
    expect_read(ADDR_STATUS, 32'h0, OKAY);

    // refused while the tile is busy
    expect_write(ADDR_BIST_CTRL, 32'h1, 4'hF, SLVERR);
    if (bist_starts != 0) fail("BIST started on a busy tile");

    // no start without bit 0 or its byte strobe
    idle = 1'b1;
    repeat (4) @(posedge clk);
    expect_write(ADDR_BIST_CTRL, 32'h0, 4'hF, OKAY);
    expect_write(ADDR_BIST_CTRL, 32'h1, 4'hE, OKAY);
    if (bist_starts != 0) fail("BIST started without a start bit");

    // one start, then refused while running
    expect_write(ADDR_BIST_CTRL, 32'h1, 4'hF, OKAY);
    if (bist_starts != 1) fail($sformatf("%0d BIST starts, expected 1", bist_starts));
    expect_read(ADDR_STATUS, 32'h5, OKAY);
    expect_write(ADDR_BIST_CTRL, 32'h1, 4'hF, SLVERR);
    if (bist_starts != 1) fail("BIST restarted while running");
    while (bist_active) @(posedge clk);
    repeat (4) @(posedge clk);
    expect_read(ADDR_STATUS, 32'h1, OKAY);
    expect_read(ADDR_BIST_STATUS, 32'h0000_8043, OKAY);
  endtask

  task automatic test_counters();
    ready_mode = 2;
    stats_on = 1'b1;
    repeat (3000) @(posedge clk);
    check_counters("steady counting");
    ready_mode = 1;
  endtask

  // Core reset alone, started in each AXI cycle of a write to TILE_ID
  int core_refused = 0;
  int core_done_before = 0;
  int core_done_after = 0;

  task automatic test_core_reset_sweep(int ready);
    int resp;
    logic [31:0] value;
    logic [21:0] written;
    realtime reset_start;
    realtime reset_end;
    ready_mode = ready;
    for (int k = 0; k < 24; k++) begin
      written = 22'h2A_0000 | 22'(k + 1);
      tile_serve_time = -1.0;
      fork
        axi_write(ADDR_TILE_ID, {10'd0, written}, 4'hF, resp);
        begin
          repeat (k) axi_cycle();
          core_reset_pulse(reset_start, reset_end);
        end
      join
      read_when_up(ADDR_TILE_ID, value);
      model_neighbor = '0;
      if (resp == SLVERR) begin
        core_refused++;
        if (value != 32'd0) fail($sformatf("core reset at cycle %0d: SLVERR but TILE_ID %08x", k, value));
        if (tile_serve_time >= reset_start) fail($sformatf("core reset at cycle %0d: SLVERR but the write was served", k));
      end else if (resp == OKAY) begin
        if (value == 32'd0 && tile_serve_time >= 0.0 && tile_serve_time < reset_start) core_done_before++;
        else if (value == {10'd0, written} && tile_serve_time > reset_end) core_done_after++;
        else fail($sformatf("core reset at cycle %0d: OKAY but TILE_ID %08x, served at %0t", k, value, tile_serve_time));
      end else begin
        fail($sformatf("core reset at cycle %0d: response %0d", k, resp));
      end
      expect_read(ADDR_NEIGHBOR_ID, 32'd0, OKAY);
      expect_write(ADDR_TILE_ID, 32'd0, 4'hF, OKAY);
    end
    model_tile = '0;
    ready_mode = 1;
  endtask

  // Access in each of the first AXI cycles after a core reset ends
  task automatic test_access_after_core_reset();
    int resp;
    logic [31:0] value;
    realtime reset_start;
    realtime reset_end;
    for (int k = 0; k < 10; k++) begin
      core_reset_pulse(reset_start, reset_end);
      repeat (k) axi_cycle();
      axi_write(ADDR_NEIGHBOR_ID, 32'h0033_0000 | 32'(k), 4'hF, resp);
      read_when_up(ADDR_NEIGHBOR_ID, value);
      if (resp == OKAY && value != (32'h0033_0000 | 32'(k))) fail($sformatf("write %0d cycles after core reset: OKAY but not written", k));
      if (resp == SLVERR && value != 32'd0) fail($sformatf("write %0d cycles after core reset: SLVERR but written", k));
      if (resp != OKAY && resp != SLVERR) fail("no response after core reset");
      if (k == 0) $display("write in the first cycle after core reset: response %0d", resp);
      expect_write(ADDR_NEIGHBOR_ID, 32'h0011_2233, 4'hF, OKAY);
      expect_read(ADDR_NEIGHBOR_ID, 32'h0011_2233, OKAY);
    end
    model_neighbor = 22'h11_2233;
    model_tile = '0;
  endtask

  // AXI reset alone, started in each AXI cycle of a write and of a read, with the core counting
  task automatic test_axi_reset_sweep(int ready);
    int resp;
    logic [31:0] value;
    logic [21:0] previous;
    logic [21:0] written;
    ready_mode = ready;
    stats_on = 1'b1;
    previous = model_tile;
    for (int k = 0; k < 24; k++) begin
      written = 22'h3C_0000 ^ 22'(k * 4099 + 1);
      fork
        axi_write(ADDR_TILE_ID, {10'd0, written}, 4'hF, resp);
        begin
          repeat (k) axi_cycle();
          axi_reset_pulse();
        end
      join
      // first AXI cycle after the reset: the port must take this read
      axi_read(ADDR_TILE_ID, resp, value);
      if (resp != OKAY) fail($sformatf("AXI reset at cycle %0d: read right after refused (%0d)", k, resp));
      if (value != {10'd0, previous} && value != {10'd0, written}) fail($sformatf("AXI reset at cycle %0d: TILE_ID %08x is neither %06x nor %06x", k, value, previous, written));
      if (value == {10'd0, written}) previous = written;
      if (neighbor_id != model_neighbor) fail($sformatf("AXI reset at cycle %0d: NEIGHBOR_ID changed", k));

      fork
        axi_read(ADDR_NEIGHBOR_ID, resp, value);
        begin
          repeat (k) axi_cycle();
          axi_reset_pulse();
        end
      join
      axi_write(ADDR_NEIGHBOR_ID, {10'd0, model_neighbor}, 4'hF, resp);
      if (resp != OKAY) fail($sformatf("AXI reset at cycle %0d of a read: write right after refused", k));
      expect_read(ADDR_NEIGHBOR_ID, {10'd0, model_neighbor}, OKAY);
    end
    model_tile = previous;
    check_counters("AXI resets");
    ready_mode = 1;
  endtask

  // Both resets at their minimum lengths, at random offsets, from random traffic
  logic traffic_stop = 1'b0;

  task automatic test_both_resets();
    int resp;
    logic [31:0] value;
    realtime reset_start;
    realtime reset_end;
    for (int i = 0; i < 20; i++) begin
      ready_mode = 2;
      stats_on = 1'b1;
      traffic_stop = 1'b0;
      fork
        begin
          repeat (3 + $urandom % 5) begin
            if (traffic_stop) break;
            if ($urandom % 2 == 1) axi_write(($urandom % 2 == 1) ? ADDR_TILE_ID : ADDR_NEIGHBOR_ID, $urandom, 4'($urandom), resp);
            else axi_read(12'(4 * ($urandom % 16)), resp, value);
          end
        end
        begin
          repeat ($urandom % 30) axi_cycle();
          traffic_stop = 1'b1;
          fork
            axi_reset_pulse();
            begin
              repeat ($urandom % 10) #1;
              core_reset_pulse(reset_start, reset_end);
            end
          join
        end
      join
      // access right after both resets end
      axi_write(ADDR_TILE_ID, 32'h0000_0777 + 32'(i), 4'hF, resp);
      if (resp == SLVERR) expect_write(ADDR_TILE_ID, 32'h0000_0777 + 32'(i), 4'hF, OKAY);
      read_when_up(ADDR_TILE_ID, value);
      if (value != 32'h0000_0777 + 32'(i)) fail("write after both resets lost");
      expect_read(ADDR_NEIGHBOR_ID, 32'd0, OKAY);
      for (int c = 0; c < 8; c++) expect_read(ADDR_COUNTERS + 12'(4 * c), 32'd0, OKAY);
    end
    model_tile = 22'h777 + 22'd19;
    model_neighbor = '0;
    ready_mode = 1;
  endtask

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("axi_reset_cycles=%d", axi_reset_cycles));
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (10) axi_cycle();

    test_register_map();
    test_overlap();
    test_status_and_bist();
    test_counters();
    test_core_reset_sweep(1);
    test_core_reset_sweep(2);
    $display("core reset sweep: %0d refused, %0d done before reset, %0d done after", core_refused, core_done_before, core_done_after);
    if (core_refused == 0) fail("no core reset hit a pending access");
    test_access_after_core_reset();
    test_axi_reset_sweep(1);
    test_axi_reset_sweep(2);
    test_both_resets();
    test_register_map_tail();

    repeat (20) axi_cycle();
    if (write_responses.size() != 0 || read_responses.size() != 0) fail("responses left over");
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL (%0d errors)", errors);
    $finish;
  end

  task automatic test_register_map_tail();
    expect_read(ADDR_TILE_ID, {10'd0, model_tile}, OKAY);
    expect_read(ADDR_NEIGHBOR_ID, {10'd0, model_neighbor}, OKAY);
    expect_read(ADDR_ID, 32'h0D05_E5D5, OKAY);
  endtask

  initial begin
    #2ms;
    $display("UNIT FAIL (timeout)");
    $finish;
  end

endmodule
