// March C- over every edge and vertex macro in parallel: up(w0), up(r0,w1),
// up(r1,w0), down(r0,w1), down(r1,w0), up(r0), where 0 and 1 are solid words.
// A sequencer walks element, address and operation, one stage registers the
// shared macro port, and each read word is checked in the cycle after its read
// against the expected solid word, setting a sticky fail bit for that macro.
module mbist #(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst,

  input  logic bist_start,
  output logic bist_active,
  output logic bist_done,
  output logic [2*LANES+3:0] bist_fail,

  output logic bist_ce,
  output logic bist_we,
  output logic [7:0] bist_addr,
  output logic [127:0] bist_wd,
  input  logic [2*LANES-1:0][127:0] edge_rd,
  input  logic [3:0][63:0] vertex_rd
);

  localparam int BANKS = 2 * LANES;
  localparam int MACROS = BANKS + 4;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // Sequencer
  logic running_q;
  logic [2:0] element_q;
  logic [7:0] address_q;
  logic second_q;
  logic has_read;
  logic has_write;
  logic read_value;
  logic write_value;
  logic descending;
  logic op_is_write;
  logic op_data;
  logic step_end;
  logic last_address;
  logic sequence_end;
  logic [2:0] element_next;

  always_comb begin
    has_read = 1'b1;
    has_write = 1'b1;
    read_value = 1'b0;
    write_value = 1'b1;
    descending = 1'b0;
    case (element_q)
      3'd0: begin
        has_read = 1'b0;
        write_value = 1'b0;
      end
      3'd2: begin
        read_value = 1'b1;
        write_value = 1'b0;
      end
      3'd3: descending = 1'b1;
      3'd4: begin
        read_value = 1'b1;
        write_value = 1'b0;
        descending = 1'b1;
      end
      3'd5: has_write = 1'b0;
      default: ;
    endcase
  end

  assign op_is_write = ~has_read | second_q;
  assign op_data = op_is_write ? write_value : read_value;
  assign step_end = ~(has_read & has_write) | second_q;
  assign last_address = descending ? (address_q == 8'd0) : (address_q == 8'd255);
  assign sequence_end = running_q & step_end & last_address & (element_q == LAST_ELEMENT);
  assign element_next = element_q + 3'd1;

  always_ff @(posedge clk) begin
    if (rst) running_q <= 1'b0;
    else if (bist_start & ~bist_active) running_q <= 1'b1;
    else if (sequence_end) running_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) second_q <= 1'b0;
    else if (bist_start | running_q) second_q <= running_q & ~step_end;
  end

  always_ff @(posedge clk) begin
    if (rst) element_q <= 3'd0;
    else if (bist_start & ~bist_active) element_q <= 3'd0;
    else if (running_q & step_end & last_address) element_q <= element_next;
  end

  // Elements 3 and 4 run downwards from 255, the rest upwards from 0.
  always_ff @(posedge clk) begin
    if (rst) address_q <= 8'd0;
    else if (bist_start & ~bist_active) address_q <= 8'd0;
    else if (running_q & step_end & last_address) address_q <= {8{(element_next == 3'd3) | (element_next == 3'd4)}};
    else if (running_q & step_end) address_q <= descending ? address_q - 8'd1 : address_q + 8'd1;
  end

  // Macro port
  logic data_q;

  always_ff @(posedge clk) begin
    if (rst) bist_ce <= 1'b0;
    else if (running_q | bist_ce) bist_ce <= running_q;
  end

  always_ff @(posedge clk) begin
    if (rst) bist_we <= 1'b0;
    else if (running_q | bist_ce) bist_we <= running_q & op_is_write;
  end

  always_ff @(posedge clk) begin
    if (running_q) bist_addr <= address_q;
  end

  always_ff @(posedge clk) begin
    if (running_q) data_q <= op_data;
  end

  assign bist_wd = {128{data_q}};

  // Read check
  logic check_q;
  logic expect_q;
  logic [MACROS-1:0] mismatch;

  always_ff @(posedge clk) begin
    if (rst) check_q <= 1'b0;
    else if (bist_ce | check_q) check_q <= bist_ce & ~bist_we;
  end

  always_ff @(posedge clk) begin
    if (bist_ce) expect_q <= data_q;
  end

  for (genvar b = 0; b < BANKS; b++) begin : edge_check
    assign mismatch[b] = edge_rd[b] != {128{expect_q}};
  end

  for (genvar v = 0; v < 4; v++) begin : vertex_check
    assign mismatch[BANKS + v] = vertex_rd[v] != {64{expect_q}};
  end

  always_ff @(posedge clk) begin
    if (rst) bist_fail <= '0;
    else if (bist_start & ~bist_active) bist_fail <= '0;
    else if (check_q) bist_fail <= bist_fail | mismatch;
  end

  // Status
  logic drained;

  assign drained = ~running_q & ~bist_ce & ~check_q;

  always_ff @(posedge clk) begin
    if (rst) bist_active <= 1'b0;
    else if (bist_start | bist_active) bist_active <= bist_start | ~drained;
  end

  always_ff @(posedge clk) begin
    if (rst) bist_done <= 1'b0;
    else if (bist_start | bist_active) bist_done <= bist_active & drained & ~bist_start;
  end

endmodule
