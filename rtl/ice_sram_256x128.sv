// Wrapper around one 256 x 128 SRAM macro.
module ice_sram_256x128 (
  input  logic         clk,
  input  logic         test_enable,  // scan_en or test_mode
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic ram_clk;

  // The macro's clock pin takes its full clock-pin energy on every edge, while
  // the macro is enabled on a few percent of cycles; the clock reaches it only
  // in cycles with the chip enable high, where the macro acts on the edge.
  ice_icg u_clk_gate (
    .clk        (clk),
    .enable     (ce),
    .test_enable(test_enable),
    .gated_clk  (ram_clk)
  );

  fakeram_256x128 u_ram (
    .rd_out (rdata),
    .addr_in(addr),
    .we_in  (we),
    .wd_in  (wdata),
    .clk    (ram_clk),
    .ce_in  (ce)
  );

endmodule
