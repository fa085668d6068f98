// Neighbor tile as seen from the link ports
module link_neighbor (
  input  logic        clk,
  input  logic        checks_on,
  input  int unsigned cycle,

  // this tile's transmitter, received here
  input  logic        tile_tx_valid,
  input  logic [95:0] tile_tx_data,
  output logic        credit_to_tile,
  output logic        up,

  // this tile's receiver, fed from here
  output logic        message_valid,
  output logic [95:0] message_data,
  input  logic        credit_from_tile,
  input  logic        tile_up,

  output int          errors
);

  typedef struct {
    int          gap;
    logic [95:0] data;
  } message_t;

  // receive side
  int          occupancy;
  int          granted;
  int          drain_period;
  int          drain_timer;
  bit          hold;
  bit          up_request;
  int unsigned down_cycle;
  int unsigned received;
  int unsigned received_total;
  logic [31:0] add_sum [logic [31:0]];
  logic [31:0] min_value [logic [31:0]];
  int unsigned add_count [logic [31:0]];
  int unsigned min_count [logic [31:0]];

  // transmit side
  message_t    tx_queue [$];
  message_t    tx_head;
  bit          tx_head_valid;
  int          tx_wait;
  int          tx_credits;
  bit          tx_paused;
  int unsigned sent;

  initial begin
    occupancy = 0;
    granted = 0;
    drain_period = 1;
    drain_timer = 0;
    hold = 0;
    up_request = 0;
    down_cycle = 0;
    received = 0;
    received_total = 0;
    tx_head_valid = 0;
    tx_wait = 0;
    tx_credits = 0;
    tx_paused = 0;
    sent = 0;
    errors = 0;
    credit_to_tile = 0;
    up = 0;
    message_valid = 0;
    message_data = '0;
  end

  task automatic push(input int gap, input logic [95:0] data);
    message_t item;
    item.gap = gap;
    item.data = data;
    tx_queue.push_back(item);
  endtask

  function automatic bit tx_idle();
    return tx_queue.size() == 0 && !tx_head_valid;
  endfunction

  function automatic bit settled();
    return tx_idle() && tx_credits == 8 && !message_valid;
  endfunction

  task automatic fail(input string text);
    $display("BENCH FAIL neighbor: %s (cycle %0d)", text, cycle);
    errors = errors + 1;
  endtask

  task automatic record(input logic [95:0] data);
    logic [31:0] key;
    logic [31:0] operand;
    key = data[31:0];
    operand = data[63:32];
    received = received + 1;
    received_total = received_total + 1;
    if (data[64] == 1'b0) begin
      if (add_sum.exists(key)) begin
        add_sum[key] = add_sum[key] + operand;
        add_count[key] = add_count[key] + 1;
      end else begin
        add_sum[key] = operand;
        add_count[key] = 1;
      end
    end else begin
      if (min_value.exists(key)) begin
        if (operand < min_value[key])
          min_value[key] = operand;
        min_count[key] = min_count[key] + 1;
      end else begin
        min_value[key] = operand;
        min_count[key] = 1;
      end
    end
  endtask

  // Every signal here is sampled and driven at the falling edge, half a cycle
  // away from the tile's own flops.
  always @(negedge clk) begin
    credit_to_tile = 1'b0;
    message_valid = 1'b0;

    // up bit
    if (up && !up_request) begin
      down_cycle = cycle;
      occupancy = 0;
      granted = 0;
      tx_credits = 0;
    end
    up = up_request;

    // messages from the tile
    if (tile_tx_valid && checks_on) begin
      if (tile_tx_data[95:65] != '0)
        fail($sformatf("link message with bits 95:65 set: %h", tile_tx_data));
      if (!tile_up)
        fail("link message from a tile in reset");
      record(tile_tx_data);
      if (!up) begin
        // the tile sees the up bit fall through its input register
        if (cycle - down_cycle > 3)
          fail("link message while the neighbor is down");
      end else if (granted == 0) begin
        fail("link message without a credit");
      end else begin
        granted = granted - 1;
        occupancy = occupancy + 1;
        if (occupancy > 8)
          fail("receive buffer overflow");
      end
    end

    // a tile in reset has lost its credits
    if (!tile_up)
      granted = 0;

    // drain and grant
    if (up && !hold && occupancy > 0) begin
      drain_timer = drain_timer + 1;
      if (drain_timer >= drain_period) begin
        occupancy = occupancy - 1;
        drain_timer = 0;
      end
    end else begin
      drain_timer = 0;
    end
    if (up && tile_up && granted + occupancy < 8) begin
      credit_to_tile = 1'b1;
      granted = granted + 1;
    end

    // credits from the tile
    if (!tile_up || !up)
      tx_credits = 0;
    if (credit_from_tile && checks_on) begin
      if (!tile_up)
        fail("credit from a tile in reset");
      if (!up && cycle - down_cycle > 3)
        fail("credit while the neighbor is down");
      if (up) begin
        tx_credits = tx_credits + 1;
        if (tx_credits > 8)
          fail("more than eight credits granted");
      end
    end

    // messages to the tile
    if (!tx_head_valid && tx_queue.size() > 0) begin
      tx_head = tx_queue.pop_front();
      tx_head_valid = 1;
      tx_wait = 0;
    end
    if (tx_head_valid && up && tile_up && !tx_paused) begin
      if (tx_wait < tx_head.gap) begin
        tx_wait = tx_wait + 1;
      end else if (tx_credits > 0) begin
        message_valid = 1'b1;
        message_data = tx_head.data;
        tx_credits = tx_credits - 1;
        tx_head_valid = 0;
        sent = sent + 1;
      end
    end
  end

endmodule
