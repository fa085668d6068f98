// Unit testbench of the atomic update unit against a reference array of vertex words
module atomic_unit_tb;
  import douse_pkg::*;

  localparam int LOOKUP_BOUND = 24;

  logic             clk;
  logic             rst;
  int               cycle;

  logic             grp_valid;
  logic             grp_ready;
  logic [3:0]       grp_slot_valid;
  logic [3:0][9:0]  grp_vertex;
  logic [3:0]       grp_op;
  logic [3:0][31:0] grp_operand;
  logic             host_valid;
  logic             host_ready;
  logic             host_is_set;
  logic [9:0]       host_vertex;
  logic [63:0]      host_value;
  logic [15:0]      host_tag;
  logic             rx_valid;
  logic             rx_ready;
  logic [9:0]       rx_vertex;
  logic             rx_op;
  logic [31:0]      rx_operand;
  logic             getr_valid;
  logic             getr_ready;
  logic [15:0]      getr_tag;
  logic [9:0]       getr_vertex;
  logic [63:0]      getr_value;
  logic             set_written;
  logic             lk_req_valid;
  logic             lk_req_ready;
  logic [9:0]       lk_req_vertex;
  logic             lk_req_side;
  logic             lk_rsp_valid;
  logic             lk_rsp_side;
  logic [63:0]      lk_rsp_data;
  logic             bist_active;
  logic             bist_ce;
  logic             bist_we;
  logic [7:0]       bist_addr;
  logic [63:0]      bist_wd;
  logic [3:0][63:0] vertex_rd;
  logic             local_busy;
  logic             busy;
  logic [2:0]       update_written;
  logic [2:0]       coalesced;

  atomic_unit dut (
    .clk            (clk),
    .rst            (rst),
    .test_en        (1'b0),
    .grp_valid      (grp_valid),
    .grp_ready      (grp_ready),
    .grp_slot_valid (grp_slot_valid),
    .grp_vertex     (grp_vertex),
    .grp_op         (grp_op),
    .grp_operand    (grp_operand),
    .host_valid     (host_valid),
    .host_ready     (host_ready),
    .host_is_set    (host_is_set),
    .host_vertex    (host_vertex),
    .host_value     (host_value),
    .host_tag       (host_tag),
    .rx_valid       (rx_valid),
    .rx_ready       (rx_ready),
    .rx_vertex      (rx_vertex),
    .rx_op          (rx_op),
    .rx_operand     (rx_operand),
    .getr_valid     (getr_valid),
    .getr_ready     (getr_ready),
    .getr_tag       (getr_tag),
    .getr_vertex    (getr_vertex),
    .getr_value     (getr_value),
    .set_written    (set_written),
    .lk_req_valid   (lk_req_valid),
    .lk_req_ready   (lk_req_ready),
    .lk_req_vertex  (lk_req_vertex),
    .lk_req_side    (lk_req_side),
    .lk_rsp_valid   (lk_rsp_valid),
    .lk_rsp_side    (lk_rsp_side),
    .lk_rsp_data    (lk_rsp_data),
    .bist_active    (bist_active),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wd        (bist_wd),
    .vertex_rd      (vertex_rd),
    .local_busy     (local_busy),
    .busy           (busy),
    .update_written (update_written),
    .coalesced      (coalesced)
  );

  // stimulus queues
  typedef struct {
    int               at;
    logic [3:0]       valid;
    logic [3:0][9:0]  vertex;
    logic [3:0]       op;
    logic [3:0][31:0] operand;
  } group_t;

  typedef struct {
    int          at;
    logic        is_set;
    logic [9:0]  vertex;
    logic [63:0] value;
    logic [15:0] tag;
  } host_t;

  typedef struct {
    int          at;
    logic [9:0]  vertex;
    logic        op;
    logic [31:0] operand;
  } update_t;

  typedef struct {
    int         at;
    logic [9:0] vertex;
    logic       side;
  } lookup_t;

  group_t  group_source[$];
  group_t  group_held[$];
  host_t   host_source[$];
  update_t link_source[$];
  lookup_t lookup_source[$];

  // reference
  logic [63:0] ref_mem [1024];
  logic [63:0] get_expect [int];
  logic        lookup_open [2];
  logic [9:0]  lookup_vertex [2];
  int          lookup_start [2];
  logic [31:0] lookup_pointers [2][$];

  int errors;
  int getr_ready_percent;
  int updates_taken;
  int rmw_counted;
  int coalesce_counted;
  int set_pulses;
  int sets_taken;
  int gets_taken;
  int lookups_taken;
  int lookup_worst;
  int both_wait_cycles;
  int alternation_errors;
  logic last_both_wait;
  logic last_side;
  int local_take_cycle;
  logic check_lookup_bound;
  logic [9:0] spacing_vertex;
  int spacing_takes[$];
  int block_run [4];

  function automatic logic [63:0] mem_word(input logic [9:0] vertex);
    case (vertex[1:0])
      2'd0: return dut.u_vertex_bank0.mem[vertex[9:2]];
      2'd1: return dut.u_vertex_bank1.mem[vertex[9:2]];
      2'd2: return dut.u_vertex_bank2.mem[vertex[9:2]];
      default: return dut.u_vertex_bank3.mem[vertex[9:2]];
    endcase
  endfunction

  function automatic int bank_accesses(input int bank);
    case (bank)
      0: return dut.u_vertex_bank0.accesses;
      1: return dut.u_vertex_bank1.accesses;
      2: return dut.u_vertex_bank2.accesses;
      default: return dut.u_vertex_bank3.accesses;
    endcase
  endfunction

  function automatic int all_accesses();
    return bank_accesses(0) + bank_accesses(1) + bank_accesses(2) + bank_accesses(3);
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic apply_update(input logic [9:0] vertex, input logic op, input logic [31:0] operand);
    if (op == OP_MIN) begin
      if (operand < ref_mem[vertex][31:0]) ref_mem[vertex][31:0] = operand;
    end else begin
      ref_mem[vertex][31:0] = ref_mem[vertex][31:0] + operand;
    end
    updates_taken++;
  endtask

  int trace_vertex = -1;

  task automatic apply_set(input logic [9:0] vertex, input logic [63:0] value);
    if (int'(vertex) == trace_vertex) $display("trace %0d: SET vertex %0d pointer %h", cycle, vertex, value[63:32]);
    ref_mem[vertex] = value;
    for (int s = 0; s < 2; s++) begin
      if (lookup_open[s] && lookup_vertex[s] == vertex) lookup_pointers[s].push_back(value[63:32]);
    end
  endtask

  // clock and cycle count
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // drive at the falling edge, then record what the next rising edge will transfer
  always @(negedge clk) begin
    grp_valid = group_source.size() > 0 && group_source[0].at <= cycle;
    if (group_source.size() > 0) begin
      grp_slot_valid = group_source[0].valid;
      grp_vertex = group_source[0].vertex;
      grp_op = group_source[0].op;
      grp_operand = group_source[0].operand;
    end
    host_valid = host_source.size() > 0 && host_source[0].at <= cycle;
    if (host_source.size() > 0) begin
      host_is_set = host_source[0].is_set;
      host_vertex = host_source[0].vertex;
      host_value = host_source[0].value;
      host_tag = host_source[0].tag;
    end
    rx_valid = link_source.size() > 0 && link_source[0].at <= cycle;
    if (link_source.size() > 0) begin
      rx_vertex = link_source[0].vertex;
      rx_op = link_source[0].op;
      rx_operand = link_source[0].operand;
    end
    lk_req_valid = lookup_source.size() > 0 && lookup_source[0].at <= cycle && !lookup_open[lookup_source[0].side];
    if (lookup_source.size() > 0) begin
      lk_req_vertex = lookup_source[0].vertex;
      lk_req_side = lookup_source[0].side;
    end
    getr_ready = $urandom_range(99) < getr_ready_percent;

    #1;
    if (!rst) monitor();
  end

  task automatic monitor();
    logic both_wait;

    if (group_held.size() > 0 && !local_busy) fail("local_busy low with a dispatch group held");

    // slots taken from the held dispatch group
    if (dut.group_active && dut.slot_take != 4'b0000) begin
      if (group_held.size() == 0) begin
        fail("dispatch slot taken with no group held");
      end else begin
        for (int i = 0; i < 4; i++) begin
          if (dut.slot_take[i]) begin
            if (!group_held[0].valid[i]) fail($sformatf("slot %0d taken twice", i));
            if (dut.group_vertex[i] != group_held[0].vertex[i]) fail($sformatf("slot %0d holds the wrong vertex", i));
            for (int j = 0; j < i; j++) begin
              if (group_held[0].valid[j] && group_held[0].vertex[j] == group_held[0].vertex[i]) begin
                fail($sformatf("slot %0d overtook slot %0d of the same vertex", i, j));
              end
            end
          end
        end
        for (int i = 0; i < 4; i++) begin
          if (dut.slot_take[i]) begin
            if (group_held[0].vertex[i] == spacing_vertex) spacing_takes.push_back(cycle);
            apply_update(group_held[0].vertex[i], group_held[0].op[i], group_held[0].operand[i]);
            group_held[0].valid[i] = 1'b0;
          end
        end
        if (group_held[0].valid == 4'b0000) void'(group_held.pop_front());
        local_take_cycle = cycle;
      end
    end
    if (dut.side_active && dut.group_active) fail("both groups active");

    // side group
    if (host_valid && host_ready) begin
      if (host_source[0].is_set) begin
        apply_set(host_vertex, host_value);
        sets_taken++;
      end else begin
        if (get_expect.exists(int'(host_tag))) fail("GET tag reused while pending");
        get_expect[int'(host_tag)] = ref_mem[host_vertex];
        gets_taken++;
      end
      void'(host_source.pop_front());
      local_take_cycle = cycle;
    end
    if (rx_valid && rx_ready) begin
      apply_update(rx_vertex, rx_op, rx_operand);
      void'(link_source.pop_front());
    end

    // dispatch handshake
    if (grp_valid && grp_ready) begin
      group_held.push_back(group_source.pop_front());
    end

    // GET results, each tag exactly once
    if (getr_valid && getr_ready) begin
      if (!get_expect.exists(int'(getr_tag))) begin
        fail($sformatf("GETR with unknown tag %0d", getr_tag));
      end else begin
        if (getr_value != get_expect[int'(getr_tag)]) begin
          fail($sformatf("GETR tag %0d vertex %0d value %h expected %h", getr_tag, getr_vertex, getr_value, get_expect[int'(getr_tag)]));
        end
        get_expect.delete(int'(getr_tag));
      end
    end

    // lookups
    if (lk_rsp_valid) begin
      logic found;
      if (!lookup_open[lk_rsp_side]) begin
        fail("lookup response without request");
      end else begin
        found = 1'b0;
        foreach (lookup_pointers[lk_rsp_side][k]) begin
          if (lookup_pointers[lk_rsp_side][k] == lk_rsp_data[63:32]) found = 1'b1;
        end
        if (!found) fail($sformatf("lookup of vertex %0d returned pointer %h", lookup_vertex[lk_rsp_side], lk_rsp_data[63:32]));
        if (cycle - lookup_start[lk_rsp_side] > lookup_worst) lookup_worst = cycle - lookup_start[lk_rsp_side];
        if (check_lookup_bound && cycle - lookup_start[lk_rsp_side] > LOOKUP_BOUND) fail($sformatf("lookup waited %0d cycles", cycle - lookup_start[lk_rsp_side]));
        lookup_open[lk_rsp_side] = 1'b0;
      end
    end
    if (lk_req_valid && lk_req_ready) begin
      if (int'(lk_req_vertex) == trace_vertex) $display("trace %0d: lookup request side %0d pointer now %h", cycle, lk_req_side, ref_mem[lk_req_vertex][63:32]);
      lookup_open[lk_req_side] = 1'b1;
      lookup_vertex[lk_req_side] = lk_req_vertex;
      lookup_start[lk_req_side] = cycle;
      lookup_pointers[lk_req_side].delete();
      lookup_pointers[lk_req_side].push_back(ref_mem[lk_req_vertex][63:32]);
      lookups_taken++;
      void'(lookup_source.pop_front());
    end

    // an aged lookup stops allocation on its bank for five cycles at most
    for (int b = 0; b < 4; b++) begin
      block_run[b] = dut.lookup_block[b] ? block_run[b] + 1 : 0;
      if (block_run[b] > 5) fail($sformatf("allocation on bank %0d stopped for %0d cycles", b, block_run[b]));
    end

    // counters
    rmw_counted += int'(update_written);
    coalesce_counted += int'(coalesced);
    set_pulses += int'(set_written);

    // group alternation
    both_wait = dut.group_has && dut.side_has && !bist_active;
    if (both_wait) both_wait_cycles++;
    if (both_wait && last_both_wait && dut.side_active == last_side) alternation_errors++;
    last_both_wait = both_wait;
    last_side = dut.side_active;

    // a local update taken last cycle is pending now
    if (local_take_cycle == cycle - 1 && !local_busy) fail("local_busy low right after a local update entered the table");
  endtask

  // stimulus helpers
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain(input string phase);
    int guard;
    int quiet;
    guard = 0;
    quiet = 0;
    // A handshake seen by the monitor lands one edge later, so idle must hold twice.
    while (quiet < 2 && guard < 200000) begin
      @(negedge clk);
      #2;
      guard++;
      if (group_source.size() > 0 || group_held.size() > 0 || host_source.size() > 0
          || link_source.size() > 0 || lookup_source.size() > 0 || lookup_open[0] || lookup_open[1]
          || get_expect.size() > 0 || busy) quiet = 0;
      else quiet++;
    end
    wait_cycles(2);
    if (guard >= 200000) begin
      fail($sformatf("%s did not drain", phase));
      $display("  queues: group %0d held %0d host %0d link %0d lookup %0d open %0d%0d gets %0d busy %0d",
               group_source.size(), group_held.size(), host_source.size(), link_source.size(),
               lookup_source.size(), lookup_open[0], lookup_open[1], get_expect.size(), busy);
      $display("  unit: get_busy %0d getr_valid %0d host_valid %0d host_ready %0d side_active %0d group_valid %b",
               dut.get_busy, getr_valid, host_valid, host_ready, dut.side_active, dut.group_valid);
    end
    if (local_busy || busy) fail($sformatf("%s left the unit busy", phase));
    for (int v = 0; v < 1024; v++) begin
      if (mem_word(10'(v)) != ref_mem[v]) fail($sformatf("%s vertex %0d holds %h expected %h", phase, v, mem_word(10'(v)), ref_mem[v]));
    end
    if (rmw_counted + coalesce_counted != updates_taken) begin
      fail($sformatf("%s counted %0d writes and %0d coalesced for %0d updates", phase, rmw_counted, coalesce_counted, updates_taken));
    end
    if (set_pulses != sets_taken) fail($sformatf("%s saw %0d set_written pulses for %0d SETs", phase, set_pulses, sets_taken));
    if (all_accesses() != 2 * rmw_counted + sets_taken + gets_taken + lookups_taken) begin
      fail($sformatf("%s made %0d bank accesses, expected %0d", phase, all_accesses(), 2 * rmw_counted + sets_taken + gets_taken + lookups_taken));
    end
    $display("%-12s updates %0d  written %0d  coalesced %0d  GET %0d  SET %0d  lookups %0d (worst %0d cycles)",
             phase, updates_taken, rmw_counted, coalesce_counted, gets_taken, sets_taken, lookups_taken, lookup_worst);
  endtask

  task automatic clear_counts();
    updates_taken = 0;
    rmw_counted = 0;
    coalesce_counted = 0;
    set_pulses = 0;
    sets_taken = 0;
    gets_taken = 0;
    lookups_taken = 0;
    lookup_worst = 0;
    dut.u_vertex_bank0.accesses = 0;
    dut.u_vertex_bank1.accesses = 0;
    dut.u_vertex_bank2.accesses = 0;
    dut.u_vertex_bank3.accesses = 0;
  endtask

  function automatic group_t one_slot(input int at, input logic [9:0] vertex, input logic op, input logic [31:0] operand);
    group_t group;
    group.at = at;
    group.valid = 4'b0001;
    group.vertex = '0;
    group.op = '0;
    group.operand = '0;
    group.vertex[0] = vertex;
    group.op[0] = op;
    group.operand[0] = operand;
    return group;
  endfunction

  function automatic logic [31:0] random_operand(input logic op);
    if (op == OP_MIN) return $urandom();
    return 32'($urandom_range(1000));
  endfunction

  // pairs of updates to one vertex at every spacing
  task automatic spacing_phase();
    int expected;
    int delay;
    int coalesce_base;
    logic [9:0] vertex;
    logic [1:0] ops;
    for (int source = 0; source < 3; source++) begin
      for (int gap = 0; gap < 8; gap++) begin
        for (int pair = 0; pair < 4; pair++) begin
          ops = 2'(pair);
          vertex = 10'($urandom_range(1023));
          spacing_vertex = vertex;
          spacing_takes.delete();
          coalesce_base = coalesce_counted;
          case (source)
            0: begin
              if (gap == 0) begin
                group_t group;
                group = one_slot(cycle + 2, vertex, ops[0], random_operand(ops[0]));
                group.valid = 4'b0011;
                group.vertex[1] = vertex;
                group.op[1] = ops[1];
                group.operand[1] = random_operand(ops[1]);
                group_source.push_back(group);
              end else begin
                group_source.push_back(one_slot(cycle + 2, vertex, ops[0], random_operand(ops[0])));
                group_source.push_back(one_slot(cycle + 2 + gap, vertex, ops[1], random_operand(ops[1])));
              end
            end
            1: begin
              group_source.push_back(one_slot(cycle + 2, vertex, ops[0], random_operand(ops[0])));
              link_source.push_back('{at: cycle + 2 + gap, vertex: vertex, op: ops[1], operand: random_operand(ops[1])});
            end
            default: begin
              link_source.push_back('{at: cycle + 2, vertex: vertex, op: ops[0], operand: random_operand(ops[0])});
              group_source.push_back(one_slot(cycle + 2 + gap, vertex, ops[1], random_operand(ops[1])));
            end
          endcase
          drain($sformatf("spacing %0d %0d %0d", source, gap, pair));
          // Only the dispatch pairs arrive in a known decision cycle, so the cutoff is exact there.
          if (source == 0) begin
            expected = (ops[0] == ops[1] && gap <= 2) ? 1 : 0;
            if (coalesce_counted - coalesce_base != expected) begin
              fail($sformatf("gap %0d ops %0d/%0d coalesced %0d, expected %0d", gap, ops[0], ops[1], coalesce_counted - coalesce_base, expected));
            end
            // A stalled update allocates in t+6, after the entry retired in t+5.
            if (expected == 1) delay = gap == 0 ? 1 : gap;
            else delay = gap >= 6 ? gap : 6;
            if (spacing_takes.size() != 2) fail($sformatf("gap %0d saw %0d takes", gap, spacing_takes.size()));
            else if (spacing_takes[1] - spacing_takes[0] != delay) begin
              fail($sformatf("gap %0d ops %0d/%0d second update taken after %0d cycles, expected %0d", gap, ops[0], ops[1], spacing_takes[1] - spacing_takes[0], delay));
            end
          end
        end
      end
    end
  endtask

  // two distinct new updates a cycle, optionally two table hits as well
  task automatic throughput_phase(input string phase, input logic with_hits, input logic with_lookups);
    int start_accesses [4];
    int start_cycle;
    int stalls;
    group_t group;
    group_t previous;
    for (int j = 0; j < 400; j++) begin
      group.at = 0;
      group.valid = with_hits && j > 0 ? 4'b1111 : 4'b0011;
      for (int s = 0; s < 2; s++) begin
        group.vertex[s] = {8'(j / 2), 2'((j % 2) * 2 + s)};
        group.op[s] = OP_ADD;
        group.operand[s] = random_operand(OP_ADD);
      end
      for (int s = 2; s < 4; s++) begin
        group.vertex[s] = j > 0 ? previous.vertex[s - 2] : '0;
        group.op[s] = OP_ADD;
        group.operand[s] = random_operand(OP_ADD);
      end
      previous = group;
      group_source.push_back(group);
    end
    if (with_lookups) begin
      for (int k = 0; k < 24; k++) begin
        lookup_source.push_back('{at: 0, vertex: 10'($urandom_range(1023)), side: 1'(k % 2)});
      end
    end
    wait_cycles(20);
    for (int b = 0; b < 4; b++) start_accesses[b] = bank_accesses(b);
    start_cycle = cycle;
    stalls = 0;
    repeat (200) begin
      @(negedge clk);
      #2;
      if (grp_valid && !grp_ready) stalls++;
    end
    for (int b = 0; b < 4; b++) begin
      if (!with_lookups && bank_accesses(b) - start_accesses[b] != cycle - start_cycle) begin
        fail($sformatf("%s bank %0d accessed %0d of %0d cycles", phase, b, bank_accesses(b) - start_accesses[b], cycle - start_cycle));
      end
    end
    if (!with_lookups && stalls != 0) fail($sformatf("%s dispatch stalled %0d cycles", phase, stalls));
    $display("%-12s bank duty %0d/%0d/%0d/%0d of %0d cycles, %0d dispatch stall cycles", phase,
             bank_accesses(0) - start_accesses[0], bank_accesses(1) - start_accesses[1],
             bank_accesses(2) - start_accesses[2], bank_accesses(3) - start_accesses[3], cycle - start_cycle, stalls);
    drain(phase);
  endtask

  // random traffic to few vertices from every source
  task automatic random_phase(input string phase, input int groups, input int vertices, input int gap_max, input logic saturate_side);
    logic [9:0] pool [16];
    int at;
    int tag;
    group_t group;
    for (int k = 0; k < vertices; k++) pool[k] = 10'($urandom_range(1023));
    at = cycle;
    tag = $urandom_range(1000);
    for (int j = 0; j < groups; j++) begin
      at += $urandom_range(gap_max);
      group.at = at;
      group.valid = 4'($urandom_range(1, 15));
      for (int s = 0; s < 4; s++) begin
        group.vertex[s] = pool[$urandom_range(vertices - 1)];
        group.op[s] = 1'($urandom_range(1));
        group.operand[s] = random_operand(group.op[s]);
      end
      group_source.push_back(group);
      if (saturate_side || $urandom_range(3) == 0) begin
        logic op;
        op = 1'($urandom_range(1));
        link_source.push_back('{at: saturate_side ? 0 : at + int'($urandom_range(gap_max)), vertex: pool[$urandom_range(vertices - 1)], op: op, operand: random_operand(op)});
      end
      if ($urandom_range(5) == 0) begin
        logic [63:0] value;
        value = {$urandom(), $urandom()};
        tag++;
        host_source.push_back('{at: at, is_set: 1'($urandom_range(1)), vertex: pool[$urandom_range(vertices - 1)], value: value, tag: 16'(tag)});
      end
      if ($urandom_range(7) == 0) begin
        lookup_source.push_back('{at: at, vertex: pool[$urandom_range(vertices - 1)], side: 1'($urandom_range(1))});
      end
    end
    drain(phase);
  endtask

  // SET then lookup of the same vertex, back to back
  task automatic set_lookup_phase();
    logic [9:0] vertex;
    for (int k = 0; k < 16; k++) begin
      vertex = 10'($urandom_range(1023));
      host_source.push_back('{at: cycle + 2, is_set: 1'b1, vertex: vertex, value: {$urandom(), $urandom()}, tag: 16'(k)});
      lookup_source.push_back('{at: cycle + 2 + (k % 4), vertex: vertex, side: 1'(k % 2)});
      group_source.push_back(one_slot(cycle + 2, vertex, OP_ADD, 32'd1));
      drain("set-lookup");
    end
  endtask

  // BIST owns the ports and nothing is accepted
  task automatic bist_phase();
    logic [63:0] pattern;
    @(posedge clk);
    #2;
    bist_active = 1'b1;
    group_source.push_back(one_slot(0, 10'd5, OP_ADD, 32'd1));
    host_source.push_back('{at: 0, is_set: 1'b0, vertex: 10'd6, value: '0, tag: 16'd77});
    link_source.push_back('{at: 0, vertex: 10'd7, op: OP_ADD, operand: 32'd2});
    lookup_source.push_back('{at: 0, vertex: 10'd8, side: 1'b0});
    bist_we = 1'b1;
    bist_ce = 1'b1;
    for (int a = 0; a < 4; a++) begin
      bist_addr = 8'(a);
      bist_wd = {32'hA5A5_0000, 32'(a)};
      @(posedge clk);
      #2;
      if (grp_ready || host_ready || rx_ready || lk_req_ready) fail("a request was accepted during BIST");
      if (busy) fail("unit busy during BIST");
    end
    bist_we = 1'b0;
    for (int a = 0; a < 4; a++) begin
      bist_addr = 8'(a);
      @(posedge clk);
      #2;
      pattern = {32'hA5A5_0000, 32'(a)};
      for (int b = 0; b < 4; b++) begin
        if (vertex_rd[b] != pattern) fail($sformatf("BIST read of bank %0d word %0d gave %h", b, a, vertex_rd[b]));
      end
    end
    bist_ce = 1'b0;
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) ref_mem[a * 4 + b] = {32'hA5A5_0000, 32'(a)};
    end
    clear_counts();
    bist_active = 1'b0;
    drain("bist");
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("trace=%d", trace_vertex));
    void'($urandom(seed));
    errors = 0;
    rst = 1'b1;
    grp_valid = 1'b0;
    host_valid = 1'b0;
    rx_valid = 1'b0;
    lk_req_valid = 1'b0;
    getr_ready = 1'b1;
    getr_ready_percent = 100;
    bist_active = 1'b0;
    bist_ce = 1'b0;
    bist_we = 1'b0;
    bist_addr = '0;
    bist_wd = '0;
    lookup_open[0] = 1'b0;
    lookup_open[1] = 1'b0;
    last_both_wait = 1'b0;
    last_side = 1'b0;
    local_take_cycle = -10;
    check_lookup_bound = 1'b0;
    spacing_vertex = '1;
    for (int b = 0; b < 4; b++) block_run[b] = 0;
    both_wait_cycles = 0;
    alternation_errors = 0;
    for (int v = 0; v < 1024; v++) begin
      logic [63:0] word;
      word = {$urandom(), $urandom()};
      ref_mem[v] = word;
      case (v % 4)
        0: dut.u_vertex_bank0.mem[v / 4] = word;
        1: dut.u_vertex_bank1.mem[v / 4] = word;
        2: dut.u_vertex_bank2.mem[v / 4] = word;
        default: dut.u_vertex_bank3.mem[v / 4] = word;
      endcase
    end
    wait_cycles(4);
    @(negedge clk);
    rst = 1'b0;
    clear_counts();

    spacing_phase();
    clear_counts();
    throughput_phase("throughput", 1'b0, 1'b0);
    clear_counts();
    throughput_phase("hits", 1'b1, 1'b0);
    clear_counts();
    check_lookup_bound = 1'b1;
    throughput_phase("lookups", 1'b0, 1'b1);
    check_lookup_bound = 1'b0;
    clear_counts();
    set_lookup_phase();
    clear_counts();
    getr_ready_percent = 60;
    random_phase("random", 3000, 6, 7, 1'b0);
    clear_counts();
    random_phase("dense", 3000, 3, 1, 1'b0);
    clear_counts();
    getr_ready_percent = 30;
    random_phase("host", 1500, 2, 3, 1'b0);
    clear_counts();
    getr_ready_percent = 90;
    both_wait_cycles = 0;
    alternation_errors = 0;
    random_phase("alternation", 2000, 12, 0, 1'b1);
    $display("alternation  %0d cycles with both groups waiting, %0d without a turn change", both_wait_cycles, alternation_errors);
    if (both_wait_cycles < 500) fail("alternation phase did not make both groups wait");
    if (alternation_errors != 0) fail("groups did not alternate");
    clear_counts();
    bist_phase();

    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL (%0d errors)", errors);
    $finish;
  end

endmodule

// Behavioural vertex bank: read data the cycle after ce, poison when nothing was read
module sram_vertex (
  input  logic        clk,
  input  logic        test_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wd,
  output logic [63:0] rd,
  input  logic        bist_active,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wd
);

  logic [63:0] mem [256];
  int          accesses;
  logic        select_ce;
  logic        select_we;
  logic [7:0]  select_addr;
  logic [63:0] select_wd;

  assign select_ce = bist_active ? bist_ce : ce;
  assign select_we = bist_active ? bist_we : we;
  assign select_addr = bist_active ? bist_addr : addr;
  assign select_wd = bist_active ? bist_wd : wd;

  always @(posedge clk) begin
    if (select_ce && select_we) begin
      mem[select_addr] <= select_wd;
      rd <= 64'hDEAD_BEEF_DEAD_BEEF;
    end else if (select_ce) begin
      rd <= mem[select_addr];
    end else begin
      rd <= 64'hDEAD_BEEF_DEAD_BEEF;
    end
    if (!bist_active && ce) accesses <= accesses + 1;
  end

endmodule
