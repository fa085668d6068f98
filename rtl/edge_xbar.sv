// Edge-bank crossbar. Every bank has a read register, and every lane operand selects one bank
// into its operand register. Each operand listens to the bank of its current list, taken from
// the lane's stream context, and keeps only the words tagged with its own index.
module edge_xbar #(
  parameter int LANES = 4,
  localparam int BANKS = 2 * LANES,
  localparam int OPERANDS = 2 * LANES,
  localparam int OPERAND_BITS = $clog2(OPERANDS)
) (
  input  logic clk,
  input  logic rst,

  // bank read words
  input  logic [BANKS-1:0] rd_valid,
  input  logic [BANKS-1:0][OPERAND_BITS-1:0] rd_operand,
  input  logic [BANKS-1:0][127:0] bank_rd,

  // stream contexts from the lanes
  input  logic [OPERANDS-1:0] ctx_valid,
  input  logic [OPERANDS-1:0][2:0] ctx_bank,
  input  logic [OPERANDS-1:0][8:0] ctx_words,

  // operand words to the lanes
  output logic [OPERANDS-1:0] opnd_valid,
  output logic [OPERANDS-1:0][127:0] opnd_data
);

  // bank read registers
  logic [BANKS-1:0] bank_valid;
  logic [BANKS-1:0][OPERAND_BITS-1:0] bank_operand;
  logic [BANKS-1:0][127:0] bank_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_valid <= '0;
    end else begin
      bank_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rd_valid[b]) begin
        bank_operand[b] <= rd_operand[b];
        bank_word[b] <= bank_rd[b];
      end
    end
  end

  // Bank of each operand. A cancel (no words) keeps the old bank so that words still in
  // flight reach the lane, which drops them.
  logic [OPERANDS-1:0][2:0] operand_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_bank <= '0;
    end else begin
      for (int k = 0; k < OPERANDS; k++) begin
        if (ctx_valid[k] && ctx_words[k] != 9'd0) begin
          operand_bank[k] <= ctx_bank[k];
        end
      end
    end
  end

  // operand select
  logic [OPERANDS-1:0] select_hit;
  logic [OPERANDS-1:0][127:0] select_word;

  always_comb begin
    for (int k = 0; k < OPERANDS; k++) begin
      select_hit[k] = 1'b0;
      select_word[k] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (int'(operand_bank[k]) == b) begin
          select_hit[k] = bank_valid[b] && bank_operand[b] == OPERAND_BITS'(k);
          select_word[k] = bank_word[b];
        end
      end
    end
  end

  // operand registers
  always_ff @(posedge clk) begin
    if (rst) begin
      opnd_valid <= '0;
    end else begin
      opnd_valid <= select_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < OPERANDS; k++) begin
      if (select_hit[k]) begin
        opnd_data[k] <= select_word[k];
      end
    end
  end

endmodule
