// Pending-address table of the atomic unit.
// Entries are grouped four to a vertex bank, so an entry stores only the row and its
// bank is given by its position. An entry allocated in cycle t is visible with age 1 to 5
// in t+1 to t+5 and is free again in t+6. Both groups are compared in parallel (four
// dispatch slots, then the host and link slots) straight from their registers, and the
// atomic unit selects the results of the active group.
module pending_table
  import douse_pkg::*;
#(
  parameter int SLOTS = 6
)
(
  input  logic            clk,
  input  logic            rst,

  // slots of both groups
  input  logic [SLOTS-1:0][9:0] slot_vertex,
  input  logic [SLOTS-1:0]      slot_op,
  input  logic [SLOTS-1:0]      slot_coalesce,
  input  logic [SLOTS-1:0]      slot_local,
  output logic [SLOTS-1:0]      slot_hit,
  output logic [SLOTS-1:0]      slot_open,
  output logic [SLOTS-1:0]      slot_early,

  // lookup holders
  input  logic [1:0][9:0] lookup_vertex,
  output logic [1:0]      lookup_set_pending,

  // allocation, at most one per bank
  input  logic [3:0]      alloc_valid,
  input  logic [3:0][7:0] alloc_row,
  input  logic [3:0]      alloc_op,
  input  logic [3:0]      alloc_host,
  input  logic [3:0]      alloc_set,
  input  logic [3:0]      alloc_local,

  output logic            local_pending,
  output logic            any_pending
);

  localparam int PER_BANK = TABLE_ENTRIES / 4;
  localparam logic [2:0] LAST_AGE = 3'd5;

  logic [TABLE_ENTRIES-1:0][2:0] entry_age;
  logic [TABLE_ENTRIES-1:0][7:0] entry_row;
  logic [TABLE_ENTRIES-1:0]      entry_op;
  logic [TABLE_ENTRIES-1:0]      entry_host;
  logic [TABLE_ENTRIES-1:0]      entry_set;
  logic [TABLE_ENTRIES-1:0]      entry_local;

  logic [TABLE_ENTRIES-1:0]      entry_valid;
  logic [TABLE_ENTRIES-1:0]      entry_open;
  logic [TABLE_ENTRIES-1:0]      entry_early;
  logic [TABLE_ENTRIES-1:0]      entry_load;
  logic [TABLE_ENTRIES-1:0]      entry_merge_local;
  logic [SLOTS-1:0][TABLE_ENTRIES-1:0] slot_match;
  logic [3:0][PER_BANK-1:0]      bank_free;

  // entry state
  always_comb begin
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      entry_valid[e] = entry_age[e] != 3'd0;
      entry_early[e] = entry_age[e] == 3'd1;
      entry_open[e] = (entry_age[e] == 3'd1 || entry_age[e] == 3'd2) && !entry_host[e];
    end
  end

  // slot compares
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int e = 0; e < TABLE_ENTRIES; e++) begin
        slot_match[i][e] = entry_valid[e]
                           && slot_vertex[i][1:0] == 2'(e / PER_BANK)
                           && slot_vertex[i][9:2] == entry_row[e];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_hit[i] = |slot_match[i];
      slot_open[i] = |(slot_match[i] & entry_open & ~(entry_op ^ {TABLE_ENTRIES{slot_op[i]}}));
      slot_early[i] = |(slot_match[i] & entry_early);
    end
  end

  // lookup compares against pending SETs
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      lookup_set_pending[h] = 1'b0;
      for (int e = 0; e < TABLE_ENTRIES; e++) begin
        if (entry_valid[e]
            && entry_set[e]
            && lookup_vertex[h][1:0] == 2'(e / PER_BANK)
            && lookup_vertex[h][9:2] == entry_row[e]) begin
          lookup_set_pending[h] = 1'b1;
        end
      end
    end
  end

  // free entry per bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_free[b] = '0;
      for (int k = PER_BANK - 1; k >= 0; k--) begin
        if (!entry_valid[b * PER_BANK + k]) begin
          bank_free[b] = '0;
          bank_free[b][k] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      entry_load[e] = alloc_valid[e / PER_BANK] && bank_free[e / PER_BANK][e % PER_BANK];
    end
  end

  // coalesced local updates make the entry local
  always_comb begin
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      entry_merge_local[e] = 1'b0;
      for (int i = 0; i < SLOTS; i++) begin
        if (slot_coalesce[i] && slot_local[i] && slot_match[i][e]) begin
          entry_merge_local[e] = 1'b1;
        end
      end
    end
  end

  // entry registers
  always_ff @(posedge clk) begin
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      if (rst) entry_age[e] <= 3'd0;
      else if (entry_load[e]) entry_age[e] <= 3'd1;
      else if (entry_age[e] == LAST_AGE) entry_age[e] <= 3'd0;
      else if (entry_valid[e]) entry_age[e] <= entry_age[e] + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      if (entry_load[e]) begin
        entry_row[e] <= alloc_row[e / PER_BANK];
        entry_op[e] <= alloc_op[e / PER_BANK];
        entry_host[e] <= alloc_host[e / PER_BANK];
        entry_set[e] <= alloc_set[e / PER_BANK];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      if (rst) entry_local[e] <= 1'b0;
      else if (entry_load[e]) entry_local[e] <= alloc_local[e / PER_BANK];
      else if (entry_merge_local[e]) entry_local[e] <= 1'b1;
    end
  end

  assign local_pending = |(entry_valid & entry_local);
  assign any_pending = |entry_valid;

endmodule
