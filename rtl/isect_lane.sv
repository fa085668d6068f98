// Intersection lane. The words of each list arrive from the crossbar into a six-word operand
// FIFO, and every pop returns a credit to the address generator. Each cycle the merge compares
// the last keys of the two head words and pops the lower side, or both when they are equal. The
// popped pair is compared key by key in the next cycle, and the common keys are packed into a
// match FIFO in the cycle after, from which dispatch takes two at a time. A second descriptor is
// accepted near the end of a merge, so its lists stream in right behind the current ones.
module isect_lane
  import douse_pkg::*;
#(
  parameter int LANE = 0,
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst,

  // resolved descriptor
  input  logic start_valid,
  output logic start_ready,
  input  logic [31:0] start_ptr_a,
  input  logic [31:0] start_ptr_b,
  input  logic start_op,
  input  logic [31:0] start_operand,
  input  logic [15:0] start_tag,

  // stream contexts, side 0 is the list of u and side 1 the list of v
  output logic [1:0] ctx_valid,
  output logic [1:0][2:0] ctx_bank,
  output logic [1:0][7:0] ctx_addr,
  output logic [1:0][8:0] ctx_words,

  // operand words
  input  logic [1:0] opnd_valid,
  input  logic [1:0][127:0] opnd_data,
  output logic [1:0] opnd_pop,

  // matches, slot 0 is the older
  output logic [1:0] match_valid,
  output logic [1:0][31:0] match_key,
  output logic lane_op,
  output logic [31:0] lane_operand,
  input  logic [1:0] match_take,

  // descriptor result
  output logic done_valid,
  input  logic done_ready,
  output logic [15:0] done_tag,
  output logic [31:0] done_matches,

  output logic busy
);

  localparam int BANKS = 2 * LANES;
  localparam int DEPTH = OPERAND_FIFO_DEPTH;
  localparam int MATCH_DEPTH = 12;
  localparam logic [3:0] MATCH_LAST = 4'(MATCH_DEPTH - 1);

  // A read issued in the cycle the address generator sees a cancel reaches the lane four
  // cycles later, so words are dropped for five cycles after the cancel leaves the lane.
  localparam logic [2:0] DRAIN_CYCLES = 3'd5;

  // Steps left in the current merge below which the next descriptor is accepted. Its first
  // reads then start as the current lists' last reads issue.
  localparam int ACCEPT_LEAD = 8;

  // start decode
  logic [31:0] start_pointer [2];
  logic [10:0] start_count [2];
  logic [1:0][2:0] start_bank;
  logic [1:0][7:0] start_addr;
  logic [1:0][8:0] start_words;
  logic [1:0][1:0] start_tail;
  logic start_empty;
  logic start_take;

  assign start_pointer[0] = start_ptr_a;
  assign start_pointer[1] = start_ptr_b;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      start_count[s] = start_pointer[s][POINTER_COUNT_LSB +: 11];
      start_addr[s] = start_pointer[s][POINTER_START_LSB +: 8];
      start_bank[s] = start_pointer[s][POINTER_BANK_LSB +: 3];
      start_tail[s] = start_count[s][1:0];

      // a list on a bank this tile does not have is read as empty
      if (int'(start_bank[s]) < BANKS) begin
        start_words[s] = 9'((12'(start_count[s]) + 12'd3) >> 2);
      end else begin
        start_words[s] = 9'd0;
      end
    end
  end

  assign start_empty = start_words[0] == 9'd0 || start_words[1] == 9'd0;
  assign start_take = start_valid && start_ready;

  // descriptor slots
  logic [1:0] slot_valid;
  logic [1:0] slot_ended;
  logic [1:0] slot_pending [2];
  logic [1:0][10:0] slot_matches;
  logic [1:0] slot_op;
  logic [1:0][31:0] slot_operand;
  logic [1:0][15:0] slot_tag;
  logic [2:0] slot_bank [2][2];
  logic [7:0] slot_addr [2][2];
  logic [8:0] slot_words [2][2];
  logic [1:0] slot_tail [2][2];
  logic [1:0] slot_empty;
  logic alloc_slot;
  logic merge_slot;
  logic done_slot;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      slot_empty[p] = slot_words[p][0] == 9'd0 || slot_words[p][1] == 9'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_take) begin
      slot_op[alloc_slot] <= start_op;
      slot_operand[alloc_slot] <= start_operand;
      slot_tag[alloc_slot] <= start_tag;
      for (int s = 0; s < 2; s++) begin
        slot_bank[alloc_slot][s] <= start_bank[s];
        slot_addr[alloc_slot][s] <= start_addr[s];
        slot_words[alloc_slot][s] <= start_words[s];
        slot_tail[alloc_slot][s] <= start_tail[s];
      end
    end
  end

  // operand FIFOs
  logic [127:0] fifo_word [2][DEPTH];
  logic [3:0] fifo_mask [2][DEPTH];
  logic [DEPTH-1:0] fifo_last [2];
  logic [DEPTH-1:0] read_select [2];
  logic [DEPTH-1:0] write_select [2];
  logic [2:0] fifo_count [2];

  // receive tracking per side
  logic [1:0] receive_active;
  logic [1:0] receive_slot;
  logic [1:0][8:0] receive_count;
  logic [1:0] queued_valid;
  logic [1:0] queued_slot;
  logic [1:0][2:0] drain_count;
  logic [1:0] discard;
  logic [1:0][2:0] side_bank;

  // head words
  logic [1:0][31:0] head_key;
  logic [1:0] head_last;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      head_key[s] = '0;
      head_last[s] = 1'b0;
      for (int e = 0; e < DEPTH; e++) begin
        head_key[s] = head_key[s] | (fifo_word[s][e][127:96] & {32{read_select[s][e]}});
        head_last[s] = head_last[s] | (fifo_last[s][e] & read_select[s][e]);
      end
    end
  end

  // merge decision
  logic match_room;
  logic merge_live;
  logic merge_skip;
  logic merge_go;
  logic key_less;
  logic key_equal;
  logic merge_end;
  logic [1:0] merge_pop;
  logic [1:0] exhausted;

  assign merge_live = slot_valid[merge_slot] && !slot_ended[merge_slot];
  assign merge_skip = merge_live && slot_empty[merge_slot];
  assign merge_go = merge_live && !slot_empty[merge_slot] && fifo_count[0] != 3'd0
                    && fifo_count[1] != 3'd0 && discard == 2'b00 && match_room;
  assign key_less = head_key[0] < head_key[1];
  assign key_equal = head_key[0] == head_key[1];
  assign merge_pop[0] = merge_go && (key_less || key_equal);
  assign merge_pop[1] = merge_go && !key_less;
  assign exhausted = merge_pop & head_last;
  assign merge_end = merge_skip || exhausted != 2'b00;

  // Leftover words of the side that did not run out are discarded from the FIFO when the
  // whole list is in. Otherwise the rest of its reads are cancelled.
  logic [1:0] leftover;
  logic [1:0] received_all;
  logic [1:0] start_discard;
  logic [1:0] cancel;
  logic [1:0] discard_pop;
  logic [1:0] discard_done;
  logic [1:0] pop;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      leftover[s] = exhausted != 2'b00 && !exhausted[s];
      received_all[s] = !(receive_active[s] && receive_slot[s] == merge_slot);
      start_discard[s] = leftover[s] && received_all[s];
      cancel[s] = leftover[s] && !received_all[s];
      discard_pop[s] = discard[s] && fifo_count[s] != 3'd0;
      discard_done[s] = discard_pop[s] && head_last[s];
    end
  end

  assign pop = merge_pop | discard_pop;

  // context requests, oldest pending list first
  logic [1:0] send;
  logic [1:0] send_slot;
  logic [1:0] side_idle;
  logic [1:0] same_bank;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      send_slot[s] = slot_pending[merge_slot][s] ? merge_slot : !merge_slot;
      side_idle[s] = !receive_active[s] && fifo_count[s] == 3'd0 && !discard[s];
      same_bank[s] = slot_bank[send_slot[s]][s] == side_bank[s] && !queued_valid[s];
      send[s] = slot_pending[send_slot[s]][s] && drain_count[s] == 3'd0 && !cancel[s]
                && (side_idle[s] || same_bank[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_valid <= '0;
    end else begin
      ctx_valid <= cancel | send;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (cancel[s]) begin
        ctx_bank[s] <= side_bank[s];
        ctx_addr[s] <= '0;
        ctx_words[s] <= '0;
      end else if (send[s]) begin
        ctx_bank[s] <= slot_bank[send_slot[s]][s];
        ctx_addr[s] <= slot_addr[send_slot[s]][s];
        ctx_words[s] <= slot_words[send_slot[s]][s];
      end
    end
  end

  // credit return
  always_ff @(posedge clk) begin
    if (rst) begin
      opnd_pop <= '0;
    end else begin
      opnd_pop <= pop;
    end
  end

  // arriving words
  logic [1:0] arrive;
  logic [1:0] arrive_last;
  logic [1:0][1:0] arrive_tail;
  logic [127:0] arrive_word [2];
  logic [1:0][3:0] arrive_mask;

  // In a short last word the last valid key is copied into key 3, which the merge compares,
  // and key 3 is masked out of the key compares.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      arrive[s] = opnd_valid[s] && drain_count[s] == 3'd0 && receive_active[s];
      arrive_last[s] = receive_count[s] == slot_words[receive_slot[s]][s] - 9'd1;
      arrive_tail[s] = slot_tail[receive_slot[s]][s];
      arrive_word[s] = opnd_data[s];
      arrive_mask[s] = 4'b1111;
      if (arrive_last[s]) begin
        case (arrive_tail[s])
          2'd1: begin
            arrive_mask[s] = 4'b0001;
            arrive_word[s][127:96] = arrive_word[s][31:0];
          end
          2'd2: begin
            arrive_mask[s] = 4'b0011;
            arrive_word[s][127:96] = arrive_word[s][63:32];
          end
          2'd3: begin
            arrive_mask[s] = 4'b0111;
            arrive_word[s][127:96] = arrive_word[s][95:64];
          end
          default: begin
            arrive_mask[s] = 4'b1111;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int e = 0; e < DEPTH; e++) begin
        if (arrive[s] && write_select[s][e]) begin
          fifo_word[s][e] <= arrive_word[s];
          fifo_mask[s][e] <= arrive_mask[s];
          fifo_last[s][e] <= arrive_last[s];
        end
      end
    end
  end

  // FIFO pointers. A cancel flushes the side, and a word arriving in that cycle is written
  // but left outside the FIFO.
  logic [DEPTH-1:0] next_write_select [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      if (arrive[s]) begin
        next_write_select[s] = {write_select[s][DEPTH-2:0], write_select[s][DEPTH-1]};
      end else begin
        next_write_select[s] = write_select[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 2; s++) begin
        read_select[s] <= DEPTH'(1);
        write_select[s] <= DEPTH'(1);
        fifo_count[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        write_select[s] <= next_write_select[s];
        if (cancel[s]) begin
          read_select[s] <= next_write_select[s];
          fifo_count[s] <= '0;
        end else begin
          if (pop[s]) begin
            read_select[s] <= {read_select[s][DEPTH-2:0], read_select[s][DEPTH-1]};
          end
          fifo_count[s] <= fifo_count[s] + 3'(arrive[s]) - 3'(pop[s]);
        end
      end
    end
  end

  // receive tracking
  logic [1:0] next_receive_active;
  logic [1:0] next_receive_slot;
  logic [1:0][8:0] next_receive_count;
  logic [1:0] next_queued_valid;
  logic [1:0] next_queued_slot;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      next_receive_active[s] = receive_active[s];
      next_receive_slot[s] = receive_slot[s];
      next_receive_count[s] = receive_count[s];
      next_queued_valid[s] = queued_valid[s];
      next_queued_slot[s] = queued_slot[s];

      if (arrive[s]) begin
        if (!arrive_last[s]) begin
          next_receive_count[s] = receive_count[s] + 9'd1;
        end else if (queued_valid[s]) begin
          next_receive_slot[s] = queued_slot[s];
          next_receive_count[s] = '0;
          next_queued_valid[s] = 1'b0;
        end else begin
          next_receive_active[s] = 1'b0;
        end
      end

      if (send[s]) begin
        if (next_receive_active[s]) begin
          next_queued_valid[s] = 1'b1;
          next_queued_slot[s] = send_slot[s];
        end else begin
          next_receive_active[s] = 1'b1;
          next_receive_slot[s] = send_slot[s];
          next_receive_count[s] = '0;
        end
      end

      if (cancel[s]) begin
        next_receive_active[s] = 1'b0;
        next_queued_valid[s] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      receive_active <= '0;
      receive_slot <= '0;
      receive_count <= '0;
      queued_valid <= '0;
      queued_slot <= '0;
      drain_count <= '0;
      discard <= '0;
      side_bank <= '0;
    end else begin
      receive_active <= next_receive_active;
      receive_slot <= next_receive_slot;
      receive_count <= next_receive_count;
      queued_valid <= next_queued_valid;
      queued_slot <= next_queued_slot;
      for (int s = 0; s < 2; s++) begin
        if (cancel[s]) begin
          drain_count[s] <= DRAIN_CYCLES;
        end else if (drain_count[s] != 3'd0) begin
          drain_count[s] <= drain_count[s] - 3'd1;
        end

        if (start_discard[s]) begin
          discard[s] <= 1'b1;
        end else if (discard_done[s]) begin
          discard[s] <= 1'b0;
        end

        if (send[s]) begin
          side_bank[s] <= slot_bank[send_slot[s]][s];
        end
      end
    end
  end

  // Compare stage, then pack stage. Both read the popped words from the FIFO, one and two
  // cycles after the pop. A freed entry is written again only by a read issued against the
  // returned credit, at least five cycles later.
  logic compare_valid;
  logic compare_slot;
  logic [DEPTH-1:0] compare_select [2];
  logic [1:0][127:0] compare_word;
  logic [1:0][3:0] compare_mask;
  logic [3:0] compare_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= merge_go;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_go) begin
      compare_select[0] <= read_select[0];
      compare_select[1] <= read_select[1];
      compare_slot <= merge_slot;
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      compare_word[s] = '0;
      compare_mask[s] = '0;
      for (int e = 0; e < DEPTH; e++) begin
        compare_word[s] = compare_word[s] | (fifo_word[s][e] & {128{compare_select[s][e]}});
        compare_mask[s] = compare_mask[s] | (fifo_mask[s][e] & {4{compare_select[s][e]}});
      end
    end
  end

  // key compares
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      compare_hit[i] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        if (compare_mask[0][i] && compare_mask[1][j]
            && compare_word[0][32*i +: 32] == compare_word[1][32*j +: 32]) begin
          compare_hit[i] = compare_valid;
        end
      end
    end
  end

  // match packing
  logic pack_valid;
  logic pack_slot;
  logic [DEPTH-1:0] pack_select;
  logic [3:0] hit;
  logic [127:0] pack_word;
  logic [3:0][2:0] hit_position;
  logic [2:0] hit_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      pack_valid <= 1'b0;
      hit <= '0;
    end else begin
      pack_valid <= compare_valid;
      hit <= compare_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      pack_select <= compare_select[0];
      pack_slot <= compare_slot;
    end
  end

  always_comb begin
    pack_word = '0;
    for (int e = 0; e < DEPTH; e++) begin
      pack_word = pack_word | (fifo_word[0][e] & {128{pack_select[e]}});
    end
  end

  always_comb begin
    hit_count = '0;
    for (int i = 0; i < 4; i++) begin
      hit_position[i] = hit_count;
      hit_count = hit_count + 3'(hit[i]);
    end
  end

  // match FIFO
  logic [MATCH_DEPTH-1:0][31:0] match_store;
  logic [MATCH_DEPTH-1:0] match_store_slot;
  logic [3:0] match_write_ptr;
  logic [3:0] match_read_ptr;
  logic [3:0] match_next_ptr;
  logic [3:0] match_fill;
  logic [3:0][3:0] hit_target;
  logic [1:0] take_count;

  function automatic logic [3:0] match_wrap(input logic [4:0] position);
    if (position > 5'(MATCH_LAST)) begin
      return 4'(position - 5'(MATCH_DEPTH));
    end
    return position[3:0];
  endfunction

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      hit_target[i] = match_wrap(5'(match_write_ptr) + 5'(hit_position[i]));
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < MATCH_DEPTH; e++) begin
      for (int i = 0; i < 4; i++) begin
        if (hit[i] && hit_target[i] == 4'(e)) begin
          match_store[e] <= pack_word[32*i +: 32];
          match_store_slot[e] <= pack_slot;
        end
      end
    end
  end

  assign match_next_ptr = match_wrap(5'(match_read_ptr) + 5'd1);
  assign take_count = 2'(match_take[0]) + 2'(match_take[0] && match_take[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      match_write_ptr <= '0;
      match_read_ptr <= '0;
      match_fill <= '0;
    end else begin
      match_write_ptr <= match_wrap(5'(match_write_ptr) + 5'(hit_count));
      match_read_ptr <= match_wrap(5'(match_read_ptr) + 5'(take_count));
      match_fill <= match_fill + 4'(hit_count) - 4'(take_count);
    end
  end

  // The merge steps only with room for the worst case, which is the matches in the pack stage,
  // four from the pair in the compare stage and four from the step being decided, with
  // nothing taken meanwhile.
  logic [4:0] match_claim;

  assign match_claim = 5'(match_fill) + 5'(hit_count) + (compare_valid ? 5'd4 : 5'd0);
  assign match_room = match_claim <= 5'(MATCH_DEPTH - 4);

  // Slot 1 is offered only with slot 0 of the same descriptor, so the two keys differ.
  assign match_valid[0] = match_fill != 4'd0;
  assign match_valid[1] = match_fill > 4'd1
                          && match_store_slot[match_read_ptr] == match_store_slot[match_next_ptr];
  assign match_key[0] = match_store[match_read_ptr];
  assign match_key[1] = match_store[match_next_ptr];
  assign lane_op = slot_op[match_store_slot[match_read_ptr]];
  assign lane_operand = slot_operand[match_store_slot[match_read_ptr]];

  // descriptor finish
  logic finish;

  assign finish = slot_valid[done_slot] && slot_ended[done_slot] && !done_valid
                  && !(compare_valid && compare_slot == done_slot)
                  && !(pack_valid && pack_slot == done_slot)
                  && !(match_fill != 4'd0 && match_store_slot[match_read_ptr] == done_slot);

  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
    end else if (finish) begin
      done_valid <= 1'b1;
    end else if (done_ready) begin
      done_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      done_tag <= slot_tag[done_slot];
      done_matches <= 32'(slot_matches[done_slot]);
    end
  end

  // slot state
  logic [1:0] next_slot_valid;
  logic [1:0] next_slot_ended;
  logic [1:0] next_slot_pending [2];
  logic [1:0][10:0] next_slot_matches;
  logic next_alloc_slot;

  always_comb begin
    next_slot_valid = slot_valid;
    next_slot_ended = slot_ended;
    next_slot_pending[0] = slot_pending[0];
    next_slot_pending[1] = slot_pending[1];
    next_slot_matches = slot_matches;

    if (start_take) begin
      next_slot_valid[alloc_slot] = 1'b1;
      next_slot_ended[alloc_slot] = 1'b0;
      next_slot_pending[alloc_slot] = {2{!start_empty}};
      next_slot_matches[alloc_slot] = '0;
    end

    if (merge_end) begin
      next_slot_ended[merge_slot] = 1'b1;
    end

    for (int s = 0; s < 2; s++) begin
      if (send[s]) begin
        next_slot_pending[send_slot[s]][s] = 1'b0;
      end
      if (cancel[s] && slot_valid[!merge_slot] && !slot_ended[!merge_slot]
          && !slot_empty[!merge_slot]) begin
        next_slot_pending[!merge_slot][s] = 1'b1;
      end
    end

    if (pack_valid) begin
      next_slot_matches[pack_slot] = slot_matches[pack_slot] + 11'(hit_count);
    end

    if (finish) begin
      next_slot_valid[done_slot] = 1'b0;
    end
  end

  assign next_alloc_slot = alloc_slot ^ start_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      slot_ended <= '0;
      slot_pending[0] <= '0;
      slot_pending[1] <= '0;
      slot_matches <= '0;
      alloc_slot <= 1'b0;
      merge_slot <= 1'b0;
      done_slot <= 1'b0;
    end else begin
      slot_valid <= next_slot_valid;
      slot_ended <= next_slot_ended;
      slot_pending[0] <= next_slot_pending[0];
      slot_pending[1] <= next_slot_pending[1];
      slot_matches <= next_slot_matches;
      alloc_slot <= next_alloc_slot;
      merge_slot <= merge_slot ^ merge_end;
      done_slot <= done_slot ^ finish;
    end
  end

  // Accept window. Steps left are estimated from the words left on both sides, halved while
  // both sides pop together.
  logic [1:0][8:0] popped;
  logic both_popped;
  logic [1:0][8:0] words_left;
  logic [9:0] steps_left;
  logic accept_window;

  always_ff @(posedge clk) begin
    if (rst) begin
      popped <= '0;
      both_popped <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (merge_end) begin
          popped[s] <= '0;
        end else if (merge_pop[s]) begin
          popped[s] <= popped[s] + 9'd1;
        end
      end
      if (merge_go) begin
        both_popped <= merge_pop == 2'b11;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      words_left[s] = slot_words[merge_slot][s] - popped[s];
    end
    steps_left = 10'(words_left[0]) + 10'(words_left[1]);
    if (both_popped) begin
      accept_window = steps_left <= 10'(2 * ACCEPT_LEAD);
    end else begin
      accept_window = steps_left <= 10'(ACCEPT_LEAD);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_ready <= 1'b0;
    end else begin
      start_ready <= !next_slot_valid[next_alloc_slot]
                     && (!next_slot_valid[!next_alloc_slot] || next_slot_ended[!next_alloc_slot]
                         || (slot_valid[!next_alloc_slot] && accept_window));
    end
  end

  assign busy = slot_valid != '0 || done_valid || fifo_count[0] != 3'd0 || fifo_count[1] != 3'd0
                || receive_active != '0
                || discard != '0 || drain_count != '0 || compare_valid || pack_valid
                || match_fill != '0
                || ctx_valid != '0 || opnd_pop != '0;

endmodule
