// Wrapper around one 128 x 64 SRAM macro.
module ice_sram_128x64 (
  input  logic        clk,
  input  logic        test_enable,  // scan_en or test_mode
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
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

  fakeram7_128x64 u_ram (
    .rd_out (rdata),
    .addr_in(addr),
    .we_in  (we),
    .wd_in  (wdata),
    .clk    (ram_clk),
    .ce_in  (ce)
  );

endmodule
