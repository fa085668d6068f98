// Dispatch turns the lanes' matches into vertex updates. It takes up to two matches a lane in a
// cycle, sorts each key by owner (local, remote or dropped) and merges updates with the same key
// and operation in a tree over the lanes. All key compares come first, then each level of the
// tree takes a cycle, in which an entry absorbs the equal entry of its partner group through its
// own add/min unit. The last stage hands out up to four local updates a cycle as one group to
// the atomic unit and one remote update to the link.
module dispatch
  import douse_pkg::*;
#(
  parameter int LANES = 4,
  localparam int SLOTS = 2 * LANES,
  localparam int LEVELS = $clog2(LANES)
) (
  input  logic clk,
  input  logic rst,

  // lane matches
  input  logic [LANES-1:0][1:0] match_valid,
  input  logic [LANES-1:0][1:0][31:0] match_key,
  input  logic [LANES-1:0] lane_op,
  input  logic [LANES-1:0][31:0] lane_operand,
  output logic [LANES-1:0][1:0] match_take,

  // owner values
  input  logic [21:0] tile_id,
  input  logic [21:0] neighbor_id,

  // local update group to the atomic unit
  output logic grp_valid,
  input  logic grp_ready,
  output logic [3:0] grp_slot_valid,
  output logic [3:0][9:0] grp_vertex,
  output logic [3:0] grp_op,
  output logic [3:0][31:0] grp_operand,

  // remote update to the link
  output logic rmt_valid,
  input  logic rmt_ready,
  output logic [31:0] rmt_key,
  output logic rmt_op,
  output logic [31:0] rmt_operand,

  // counter pulses
  output logic [3:0] drop_count,
  output logic [3:0] match_count,

  output logic busy
);

  localparam int GROUP_BITS = 4 + 4 * 10 + 4 + 4 * 32;
  localparam int REMOTE_BITS = 10 + 1 + 32;

  function automatic logic [31:0] combine(input logic op, input logic [31:0] first,
                                          input logic [31:0] second);
    if (op == OP_MIN) begin
      return first < second ? first : second;
    end
    return first + second;
  endfunction

  function automatic int group_of(input int slot, input int level);
    return (slot / 2) >> level;
  endfunction

  // level at which entry i absorbs entry j, or -1
  function automatic int pair_level(input int i, input int j);
    for (int d = 0; d < LEVELS; d++) begin
      if (group_of(i, d) % 2 == 0 && group_of(j, d) == group_of(i, d) + 1) begin
        return d;
      end
    end
    return -1;
  endfunction

  // Stage 0 holds the matches as taken, stage 1 the same after the owner and key compares, and
  // stage d + 2 holds them after merge level d. The last stage is the output stage. Once a key
  // is classed its owner follows from the class, so stage 1 on carries only the local vertex.
  localparam int LAST = LEVELS + 1;

  logic [LAST:0][SLOTS-1:0] entry_valid;
  logic [31:0] entry_key [SLOTS];
  logic [LAST:0][SLOTS-1:0] entry_op;
  logic [LAST:0][SLOTS-1:0][31:0] entry_operand;
  logic [LAST:1][SLOTS-1:0][9:0] entry_vertex;
  logic [LAST:1][SLOTS-1:0] entry_remote;
  logic [SLOTS-1:0] entry_equal [1:LEVELS][SLOTS];
  logic [LAST:0] stage_full;
  logic [LAST:0] stage_free;
  logic output_done;

  always_comb begin
    for (int d = 0; d <= LAST; d++) begin
      stage_full[d] = entry_valid[d] != '0;
    end
    stage_free[LAST] = !stage_full[LAST] || output_done;
    for (int d = LAST - 1; d >= 0; d--) begin
      stage_free[d] = !stage_full[d] || stage_free[d+1];
    end
  end

  // take whole prefixes while stage 0 can move on
  logic take_enable;
  assign take_enable = stage_free[0];

  for (genvar l = 0; l < LANES; l++) begin : g_take
    assign match_take[l][0] = match_valid[l][0] && take_enable;
    assign match_take[l][1] = match_valid[l][1] && match_valid[l][0] && take_enable;
  end

  // lane slots in entry order
  logic [SLOTS-1:0][31:0] offered_key;
  logic [SLOTS-1:0] taken;

  assign offered_key = match_key;
  assign taken = match_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid[0] <= '0;
    end else if (stage_free[0]) begin
      entry_valid[0] <= taken;
    end
  end

  // An entry's data loads only with its valid bit, so the slots of idle lanes keep their clocks off.
  // No key, operation or operand of an invalid entry is ever used.
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (take_enable && taken[i]) begin
        entry_key[i] <= offered_key[i];
        entry_op[0][i] <= lane_op[i/2];
        entry_operand[0][i] <= lane_operand[i/2];
      end
    end
  end

  // owner classes
  logic [SLOTS-1:0] owner_local;
  logic [SLOTS-1:0] owner_remote;
  logic [SLOTS-1:0] owner_drop;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      owner_local[i] = entry_key[i][31:OWNER_LSB] == tile_id;
      owner_remote[i] = !owner_local[i] && entry_key[i][31:OWNER_LSB] == neighbor_id;
      owner_drop[i] = entry_valid[0][i] && !owner_local[i] && !owner_remote[i];
    end
  end

  // Key compares for every level at once, since merging changes no key. Each pair of
  // entries from different lanes meets at exactly one level.
  logic [SLOTS-1:0] pair_equal [SLOTS];

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      pair_equal[i] = '0;
      for (int j = 0; j < SLOTS; j++) begin
        if (pair_level(i, j) >= 0) begin
          pair_equal[i][j] = entry_key[i] == entry_key[j] && entry_op[0][i] == entry_op[0][j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid[1] <= '0;
    end else if (stage_free[1]) begin
      entry_valid[1] <= entry_valid[0] & ~owner_drop;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (stage_free[1] && entry_valid[0][i]) begin
        entry_vertex[1][i] <= entry_key[i][9:0];
        entry_remote[1][i] <= owner_remote[i];
        entry_op[1][i] <= entry_op[0][i];
        entry_operand[1][i] <= entry_operand[0][i];
        entry_equal[1][i] <= pair_equal[i];
      end
    end
  end

  // output stage signals
  logic [SLOTS-1:0] local_pending;
  logic [SLOTS-1:0] remote_pending;
  logic [SLOTS-1:0][3:0] local_rank;
  logic [3:0] local_seen;
  logic [SLOTS-1:0] remote_first;
  logic [SLOTS-1:0] output_taken;
  logic group_room;
  logic remote_room;
  logic group_push;
  logic remote_push;
  logic [GROUP_BITS-1:0] group_data;
  logic [REMOTE_BITS-1:0] remote_data;
  logic [3:0] group_slot_valid;
  logic [3:0][9:0] group_vertex;
  logic [3:0] group_op;
  logic [3:0][31:0] group_operand;
  logic [SLOTS-1:0] last_valid;

  // merge levels, from stage d + 1 to stage d + 2
  for (genvar d = 0; d < LEVELS; d++) begin : g_level
    logic [SLOTS-1:0] absorb [SLOTS];
    logic [SLOTS-1:0] absorbed;
    logic [SLOTS-1:0] absorbing;
    logic [SLOTS-1:0][31:0] partner_operand;
    logic [SLOTS-1:0] merged_valid;
    logic [SLOTS-1:0][31:0] merged_operand;

    // Entries of one group carry distinct key and operation pairs, so an entry absorbs at
    // most one entry of its partner group.
    always_comb begin
      for (int i = 0; i < SLOTS; i++) begin
        absorb[i] = '0;
        for (int j = 0; j < SLOTS; j++) begin
          if (pair_level(i, j) == d) begin
            absorb[i][j] = entry_valid[d+1][i] && entry_valid[d+1][j] && entry_equal[d+1][i][j];
          end
        end
      end
    end

    always_comb begin
      for (int i = 0; i < SLOTS; i++) begin
        absorbing[i] = absorb[i] != '0;
        absorbed[i] = 1'b0;
        partner_operand[i] = '0;
        for (int j = 0; j < SLOTS; j++) begin
          absorbed[i] = absorbed[i] || absorb[j][i];
          partner_operand[i] = partner_operand[i]
                               | (entry_operand[d+1][j] & {32{absorb[i][j]}});
        end
      end
    end

    // add/min units
    always_comb begin
      for (int i = 0; i < SLOTS; i++) begin
        merged_valid[i] = entry_valid[d+1][i] && !absorbed[i];
        if (absorbing[i]) begin
          merged_operand[i] = combine(entry_op[d+1][i], entry_operand[d+1][i], partner_operand[i]);
        end else begin
          merged_operand[i] = entry_operand[d+1][i];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[d+2] <= '0;
      end else if (stage_free[d+2]) begin
        entry_valid[d+2] <= merged_valid;
      end else if (d + 2 == LAST) begin
        entry_valid[d+2] <= entry_valid[d+2] & ~output_taken;
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < SLOTS; i++) begin
        if (stage_free[d+2] && merged_valid[i]) begin
          entry_vertex[d+2][i] <= entry_vertex[d+1][i];
          entry_remote[d+2][i] <= entry_remote[d+1][i];
          entry_op[d+2][i] <= entry_op[d+1][i];
          entry_operand[d+2][i] <= merged_operand[i];
        end
      end
    end

    if (d + 2 == LAST) begin : g_last
      assign last_valid = merged_valid;
    end

    if (d + 2 <= LEVELS) begin : g_carry_equal
      always_ff @(posedge clk) begin
        for (int i = 0; i < SLOTS; i++) begin
          if (stage_free[d+2] && merged_valid[i]) begin
            entry_equal[d+2][i] <= entry_equal[d+1][i];
          end
        end
      end
    end
  end

  // output stage
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      local_pending[i] = entry_valid[LAST][i] && !entry_remote[LAST][i];
      remote_pending[i] = entry_valid[LAST][i] && entry_remote[LAST][i];
    end

    local_seen = '0;
    for (int i = 0; i < SLOTS; i++) begin
      local_rank[i] = local_seen;
      local_seen = local_seen + 4'(local_pending[i]);
    end

    remote_first = remote_pending & (~remote_pending + 1'b1);
  end

  // the first four locals form a group
  always_comb begin
    group_slot_valid = '0;
    group_vertex = '0;
    group_op = '0;
    group_operand = '0;
    for (int g = 0; g < 4; g++) begin
      for (int i = 0; i < SLOTS; i++) begin
        if (local_pending[i] && local_rank[i] == 4'(g)) begin
          group_slot_valid[g] = 1'b1;
          group_vertex[g] = entry_vertex[LAST][i];
          group_op[g] = entry_op[LAST][i];
          group_operand[g] = entry_operand[LAST][i];
        end
      end
    end
  end

  always_comb begin
    remote_data = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (remote_first[i]) begin
        remote_data = {entry_vertex[LAST][i], entry_op[LAST][i], entry_operand[LAST][i]};
      end
    end
  end

  assign group_data = {group_slot_valid, group_vertex, group_op, group_operand};
  assign group_push = local_pending != '0 && group_room;
  assign remote_push = remote_pending != '0 && remote_room;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      output_taken[i] = (group_push && local_pending[i] && local_rank[i] < 4'd4)
                        || (remote_push && remote_first[i]);
    end
  end

  // Updates left in the output stage, counted as the stage loads, so that the stall chain
  // back to the lanes starts from registers.
  logic [3:0] local_left;
  logic [3:0] remote_left;
  logic [3:0] load_local;
  logic [3:0] load_remote;

  always_comb begin
    load_local = '0;
    load_remote = '0;
    for (int i = 0; i < SLOTS; i++) begin
      load_local = load_local + 4'(last_valid[i] && !entry_remote[LEVELS][i]);
      load_remote = load_remote + 4'(last_valid[i] && entry_remote[LEVELS][i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      local_left <= '0;
      remote_left <= '0;
    end else if (stage_free[LAST]) begin
      local_left <= load_local;
      remote_left <= load_remote;
    end else begin
      if (group_push) begin
        local_left <= local_left > 4'd4 ? local_left - 4'd4 : 4'd0;
      end
      if (remote_push) begin
        remote_left <= remote_left - 4'd1;
      end
    end
  end

  assign output_done = (local_left == 4'd0 || (group_room && local_left <= 4'd4))
                       && (remote_left == 4'd0 || (remote_room && remote_left == 4'd1));

  // Group and remote queues of two entries each. The head drives the outputs, and a push is
  // allowed only while the spare entry is free, so no push waits for the ready input.
  logic group_head_valid;
  logic group_spare_valid;
  logic [GROUP_BITS-1:0] group_head;
  logic [GROUP_BITS-1:0] group_spare;
  logic group_pop;

  assign group_room = !group_spare_valid;
  assign group_pop = group_head_valid && grp_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_head_valid <= 1'b0;
      group_spare_valid <= 1'b0;
    end else begin
      if (group_pop || !group_head_valid) begin
        group_head_valid <= group_spare_valid || group_push;
        group_spare_valid <= group_spare_valid && group_push;
      end else begin
        group_spare_valid <= group_spare_valid || group_push;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_pop || !group_head_valid) begin
      if (group_spare_valid) begin
        group_head <= group_spare;
      end else if (group_push) begin
        group_head <= group_data;
      end
    end
    if (group_push && (group_spare_valid || (group_head_valid && !group_pop))) begin
      group_spare <= group_data;
    end
  end

  assign grp_valid = group_head_valid;
  assign {grp_slot_valid, grp_vertex, grp_op, grp_operand} = group_head;

  logic remote_head_valid;
  logic remote_spare_valid;
  logic [REMOTE_BITS-1:0] remote_head;
  logic [REMOTE_BITS-1:0] remote_spare;
  logic remote_pop;

  assign remote_room = !remote_spare_valid;
  assign remote_pop = remote_head_valid && rmt_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      remote_head_valid <= 1'b0;
      remote_spare_valid <= 1'b0;
    end else begin
      if (remote_pop || !remote_head_valid) begin
        remote_head_valid <= remote_spare_valid || remote_push;
        remote_spare_valid <= remote_spare_valid && remote_push;
      end else begin
        remote_spare_valid <= remote_spare_valid || remote_push;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (remote_pop || !remote_head_valid) begin
      if (remote_spare_valid) begin
        remote_head <= remote_spare;
      end else if (remote_push) begin
        remote_head <= remote_data;
      end
    end
    if (remote_push && (remote_spare_valid || (remote_head_valid && !remote_pop))) begin
      remote_spare <= remote_data;
    end
  end

  // A change of the neighbor id while updates are in flight applies to them too.
  assign rmt_valid = remote_head_valid;
  assign rmt_key = {neighbor_id, remote_head[REMOTE_BITS-1 -: 10]};
  assign {rmt_op, rmt_operand} = remote_head[32:0];

  // counter pulses, matches as taken and drops before any merging
  logic [3:0] taken_total;
  logic [3:0] drop_total;

  always_comb begin
    taken_total = '0;
    drop_total = '0;
    for (int i = 0; i < SLOTS; i++) begin
      taken_total = taken_total + 4'(taken[i]);
      drop_total = drop_total + 4'(owner_drop[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      match_count <= '0;
      drop_count <= '0;
    end else begin
      match_count <= taken_total;
      drop_count <= stage_free[1] ? drop_total : 4'd0;
    end
  end

  assign busy = stage_full != '0 || group_head_valid || group_spare_valid || remote_head_valid
                || remote_spare_valid;

endmodule
