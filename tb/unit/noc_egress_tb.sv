// Result port under random noc_out_ready, every result once and in order, FENCER last
`timescale 1ns / 1ps

module noc_egress_tb;
  import douse_pkg::*;

  localparam int LANES = 4;
  localparam int SOURCES = LANES + 1;

  logic clk = 1'b0;
  always #0.625 clk = ~clk;

  logic rst;
  logic [LANES-1:0] done_valid;
  logic [LANES-1:0] done_ready;
  logic [LANES-1:0][15:0] done_tag;
  logic [LANES-1:0][31:0] done_matches;
  logic getr_valid;
  logic getr_ready;
  logic [15:0] getr_tag;
  logic [9:0] getr_vertex;
  logic [63:0] getr_value;
  logic fence_valid;
  logic fence_ready;
  logic [15:0] fence_tag;
  logic noc_out_valid;
  logic noc_out_ready;
  logic [255:0] noc_out_data;
  logic desc_done;
  logic busy;

  noc_egress #(.LANES(LANES)) dut (.*);

  int errors = 0;
  int cycle = 0;
  int produce_rate = 30;
  int ready_rate = 50;
  int fence_rate = 2;
  bit producing = 1'b1;

  task automatic fail(input string text);
    errors++;
    if (errors < 20) $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // Results not yet sent, by id (unique over the run)
  int outstanding [logic [31:0]];
  logic [31:0] last_sent [SOURCES];
  int produced [SOURCES];
  int sent [SOURCES];
  int barrier [256][SOURCES];
  int fences_offered = 0;
  logic [31:0] next_id = 32'd1;
  logic [15:0] next_fence = 16'd0;
  int fences_sent = 0;
  int dones_sent = 0;
  int done_pulses = 0;

  // Sources
  always @(posedge clk) begin
    if (rst) begin
      done_valid <= '0;
      getr_valid <= 1'b0;
      fence_valid <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (!done_valid[lane] || done_ready[lane]) begin
          if (producing && !fence_valid && $urandom_range(99) < produce_rate) begin
            done_valid[lane] <= 1'b1;
            done_tag[lane] <= {3'(lane), 13'($urandom)};
            done_matches[lane] <= next_id + 32'(lane);
            outstanding[next_id + 32'(lane)] = lane;
            produced[lane]++;
          end else begin
            done_valid[lane] <= 1'b0;
          end
        end
      end
      if (!getr_valid || getr_ready) begin
        if (producing && !fence_valid && $urandom_range(99) < produce_rate) begin
          getr_valid <= 1'b1;
          getr_tag <= 16'($urandom);
          getr_vertex <= 10'($urandom);
          getr_value <= {32'($urandom), next_id + 32'(LANES)};
          outstanding[next_id + 32'(LANES)] = LANES;
          produced[LANES]++;
        end else begin
          getr_valid <= 1'b0;
        end
      end
      next_id <= next_id + 32'(SOURCES);

      // A FENCE is offered only when the ingress would, so new results stop
      // until it is taken, but those already offered may still be waiting.
      if (fence_valid && fence_ready) begin
        fence_valid <= 1'b0;
      end else if (!fence_valid && producing && $urandom_range(99) < fence_rate) begin
        fence_valid <= 1'b1;
        fence_tag <= next_fence;
        next_fence <= next_fence + 16'd1;
        for (int source = 0; source < SOURCES; source++) begin
          barrier[next_fence[7:0]][source] = produced[source];
        end
        fences_offered++;
      end
    end
    noc_out_ready <= $urandom_range(99) < ready_rate;
  end

  // Port checks
  logic held_valid;
  logic [255:0] held_data;

  always @(posedge clk) begin
    cycle++;
    if (!rst) begin
      if (held_valid && (!noc_out_valid || noc_out_data != held_data)) fail("output changed while not taken");
      if (noc_out_valid && noc_out_ready) begin
        logic [3:0] kind;
        logic [31:0] id;
        int source;
        kind = noc_out_data[255:252];
        if (noc_out_data[235:74] != '0) fail("unused result bits not zero");
        if (kind == RESULT_DONE) begin
          source = int'(noc_out_data[251:249]);
          id = noc_out_data[31:0];
          dones_sent++;
        end else if (kind == RESULT_GET) begin
          source = LANES;
          id = noc_out_data[31:0];
        end else if (kind == RESULT_FENCE) begin
          source = -1;
          id = 32'(noc_out_data[251:236]);
          if (id[15:0] != 16'(fences_sent)) fail($sformatf("FENCER %0d out of order", id));
          for (int check = 0; check < SOURCES; check++) begin
            if (sent[check] < barrier[id[7:0]][check]) fail($sformatf("FENCER %0d ahead of an earlier result of source %0d", id, check));
          end
          fences_sent++;
        end else begin
          source = -2;
          fail("unknown result type");
        end
        if (source >= 0) begin
          if (!outstanding.exists(id) || outstanding[id] != source) fail($sformatf("result %0d from source %0d sent twice or never made", id, source));
          else outstanding.delete(id);
          if (id <= last_sent[source]) fail($sformatf("source %0d sent %0d after %0d", source, id, last_sent[source]));
          last_sent[source] = id;
          sent[source]++;
        end
      end
      if (desc_done) done_pulses++;
    end
    held_valid <= !rst && noc_out_valid && !noc_out_ready;
    held_data <= noc_out_data;
  end

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic drain(input string step);
    producing = 1'b0;
    ready_rate = 100;
    settle(100);
    if (outstanding.num() != 0) fail($sformatf("%s: %0d results not sent", step, outstanding.num()));
    if (busy) fail($sformatf("%s: still busy", step));
    $display("%s: %0d DONE, %0d GETR, %0d FENCER sent", step, dones_sent, sent[LANES], fences_sent);
    producing = 1'b1;
  endtask

  initial begin
    for (int source = 0; source < SOURCES; source++) begin
      produced[source] = 0;
      last_sent[source] = 32'd0;
      sent[source] = 0;
    end
    held_valid = 1'b0;
    rst = 1'b1;
    settle(5);
    rst = 1'b0;

    // random ready at three load levels
    produce_rate = 30;
    ready_rate = 50;
    settle(20000);
    drain("half ready");

    produce_rate = 90;
    ready_rate = 20;
    settle(20000);
    drain("congested");

    produce_rate = 5;
    ready_rate = 90;
    fence_rate = 10;
    settle(20000);
    drain("sparse");

    // sustained rate with ready held high
    begin
      int results_before;
      results_before = dones_sent + sent[LANES];
      fence_rate = 0;
      produce_rate = 100;
      ready_rate = 100;
      settle(1000);
      if (dones_sent + sent[LANES] - results_before < 950) fail($sformatf("only %0d results in 1000 cycles", dones_sent + sent[LANES] - results_before));
      drain("full rate");
    end

    if (done_pulses != dones_sent) fail("desc_done pulses do not match DONE results");
    if (fences_sent < 100) fail("too few fences exercised");
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
