// Static test clock select, clk1 when select is high
module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk
);

  logic select_n;

  assign select_n = ~select;

  // The kit has no 2:1 mux cell, so an AO22 does it, and the select inverter stays off the clock path.
  AO22x2_ASAP7_75t_L mux (
    .A1(clk0),
    .A2(select_n),
    .B1(clk1),
    .B2(select),
    .Y(clk)
  );

endmodule
