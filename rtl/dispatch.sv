// Dispatch turns the lanes' matches into vertex updates. It takes up to two matches a lane in a
// cycle, sorts each key by owner (local, remote or dropped) and merges updates with the same key
// and operation in a tree over the lanes, one level a cycle: at each level an entry absorbs the
// equal entry of its partner group through its own add/min unit. The last stage hands out up to
// four local updates a cycle as one group to the atomic unit and one remote update to the link.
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
  localparam int REMOTE_BITS = 32 + 1 + 32;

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

  // Stage 0 holds the matches as taken; stage d + 1 holds them after merge level d. The last
  // stage is the output stage.
  logic [LEVELS:0][SLOTS-1:0] entry_valid;
  logic [LEVELS:0][SLOTS-1:0][31:0] entry_key;
  logic [LEVELS:0][SLOTS-1:0] entry_op;
  logic [LEVELS:0][SLOTS-1:0][31:0] entry_operand;
  logic [LEVELS:1][SLOTS-1:0] entry_remote;
  logic [LEVELS:0] stage_full;
  logic [LEVELS:0] stage_free;
  logic output_done;

  always_comb begin
    for (int d = 0; d <= LEVELS; d++) begin
      stage_full[d] = entry_valid[d] != '0;
    end
    stage_free[LEVELS] = !stage_full[LEVELS] || output_done;
    for (int d = LEVELS - 1; d >= 0; d--) begin
      stage_free[d] = !stage_full[d] || stage_free[d+1];
    end
  end

  // take whole prefixes while stage 0 can move on
  logic take_enable;
  assign take_enable = stage_free[0];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      match_take[l][0] = match_valid[l][0] && take_enable;
      match_take[l][1] = match_valid[l][1] && match_valid[l][0] && take_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid[0] <= '0;
    end else if (stage_free[0]) begin
      entry_valid[0] <= match_take;
    end
  end

  always_ff @(posedge clk) begin
    if (take_enable) begin
      for (int l = 0; l < LANES; l++) begin
        for (int s = 0; s < 2; s++) begin
          entry_key[0][2*l+s] <= match_key[l][s];
          entry_op[0][2*l+s] <= lane_op[l];
          entry_operand[0][2*l+s] <= lane_operand[l];
        end
      end
    end
  end

  // owner classes
  logic [SLOTS-1:0] owner_local;
  logic [SLOTS-1:0] owner_remote;
  logic [SLOTS-1:0] owner_drop;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      owner_local[i] = entry_key[0][i][31:OWNER_LSB] == tile_id;
      owner_remote[i] = !owner_local[i] && entry_key[0][i][31:OWNER_LSB] == neighbor_id;
      owner_drop[i] = entry_valid[0][i] && !owner_local[i] && !owner_remote[i];
    end
  end

  // output stage signals
  logic [SLOTS-1:0] local_pending;
  logic [SLOTS-1:0] remote_pending;
  logic [SLOTS-1:0][3:0] local_rank;
  logic [3:0] local_total;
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

  // merge levels
  logic [LEVELS-1:0][SLOTS-1:0] level_in_valid;
  logic [LEVELS-1:0][SLOTS-1:0] level_in_remote;
  logic [LEVELS-1:0][SLOTS-1:0] level_valid;
  logic [LEVELS-1:0][SLOTS-1:0][31:0] level_operand;

  for (genvar d = 0; d < LEVELS; d++) begin : g_level
    logic [SLOTS-1:0][SLOTS-1:0] absorb;
    logic [SLOTS-1:0] absorbed;
    logic [SLOTS-1:0] absorbing;
    logic [SLOTS-1:0][31:0] partner_operand;

    if (d == 0) begin : g_classify
      assign level_in_valid[d] = entry_valid[0] & ~owner_drop;
      assign level_in_remote[d] = owner_remote;
    end else begin : g_carry
      assign level_in_valid[d] = entry_valid[d];
      assign level_in_remote[d] = entry_remote[d];
    end

    // Entries of one group carry distinct key and operation pairs, so an entry absorbs at
    // most one entry of its partner group.
    always_comb begin
      absorb = '0;
      for (int i = 0; i < SLOTS; i++) begin
        for (int j = 0; j < SLOTS; j++) begin
          if (group_of(i, d) % 2 == 0 && group_of(j, d) == group_of(i, d) + 1) begin
            absorb[i][j] = level_in_valid[d][i] && level_in_valid[d][j]
                           && entry_key[d][i] == entry_key[d][j]
                           && entry_op[d][i] == entry_op[d][j];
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
          partner_operand[i] = partner_operand[i] | (entry_operand[d][j] & {32{absorb[i][j]}});
        end
      end
    end

    // add/min units
    always_comb begin
      for (int i = 0; i < SLOTS; i++) begin
        level_valid[d][i] = level_in_valid[d][i] && !absorbed[i];
        if (absorbing[i]) begin
          level_operand[d][i] = combine(entry_op[d][i], entry_operand[d][i], partner_operand[i]);
        end else begin
          level_operand[d][i] = entry_operand[d][i];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[d+1] <= '0;
      end else if (stage_free[d+1]) begin
        entry_valid[d+1] <= level_valid[d];
      end else if (d + 1 == LEVELS) begin
        entry_valid[d+1] <= entry_valid[d+1] & ~output_taken;
      end
    end

    always_ff @(posedge clk) begin
      if (stage_free[d+1]) begin
        entry_key[d+1] <= entry_key[d];
        entry_op[d+1] <= entry_op[d];
        entry_operand[d+1] <= level_operand[d];
        entry_remote[d+1] <= level_in_remote[d];
      end
    end
  end

  // output stage
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      local_pending[i] = entry_valid[LEVELS][i] && !entry_remote[LEVELS][i];
      remote_pending[i] = entry_valid[LEVELS][i] && entry_remote[LEVELS][i];
    end

    local_total = '0;
    for (int i = 0; i < SLOTS; i++) begin
      local_rank[i] = local_total;
      local_total = local_total + 4'(local_pending[i]);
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
          group_vertex[g] = entry_key[LEVELS][i][9:0];
          group_op[g] = entry_op[LEVELS][i];
          group_operand[g] = entry_operand[LEVELS][i];
        end
      end
    end
  end

  always_comb begin
    remote_data = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (remote_first[i]) begin
        remote_data = {entry_key[LEVELS][i], entry_op[LEVELS][i], entry_operand[LEVELS][i]};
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

  assign output_done = (local_total == 4'd0 || (group_room && local_total <= 4'd4))
                       && (remote_pending == '0 || (remote_room && remote_pending == remote_first));

  // Group and remote queues of two entries each: the head drives the outputs and a push is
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

  assign rmt_valid = remote_head_valid;
  assign {rmt_key, rmt_op, rmt_operand} = remote_head;

  // counter pulses: matches as taken, drops before any merging
  logic [3:0] taken_total;
  logic [3:0] drop_total;

  always_comb begin
    taken_total = '0;
    drop_total = '0;
    for (int i = 0; i < SLOTS; i++) begin
      taken_total = taken_total + 4'(match_take[i/2][i%2]);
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
