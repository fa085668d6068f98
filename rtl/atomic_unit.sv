// Atomic update unit: pending-address table, one read-modify-write pipeline per vertex
// bank, host GET and SET, and pointer lookups on the four vertex bank ports.
// Each cycle one group of up to four slots is checked against the table: the dispatch
// group, or the side group with the host request in slot 0 and the link update in slot 1,
// taking turns when both wait. A slot that misses allocates an entry and its bank's read
// and write slots, a slot that hits an open entry with the same operation coalesces, and
// any other hit waits until the entry retires.
module atomic_unit
  import douse_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              test_en,

  // dispatch group
  input  logic              grp_valid,
  output logic              grp_ready,
  input  logic [3:0]        grp_slot_valid,
  input  logic [3:0][9:0]   grp_vertex,
  input  logic [3:0]        grp_op,
  input  logic [3:0][31:0]  grp_operand,

  // host requests
  input  logic              host_valid,
  output logic              host_ready,
  input  logic              host_is_set,
  input  logic [9:0]        host_vertex,
  input  logic [63:0]       host_value,
  input  logic [15:0]       host_tag,

  // link updates
  input  logic              rx_valid,
  output logic              rx_ready,
  input  logic [9:0]        rx_vertex,
  input  logic              rx_load,
  input  logic [9:0]        rx_vertex_next,
  input  logic              host_rx_same,
  input  logic              host_rx_bank,
  input  logic              rx_op,
  input  logic [31:0]       rx_operand,

  // GET results and SET completion
  output logic              getr_valid,
  input  logic              getr_ready,
  output logic [15:0]       getr_tag,
  output logic [9:0]        getr_vertex,
  output logic [63:0]       getr_value,
  output logic              set_written,

  // pointer lookups
  input  logic              lk_req_valid,
  output logic              lk_req_ready,
  input  logic [9:0]        lk_req_vertex,
  input  logic              lk_req_side,
  output logic              lk_rsp_valid,
  output logic              lk_rsp_side,
  output logic [63:0]       lk_rsp_data,

  // memory BIST
  input  logic              bist_active,
  input  logic              bist_ce,
  input  logic              bist_we,
  input  logic [7:0]        bist_addr,
  input  logic [63:0]       bist_wd,
  output logic [3:0][63:0]  vertex_rd,

  // status and counters
  output logic              local_busy,
  output logic              busy,
  output logic [2:0]        update_written,
  output logic [2:0]        coalesced
);

  localparam int AGE_BITS = 5;

  // group registers
  logic [3:0]        group_valid;
  logic [3:0][9:0]   group_vertex;
  logic [3:0]        group_op;
  logic [3:0][31:0]  group_operand;
  logic              skid_valid;
  logic [3:0]        skid_slot_valid;
  logic [3:0][9:0]   skid_vertex;
  logic [3:0]        skid_op;
  logic [3:0][31:0]  skid_operand;
  logic              side_turn;
  logic              turn_host;
  logic              turn_rx;

  // group select
  logic              group_has;
  logic              side_host_valid;
  logic              side_has;
  logic              group_active;
  logic              side_active;
  logic [3:0]        group_blocked;
  logic              side_link_blocked;
  logic              host_rx_match;
  logic              host_rx_bank_match;
  logic [3:0]        host_group_bank;
  logic [3:0]        rx_group_same;
  logic [3:0]        rx_group_bank;
  logic [3:0][1:0]   load_bank;
  logic              host_yield;
  logic              rx_yield;
  logic              host_after_rx;
  logic              host_after_group;
  logic              rx_after_group;
  logic [3:0]        slot_valid;
  logic [3:0][9:0]   slot_vertex;
  logic [3:0]        slot_op;
  logic [3:0][31:0]  slot_operand;
  logic [3:0]        slot_local;
  logic [3:0]        slot_blocked;
  logic              slot_get;
  logic              slot_set;

  // decision
  logic [5:0][9:0]   compare_vertex;
  logic [5:0]        compare_op;
  logic [5:0]        compare_coalesce;
  logic [5:0]        compare_hit;
  logic [5:0]        compare_open;
  logic [5:0]        compare_early;
  logic [3:0]        slot_hit;
  logic [3:0]        slot_open;
  logic [3:0]        slot_early;
  logic [3:0]        slot_ready;
  logic [3:0]        slot_coalesce;
  logic [3:0]        slot_want;
  logic [3:0]        slot_first;
  logic [3:0]        slot_alloc;
  logic [3:0]        slot_take;
  logic [3:0]        bank_open;
  logic [3:0]        group_left;
  logic              group_load;
  logic              grp_fire;

  // per-bank allocation and coalescing
  logic [3:0]        alloc_valid;
  logic [3:0]        alloc_get;
  logic [3:0]        alloc_set;
  logic [3:0]        alloc_host;
  logic [3:0]        alloc_op;
  logic [3:0]        alloc_local;
  logic [3:0][7:0]   alloc_row;
  logic [3:0][31:0]  alloc_operand;
  logic [3:0]        early_valid;
  logic [3:0][31:0]  early_operand;
  logic [3:0]        late_valid;
  logic [3:0][31:0]  late_operand;

  // bank pipelines and ports
  logic [3:0]        port_ce;
  logic [3:0]        port_we;
  logic [3:0][7:0]   port_addr;
  logic [3:0][63:0]  port_wd;
  logic [3:0]        write_reserved;
  logic [3:0]        port_free;
  logic [3:0][63:0]  read_data;
  logic [3:0]        get_data_valid;
  logic [3:0]        rmw_write;
  logic [3:0]        set_write;
  logic [3:1]        set_stage_valid;
  logic [3:1][31:0]  set_pointer;

  // table status
  logic              table_local;
  logic              table_any;

  // host GET
  logic              get_busy;
  logic [15:0]       get_tag;
  logic [9:0]        get_vertex;
  logic              getr_load;
  logic              get_start;
  logic              set_start;

  // lookups
  logic [1:0]                holder_valid;
  logic [1:0][9:0]           holder_vertex;
  logic [1:0]                holder_side;
  logic [1:0][AGE_BITS-1:0]  holder_age;
  logic [1:0]                holder_set_pending;
  logic [1:0]                holder_ready;
  logic [1:0]                holder_can;
  logic [3:0][1:0]           holder_here;
  logic [1:0]                holder_issue;
  logic [1:0]                holder_load;
  logic                      lookup_turn;
  logic [3:0]                lookup_block;
  logic [3:0]                lookup_issue;
  logic [3:0][7:0]           lookup_row;
  logic [3:1]                lookup_stage_valid;
  logic [3:1]                lookup_stage_side;
  logic [3:1][1:0]           lookup_stage_bank;

  // group select
  assign group_has = |group_valid;
  assign side_host_valid = host_valid && (host_is_set || !get_busy);
  assign side_has = side_host_valid || rx_valid;
  assign side_active = side_has && (!group_has || side_turn);
  assign group_active = group_has && !side_active;

  // The side group keeps its turn until the requests that were in its slots when the turn
  // began have entered the table or yield. Handing the turn back each cycle let dispatch
  // allocate a bank every other cycle, and the bank's write slots then closed every side
  // turn, so received updates starved. Requests that arrive during the turn do not extend it,
  // or host and link streams waiting on hits in turn would hold it for good. A link slot held
  // back by a yielding host request counts as done too, or neither would ever move.
  logic host_done;
  logic rx_done;

  assign host_done = !side_host_valid || host_yield || slot_take[0];
  assign rx_done = !rx_valid || rx_yield || (side_link_blocked && host_yield) || slot_take[1];

  always_ff @(posedge clk) begin
    if (rst) side_turn <= 1'b0;
    else if (side_active) side_turn <= (turn_host && !host_done) || (turn_rx && !rx_done);
    else if (group_active) side_turn <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst || group_active) begin
      turn_host <= 1'b1;
      turn_rx <= 1'b1;
    end else if (side_active) begin
      turn_host <= turn_host && !host_done;
      turn_rx <= turn_rx && !rx_done;
    end
  end

  // in-group order
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      group_blocked[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        if (group_valid[j] && group_vertex[j] == group_vertex[i]) group_blocked[i] = 1'b1;
      end
    end
  end

  // turns between sources
  // A host request or link update that enters the table while a dispatch slot on its vertex
  // bank waits makes the next one of its source on that bank yield to the dispatch group,
  // until the group has been replaced. A host request that enters while a link update on its
  // bank waits makes the next host request on that bank yield until a link update there has
  // entered. Without these a stream from one source held the others: on one vertex each entry
  // allocated as the one before retired, and on one bank allocations of the source that went
  // first closed the bank's slots whenever the other had its turn.
  // host_rx_same and host_rx_bank compare the host and link slots, registered at the top level.
  assign host_rx_match = rx_valid && host_rx_same;
  assign host_rx_bank_match = rx_valid && host_rx_bank;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      host_group_bank[i] = group_valid[i] && group_vertex[i][1:0] == host_vertex[1:0];
    end
  end

  // Registered from next values like host_rx_same. A value missed while the clock is off
  // does no harm, because the group is then empty until a load, which has the clock on.
  assign load_bank[0] = skid_valid ? skid_vertex[0][1:0] : grp_vertex[0][1:0];
  assign load_bank[1] = skid_valid ? skid_vertex[1][1:0] : grp_vertex[1][1:0];
  assign load_bank[2] = skid_valid ? skid_vertex[2][1:0] : grp_vertex[2][1:0];
  assign load_bank[3] = skid_valid ? skid_vertex[3][1:0] : grp_vertex[3][1:0];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      case ({rx_load, group_load})
        2'b00: rx_group_same[i] <= rx_vertex[1:0] == group_vertex[i][1:0];
        2'b01: rx_group_same[i] <= rx_vertex[1:0] == load_bank[i];
        2'b10: rx_group_same[i] <= rx_vertex_next[1:0] == group_vertex[i][1:0];
        default: rx_group_same[i] <= rx_vertex_next[1:0] == load_bank[i];
      endcase
    end
  end

  assign rx_group_bank = group_valid & rx_group_same & {4{rx_valid}};

  assign host_yield = (host_after_rx && host_rx_bank_match) || (host_after_group && |host_group_bank);
  assign rx_yield = rx_after_group && |rx_group_bank;

  always_ff @(posedge clk) begin
    if (rst) host_after_rx <= 1'b0;
    else if (host_ready) host_after_rx <= host_rx_bank_match;
    else if (rx_ready && host_rx_bank_match) host_after_rx <= 1'b0;
  end

  // An entry on another bank leaves these turns as they are, or a source that alternates
  // between two banks would clear the turn it owes before using it.
  always_ff @(posedge clk) begin
    if (rst || group_load) host_after_group <= 1'b0;
    else if (host_ready && |host_group_bank) host_after_group <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst || group_load) rx_after_group <= 1'b0;
    else if (rx_ready && |rx_group_bank) rx_after_group <= 1'b1;
  end

  // The host request goes first unless it owes the link slot a turn.
  assign side_link_blocked = side_host_valid && host_rx_same && !host_after_rx;

  // hit detection
  // Both groups are compared against the table and only the results are selected, which
  // keeps the group select out of the compare path.
  assign compare_vertex = {rx_vertex, host_vertex, group_vertex};
  assign compare_op = {rx_op, 1'b0, group_op};
  assign compare_coalesce = side_active ? {slot_coalesce[1:0], 4'b0000} : {2'b00, slot_coalesce};

  pending_table #(
    .SLOTS (6)
  ) u_table (
    .clk                (clk),
    .rst                (rst),
    .slot_vertex        (compare_vertex),
    .slot_op            (compare_op),
    .slot_coalesce      (compare_coalesce),
    .slot_local         (6'b011111),
    .slot_hit           (compare_hit),
    .slot_open          (compare_open),
    .slot_early         (compare_early),
    .lookup_vertex      (holder_vertex),
    .lookup_set_pending (holder_set_pending),
    .alloc_valid        (alloc_valid),
    .alloc_row          (alloc_row),
    .alloc_op           (alloc_op),
    .alloc_host         (alloc_host),
    .alloc_set          (alloc_set),
    .alloc_local        (alloc_local),
    .local_pending      (table_local),
    .any_pending        (table_any)
  );

  // active slots
  always_comb begin
    if (side_active) begin
      slot_valid = {2'b00, rx_valid, side_host_valid};
      slot_vertex = {group_vertex[3:2], rx_vertex, host_vertex};
      slot_op = {group_op[3:2], rx_op, 1'b0};
      slot_operand = {group_operand[3:2], rx_operand, host_value[31:0]};
      slot_local = 4'b0001;
      slot_blocked = {2'b00, side_link_blocked || rx_yield, host_yield};
      slot_hit = {2'b00, compare_hit[5:4]};
      slot_open = {2'b00, compare_open[5:4]};
      slot_early = {2'b00, compare_early[5:4]};
    end else begin
      slot_valid = group_active ? group_valid : 4'b0000;
      slot_vertex = group_vertex;
      slot_op = group_op;
      slot_operand = group_operand;
      slot_local = 4'b1111;
      slot_blocked = group_blocked;
      slot_hit = compare_hit[3:0];
      slot_open = compare_open[3:0];
      slot_early = compare_early[3:0];
    end
  end

  assign slot_get = side_active && !host_is_set;
  assign slot_set = side_active && host_is_set;

  // allocation and coalescing
  // BIST is applied only at the end of the decision because bist_active comes from far
  // away with a large fanout. Host requests sit in slot 0 and never coalesce.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      slot_ready[i] = slot_valid[i] && !slot_blocked[i];
      slot_want[i] = slot_ready[i] && !slot_hit[i];
    end
    slot_coalesce = slot_ready & slot_open & {4{!bist_active}};
    if (side_active) slot_coalesce[0] = 1'b0;
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      slot_first[i] = slot_want[i];
      for (int j = 0; j < i; j++) begin
        if (slot_want[j] && slot_vertex[j][1:0] == slot_vertex[i][1:0]) slot_first[i] = 1'b0;
      end
    end
  end

  assign bank_open = ~write_reserved & ~lookup_block & {4{!bist_active}};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      slot_alloc[i] = slot_first[i] && bank_open[slot_vertex[i][1:0]];
    end
  end

  assign slot_take = slot_alloc | slot_coalesce;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      alloc_valid[b] = 1'b0;
      alloc_get[b] = 1'b0;
      alloc_set[b] = 1'b0;
      alloc_op[b] = 1'b0;
      alloc_local[b] = 1'b0;
      alloc_row[b] = '0;
      alloc_operand[b] = '0;
      for (int i = 0; i < 4; i++) begin
        if (slot_first[i] && slot_vertex[i][1:0] == 2'(b)) begin
          alloc_valid[b] = bank_open[b];
          alloc_op[b] = slot_op[i];
          alloc_local[b] = slot_local[i];
          alloc_row[b] = slot_vertex[i][9:2];
          alloc_operand[b] = slot_operand[i];
          if (i == 0) begin
            alloc_get[b] = slot_get;
            alloc_set[b] = slot_set;
          end
        end
      end
    end
    alloc_host = alloc_get | alloc_set;
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      early_valid[b] = 1'b0;
      late_valid[b] = 1'b0;
      early_operand[b] = '0;
      late_operand[b] = '0;
      for (int i = 0; i < 4; i++) begin
        if (slot_coalesce[i] && slot_vertex[i][1:0] == 2'(b)) begin
          if (slot_early[i]) begin
            early_valid[b] = 1'b1;
            early_operand[b] = slot_operand[i];
          end else begin
            late_valid[b] = 1'b1;
            late_operand[b] = slot_operand[i];
          end
        end
      end
    end
  end

  assign host_ready = side_active && slot_take[0];
  assign rx_ready = side_active && slot_take[1];

  // dispatch group register and skid register
  assign grp_ready = !skid_valid && !bist_active;
  assign grp_fire = grp_valid && grp_ready;
  assign group_left = group_active ? group_valid & ~slot_take : group_valid;
  assign group_load = group_left == 4'b0000 && (skid_valid || grp_fire);

  always_ff @(posedge clk) begin
    if (rst) group_valid <= 4'b0000;
    else if (group_load) group_valid <= skid_valid ? skid_slot_valid : grp_slot_valid;
    else group_valid <= group_left;
  end

  always_ff @(posedge clk) begin
    if (group_load) begin
      group_vertex <= skid_valid ? skid_vertex : grp_vertex;
      group_op <= skid_valid ? skid_op : grp_op;
      group_operand <= skid_valid ? skid_operand : grp_operand;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) skid_valid <= 1'b0;
    else if (group_load) skid_valid <= 1'b0;
    else if (grp_fire) skid_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) skid_slot_valid <= 4'b0000;
    else if (grp_fire) skid_slot_valid <= grp_slot_valid;
  end

  always_ff @(posedge clk) begin
    if (grp_fire) begin
      skid_vertex <= grp_vertex;
      skid_op <= grp_op;
      skid_operand <= grp_operand;
    end
  end

  // SET upper word, one SET allocation a cycle at most
  assign set_start = |(alloc_valid & alloc_set);

  always_ff @(posedge clk) begin
    if (rst) set_stage_valid <= '0;
    else set_stage_valid <= {set_stage_valid[2:1], set_start};
  end

  always_ff @(posedge clk) begin
    if (set_start) set_pointer[1] <= host_value[63:32];
  end

  always_ff @(posedge clk) begin
    for (int k = 2; k <= 3; k++) begin
      if (set_stage_valid[k-1]) set_pointer[k] <= set_pointer[k-1];
    end
  end

  // lookup holders
  assign lk_req_ready = !bist_active && !(&holder_valid);

  always_comb begin
    holder_load = 2'b00;
    if (lk_req_valid && lk_req_ready) begin
      if (!holder_valid[0]) holder_load[0] = 1'b1;
      else holder_load[1] = 1'b1;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      lookup_block[b] = 1'b0;
      for (int h = 0; h < 2; h++) begin
        if (holder_valid[h]
            && holder_age[h][AGE_BITS-1]
            && !holder_set_pending[h]
            && holder_vertex[h][1:0] == 2'(b)) begin
          lookup_block[b] = 1'b1;
        end
      end
    end
  end

  // One lookup issues a cycle, so responses never collide. The row offered to each bank
  // is chosen from registers only, so the late issue decision drives just the chip enable.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      holder_ready[h] = holder_valid[h] && !holder_set_pending[h] && !bist_active;
      holder_can[h] = holder_ready[h] && port_free[holder_vertex[h][1:0]];
    end
    holder_issue[0] = holder_can[0] && (!lookup_turn || !holder_can[1]);
    holder_issue[1] = holder_can[1] && (lookup_turn || !holder_can[0]);
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      lookup_issue[b] = 1'b0;
      for (int h = 0; h < 2; h++) begin
        if (holder_issue[h] && holder_vertex[h][1:0] == 2'(b)) lookup_issue[b] = 1'b1;
      end
      holder_here[b] = {holder_ready[1] && holder_vertex[1][1:0] == 2'(b), holder_ready[0] && holder_vertex[0][1:0] == 2'(b)};
      if (holder_here[b][1] && (lookup_turn || !holder_here[b][0])) lookup_row[b] = holder_vertex[1][9:2];
      else lookup_row[b] = holder_vertex[0][9:2];
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (rst) holder_valid[h] <= 1'b0;
      else if (holder_load[h]) holder_valid[h] <= 1'b1;
      else if (holder_issue[h]) holder_valid[h] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (holder_load[h]) begin
        holder_vertex[h] <= lk_req_vertex;
        holder_side[h] <= lk_req_side;
      end
    end
  end

  // The age saturates at 16 cycles of waiting, which blocks allocation on the bank.
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (rst) holder_age[h] <= '0;
      else if (holder_load[h]) holder_age[h] <= '0;
      else if (holder_valid[h] && !holder_age[h][AGE_BITS-1]) holder_age[h] <= holder_age[h] + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) lookup_turn <= 1'b0;
    else if (|holder_issue) lookup_turn <= holder_issue[0];
  end

  // lookup response pipeline
  always_ff @(posedge clk) begin
    if (rst) lookup_stage_valid <= '0;
    else lookup_stage_valid <= {lookup_stage_valid[2:1], |holder_issue};
  end

  always_ff @(posedge clk) begin
    if (|holder_issue) begin
      lookup_stage_side[1] <= holder_issue[1] ? holder_side[1] : holder_side[0];
      lookup_stage_bank[1] <= holder_issue[1] ? holder_vertex[1][1:0] : holder_vertex[0][1:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 2; k <= 3; k++) begin
      if (lookup_stage_valid[k-1]) begin
        lookup_stage_side[k] <= lookup_stage_side[k-1];
        lookup_stage_bank[k] <= lookup_stage_bank[k-1];
      end
    end
  end

  assign lk_rsp_valid = lookup_stage_valid[3];
  assign lk_rsp_side = lookup_stage_side[3];
  assign lk_rsp_data = read_data[lookup_stage_bank[3]];

  // bank pipelines
  for (genvar b = 0; b < 4; b++) begin : g_bank
    rmw_pipe u_pipe (
      .clk            (clk),
      .rst            (rst),
      .alloc_valid    (alloc_valid[b]),
      .alloc_get      (alloc_get[b]),
      .alloc_set      (alloc_set[b]),
      .alloc_op       (alloc_op[b]),
      .alloc_row      (alloc_row[b]),
      .alloc_operand  (alloc_operand[b]),
      .early_valid    (early_valid[b]),
      .early_operand  (early_operand[b]),
      .late_valid     (late_valid[b]),
      .late_operand   (late_operand[b]),
      .lookup_issue   (lookup_issue[b]),
      .lookup_row     (lookup_row[b]),
      .set_pointer    (set_pointer[3]),
      .port_ce        (port_ce[b]),
      .port_we        (port_we[b]),
      .port_addr      (port_addr[b]),
      .port_wd        (port_wd[b]),
      .port_rd        (vertex_rd[b]),
      .write_reserved (write_reserved[b]),
      .port_free      (port_free[b]),
      .read_data      (read_data[b]),
      .get_data_valid (get_data_valid[b]),
      .rmw_write      (rmw_write[b]),
      .set_write      (set_write[b])
    );
  end

  // vertex banks
  sram_vertex u_vertex_bank0 (
    .clk         (clk),
    .test_en     (test_en),
    .ce          (port_ce[0]),
    .we          (port_we[0]),
    .addr        (port_addr[0]),
    .wd          (port_wd[0]),
    .rd          (vertex_rd[0]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wd     (bist_wd)
  );

  sram_vertex u_vertex_bank1 (
    .clk         (clk),
    .test_en     (test_en),
    .ce          (port_ce[1]),
    .we          (port_we[1]),
    .addr        (port_addr[1]),
    .wd          (port_wd[1]),
    .rd          (vertex_rd[1]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wd     (bist_wd)
  );

  sram_vertex u_vertex_bank2 (
    .clk         (clk),
    .test_en     (test_en),
    .ce          (port_ce[2]),
    .we          (port_we[2]),
    .addr        (port_addr[2]),
    .wd          (port_wd[2]),
    .rd          (vertex_rd[2]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wd     (bist_wd)
  );

  sram_vertex u_vertex_bank3 (
    .clk         (clk),
    .test_en     (test_en),
    .ce          (port_ce[3]),
    .we          (port_we[3]),
    .addr        (port_addr[3]),
    .wd          (port_wd[3]),
    .rd          (vertex_rd[3]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wd     (bist_wd)
  );

  // host GET, one in flight
  assign get_start = |(alloc_valid & alloc_get);
  assign getr_load = |get_data_valid;

  always_ff @(posedge clk) begin
    if (rst) get_busy <= 1'b0;
    else if (get_start) get_busy <= 1'b1;
    else if (getr_valid && getr_ready) get_busy <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (get_start) begin
      get_tag <= host_tag;
      get_vertex <= host_vertex;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) getr_valid <= 1'b0;
    else if (getr_load) getr_valid <= 1'b1;
    else if (getr_ready) getr_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (getr_load) begin
      getr_tag <= get_tag;
      getr_vertex <= get_vertex;
      getr_value <= read_data[get_vertex[1:0]];
    end
  end

  // counters and completion pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      update_written <= 3'd0;
      coalesced <= 3'd0;
      set_written <= 1'b0;
    end else begin
      update_written <= 3'(rmw_write[0]) + 3'(rmw_write[1]) + 3'(rmw_write[2]) + 3'(rmw_write[3]);
      coalesced <= 3'(slot_coalesce[0]) + 3'(slot_coalesce[1]) + 3'(slot_coalesce[2]) + 3'(slot_coalesce[3]);
      set_written <= |set_write;
    end
  end

  assign local_busy = group_has || skid_valid || table_local || get_busy;
  assign busy = local_busy || table_any || (|holder_valid) || (|lookup_stage_valid);

endmodule
