// March C- controller against behavioural macros, fault free and with injected faults
module mbist_tb;

  localparam int LANES = 4;
  localparam int BANKS = 2 * LANES;
  localparam int MACROS = BANKS + 4;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic bist_start = 1'b0;
  logic bist_active;
  logic bist_done;
  logic [MACROS-1:0] bist_fail;
  logic bist_ce;
  logic bist_we;
  logic [7:0] bist_addr;
  logic [127:0] bist_wd;
  logic [BANKS-1:0][127:0] edge_rd;
  logic [3:0][63:0] vertex_rd;

  always #0.625 clk = ~clk;

  mbist #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst(rst),
    .bist_start(bist_start),
    .bist_active(bist_active),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wd(bist_wd),
    .edge_rd(edge_rd),
    .vertex_rd(vertex_rd)
  );

  // Behavioural macros with one injectable fault
  typedef enum int {
    FAULT_NONE,
    FAULT_STUCK0,
    FAULT_STUCK1,
    FAULT_ALIAS
  } fault_t;

  fault_t fault_kind = FAULT_NONE;
  int fault_macro = 0;
  int fault_bit = 0;
  int fault_address = 0;
  int fault_alias = 0;

  logic [127:0] memory [MACROS][256];
  logic [127:0] read_word [MACROS];
  int reads = 0;
  int writes = 0;
  int active_cycles = 0;

  function automatic logic [127:0] faulty(int m, logic [127:0] word);
    logic [127:0] result;
    result = word;
    if (m == fault_macro && fault_kind == FAULT_STUCK0) result[fault_bit] = 1'b0;
    if (m == fault_macro && fault_kind == FAULT_STUCK1) result[fault_bit] = 1'b1;
    return result;
  endfunction

  always @(posedge clk) begin
    if (bist_ce) begin
      for (int m = 0; m < MACROS; m++) begin
        logic [127:0] word;
        word = (m < BANKS) ? bist_wd : {64'd0, bist_wd[63:0]};
        if (bist_we) begin
          memory[m][bist_addr] <= faulty(m, word);
          if (m == fault_macro && fault_kind == FAULT_ALIAS && int'(bist_addr) == fault_address) memory[m][fault_alias] <= word;
        end
        read_word[m] <= memory[m][bist_addr];
      end
      if (bist_we) writes++;
      else reads++;
    end
    if (bist_active) active_cycles++;
    if (bist_ce && !bist_active) begin
      $display("FAIL: macro enabled outside the BIST run");
      $fatal(1);
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : edge_port
    assign edge_rd[b] = read_word[b];
  end

  for (genvar v = 0; v < 4; v++) begin : vertex_port
    assign vertex_rd[v] = read_word[BANKS + v][63:0];
  end

  int errors = 0;

  task automatic run(string name, logic [MACROS-1:0] expected);
    int cycles;
    for (int m = 0; m < MACROS; m++) begin
      for (int a = 0; a < 256; a++) memory[m][a] = {$urandom, $urandom, $urandom, $urandom};
    end
    reads = 0;
    writes = 0;
    active_cycles = 0;
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    if (!bist_active || bist_done) begin
      $display("FAIL %s: not active after start", name);
      errors++;
    end
    cycles = 0;
    while (!bist_done && cycles < 4000) begin
      @(negedge clk);
      cycles++;
    end
    if (!bist_done) begin
      $display("FAIL %s: no done", name);
      errors++;
    end
    if (bist_active) begin
      $display("FAIL %s: still active with done", name);
      errors++;
    end
    if (bist_fail !== expected) begin
      $display("FAIL %s: fail bits %b, expected %b", name, bist_fail, expected);
      errors++;
    end
    if (reads != 5 * 256 || writes != 5 * 256) begin
      $display("FAIL %s: %0d reads and %0d writes, expected 1280 each", name, reads, writes);
      errors++;
    end
    $display("%s: %0d active cycles, fail %b", name, active_cycles, bist_fail);
    repeat (5) @(negedge clk);
    if (!bist_done || bist_fail !== expected) begin
      $display("FAIL %s: status not held", name);
      errors++;
    end
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
    if (bist_active || bist_done || bist_fail != '0 || bist_ce) begin
      $display("FAIL: state after reset");
      errors++;
    end

    run("clean", '0);

    fault_kind = FAULT_STUCK1;
    fault_macro = BANKS + 2;
    fault_bit = 63;
    run("vertex2_stuck1", MACROS'(1) << (BANKS + 2));

    fault_kind = FAULT_STUCK0;
    fault_macro = 5;
    fault_bit = 127;
    run("edge5_stuck0", MACROS'(1) << 5);

    fault_kind = FAULT_STUCK0;
    fault_macro = 0;
    fault_bit = 0;
    run("edge0_stuck0", MACROS'(1));

    fault_kind = FAULT_ALIAS;
    fault_macro = BANKS;
    fault_address = 17;
    fault_alias = 200;
    run("vertex0_alias", MACROS'(1) << BANKS);

    fault_kind = FAULT_ALIAS;
    fault_macro = 3;
    fault_address = 201;
    fault_alias = 9;
    run("edge3_alias_down", MACROS'(1) << 3);

    fault_kind = FAULT_NONE;
    run("clean_again", '0);

    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
