// Two tiles' link units back to back, with resets of either side in mid-traffic
`timescale 1ns / 1ps

module link_tb;
  import douse_pkg::*;

  localparam logic [21:0] ID_A = 22'h00005;
  localparam logic [21:0] ID_B = 22'h00009;
  localparam logic [21:0] ID_NOBODY = 22'h3ff00;

  logic clk = 1'b0;
  always #0.625 clk = ~clk;

  // Tile A (index 0) and tile B (index 1)
  logic rst [2];
  logic bist [2];
  logic src_valid [2];
  logic src_ready [2];
  logic [31:0] src_key [2];
  logic src_op [2];
  logic [31:0] src_operand [2];
  logic out_valid [2];
  logic [95:0] out_data [2];
  logic in_credit [2];
  logic in_up [2];
  logic credits_full [2];
  logic rx_valid [2];
  logic rx_ready [2];
  logic [9:0] rx_vertex [2];
  logic rx_op [2];
  logic [31:0] rx_operand [2];
  logic received [2];
  logic drop [2];
  logic tx_busy [2];
  logic rx_busy [2];

  // A sends to B, and B returns credits and its up bit
  link_tx u_tx_a (
    .clk, .rst(rst[0]),
    .rmt_valid(src_valid[0]), .rmt_ready(src_ready[0]), .rmt_key(src_key[0]), .rmt_op(src_op[0]),
    .rmt_operand(src_operand[0]),
    .link_out_valid(out_valid[0]), .link_out_data(out_data[0]), .link_out_credit(in_credit[1]),
    .link_out_up(in_up[1]),
    .credits_full(credits_full[0]), .busy(tx_busy[0])
  );

  link_rx u_rx_b (
    .clk, .rst(rst[1]),
    .link_in_valid(out_valid[0]), .link_in_data(out_data[0]), .link_in_credit(in_credit[1]),
    .link_in_up(in_up[1]), .link_out_up(in_up[0]),
    .tile_id(ID_B), .bist_active(bist[1]),
    .rx_valid(rx_valid[1]), .rx_ready(rx_ready[1]), .rx_vertex(rx_vertex[1]), .rx_op(rx_op[1]),
    .rx_operand(rx_operand[1]), .received(received[1]), .drop(drop[1]), .busy(rx_busy[1])
  );

  link_tx u_tx_b (
    .clk, .rst(rst[1]),
    .rmt_valid(src_valid[1]), .rmt_ready(src_ready[1]), .rmt_key(src_key[1]), .rmt_op(src_op[1]),
    .rmt_operand(src_operand[1]),
    .link_out_valid(out_valid[1]), .link_out_data(out_data[1]), .link_out_credit(in_credit[0]),
    .link_out_up(in_up[0]),
    .credits_full(credits_full[1]), .busy(tx_busy[1])
  );

  link_rx u_rx_a (
    .clk, .rst(rst[0]),
    .link_in_valid(out_valid[1]), .link_in_data(out_data[1]), .link_in_credit(in_credit[0]),
    .link_in_up(in_up[0]), .link_out_up(in_up[1]),
    .tile_id(ID_A), .bist_active(bist[0]),
    .rx_valid(rx_valid[0]), .rx_ready(rx_ready[0]), .rx_vertex(rx_vertex[0]), .rx_op(rx_op[0]),
    .rx_operand(rx_operand[0]), .received(received[0]), .drop(drop[0]), .busy(rx_busy[0])
  );

  // Test controls
  int traffic_rate [2];
  int bad_rate [2];
  int drain_rate [2];
  bit stall [2];
  int errors = 0;
  int cycle = 0;
  int epoch = 0;

  // Scoreboard, one direction per sending tile
  typedef struct {
    logic [31:0] key;
    logic op;
    logic [31:0] seq;
    int epoch;
  } message_t;

  message_t good_expected [2][$];
  message_t bad_expected [2][$];
  int accepted [2];
  int delivered [2];
  int dropped_seen [2];
  int lost [2];
  int drop_pulses [2];
  logic [31:0] next_seq [2];

  task automatic fail(input string text);
    errors++;
    if (errors < 20) $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // Remove the entries in front of seq. They must have been caught by a reset.
  task automatic take_expected(input int side, input bit bad, input logic [31:0] seq, input logic [9:0] vertex,
                               input logic op);
    message_t entry;
    bit found;
    found = 1'b0;
    while (!found) begin
      if (bad) begin
        if (bad_expected[side].size() == 0) break;
        entry = bad_expected[side].pop_front();
      end else begin
        if (good_expected[side].size() == 0) break;
        entry = good_expected[side].pop_front();
      end
      if (entry.seq == seq) begin
        found = 1'b1;
      end else if (entry.epoch < epoch) begin
        lost[side]++;
      end else begin
        fail($sformatf("tile %0d update %0d missing with no reset since it was sent", side, entry.seq));
      end
    end
    if (!found) fail($sformatf("tile %0d update %0d arrived but was never sent or came twice", side, seq));
    if (found && !bad && (vertex != entry.key[9:0] || op != entry.op)) fail($sformatf("update %0d corrupted", seq));
  endtask

  // Sources (dispatch) and sinks (atomic unit)
  logic rst_seen [2];

  always @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      if (rst[side]) begin
        src_valid[side] <= 1'b0;
      end else begin
        if (src_valid[side] && src_ready[side]) begin
          message_t entry;
          entry.key = src_key[side];
          entry.op = src_op[side];
          entry.seq = src_operand[side];
          entry.epoch = epoch;
          if (src_key[side][31:10] == (side == 0 ? ID_B : ID_A)) good_expected[side].push_back(entry);
          else bad_expected[side].push_back(entry);
          accepted[side]++;
        end
        if (!src_valid[side] || src_ready[side]) begin
          if ($urandom_range(99) < traffic_rate[side]) begin
            src_valid[side] <= 1'b1;
            src_key[side][9:0] <= 10'($urandom);
            src_key[side][31:10] <= ($urandom_range(99) < bad_rate[side]) ? ID_NOBODY : (side == 0 ? ID_B : ID_A);
            src_op[side] <= 1'($urandom);
            src_operand[side] <= next_seq[side];
            next_seq[side] <= next_seq[side] + 32'd1;
          end else begin
            src_valid[side] <= 1'b0;
          end
        end
      end
      rx_ready[side] <= !bist[side] && !stall[side] && ($urandom_range(99) < drain_rate[side]);
    end

    // An update taken in the first cycle of a reset is lost with the rest.
    if ((rst[0] && !rst_seen[0]) || (rst[1] && !rst_seen[1])) epoch++;
    rst_seen[0] <= rst[0];
    rst_seen[1] <= rst[1];
  end

  // Checks
  logic previous_rst [2];
  logic previous_rst_2 [2];
  logic previous_bist [2];
  int idle_cycles [2];

  always @(posedge clk) begin
    cycle++;
    // flops start random until the first reset edge
    if (cycle > 2) for (int side = 0; side < 2; side++) begin
      int sender;
      sender = 1 - side;

      // tile `side` receives from the other tile
      if (!rst[side] && rx_valid[side] && rx_ready[side]) begin
        delivered[sender]++;
        take_expected(sender, 1'b0, rx_operand[side], rx_vertex[side], rx_op[side]);
      end
      if (!rst[side] && (side == 0 ? u_rx_a.dropped : u_rx_b.dropped)) begin
        dropped_seen[sender]++;
        take_expected(sender, 1'b1, (side == 0 ? u_rx_a.in_message_q[63:32] : u_rx_b.in_message_q[63:32]), 10'd0,
                      1'b0);
      end
      if (drop[side]) drop_pulses[sender]++;

      // nothing accepted and no credit while in reset
      if (previous_rst[side] && (in_up[side] || in_credit[side] || src_ready[side] || out_valid[side]))
        fail($sformatf("tile %0d port active in reset", side));
      if (previous_rst_2[side] && !previous_rst[side] && !rst[side] && !in_up[side])
        fail($sformatf("tile %0d up bit low in the second cycle after reset", side));
      if (previous_bist[side] && in_credit[side]) fail($sformatf("tile %0d returned a credit during BIST", side));

      // buffer and counter bounds
      if ((side == 0 ? u_tx_a.credits_q : u_tx_b.credits_q) > 4'(LINK_CREDITS))
        fail($sformatf("tile %0d holds more than 8 credits", side));
      if ((side == 0 ? u_rx_a.held : u_rx_b.held) > 4'(LINK_CREDITS))
        fail($sformatf("tile %0d receive buffer over 8 entries", side));
      if (side == 0 ? (u_rx_a.keep && u_rx_a.count_q == 3'd7 && !u_rx_a.pop)
                    : (u_rx_b.keep && u_rx_b.count_q == 3'd7 && !u_rx_b.pop))
        fail($sformatf("tile %0d receive queue overflow", side));

      // deadlock watchdog on each sender
      if (!rst[0] && !rst[1] && !bist[0] && !bist[1] && !stall[0] && !stall[1]
          && (side == 0 ? u_tx_a.count_q != 0 && !out_valid[0] : u_tx_b.count_q != 0 && !out_valid[1])) begin
        idle_cycles[side]++;
        if (idle_cycles[side] == 400) fail($sformatf("tile %0d sender stuck with updates queued", side));
      end else begin
        idle_cycles[side] = 0;
      end

      previous_rst[side] <= rst[side];
      previous_rst_2[side] <= previous_rst[side];
      previous_bist[side] <= bist[side];
    end
  end

  // Resets and BIST windows
  task automatic reset_tile(input int side, input int length);
    rst[side] <= 1'b1;
    repeat (length) @(posedge clk);
    rst[side] <= 1'b0;
  endtask

  task automatic reset_both(input int length);
    rst[0] <= 1'b1;
    rst[1] <= 1'b1;
    repeat (length) @(posedge clk);
    rst[0] <= 1'b0;
    rst[1] <= 1'b0;
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic quiesce(input string step);
    traffic_rate[0] = 0;
    traffic_rate[1] = 0;
    drain_rate[0] = 100;
    drain_rate[1] = 100;
    stall[0] = 1'b0;
    stall[1] = 1'b0;
    settle(100);
    for (int side = 0; side < 2; side++) begin
      if (!credits_full[side]) fail($sformatf("%s: tile %0d credits not back", step, side));
      if (tx_busy[side] || rx_busy[side]) fail($sformatf("%s: tile %0d link still busy", step, side));
      if (good_expected[side].size() != 0 || bad_expected[side].size() != 0) begin
        while (good_expected[side].size() != 0) begin
          message_t entry;
          entry = good_expected[side].pop_front();
          if (entry.epoch < epoch) lost[side]++;
          else fail($sformatf("%s: tile %0d update %0d never arrived", step, side, entry.seq));
        end
        while (bad_expected[side].size() != 0) begin
          message_t entry;
          entry = bad_expected[side].pop_front();
          if (entry.epoch < epoch) lost[side]++;
          else fail($sformatf("%s: tile %0d unroutable update %0d never dropped", step, side, entry.seq));
        end
      end
    end
    $display("%s: sent %0d/%0d delivered %0d/%0d dropped %0d/%0d lost in resets %0d/%0d", step,
             accepted[0], accepted[1], delivered[0], delivered[1], dropped_seen[0], dropped_seen[1],
             lost[0], lost[1]);
  endtask

  int random_cycles;
  int shortest_reset;
  int queued_before;
  int delivered_before;

  initial begin
    if (!$value$plusargs("cycles=%d", random_cycles)) random_cycles = 200000;
    if (!$value$plusargs("shortest_reset=%d", shortest_reset)) shortest_reset = 16;
    for (int side = 0; side < 2; side++) begin
      rst[side] = 1'b1;
      bist[side] = 1'b0;
      stall[side] = 1'b0;
      traffic_rate[side] = 0;
      bad_rate[side] = 0;
      drain_rate[side] = 100;
      next_seq[side] = 32'd0;
      src_valid[side] = 1'b0;
      src_key[side] = '0;
      src_op[side] = 1'b0;
      src_operand[side] = '0;
      previous_rst[side] = 1'b1;
      previous_rst_2[side] = 1'b1;
      rst_seen[side] = 1'b1;
      previous_bist[side] = 1'b0;
      accepted[side] = 0;
      delivered[side] = 0;
      dropped_seen[side] = 0;
      lost[side] = 0;
      drop_pulses[side] = 0;
      idle_cycles[side] = 0;
    end
    settle(20);
    rst[0] <= 1'b0;
    rst[1] <= 1'b0;

    // traffic both ways, some unroutable keys
    traffic_rate[0] = 60;
    traffic_rate[1] = 60;
    bad_rate[0] = 10;
    bad_rate[1] = 10;
    drain_rate[0] = 70;
    drain_rate[1] = 70;
    settle(500);
    quiesce("warm-up");

    // Sender reset with the receiver's buffer full. No credit may come back
    // for the eight held entries, and none may be overwritten.
    stall[1] = 1'b1;
    traffic_rate[0] = 100;
    bad_rate[0] = 0;
    settle(60);
    if (u_rx_b.held != 4'd8) fail("receiver B not full before sender reset");
    reset_tile(0, 16);
    settle(80);
    if (u_rx_b.held != 4'd8) fail("receiver B lost entries during sender reset");
    if (u_tx_a.credits_q != 4'd0) fail("sender A got credits for a full buffer");
    stall[1] = 1'b0;
    settle(200);
    quiesce("sender reset, receiver full");

    // Sender reset with the receiver empty
    reset_tile(0, 16);
    settle(30);
    if (u_tx_a.credits_q != 4'd8) fail("sender A did not get eight credits after its reset");
    quiesce("sender reset, receiver empty");

    // Receiver reset with updates queued at the sender
    stall[1] = 1'b1;
    traffic_rate[0] = 100;
    settle(40);
    traffic_rate[0] = 0;
    settle(5);
    queued_before = int'(u_tx_a.count_q);
    delivered_before = delivered[0];
    reset_tile(1, 16);
    stall[1] = 1'b0;
    settle(100);
    if (queued_before == 0 || delivered[0] - delivered_before < queued_before)
      fail("updates queued at the sender were lost in the receiver reset");
    quiesce("receiver reset");

    // Both reset together in mid-traffic, then random resets and BIST windows
    traffic_rate[0] = 70;
    traffic_rate[1] = 70;
    settle(100);
    reset_both(16);
    settle(100);
    quiesce("both reset");

    fork
      begin
        repeat (random_cycles) begin
          @(posedge clk);
          for (int side = 0; side < 2; side++) begin
            if ($urandom_range(999) == 0) traffic_rate[side] = $urandom_range(100);
            if ($urandom_range(999) == 0) drain_rate[side] = 10 + $urandom_range(90);
            if ($urandom_range(999) == 0) bad_rate[side] = $urandom_range(20);
            if ($urandom_range(1999) == 0) stall[side] = ~stall[side];
          end
        end
      end
      begin
        repeat (random_cycles / 400) begin
          settle($urandom_range(50, 700));
          case ($urandom_range(2))
            0: reset_tile(0, $urandom_range(shortest_reset, 48));
            1: reset_tile(1, $urandom_range(shortest_reset, 48));
            default: reset_both($urandom_range(shortest_reset, 48));
          endcase
        end
      end
      begin
        repeat (random_cycles / 400) begin
          settle($urandom_range(50, 700));
          fork
            begin
              automatic int side = $urandom_range(1);
              automatic int lag = $urandom_range(20);
              settle(lag);
              bist[side] <= 1'b1;
              settle($urandom_range(10, 120));
              bist[side] <= 1'b0;
            end
          join
        end
      end
      begin
        settle(random_cycles / 2);
        fork
          begin
            settle(10);
            reset_tile(0, 30);
          end
          begin
            settle(25);
            reset_tile(1, 16);
          end
        join
      end
    join
    bist[0] <= 1'b0;
    bist[1] <= 1'b0;
    settle(5);
    quiesce("random");

    for (int side = 0; side < 2; side++) begin
      if (drop_pulses[side] != dropped_seen[side]) fail($sformatf("tile %0d drop pulses do not match drops", 1 - side));
      if (delivered[side] < 1000) fail($sformatf("too little traffic from tile %0d", side));
    end
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
