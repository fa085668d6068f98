// Request port ordering, with DESC behind SET and edge writes and FENCE behind a quiet tile
`timescale 1ns / 1ps

module noc_ingress_tb;
  import douse_pkg::*;

  // Three lanes, so banks 6 and 7 exercise the missing-bank check
  localparam int LANES = 3;
  localparam int BANKS = 2 * LANES;

  // Registers between the units' busy state and tile_quiet at the ingress
  localparam int QUIET_LAG = 3;

  logic clk = 1'b0;
  always #0.625 clk = ~clk;

  logic rst;
  logic noc_in_valid;
  logic noc_in_ready;
  logic [255:0] noc_in_data;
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
  logic [63:0] host_value;
  logic [15:0] host_tag;
  logic set_written;
  logic fence_valid;
  logic fence_ready;
  logic [15:0] fence_tag;
  logic tile_quiet;
  logic bist_active;
  logic bad_flit;
  logic busy;

  noc_ingress #(.LANES(LANES)) dut (.*);

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string text);
    errors++;
    if (errors < 20) $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // Flit record with what was accepted ahead of it
  typedef struct {
    logic [255:0] data;
    int sets_before;
    int edges_before;
    int fences_before;
    int descs_before;
    int hosts_before;
  } flit_t;

  flit_t desc_expected [$];
  flit_t host_expected [$];
  flit_t edge_expected [$];
  flit_t fence_expected [$];

  int sets_accepted;
  int edges_accepted;
  int fences_accepted;
  int descs_accepted;
  int hosts_accepted;
  int bad_accepted;
  int sets_written;
  int edges_issued;
  int fences_taken;
  int descs_taken;
  int hosts_taken;
  int bad_seen;
  int total_descs = 0;
  int total_fences = 0;
  int total_sets = 0;
  int desc_set_waits = 0;

  // Test controls
  int send_rate = 80;
  int desc_ready_rate = 60;
  int host_ready_rate = 60;
  int fence_ready_rate = 50;
  int set_delay_min = 1;
  int set_delay_max = 30;
  int work_max = 60;
  bit sending = 1'b0;
  bit directed = 1'b0;
  logic [255:0] directed_flit;
  bit directed_pending = 1'b0;

  function automatic logic [255:0] make_flit(input int pick);
    logic [255:0] flit;
    flit = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    if (pick < 30) flit[255:252] = FLIT_DESC;
    else if (pick < 55) flit[255:252] = FLIT_EDGE;
    else if (pick < 70) flit[255:252] = FLIT_GET;
    else if (pick < 85) flit[255:252] = FLIT_SET;
    else if (pick < 92) flit[255:252] = FLIT_FENCE;
    else if (pick < 96) flit[255:252] = 4'($urandom_range(6, 15));
    else flit[255:252] = 4'd0;
    if (flit[255:252] == FLIT_EDGE && $urandom_range(9) != 0) flit[138:136] = 3'($urandom_range(BANKS - 1));
    return flit;
  endfunction

  function automatic bit flit_bad(input logic [255:0] flit);
    logic [3:0] kind;
    kind = flit[255:252];
    if (kind == FLIT_EDGE) return int'(flit[138:136]) >= BANKS;
    return !(kind inside {FLIT_DESC, FLIT_GET, FLIT_SET, FLIT_FENCE});
  endfunction

  // NoC router, which holds a flit until taken, also across a reset of the tile
  always @(posedge clk) begin
    if (noc_in_valid && noc_in_ready) noc_in_valid <= 1'b0;
    if (!noc_in_valid || noc_in_ready) begin
      if (directed_pending) begin
        noc_in_valid <= 1'b1;
        noc_in_data <= directed_flit;
        directed_pending = 1'b0;
      end else if (sending && !directed && $urandom_range(99) < send_rate) begin
        noc_in_valid <= 1'b1;
        noc_in_data <= make_flit($urandom_range(99));
      end
    end
  end

  // Ready patterns, SET completion and tile activity
  int set_due [$];
  int work_end [$];
  logic [QUIET_LAG:0] quiet_pipe;
  int active;

  assign tile_quiet = quiet_pipe[QUIET_LAG];

  always @(posedge clk) begin
    desc_ready <= $urandom_range(99) < desc_ready_rate;
    host_ready <= $urandom_range(99) < host_ready_rate;
    fence_ready <= $urandom_range(99) < fence_ready_rate;
    set_written <= 1'b0;
    if (rst) begin
      set_due.delete();
      work_end.delete();
    end else begin
      if (desc_valid && desc_ready) work_end.push_back(cycle + $urandom_range(1, work_max));
      if (host_valid && host_ready && !host_is_set) work_end.push_back(cycle + $urandom_range(1, 8));
      if (host_valid && host_ready && host_is_set) set_due.push_back(cycle + $urandom_range(set_delay_min, set_delay_max));
      for (int index = 0; index < set_due.size(); index++) begin
        if (set_due[index] <= cycle) begin
          set_written <= 1'b1;
          set_due.delete(index);
          break;
        end
      end
      for (int index = work_end.size() - 1; index >= 0; index--) begin
        if (work_end[index] <= cycle) work_end.delete(index);
      end
    end
    active <= work_end.size() + set_due.size();
    quiet_pipe <= {quiet_pipe[QUIET_LAG-1:0], work_end.size() + set_due.size() == 0};
  end

  // Scoreboard
  logic previous_rst;
  logic previous_rst_2;
  logic previous_bist;
  logic previous_fence_valid;

  task automatic flush;
    desc_expected.delete();
    host_expected.delete();
    edge_expected.delete();
    fence_expected.delete();
    sets_accepted = 0;
    edges_accepted = 0;
    fences_accepted = 0;
    descs_accepted = 0;
    hosts_accepted = 0;
    bad_accepted = 0;
    sets_written = 0;
    edges_issued = 0;
    fences_taken = 0;
    descs_taken = 0;
    hosts_taken = 0;
    bad_seen = 0;
  endtask

  function automatic flit_t record(input logic [255:0] data);
    flit_t entry;
    entry.data = data;
    entry.sets_before = sets_accepted;
    entry.edges_before = edges_accepted;
    entry.fences_before = fences_accepted;
    entry.descs_before = descs_accepted;
    entry.hosts_before = hosts_accepted;
    return entry;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      flush();
    end else if (cycle > 2) begin
      // port
      if (previous_rst && noc_in_ready) fail("noc_in_ready high in reset");
      if (previous_rst_2 && !previous_rst && !noc_in_ready && !bist_active) fail("not ready in the second cycle after reset");
      if (previous_bist && noc_in_ready) fail("noc_in_ready high during BIST");
      if (noc_in_valid && noc_in_ready) begin
        flit_t entry;
        entry = record(noc_in_data);
        if (flit_bad(noc_in_data)) begin
          bad_accepted++;
        end else begin
          case (noc_in_data[255:252])
            FLIT_DESC: begin
              desc_expected.push_back(entry);
              descs_accepted++;
              if (sets_accepted > sets_written) desc_set_waits++;
              total_descs++;
            end
            FLIT_EDGE: begin
              edge_expected.push_back(entry);
              edges_accepted++;
            end
            FLIT_GET: begin
              host_expected.push_back(entry);
              hosts_accepted++;
            end
            FLIT_SET: begin
              host_expected.push_back(entry);
              hosts_accepted++;
              sets_accepted++;
              total_sets++;
            end
            default: begin
              fence_expected.push_back(entry);
              fences_accepted++;
              total_fences++;
            end
          endcase
        end
      end

      // nothing leaves the decoder during BIST
      if (previous_bist && (edge_wr_valid || bad_flit || (fence_valid && !previous_fence_valid)))
        fail("flit decoded during BIST");

      // edge writes
      if (edge_wr_valid) begin
        if (edge_expected.size() == 0) begin
          fail("edge write not sent");
        end else begin
          flit_t entry;
          entry = edge_expected.pop_front();
          if (edge_wr_data != entry.data[127:0] || edge_wr_addr != entry.data[135:128] || edge_wr_bank != entry.data[138:136])
            fail("edge write fields wrong");
          if (fences_taken < entry.fences_before) fail("edge write passed a FENCE");
        end
        edges_issued++;
      end

      // descriptors
      if (desc_valid && desc_ready) begin
        if (desc_expected.size() == 0) begin
          fail("descriptor not sent");
        end else begin
          flit_t entry;
          entry = desc_expected.pop_front();
          if (desc_operand != entry.data[31:0] || desc_u != entry.data[41:32] || desc_v != entry.data[51:42]
              || desc_op != entry.data[52] || desc_tag != entry.data[251:236])
            fail("descriptor fields wrong");
          if (sets_written < entry.sets_before) fail("descriptor passed an unwritten SET");
          if (edges_issued < entry.edges_before) fail("descriptor passed an edge write");
          if (fences_taken < entry.fences_before) fail("descriptor passed a FENCE");
        end
        descs_taken++;
      end

      // GET and SET
      if (host_valid && host_ready) begin
        if (host_expected.size() == 0) begin
          fail("host request not sent");
        end else begin
          flit_t entry;
          logic is_set;
          entry = host_expected.pop_front();
          is_set = entry.data[255:252] == FLIT_SET;
          if (host_is_set != is_set || host_tag != entry.data[251:236]
              || host_vertex != (is_set ? entry.data[73:64] : entry.data[9:0])
              || (is_set && host_value != entry.data[63:0]))
            fail("host request fields wrong");
          if (fences_taken < entry.fences_before) fail("host request passed a FENCE");
        end
        hosts_taken++;
      end

      // FENCE leaves the decoder only on a quiet tile with all earlier work out
      if (dut.pop_fence) begin
        flit_t entry;
        if (fence_expected.size() == 0) begin
          fail("FENCE not sent");
        end else begin
          entry = fence_expected[0];
          if (active != 0) fail("FENCE released while the tile was busy");
          if (descs_taken < entry.descs_before || hosts_taken < entry.hosts_before || edges_issued < entry.edges_before)
            fail("FENCE released ahead of earlier requests");
          if (sets_written < entry.sets_before) fail("FENCE released ahead of a SET write");
          if (fences_taken < entry.fences_before) fail("FENCE released ahead of an earlier FENCE");
        end
      end
      if (fence_valid && fence_ready) begin
        if (fence_expected.size() == 0) begin
          fail("FENCE taken but not sent");
        end else begin
          flit_t entry;
          entry = fence_expected.pop_front();
          if (fence_tag != entry.data[251:236]) fail("FENCE tag wrong");
        end
        fences_taken++;
      end

      if (set_written) sets_written++;
      if (bad_flit) bad_seen++;
    end
    previous_rst <= rst;
    previous_rst_2 <= previous_rst;
    previous_bist <= bist_active;
    previous_fence_valid <= fence_valid;
  end

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic drain(input string step);
    sending = 1'b0;
    desc_ready_rate = 100;
    host_ready_rate = 100;
    fence_ready_rate = 100;
    settle(300);
    if (desc_expected.size() + host_expected.size() + edge_expected.size() + fence_expected.size() != 0)
      fail($sformatf("%s: requests left inside", step));
    if (bad_seen != bad_accepted) fail($sformatf("%s: %0d bad flits counted, %0d sent", step, bad_seen, bad_accepted));
    if (busy) fail($sformatf("%s: still busy", step));
    $display("%s: %0d DESC (%0d behind a SET), %0d SET, %0d FENCE, %0d bad", step, total_descs, desc_set_waits,
             total_sets, total_fences, bad_seen);
  endtask

  task automatic send(input logic [255:0] flit);
    directed_flit = flit;
    directed_pending = 1'b1;
    @(posedge clk);
    while (directed_pending || !(noc_in_valid && noc_in_ready)) @(posedge clk);
  endtask

  function automatic logic [255:0] flit_of(input logic [3:0] kind, input logic [15:0] tag, input logic [138:0] body);
    return {kind, tag, 97'd0, body};
  endfunction

  initial begin
    rst = 1'b1;
    bist_active = 1'b0;
    noc_in_valid = 1'b0;
    noc_in_data = '0;
    quiet_pipe = '0;
    active = 0;
    previous_rst = 1'b1;
    previous_rst_2 = 1'b1;
    previous_bist = 1'b0;
    previous_fence_valid = 1'b0;
    flush();
    settle(20);
    rst <= 1'b0;

    // Descriptor behind a slow SET write
    directed = 1'b1;
    set_delay_min = 40;
    set_delay_max = 40;
    send(flit_of(FLIT_SET, 16'h0, {65'd0, 10'd17, 64'h1234_5678_9abc_def0}));
    send(flit_of(FLIT_DESC, 16'h51, {86'd0, 1'b0, 10'd33, 10'd17, 32'd7}));
    while (!(desc_valid && desc_ready)) @(posedge clk);
    if (sets_written != 1) fail("descriptor left before the SET was written");
    set_delay_min = 1;
    set_delay_max = 30;

    // SET, SET, edge writes, FENCE, DESC back to back
    send(flit_of(FLIT_SET, 16'h0, {65'd0, 10'd40, 64'h0000_0011_0000_0000}));
    send(flit_of(FLIT_SET, 16'h0, {65'd0, 10'd41, 64'h0000_0022_0000_0000}));
    send(flit_of(FLIT_EDGE, 16'h0, {3'd1, 8'd9, 128'h4}));
    send(flit_of(FLIT_EDGE, 16'h0, {3'd2, 8'd10, 128'h5}));
    send(flit_of(FLIT_FENCE, 16'h77, 139'd0));
    send(flit_of(FLIT_DESC, 16'h52, {86'd0, 1'b1, 10'd41, 10'd40, 32'd9}));
    directed = 1'b0;
    drain("directed");

    // first flit at an idle tile
    settle(200);
    if (!noc_in_ready) fail("idle tile not ready");
    directed = 1'b1;
    send(flit_of(FLIT_GET, 16'h99, {129'd0, 10'd5}));
    directed = 1'b0;
    drain("idle");

    // random traffic under random readiness
    sending = 1'b1;
    send_rate = 80;
    desc_ready_rate = 50;
    host_ready_rate = 40;
    fence_ready_rate = 50;
    settle(20000);
    drain("random");

    // full rate with slow SET writes
    send_rate = 100;
    desc_ready_rate = 90;
    host_ready_rate = 90;
    set_delay_max = 80;
    sending = 1'b1;
    settle(20000);
    drain("slow SET");
    set_delay_max = 30;

    // BIST windows and resets in mid-traffic
    sending = 1'b1;
    send_rate = 70;
    desc_ready_rate = 50;
    host_ready_rate = 50;
    repeat (40) begin
      settle($urandom_range(50, 400));
      if ($urandom_range(1) == 0) begin
        bist_active <= 1'b1;
        settle($urandom_range(5, 60));
        bist_active <= 1'b0;
      end else begin
        rst <= 1'b1;
        settle($urandom_range(16, 30));
        rst <= 1'b0;
      end
    end
    drain("BIST and reset");

    if (total_fences < 100 || desc_set_waits < 100) fail("too few FENCE or SET-before-DESC cases");
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
