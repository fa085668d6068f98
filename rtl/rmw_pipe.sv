// Read-modify-write pipeline and port schedule of one vertex bank.
// An entry allocated in cycle t reads in t+1, registers the read word in t+2, merges in
// t+3 and writes in t+4; stage 1 to 3 below hold it in t+1 to t+3. Updates coalesced in
// t+1 are added to the accumulated operand in t+2, and those coalesced in t+2 join the
// final three-input merge in t+3. Port inputs and the read word are registered next to
// the macro.
module rmw_pipe
  import douse_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // allocation in the decision cycle
  input  logic        alloc_valid,
  input  logic        alloc_get,
  input  logic        alloc_set,
  input  logic        alloc_op,
  input  logic [7:0]  alloc_row,
  input  logic [31:0] alloc_operand,

  // updates coalesced in the decision cycle
  input  logic        early_valid,
  input  logic [31:0] early_operand,
  input  logic        late_valid,
  input  logic [31:0] late_operand,

  // pointer lookup
  input  logic        lookup_issue,
  input  logic [7:0]  lookup_row,

  // upper word of the SET in stage 3
  input  logic [31:0] set_pointer,

  // macro port
  output logic        port_ce,
  output logic        port_we,
  output logic [7:0]  port_addr,
  output logic [63:0] port_wd,
  input  logic [63:0] port_rd,

  output logic        write_reserved,
  output logic        port_free,
  output logic [63:0] read_data,
  output logic        get_data_valid,
  output logic        rmw_write,
  output logic        set_write
);

  logic [3:1]       stage_valid;
  logic [3:1]       stage_get;
  logic [3:1]       stage_set;
  logic [3:1]       stage_op;
  logic [3:1][7:0]  stage_row;
  logic [3:1][31:0] stage_acc;

  logic             early_valid_q;
  logic [31:0]      early_operand_q;
  logic [31:0]      late_term;
  logic             read_pending_q;

  logic [31:0]      accumulated;
  logic [31:0]      read_property;
  logic [31:0]      sum_bits;
  logic [30:0]      carry_bits;
  logic [31:0]      merge_sum;
  logic [31:0]      merge_min;
  logic [63:0]      write_word;
  logic             write_next;
  logic             read_next;
  logic             access_next;
  logic [7:0]       addr_next;

  // stage registers
  always_ff @(posedge clk) begin
    if (rst) stage_valid <= '0;
    else stage_valid <= {stage_valid[2:1], alloc_valid};
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      stage_get[1] <= alloc_get;
      stage_set[1] <= alloc_set;
      stage_op[1] <= alloc_op;
      stage_row[1] <= alloc_row;
      stage_acc[1] <= alloc_operand;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      stage_get[2] <= stage_get[1];
      stage_set[2] <= stage_set[1];
      stage_op[2] <= stage_op[1];
      stage_row[2] <= stage_row[1];
      stage_acc[2] <= stage_acc[1];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      stage_get[3] <= stage_get[2];
      stage_set[3] <= stage_set[2];
      stage_op[3] <= stage_op[2];
      stage_row[3] <= stage_row[2];
      stage_acc[3] <= accumulated;
    end
  end

  // coalesced operands
  always_ff @(posedge clk) begin
    if (rst) early_valid_q <= 1'b0;
    else early_valid_q <= early_valid;
  end

  always_ff @(posedge clk) begin
    if (early_valid) early_operand_q <= early_operand;
  end

  // The third merge operand is the identity of the operation when nothing coalesced
  // late, which keeps the valid bit out of the merge stage.
  always_ff @(posedge clk) begin
    if (late_valid) late_term <= late_operand;
    else if (stage_valid[2]) late_term <= stage_op[2] == OP_MIN ? '1 : '0;
  end

  // accumulate, stage 2
  always_comb begin
    accumulated = stage_acc[2];
    if (early_valid_q) begin
      if (stage_op[2] == OP_MIN) begin
        if (early_operand_q < stage_acc[2]) accumulated = early_operand_q;
      end else begin
        accumulated = stage_acc[2] + early_operand_q;
      end
    end
  end

  // merge with the read word, stage 3
  assign read_property = read_data[31:0];

  // carry-save adder ahead of one carry-propagate adder
  assign sum_bits = read_property ^ stage_acc[3] ^ late_term;
  assign carry_bits = (read_property[30:0] & stage_acc[3][30:0])
                      | (read_property[30:0] & late_term[30:0])
                      | (stage_acc[3][30:0] & late_term[30:0]);
  assign merge_sum = sum_bits + {carry_bits, 1'b0};

  always_comb begin
    if (read_property <= stage_acc[3] && read_property <= late_term) merge_min = read_property;
    else if (stage_acc[3] <= late_term) merge_min = stage_acc[3];
    else merge_min = late_term;
  end

  always_comb begin
    if (stage_set[3]) write_word = {set_pointer, stage_acc[3]};
    else if (stage_op[3] == OP_MIN) write_word = {read_data[63:32], merge_min};
    else write_word = {read_data[63:32], merge_sum};
  end

  // port schedule for the next cycle
  assign write_next = stage_valid[3] && !stage_get[3];
  assign read_next = alloc_valid && !alloc_set;
  assign access_next = write_next || read_next || lookup_issue;

  always_comb begin
    if (write_next) addr_next = stage_row[3];
    else if (read_next) addr_next = alloc_row;
    else addr_next = lookup_row;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_ce <= 1'b0;
      port_we <= 1'b0;
    end else begin
      port_ce <= access_next;
      port_we <= write_next;
    end
  end

  always_ff @(posedge clk) begin
    if (access_next) port_addr <= addr_next;
  end

  always_ff @(posedge clk) begin
    if (write_next) port_wd <= write_word;
  end

  // read word register
  always_ff @(posedge clk) begin
    if (rst) read_pending_q <= 1'b0;
    else read_pending_q <= port_ce && !port_we;
  end

  always_ff @(posedge clk) begin
    if (read_pending_q) read_data <= port_rd;
  end

  assign write_reserved = stage_valid[3];
  assign port_free = !write_next && !read_next;
  assign get_data_valid = stage_valid[3] && stage_get[3];
  assign rmw_write = write_next && !stage_set[3];
  assign set_write = stage_valid[3] && stage_set[3];

endmodule
