// Clock gate wrapper around the library's integrated clock gate.
module ice_icg (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,  // scan_en or test_mode
  output logic gated_clk
);

  ICGx2_ASAP7_75t_R u_cell (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
