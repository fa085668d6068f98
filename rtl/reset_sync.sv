// Active-low external reset to an active-high reset synchronous to clk
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  sync_cell sync (
    .clk(clk),
    .d(~rst_n),
    .q(rst)
  );

endmodule
