// Integrated clock gate from the standard-cell library
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gclk
);

  ICGx1_ASAP7_75t_L icg (
    .ENA(enable),
    .SE(test_en),
    .CLK(clk),
    .GCLK(gclk)
  );

endmodule
