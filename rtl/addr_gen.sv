// Address generator of one edge bank. It keeps a stream context (next address, words left,
// credits) for every lane operand, and one queued context so that an operand's next list on
// this bank follows its current one without a gap. Each cycle it issues one read, round robin
// among the operands that have words and credit, unless an edge write from the NoC takes the
// bank. The read is tagged with its operand, and the tag is delayed to line up with the word.
module addr_gen
  import douse_pkg::*;
#(
  parameter int BANK = 0,
  parameter int LANES = 4,
  localparam int OPERANDS = 2 * LANES,
  localparam int OPERAND_BITS = $clog2(OPERANDS)
) (
  input  logic clk,
  input  logic rst,
  input  logic test_en,

  // stream contexts from the lanes
  input  logic [OPERANDS-1:0] ctx_valid,
  input  logic [OPERANDS-1:0][2:0] ctx_bank,
  input  logic [OPERANDS-1:0][7:0] ctx_addr,
  input  logic [OPERANDS-1:0][8:0] ctx_words,
  input  logic [OPERANDS-1:0] opnd_pop,

  // edge writes from the NoC
  input  logic edge_wr_valid,
  input  logic [2:0] edge_wr_bank,
  input  logic [7:0] edge_wr_addr,
  input  logic [127:0] edge_wr_data,

  // memory test port
  input  logic bist_active,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [7:0] bist_addr,
  input  logic [127:0] bist_wd,

  // read word to the crossbar and the memory test
  output logic rd_valid,
  output logic [OPERAND_BITS-1:0] rd_operand,
  output logic [127:0] bank_rd,

  output logic busy
);

  localparam logic [2:0] CREDITS = 3'(OPERAND_FIFO_DEPTH);

  logic [OPERANDS-1:0][7:0] stream_addr;
  logic [OPERANDS-1:0][8:0] stream_words;
  logic [OPERANDS-1:0][7:0] queued_addr;
  logic [OPERANDS-1:0][8:0] queued_words;
  logic [OPERANDS-1:0][2:0] credits;

  logic [OPERANDS-1:0][7:0] next_stream_addr;
  logic [OPERANDS-1:0][8:0] next_stream_words;
  logic [OPERANDS-1:0][7:0] next_queued_addr;
  logic [OPERANDS-1:0][8:0] next_queued_words;
  logic [OPERANDS-1:0][2:0] next_credits;

  // edge write takes the bank
  logic write_take;
  assign write_take = edge_wr_valid && int'(edge_wr_bank) == BANK && !bist_active;

  // operands ready to read
  logic [OPERANDS-1:0] request;
  always_comb begin
    for (int k = 0; k < OPERANDS; k++) begin
      request[k] = stream_words[k] != 9'd0 && (credits[k] != 3'd0 || opnd_pop[k]);
    end
  end

  // round robin from the operand after the last grant
  logic [OPERAND_BITS-1:0] last_grant;
  logic [OPERANDS-1:0] after_last;
  logic [OPERANDS-1:0] candidates;
  logic [OPERANDS-1:0] grant_onehot;
  logic [OPERAND_BITS-1:0] grant;
  logic issue;

  always_comb begin
    for (int k = 0; k < OPERANDS; k++) begin
      after_last[k] = k > int'(last_grant);
    end
    if ((request & after_last) != '0) begin
      candidates = request & after_last;
    end else begin
      candidates = request;
    end
    grant_onehot = candidates & (~candidates + 1'b1);
    grant = '0;
    for (int k = 0; k < OPERANDS; k++) begin
      if (grant_onehot[k]) begin
        grant = OPERAND_BITS'(k);
      end
    end
  end

  assign issue = request != '0 && !write_take && !bist_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_grant <= '0;
    end else if (issue) begin
      last_grant <= grant;
    end
  end

  // the granted stream moves on through one shared incrementer
  logic [7:0] granted_addr;
  logic [8:0] granted_words;
  logic [7:0] advanced_addr;
  logic [8:0] advanced_words;
  logic [OPERANDS-1:0] issued;
  logic [OPERANDS-1:0] idle_after;

  assign granted_addr = stream_addr[grant];
  assign granted_words = stream_words[grant];
  assign advanced_addr = granted_addr + 8'd1;
  assign advanced_words = granted_words - 9'd1;
  assign issued = issue ? grant_onehot : '0;

  // stream contexts
  always_comb begin
    for (int k = 0; k < OPERANDS; k++) begin
      next_stream_addr[k] = stream_addr[k];
      next_stream_words[k] = stream_words[k];
      next_queued_addr[k] = queued_addr[k];
      next_queued_words[k] = queued_words[k];
      next_credits[k] = credits[k];

      if (issued[k]) begin
        next_stream_addr[k] = advanced_addr;
        next_stream_words[k] = advanced_words;
        idle_after[k] = granted_words == 9'd1;
      end else begin
        idle_after[k] = stream_words[k] == 9'd0;
      end

      // Credits saturate at the FIFO depth. Pops of words that came from another bank reach
      // this counter too, and the lane moves an operand to another bank only with its FIFO empty.
      if (issued[k] && !opnd_pop[k]) begin
        next_credits[k] = credits[k] - 3'd1;
      end else if (!issued[k] && opnd_pop[k] && credits[k] != CREDITS) begin
        next_credits[k] = credits[k] + 3'd1;
      end

      // queued list follows on
      if (idle_after[k] && queued_words[k] != 9'd0) begin
        next_stream_addr[k] = queued_addr[k];
        next_stream_words[k] = queued_words[k];
        next_queued_words[k] = 9'd0;
      end

      if (ctx_valid[k] && ctx_words[k] != 9'd0 && int'(ctx_bank[k]) == BANK) begin
        if (idle_after[k] && queued_words[k] == 9'd0) begin
          next_stream_addr[k] = ctx_addr[k];
          next_stream_words[k] = ctx_words[k];
        end else begin
          next_queued_addr[k] = ctx_addr[k];
          next_queued_words[k] = ctx_words[k];
        end
      end

      // A context with no words cancels the operand's lists on every bank. The lane flushes
      // its FIFO and drops the words still in flight, so all credits come back at once.
      if (ctx_valid[k] && ctx_words[k] == 9'd0) begin
        next_stream_words[k] = 9'd0;
        next_queued_words[k] = 9'd0;
        next_credits[k] = CREDITS;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_words <= '0;
      queued_words <= '0;
      credits <= {OPERANDS{CREDITS}};
    end else begin
      stream_words <= next_stream_words;
      queued_words <= next_queued_words;
      credits <= next_credits;
    end
  end

  always_ff @(posedge clk) begin
    stream_addr <= next_stream_addr;
    queued_addr <= next_queued_addr;
  end

  // SRAM input registers
  logic bank_ce;
  logic bank_we;
  logic [7:0] bank_addr;
  logic [127:0] bank_wd;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= 1'b0;
      bank_we <= 1'b0;
    end else begin
      bank_ce <= write_take || issue;
      bank_we <= write_take;
    end
  end

  always_ff @(posedge clk) begin
    if (write_take) begin
      bank_addr <= edge_wr_addr;
    end else if (issue) begin
      bank_addr <= granted_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (write_take) begin
      bank_wd <= edge_wr_data;
    end
  end

  // operand tag, aligned with the read data
  logic read_valid;
  logic [OPERAND_BITS-1:0] read_operand;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      rd_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_operand <= grant;
    end
    if (read_valid) begin
      rd_operand <= read_operand;
    end
  end

  sram_edge u_edge_bank (
    .clk(clk),
    .test_en(test_en),
    .ce(bank_ce),
    .we(bank_we),
    .addr(bank_addr),
    .wd(bank_wd),
    .rd(bank_rd),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wd(bist_wd)
  );

  // An operand owes this bank credits while words it issued are in flight or in the lane's FIFO.
  // Pops of an operand that owes nothing leave every counter here saturated, so they need no clock.
  logic credits_owed;

  always_comb begin
    credits_owed = 1'b0;
    for (int k = 0; k < OPERANDS; k++) begin
      if (credits[k] != CREDITS) credits_owed = 1'b1;
    end
  end

  assign busy = stream_words != '0 || queued_words != '0 || credits_owed || bank_ce || read_valid || rd_valid;

endmodule
