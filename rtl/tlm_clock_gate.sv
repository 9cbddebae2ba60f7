// Unit clock gate on the kit's integrated clock gate cell.
module tlm_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gclk
);

  ICGx1_ASAP7_75t_L u_icg (
    .GCLK (gclk),
    .ENA  (enable),
    .SE   (test_mode),
    .CLK  (clk)
  );

endmodule
