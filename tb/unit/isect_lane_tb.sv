// Intersection path testbench: lanes, address generators, crossbar and dispatch

// behavioural edge bank, read data valid the cycle after ce
module sram_edge (
  input  logic clk,
  input  logic test_en,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [127:0] wd,
  output logic [127:0] rd,
  input  logic bist_active,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [7:0] bist_addr,
  input  logic [127:0] bist_wd
);

  logic [127:0] memory [256];
  logic select_ce;
  logic select_we;
  logic [7:0] select_addr;
  logic [127:0] select_wd;

  assign select_ce = bist_active ? bist_ce : ce;
  assign select_we = bist_active ? bist_we : we;
  assign select_addr = bist_active ? bist_addr : addr;
  assign select_wd = bist_active ? bist_wd : wd;

  always @(posedge clk) begin
    if (select_ce) begin
      if (select_we) begin
        memory[select_addr] <= select_wd;
      end else begin
        rd <= memory[select_addr];
      end
    end
  end

  logic unused_test_en;
  assign unused_test_en = test_en;

endmodule

module isect_lane_tb #(
  parameter int LANES = 4
);
  import douse_pkg::*;

  localparam int BANKS = 2 * LANES;
  localparam int OPERANDS = 2 * LANES;
  localparam int OPERAND_BITS = $clog2(OPERANDS);
  localparam logic [21:0] TILE = 22'h12345;
  localparam logic [21:0] NEIGHBOR = 22'h0abcd;
  localparam int THROUGHPUT_LIMIT = 140;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int cycle = 0;
  int errors = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // descriptor sources
  logic [LANES-1:0] start_valid;
  logic [LANES-1:0] start_ready;
  logic [LANES-1:0][31:0] start_ptr_a;
  logic [LANES-1:0][31:0] start_ptr_b;
  logic [LANES-1:0] start_op;
  logic [LANES-1:0][31:0] start_operand;
  logic [LANES-1:0][15:0] start_tag;

  // streams
  logic [OPERANDS-1:0] ctx_valid;
  logic [OPERANDS-1:0][2:0] ctx_bank;
  logic [OPERANDS-1:0][7:0] ctx_addr;
  logic [OPERANDS-1:0][8:0] ctx_words;
  logic [OPERANDS-1:0] opnd_valid;
  logic [OPERANDS-1:0][127:0] opnd_data;
  logic [OPERANDS-1:0] opnd_pop;
  logic [BANKS-1:0] rd_valid;
  logic [BANKS-1:0][OPERAND_BITS-1:0] rd_operand;
  logic [BANKS-1:0][127:0] bank_rd;
  logic [BANKS-1:0] bank_busy;

  // matches and results
  logic [LANES-1:0][1:0] match_valid;
  logic [LANES-1:0][1:0][31:0] match_key;
  logic [LANES-1:0] lane_op;
  logic [LANES-1:0][31:0] lane_operand;
  logic [LANES-1:0][1:0] match_take;
  logic [LANES-1:0] done_valid;
  logic [LANES-1:0] done_ready;
  logic [LANES-1:0][15:0] done_tag;
  logic [LANES-1:0][31:0] done_matches;
  logic [LANES-1:0] lane_busy;

  // edge writes
  logic edge_wr_valid = 1'b0;
  logic [2:0] edge_wr_bank = '0;
  logic [7:0] edge_wr_addr = '0;
  logic [127:0] edge_wr_data = '0;

  // update outputs
  logic grp_valid;
  logic grp_ready;
  logic [3:0] grp_slot_valid;
  logic [3:0][9:0] grp_vertex;
  logic [3:0] grp_op;
  logic [3:0][31:0] grp_operand;
  logic rmt_valid;
  logic rmt_ready;
  logic [31:0] rmt_key;
  logic rmt_op;
  logic [31:0] rmt_operand;
  logic [3:0] drop_count;
  logic [3:0] match_count;
  logic dispatch_busy;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    addr_gen #(.BANK(b), .LANES(LANES)) u_addr_gen (
      .clk(clk),
      .rst(rst),
      .test_en(1'b0),
      .ctx_valid(ctx_valid),
      .ctx_bank(ctx_bank),
      .ctx_addr(ctx_addr),
      .ctx_words(ctx_words),
      .opnd_pop(opnd_pop),
      .edge_wr_valid(edge_wr_valid),
      .edge_wr_bank(edge_wr_bank),
      .edge_wr_addr(edge_wr_addr),
      .edge_wr_data(edge_wr_data),
      .bist_active(1'b0),
      .bist_ce(1'b0),
      .bist_we(1'b0),
      .bist_addr(8'd0),
      .bist_wd(128'd0),
      .rd_valid(rd_valid[b]),
      .rd_operand(rd_operand[b]),
      .bank_rd(bank_rd[b]),
      .busy(bank_busy[b])
    );
  end

  edge_xbar #(.LANES(LANES)) u_edge_xbar (
    .clk(clk),
    .rst(rst),
    .rd_valid(rd_valid),
    .rd_operand(rd_operand),
    .bank_rd(bank_rd),
    .ctx_valid(ctx_valid),
    .ctx_bank(ctx_bank),
    .ctx_words(ctx_words),
    .opnd_valid(opnd_valid),
    .opnd_data(opnd_data)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    isect_lane #(.LANE(l), .LANES(LANES)) u_lane (
      .clk(clk),
      .rst(rst),
      .start_valid(start_valid[l]),
      .start_ready(start_ready[l]),
      .start_ptr_a(start_ptr_a[l]),
      .start_ptr_b(start_ptr_b[l]),
      .start_op(start_op[l]),
      .start_operand(start_operand[l]),
      .start_tag(start_tag[l]),
      .ctx_valid(ctx_valid[2*l +: 2]),
      .ctx_bank(ctx_bank[2*l +: 2]),
      .ctx_addr(ctx_addr[2*l +: 2]),
      .ctx_words(ctx_words[2*l +: 2]),
      .opnd_valid(opnd_valid[2*l +: 2]),
      .opnd_data(opnd_data[2*l +: 2]),
      .opnd_pop(opnd_pop[2*l +: 2]),
      .match_valid(match_valid[l]),
      .match_key(match_key[l]),
      .lane_op(lane_op[l]),
      .lane_operand(lane_operand[l]),
      .match_take(match_take[l]),
      .done_valid(done_valid[l]),
      .done_ready(done_ready[l]),
      .done_tag(done_tag[l]),
      .done_matches(done_matches[l]),
      .busy(lane_busy[l])
    );
  end

  dispatch #(.LANES(LANES)) u_dispatch (
    .clk(clk),
    .rst(rst),
    .match_valid(match_valid),
    .match_key(match_key),
    .lane_op(lane_op),
    .lane_operand(lane_operand),
    .match_take(match_take),
    .tile_id(TILE),
    .neighbor_id(NEIGHBOR),
    .grp_valid(grp_valid),
    .grp_ready(grp_ready),
    .grp_slot_valid(grp_slot_valid),
    .grp_vertex(grp_vertex),
    .grp_op(grp_op),
    .grp_operand(grp_operand),
    .rmt_valid(rmt_valid),
    .rmt_ready(rmt_ready),
    .rmt_key(rmt_key),
    .rmt_op(rmt_op),
    .rmt_operand(rmt_operand),
    .drop_count(drop_count),
    .match_count(match_count),
    .busy(dispatch_busy)
  );

  // reference model state

  typedef struct {
    int lane;
    logic [31:0] ptr_a;
    logic [31:0] ptr_b;
    logic op;
    logic [31:0] operand;
    logic [15:0] tag;
    int expected;
    int taken;
    int accept_cycle;
    int last_take_cycle;
    bit done;
  } descriptor_t;

  // Sized for eight lanes: Verilator mishandles an unpacked array of three queues.
  descriptor_t descriptors[$];
  int waiting[8][$];
  int accepted[8][$];

  // expected keys of each descriptor: 1 expected, 2 seen
  int expect_state[longint];
  int operand_owner[logic [31:0]];

  // per (op, key) aggregate of the updates, from the matches and from the dispatch outputs
  logic [31:0] model_total[longint];
  logic [31:0] output_total[longint];
  int model_drops = 0;
  int output_drops = 0;
  int model_taken = 0;
  int output_taken_count = 0;

  // bank images and word use
  logic [127:0] image[BANKS][256];
  bit word_used[BANKS][256];
  logic [127:0] scratch_data[longint];

  // readiness of the outputs, in percent
  int group_ready_pct = 100;
  int remote_ready_pct = 100;
  int done_ready_pct = 100;

  // read and pop activity
  bit measure = 1'b0;
  int reads[BANKS];
  int first_read[BANKS];
  int last_read[BANKS];
  int both_pops[LANES];
  int any_pop[LANES];

  function automatic logic [31:0] make_pointer(int count, int start, int bank);
    logic [31:0] pointer;
    pointer = '0;
    pointer[POINTER_COUNT_LSB +: 11] = 11'(count);
    pointer[POINTER_START_LSB +: 8] = 8'(start);
    pointer[POINTER_BANK_LSB +: 3] = 3'(bank);
    return pointer;
  endfunction

  function automatic void fold(ref logic [31:0] totals[longint], input logic op,
                               input logic [31:0] key, input logic [31:0] operand);
    longint index;
    index = {31'd0, op, key};
    if (!totals.exists(index)) begin
      totals[index] = operand;
    end else if (op == OP_MIN) begin
      totals[index] = operand < totals[index] ? operand : totals[index];
    end else begin
      totals[index] = totals[index] + operand;
    end
  endfunction

  // drivers

  task automatic write_edge(int bank, int address, logic [127:0] data);
    @(negedge clk);
    edge_wr_valid = 1'b1;
    edge_wr_bank = 3'(bank);
    edge_wr_addr = 8'(address);
    edge_wr_data = data;
    @(negedge clk);
    edge_wr_valid = 1'b0;
  endtask

  // place a sorted list in a bank and return its pointer
  function automatic logic [31:0] place_list(input logic [31:0] keys[$], input int bank,
                                             input int start);
    int words;
    words = (keys.size() + 3) / 4;
    for (int w = 0; w < words; w++) begin
      logic [127:0] word;
      word = {4{32'hdead_0000 | 32'(w)}};
      for (int k = 0; k < 4; k++) begin
        if (4 * w + k < keys.size()) begin
          word[32*k +: 32] = keys[4*w+k];
        end
      end
      image[bank][(start + w) % 256] = word;
      word_used[bank][(start + w) % 256] = 1'b1;
    end
    return make_pointer(keys.size(), start, bank);
  endfunction

  task automatic load_banks();
    for (int b = 0; b < BANKS; b++) begin
      for (int a = 0; a < 256; a++) begin
        if (word_used[b][a]) begin
          write_edge(b, a, image[b][a]);
        end
      end
    end
  endtask

  function automatic int add_descriptor(int lane, logic [31:0] ptr_a, logic [31:0] ptr_b,
                                        logic op, input logic [31:0] keys_a[$],
                                        input logic [31:0] keys_b[$]);
    descriptor_t d;
    int id;
    int ib;
    id = descriptors.size();
    d.lane = lane;
    d.ptr_a = ptr_a;
    d.ptr_b = ptr_b;
    d.op = op;
    d.operand = {20'($urandom), 12'(id)};
    d.tag = 16'(id);
    d.expected = 0;
    d.taken = 0;
    d.accept_cycle = -1;
    d.last_take_cycle = -1;
    d.done = 1'b0;
    ib = 0;
    for (int ia = 0; ia < keys_a.size(); ia++) begin
      while (ib < keys_b.size() && keys_b[ib] < keys_a[ia]) begin
        ib++;
      end
      if (ib < keys_b.size() && keys_b[ib] == keys_a[ia]) begin
        expect_state[{32'(id), keys_a[ia]}] = 1;
        d.expected++;
      end
    end
    descriptors.push_back(d);
    operand_owner[d.operand] = id;
    waiting[lane].push_back(id);
    return id;
  endfunction

  always @(negedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (waiting[l].size() != 0) begin
        descriptor_t d;
        d = descriptors[waiting[l][0]];
        start_valid[l] = 1'b1;
        start_ptr_a[l] = d.ptr_a;
        start_ptr_b[l] = d.ptr_b;
        start_op[l] = d.op;
        start_operand[l] = d.operand;
        start_tag[l] = d.tag;
      end else begin
        start_valid[l] = 1'b0;
        start_ptr_a[l] = 'x;
        start_ptr_b[l] = 'x;
        start_op[l] = 1'bx;
        start_operand[l] = 'x;
        start_tag[l] = 'x;
      end
      done_ready[l] = 32'($urandom_range(99)) < done_ready_pct;
    end
    grp_ready = 32'($urandom_range(99)) < group_ready_pct;
    rmt_ready = 32'($urandom_range(99)) < remote_ready_pct;
  end

  // monitors

  always @(posedge clk) begin
    if (!rst) begin
      for (int l = 0; l < LANES; l++) begin
        if (start_valid[l] && start_ready[l]) begin
          int id;
          id = waiting[l].pop_front();
          descriptors[id].accept_cycle = cycle;
          accepted[l].push_back(id);
        end

        if (match_take[l][1] && !match_take[l][0]) begin
          $display("ERROR lane %0d: match take is not a prefix", l);
          errors++;
        end
        if (match_valid[l][1] && !match_valid[l][0]) begin
          $display("ERROR lane %0d: match slot 1 valid without slot 0", l);
          errors++;
        end

        for (int s = 0; s < 2; s++) begin
          if (match_valid[l][s] && match_take[l][s]) begin
            logic [31:0] key;
            longint index;
            int id;
            key = match_key[l][s];
            if (!operand_owner.exists(lane_operand[l])) begin
              $display("ERROR lane %0d: match with unknown operand %h", l, lane_operand[l]);
              errors++;
            end else begin
              id = operand_owner[lane_operand[l]];
              index = {32'(id), key};
              if (descriptors[id].lane != l || descriptors[id].op != lane_op[l]) begin
                $display("ERROR lane %0d: match of descriptor %0d with wrong lane or op", l, id);
                errors++;
              end
              if (!expect_state.exists(index)) begin
                $display("ERROR lane %0d: descriptor %0d key %h is not common", l, id, key);
                errors++;
              end else if (expect_state[index] == 2) begin
                $display("ERROR lane %0d: descriptor %0d key %h repeated", l, id, key);
                errors++;
              end else begin
                expect_state[index] = 2;
              end
              descriptors[id].taken++;
              descriptors[id].last_take_cycle = cycle;
              model_taken++;
              if (key[31:OWNER_LSB] == TILE || key[31:OWNER_LSB] == NEIGHBOR) begin
                fold(model_total, lane_op[l], key, lane_operand[l]);
              end else begin
                model_drops++;
              end
            end
          end
        end

        if (done_valid[l] && done_ready[l]) begin
          int id;
          if (accepted[l].size() == 0) begin
            $display("ERROR lane %0d: result with no descriptor", l);
            errors++;
          end else begin
            id = accepted[l].pop_front();
            descriptors[id].done = 1'b1;
            if (done_tag[l] != descriptors[id].tag) begin
              $display("ERROR lane %0d: result tag %h, expected %h", l, done_tag[l],
                       descriptors[id].tag);
              errors++;
            end
            if (done_matches[l] != 32'(descriptors[id].expected)
                || descriptors[id].taken != descriptors[id].expected) begin
              $display("ERROR lane %0d: descriptor %0d reports %0d matches, took %0d, expected %0d",
                       l, id, done_matches[l], descriptors[id].taken, descriptors[id].expected);
              errors++;
            end
          end
        end
      end

      if (grp_valid && grp_ready) begin
        for (int g = 0; g < 4; g++) begin
          if (grp_slot_valid[g]) begin
            fold(output_total, grp_op[g], {TILE, grp_vertex[g]}, grp_operand[g]);
          end
        end
      end
      if (rmt_valid && rmt_ready) begin
        if (rmt_key[31:OWNER_LSB] != NEIGHBOR) begin
          $display("ERROR remote update with key %h", rmt_key);
          errors++;
        end
        fold(output_total, rmt_op, rmt_key, rmt_operand);
      end
      output_drops += int'(drop_count);
      output_taken_count += int'(match_count);
    end
  end

  // read duty and pops
  always @(posedge clk) begin
    if (measure) begin
      for (int b = 0; b < BANKS; b++) begin
        if (rd_valid[b]) begin
          if (reads[b] == 0) begin
            first_read[b] = cycle;
          end
          reads[b]++;
          last_read[b] = cycle;
        end
      end
      for (int l = 0; l < LANES; l++) begin
        if (opnd_pop[2*l +: 2] == 2'b11) begin
          both_pops[l]++;
        end
        if (opnd_pop[2*l +: 2] != 2'b00) begin
          any_pop[l]++;
        end
      end
    end
  end

  // operand FIFO bounds and clean idle state, checked inside the units
  bit check_idle = 1'b0;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_check
    always @(posedge clk) begin
      for (int s = 0; s < 2; s++) begin
        if (g_lane[l].u_lane.fifo_count[s] > 3'(OPERAND_FIFO_DEPTH)) begin
          $display("ERROR lane %0d side %0d: operand FIFO holds %0d words", l, s,
                   g_lane[l].u_lane.fifo_count[s]);
          errors++;
        end
        if (check_idle && g_lane[l].u_lane.fifo_count[s] != 3'd0) begin
          $display("ERROR lane %0d side %0d: operand FIFO not empty when idle", l, s);
          errors++;
        end
      end
    end
  end

  bit check_scratch = 1'b0;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_check
    always @(posedge clk) begin
      if (check_scratch) begin
        foreach (scratch_data[index]) begin
          if (int'(index[15:8]) == b
              && g_bank[b].u_addr_gen.u_edge_bank.memory[index[7:0]] != scratch_data[index]) begin
            $display("ERROR bank %0d: edge write to word %0d lost", b, index[7:0]);
            errors++;
          end
        end
      end
    end

    always @(posedge clk) begin
      if (check_idle) begin
        for (int k = 0; k < OPERANDS; k++) begin
          if (g_bank[b].u_addr_gen.credits[k] != 3'(OPERAND_FIFO_DEPTH)
              || g_bank[b].u_addr_gen.stream_words[k] != 9'd0
              || g_bank[b].u_addr_gen.queued_words[k] != 9'd0) begin
            $display("ERROR bank %0d operand %0d: context not idle (credits %0d)", b, k,
                     g_bank[b].u_addr_gen.credits[k]);
            errors++;
          end
        end
      end
    end
  end

  // events that the random runs must reach
  int cancels = 0;
  int discards = 0;
  int queued_sends = 0;
  int match_stalls = 0;
  int shared_banks = 0;
  int merges = 0;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_events
    always @(posedge clk) begin
      if (!rst) begin
        cancels += $countones(g_lane[l].u_lane.cancel);
        discards += $countones(g_lane[l].u_lane.start_discard);
        queued_sends += $countones(g_lane[l].u_lane.send & g_lane[l].u_lane.receive_active);
        if (g_lane[l].u_lane.merge_live && g_lane[l].u_lane.fifo_count[0] != 0
            && g_lane[l].u_lane.fifo_count[1] != 0 && !g_lane[l].u_lane.match_room) begin
          match_stalls++;
        end
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_events
    always @(posedge clk) begin
      if (!rst && $countones(g_bank[b].u_addr_gen.request) > 1) begin
        shared_banks++;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      for (int i = 0; i < 2 * LANES; i++) begin
        merges += $countones(u_dispatch.g_level[0].absorb[i])
                  + $countones(u_dispatch.g_level[1].absorb[i]);
      end
    end
  end

  // phase control

  task automatic clear_phase();
    descriptors.delete();
    expect_state.delete();
    operand_owner.delete();
    model_total.delete();
    output_total.delete();
    scratch_data.delete();
    model_drops = 0;
    output_drops = 0;
    model_taken = 0;
    output_taken_count = 0;
    for (int b = 0; b < BANKS; b++) begin
      for (int a = 0; a < 256; a++) begin
        word_used[b][a] = 1'b0;
      end
    end
  endtask

  task automatic wait_idle(string phase, int limit);
    int start;
    bit pending;
    start = cycle;
    do begin
      @(posedge clk);
      pending = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (waiting[l].size() != 0 || accepted[l].size() != 0 || lane_busy[l]) begin
          pending = 1'b1;
        end
      end
      if (dispatch_busy || bank_busy != '0) begin
        pending = 1'b1;
      end
    end while (pending && cycle - start < limit);
    if (pending) begin
      $display("ERROR %s: not idle after %0d cycles", phase, limit);
      errors++;
    end
    repeat (4) @(posedge clk);
    @(negedge clk);
    check_idle = 1'b1;
    @(negedge clk);
    check_idle = 1'b0;
  endtask

  task automatic check_phase(string phase);
    foreach (descriptors[id]) begin
      if (!descriptors[id].done) begin
        $display("ERROR %s: descriptor %0d never finished", phase, id);
        errors++;
      end
    end
    foreach (expect_state[index]) begin
      if (expect_state[index] != 2) begin
        $display("ERROR %s: descriptor %0d lost key %h", phase, index[63:32], index[31:0]);
        errors++;
      end
    end
    if (model_total.size() != output_total.size()) begin
      $display("ERROR %s: %0d distinct updates expected, %0d seen", phase, model_total.size(),
               output_total.size());
      errors++;
    end
    foreach (model_total[index]) begin
      if (!output_total.exists(index) || output_total[index] != model_total[index]) begin
        $display("ERROR %s: update op %0d key %h total %h, expected %h", phase, index[32],
                 index[31:0], output_total.exists(index) ? output_total[index] : 32'hx,
                 model_total[index]);
        errors++;
      end
    end
    if (model_drops != output_drops) begin
      $display("ERROR %s: %0d drops expected, %0d counted", phase, model_drops, output_drops);
      errors++;
    end
    if (model_taken != output_taken_count) begin
      $display("ERROR %s: %0d matches taken, %0d counted", phase, model_taken, output_taken_count);
      errors++;
    end
    @(negedge clk);
    check_scratch = 1'b1;
    @(negedge clk);
    check_scratch = 1'b0;
  endtask


  // list makers

  function automatic logic [31:0] owner_key(logic [21:0] owner, int low);
    return {owner, 10'(low)};
  endfunction

  // random sorted subset of a sorted pool
  function automatic void pick_list(ref logic [31:0] pool[$], input int count,
                                    ref logic [31:0] keys[$]);
    int remaining;
    keys.delete();
    remaining = count;
    for (int i = 0; i < pool.size() && remaining > 0; i++) begin
      if (32'($urandom_range(pool.size() - i - 1)) < 32'(remaining)) begin
        keys.push_back(pool[i]);
        remaining--;
      end
    end
  endfunction

  // tests

  task automatic random_round(int round, int descriptor_count);
    logic [31:0] pool[$];
    logic [31:0] lists[$][$];
    logic [31:0] pointers[$];
    logic [21:0] owners[4];
    int even_half[$];
    int odd_half[$];
    int cursor[BANKS];
    int filled[BANKS];
    int attempts;
    string phase;

    phase = $sformatf("random round %0d", round);
    clear_phase();
    owners[0] = TILE;
    owners[1] = NEIGHBOR;
    owners[2] = 22'h00777;
    owners[3] = TILE;

    // pool of unique keys, sorted
    begin
      bit seen[logic [31:0]];
      while (pool.size() < 1400) begin
        logic [31:0] key;
        key = owner_key(owners[$urandom_range(3)], $urandom_range(1023));
        if (!seen.exists(key)) begin
          seen[key] = 1'b1;
          pool.push_back(key);
        end
      end
      pool.sort();
    end

    for (int b = 0; b < BANKS; b++) begin
      cursor[b] = $urandom_range(255);
      filled[b] = 0;
    end

    // lists: empty, single, short, long, equal pairs and disjoint pairs
    attempts = 0;
    while (lists.size() < 24 && attempts < 200) begin
      logic [31:0] keys[$];
      int kind;
      int count;
      int bank;
      int words;
      attempts++;
      kind = $urandom_range(9);
      case (kind)
        0: count = 0;
        1: count = 1;
        2: count = $urandom_range(2, 7);
        3: count = $urandom_range(250, 300);
        default: count = $urandom_range(8, 160);
      endcase
      if (kind == 4 && lists.size() != 0) begin
        keys = lists[$urandom_range(lists.size() - 1)];
      end else if (kind == 5) begin
        logic [31:0] half[$];
        for (int i = (lists.size() % 2); i < pool.size(); i += 2) begin
          half.push_back(pool[i]);
        end
        pick_list(half, count, keys);
        if (lists.size() % 2 == 0) begin
          even_half.push_back(lists.size());
        end else begin
          odd_half.push_back(lists.size());
        end
      end else begin
        pick_list(pool, count, keys);
      end
      words = (keys.size() + 3) / 4;
      bank = $urandom_range(BANKS - 1);
      if (filled[bank] + words > 256) begin
        continue;
      end
      pointers.push_back(place_list(keys, bank, cursor[bank] % 256));
      cursor[bank] += words;
      filled[bank] += words;
      lists.push_back(keys);
    end
    load_banks();

    // random pairs, a list with itself, and lists from the two halves of the pool
    for (int i = 0; i < descriptor_count; i++) begin
      int a;
      int b;
      int id;
      int choice;
      a = $urandom_range(lists.size() - 1);
      b = $urandom_range(lists.size() - 1);
      choice = $urandom_range(9);
      if (choice == 0) begin
        b = a;
      end else if (choice == 1 && even_half.size() != 0 && odd_half.size() != 0) begin
        a = even_half[$urandom_range(even_half.size() - 1)];
        b = odd_half[$urandom_range(odd_half.size() - 1)];
      end
      id = add_descriptor($urandom_range(LANES - 1), pointers[a], pointers[b],
                          1'($urandom_range(1)), lists[a], lists[b]);
    end

    // edge writes to spare words while the lanes read
    for (int i = 0; i < 30; i++) begin
      int bank;
      int address;
      logic [127:0] data;
      repeat ($urandom_range(1, 12)) @(negedge clk);
      bank = $urandom_range(BANKS - 1);
      address = $urandom_range(255);
      if (word_used[bank][address]) begin
        continue;
      end
      data = {$urandom, $urandom, $urandom, $urandom};
      scratch_data[{48'(bank), 8'(address)}] = data;
      write_edge(bank, address, data);
    end

    wait_idle(phase, 40000);
    check_phase(phase);
  endtask

  // interleaved 256-key pairs on every lane at once, one key in eight common
  task automatic throughput_run(int per_lane);
    logic [31:0] keys_a[$];
    logic [31:0] keys_b[$];
    logic [31:0] pointer_a[4];
    logic [31:0] pointer_b[4];
    logic [21:0] owner[LANES];
    int worst;
    int worst_later;

    clear_phase();
    for (int l = 0; l < LANES; l++) begin
      case (l % 4)
        2: owner[l] = NEIGHBOR;
        3: owner[l] = 22'h00777;
        default: owner[l] = TILE;
      endcase
    end
    for (int l = 0; l < LANES; l++) begin
      for (int list = 0; list < 4; list++) begin
        keys_a.delete();
        keys_b.delete();
        for (int w = 0; w < 64; w++) begin
          int base;
          base = 16 * w;
          keys_a.push_back(owner_key(owner[l], base));
          keys_a.push_back(owner_key(owner[l], base + 2));
          keys_a.push_back(owner_key(owner[l], base + 4));
          keys_a.push_back(owner_key(owner[l], base + 6));
          keys_b.push_back(owner_key(owner[l], base + 2));
          keys_b.push_back(owner_key(owner[l], base + 3));
          keys_b.push_back(owner_key(owner[l], base + 5));
          keys_b.push_back(owner_key(owner[l], base + 7));
        end
        pointer_a[list] = place_list(keys_a, 2 * l, 64 * list);
        pointer_b[list] = place_list(keys_b, 2 * l + 1, 64 * list);
      end
      for (int i = 0; i < per_lane; i++) begin
        int id;
        id = add_descriptor(l, pointer_a[i % 4], pointer_b[i % 4], 1'b0, keys_a, keys_b);
      end
    end

    // hold the lanes until every bank is loaded
    for (int l = 0; l < LANES; l++) begin
      waiting[l].delete();
    end
    load_banks();
    @(negedge clk);
    foreach (descriptors[id]) begin
      waiting[descriptors[id].lane].push_back(id);
    end

    wait_idle("throughput", 20000);
    check_phase("throughput");

    worst = 0;
    worst_later = 0;
    foreach (descriptors[id]) begin
      int span;
      span = descriptors[id].last_take_cycle - descriptors[id].accept_cycle;
      if (id % per_lane == 0) begin
        worst = span > worst ? span : worst;
      end else begin
        worst_later = span > worst_later ? span : worst_later;
      end
    end
    $display("throughput: %0d descriptors a lane, first %0d cycles, later ones %0d cycles",
             per_lane, worst, worst_later);
    if (per_lane == 1) begin
      $display("FIGURE intersect_cycles %0d", worst);
    end
    if (worst > THROUGHPUT_LIMIT || worst_later > THROUGHPUT_LIMIT) begin
      $display("ERROR throughput: %0d and %0d cycles, limit %0d", worst, worst_later,
               THROUGHPUT_LIMIT);
      errors++;
    end
  endtask

  // dense pairs: two common keys a word pair, one of them the last key of both words, the
  // same keys on every lane in step
  task automatic full_load_run(int per_lane);
    logic [31:0] keys_a[$];
    logic [31:0] keys_b[$];
    logic [31:0] pointer_a[4];
    logic [31:0] pointer_b[4];
    int worst_duty;
    int worst_both;

    clear_phase();
    keys_a.delete();
    keys_b.delete();
    for (int w = 0; w < 64; w++) begin
      int base;
      base = 8 * w;
      keys_a.push_back(owner_key(TILE, base));
      keys_a.push_back(owner_key(TILE, base + 2));
      keys_a.push_back(owner_key(TILE, base + 4));
      keys_a.push_back(owner_key(TILE, base + 7));
      keys_b.push_back(owner_key(TILE, base + 1));
      keys_b.push_back(owner_key(TILE, base + 2));
      keys_b.push_back(owner_key(TILE, base + 5));
      keys_b.push_back(owner_key(TILE, base + 7));
    end
    for (int l = 0; l < LANES; l++) begin
      for (int list = 0; list < 4; list++) begin
        pointer_a[list] = place_list(keys_a, 2 * l, 64 * list);
        pointer_b[list] = place_list(keys_b, 2 * l + 1, 64 * list);
      end
      for (int i = 0; i < per_lane; i++) begin
        int id;
        id = add_descriptor(l, pointer_a[i % 4], pointer_b[i % 4], 1'b0, keys_a, keys_b);
      end
    end
    for (int l = 0; l < LANES; l++) begin
      waiting[l].delete();
    end
    load_banks();
    for (int b = 0; b < BANKS; b++) begin
      reads[b] = 0;
    end
    for (int l = 0; l < LANES; l++) begin
      both_pops[l] = 0;
      any_pop[l] = 0;
    end
    measure = 1'b1;
    @(negedge clk);
    foreach (descriptors[id]) begin
      waiting[descriptors[id].lane].push_back(id);
    end

    wait_idle("full load", 20000);
    measure = 1'b0;
    check_phase("full load");

    worst_duty = 1000;
    for (int b = 0; b < BANKS; b++) begin
      int duty;
      duty = 1000 * reads[b] / (last_read[b] - first_read[b] + 1);
      worst_duty = duty < worst_duty ? duty : worst_duty;
    end
    worst_both = 1000;
    for (int l = 0; l < LANES; l++) begin
      int share;
      share = 1000 * both_pops[l] / any_pop[l];
      worst_both = share < worst_both ? share : worst_both;
    end
    $display("full load: %0d descriptors a lane, bank read duty %0d.%0d%%, both popped %0d.%0d%%",
             per_lane, worst_duty / 10, worst_duty % 10, worst_both / 10, worst_both % 10);
    if (worst_duty < 950) begin
      $display("ERROR full load: edge bank read duty below 95%%");
      errors++;
    end
  endtask

  // test sequence
  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    start_valid = '0;
    done_ready = '1;
    grp_ready = 1'b1;
    rmt_ready = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    if (test == "all" || test == "throughput") begin
      throughput_run(1);
      throughput_run(3);
    end

    if (test == "all" || test == "full_load") begin
      full_load_run(8);
    end

    if (test == "all" || test == "random") begin
      for (int round = 0; round < 12; round++) begin
        group_ready_pct = round < 4 ? 100 : $urandom_range(30, 90);
        remote_ready_pct = round < 4 ? 100 : $urandom_range(20, 90);
        done_ready_pct = round < 4 ? 100 : $urandom_range(30, 90);
        random_round(round, 48);
      end
      group_ready_pct = 100;
      remote_ready_pct = 100;
      done_ready_pct = 100;
    end

    $display("events: %0d cancels, %0d discards, %0d queued, %0d stalls, %0d shared, %0d merges",
             cancels, discards, queued_sends, match_stalls, shared_banks, merges);
    if (test == "all" && (cancels == 0 || discards == 0 || queued_sends == 0 || match_stalls == 0
                          || shared_banks == 0 || merges == 0)) begin
      $display("ERROR an event class was never reached");
      errors++;
    end

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #4000000;
    $display("ERROR watchdog expired");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
