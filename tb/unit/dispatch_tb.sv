// Dispatch testbench: merging, owner classes, output rates and backpressure
module dispatch_tb;
  import douse_pkg::*;

  localparam int LANES = 4;
  localparam logic [21:0] TILE = 22'h2a5a5;
  localparam logic [21:0] NEIGHBOR = 22'h01234;
  localparam logic [21:0] STRANGER = 22'h3f00f;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int cycle = 0;
  int errors = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic [LANES-1:0][1:0] match_valid;
  logic [LANES-1:0][1:0][31:0] match_key;
  logic [LANES-1:0] lane_op;
  logic [LANES-1:0][31:0] lane_operand;
  logic [LANES-1:0][1:0] match_take;
  logic [21:0] tile_id;
  logic [21:0] neighbor_id;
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
  logic busy;

  dispatch #(.LANES(LANES)) u_dispatch (
    .clk(clk),
    .rst(rst),
    .match_valid(match_valid),
    .match_key(match_key),
    .lane_op(lane_op),
    .lane_operand(lane_operand),
    .match_take(match_take),
    .tile_id(tile_id),
    .neighbor_id(neighbor_id),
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
    .busy(busy)
  );

  // A lane source offers matches of one descriptor at a time, two slots at most, with
  // distinct keys, like the match FIFO of a lane.
  typedef struct {
    logic [31:0] key;
    logic op;
    logic [31:0] operand;
  } match_t;

  match_t source[LANES][$];

  logic [31:0] model_total[longint];
  logic [31:0] output_total[longint];
  int model_drops = 0;
  int counted_drops = 0;
  int model_taken = 0;
  int counted_taken = 0;
  int groups = 0;
  int remotes = 0;
  int group_ready_pct = 100;
  int remote_ready_pct = 100;

  // output log of the directed cases
  match_t group_log[$];
  match_t remote_log[$];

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

  always @(negedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      match_valid[l] = '0;
      match_key[l] = 'x;
      lane_op[l] = 1'bx;
      lane_operand[l] = 'x;
      if (source[l].size() != 0) begin
        match_valid[l][0] = 1'b1;
        match_key[l][0] = source[l][0].key;
        lane_op[l] = source[l][0].op;
        lane_operand[l] = source[l][0].operand;
        if (source[l].size() > 1 && source[l][1].op == source[l][0].op
            && source[l][1].operand == source[l][0].operand) begin
          match_valid[l][1] = 1'b1;
          match_key[l][1] = source[l][1].key;
        end
      end
    end
    grp_ready = 32'($urandom_range(99)) < group_ready_pct;
    rmt_ready = 32'($urandom_range(99)) < remote_ready_pct;
  end

  always @(posedge clk) begin
    if (!rst) begin
      for (int l = 0; l < LANES; l++) begin
        if (match_take[l][1] && !match_take[l][0]) begin
          $display("ERROR lane %0d: take is not a prefix", l);
          errors++;
        end
        if ((match_take[l] & ~match_valid[l]) != 2'b00) begin
          $display("ERROR lane %0d: take without a match", l);
          errors++;
        end
        for (int s = 0; s < 2; s++) begin
          if (match_take[l][s] && match_valid[l][s]) begin
            match_t m;
            m = source[l].pop_front();
            model_taken++;
            if (m.key[31:OWNER_LSB] == tile_id || m.key[31:OWNER_LSB] == neighbor_id) begin
              fold(model_total, m.op, m.key, m.operand);
            end else begin
              model_drops++;
            end
          end
        end
      end

      if (grp_valid && grp_ready) begin
        groups++;
        for (int g = 0; g < 4; g++) begin
          if (grp_slot_valid[g]) begin
            match_t m;
            m.key = {tile_id, grp_vertex[g]};
            m.op = grp_op[g];
            m.operand = grp_operand[g];
            group_log.push_back(m);
            fold(output_total, m.op, m.key, m.operand);
          end
        end
      end
      if (rmt_valid && rmt_ready) begin
        match_t m;
        remotes++;
        m.key = rmt_key;
        m.op = rmt_op;
        m.operand = rmt_operand;
        remote_log.push_back(m);
        if (rmt_key[31:OWNER_LSB] != neighbor_id || rmt_key[31:OWNER_LSB] == tile_id) begin
          $display("ERROR remote update with key %h", rmt_key);
          errors++;
        end
        fold(output_total, m.op, m.key, m.operand);
      end
      counted_drops += int'(drop_count);
      counted_taken += int'(match_count);
    end
  end

  task automatic offer(int lane, logic [31:0] key, logic op, logic [31:0] operand);
    match_t m;
    m.key = key;
    m.op = op;
    m.operand = operand;
    source[lane].push_back(m);
  endtask

  task automatic drain(string name);
    int start;
    bit pending;
    start = cycle;
    do begin
      @(posedge clk);
      pending = busy;
      for (int l = 0; l < LANES; l++) begin
        pending = pending || source[l].size() != 0;
      end
    end while (pending && cycle - start < 20000);
    if (pending) begin
      $display("ERROR %s: not drained", name);
      errors++;
    end
    repeat (3) @(posedge clk);
  endtask

  task automatic check_totals(string name);
    if (model_total.size() != output_total.size()) begin
      $display("ERROR %s: %0d distinct updates expected, %0d seen", name, model_total.size(),
               output_total.size());
      errors++;
    end
    foreach (model_total[index]) begin
      if (!output_total.exists(index) || output_total[index] != model_total[index]) begin
        $display("ERROR %s: op %0d key %h total %h, expected %h", name, index[32], index[31:0],
                 output_total.exists(index) ? output_total[index] : 32'hx, model_total[index]);
        errors++;
      end
    end
    if (model_drops != counted_drops) begin
      $display("ERROR %s: %0d drops expected, %0d counted", name, model_drops, counted_drops);
      errors++;
    end
    if (model_taken != counted_taken) begin
      $display("ERROR %s: %0d matches taken, %0d counted", name, model_taken, counted_taken);
      errors++;
    end
    model_total.delete();
    output_total.delete();
    group_log.delete();
    remote_log.delete();
    model_drops = 0;
    counted_drops = 0;
    model_taken = 0;
    counted_taken = 0;
    groups = 0;
    remotes = 0;
  endtask

  task automatic expect_updates(string name, int group_updates, int group_count, int remote_count);
    if (group_log.size() != group_updates || groups != group_count || remotes != remote_count) begin
      $display("ERROR %s: %0d locals, %0d groups, %0d remotes, expected %0d, %0d, %0d",
               name, group_log.size(), groups, remotes, group_updates, group_count, remote_count);
      errors++;
    end
  endtask

  initial begin
    tile_id = TILE;
    neighbor_id = NEIGHBOR;
    grp_ready = 1'b1;
    rmt_ready = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      match_valid[l] = '0;
    end
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    repeat (2) @(posedge clk);

    // the same two keys on every lane: ADD sums the four operands, mod 2^32, in one group
    begin
      logic [31:0] sum;
      sum = '0;
      for (int l = 0; l < LANES; l++) begin
        offer(l, {TILE, 10'd17}, OP_ADD, 32'h6000_0001 * (l + 1));
        offer(l, {TILE, 10'd900}, OP_ADD, 32'h6000_0001 * (l + 1));
        sum = sum + 32'h6000_0001 * (l + 1);
      end
      drain("add merge");
      expect_updates("add merge", 2, 1, 0);
      foreach (group_log[i]) begin
        if (group_log[i].operand != sum) begin
          $display("ERROR add merge: key %h sum %h, expected %h", group_log[i].key,
                   group_log[i].operand, sum);
          errors++;
        end
      end
    end
    check_totals("add merge");

    // MIN keeps the smallest operand, unsigned
    for (int l = 0; l < LANES; l++) begin
      offer(l, {NEIGHBOR, 10'd5}, OP_MIN, l == 2 ? 32'h0000_0003 : 32'h8000_0000 + 32'(l));
    end
    drain("min merge");
    expect_updates("min merge", 0, 0, 1);
    if (remote_log.size() != 1 || remote_log[0].operand != 32'h3) begin
      $display("ERROR min merge: remote operand %h, expected 3",
               remote_log.size() != 0 ? remote_log[0].operand : 32'hx);
      errors++;
    end
    check_totals("min merge");

    // one key with both operations stays two updates
    offer(0, {TILE, 10'd64}, OP_ADD, 32'd10);
    offer(1, {TILE, 10'd64}, OP_ADD, 32'd20);
    offer(2, {TILE, 10'd64}, OP_MIN, 32'd30);
    offer(3, {TILE, 10'd64}, OP_MIN, 32'd40);
    drain("mixed operations");
    expect_updates("mixed operations", 2, 1, 0);
    check_totals("mixed operations");

    // lanes 0 and 3 share a key and lanes 1 and 2 another, across the tree levels
    offer(0, {TILE, 10'd1}, OP_ADD, 32'd1);
    offer(0, {TILE, 10'd2}, OP_ADD, 32'd1);
    offer(1, {TILE, 10'd3}, OP_ADD, 32'd2);
    offer(1, {TILE, 10'd4}, OP_ADD, 32'd2);
    offer(2, {TILE, 10'd4}, OP_ADD, 32'd4);
    offer(2, {TILE, 10'd5}, OP_ADD, 32'd4);
    offer(3, {TILE, 10'd2}, OP_ADD, 32'd8);
    offer(3, {TILE, 10'd1}, OP_ADD, 32'd8);
    drain("cross merge");
    expect_updates("cross merge", 5, 2, 0);
    check_totals("cross merge");

    // eight distinct locals leave as two full groups
    for (int l = 0; l < LANES; l++) begin
      offer(l, {TILE, 10'(2 * l)}, OP_ADD, 32'd1);
      offer(l, {TILE, 10'(2 * l + 1)}, OP_ADD, 32'd1);
    end
    drain("two groups");
    expect_updates("two groups", 8, 2, 0);
    check_totals("two groups");

    // owner classes: local, remote, dropped
    for (int l = 0; l < LANES; l++) begin
      offer(l, {TILE, 10'(l)}, OP_ADD, 32'd1);
      offer(l, {l % 2 == 0 ? NEIGHBOR : STRANGER, 10'(l)}, OP_ADD, 32'd1);
    end
    drain("owner classes");
    expect_updates("owner classes", 4, 1, 2);
    check_totals("owner classes");

    // a key owned by both ids is local
    neighbor_id = TILE;
    offer(0, {TILE, 10'd9}, OP_ADD, 32'd1);
    drain("same owner ids");
    expect_updates("same owner ids", 1, 1, 0);
    check_totals("same owner ids");
    neighbor_id = NEIGHBOR;

    // random matches from a small key space under backpressure
    for (int round = 0; round < 8; round++) begin
      group_ready_pct = $urandom_range(20, 100);
      remote_ready_pct = $urandom_range(10, 100);
      for (int l = 0; l < LANES; l++) begin
        int descriptors;
        descriptors = $urandom_range(5, 15);
        for (int d = 0; d < descriptors; d++) begin
          logic op;
          logic [31:0] operand;
          bit used[logic [31:0]];
          int count;
          op = 1'($urandom_range(1));
          operand = $urandom;
          count = $urandom_range(1, 12);
          for (int i = 0; i < count; i++) begin
            logic [21:0] owner;
            logic [31:0] key;
            case ($urandom_range(5))
              0: owner = NEIGHBOR;
              1: owner = STRANGER;
              default: owner = TILE;
            endcase
            key = {owner, 10'($urandom_range(15))};
            if (!used.exists(key)) begin
              used[key] = 1'b1;
              offer(l, key, op, operand);
            end
          end
        end
      end
      drain($sformatf("random round %0d", round));
      check_totals($sformatf("random round %0d", round));
    end

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
