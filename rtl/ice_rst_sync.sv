// Reset synchronizers for the clk and pclk domains.
module ice_rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  input  logic test_mode,
  output logic rst_sync_n,   // clk synchronizer flops
  output logic rst_core_n,
  output logic rst_hs_n,
  output logic prst_sync_n,  // pclk synchronizer flops
  output logic prst_n,
  output logic prst_hs_n
);

  // CLK DOMAIN
  logic [2:0] core_chain;
  logic [2:0] core_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_chain <= '0;
    end else begin
      core_chain <= {core_chain[1:0], 1'b1};
    end
  end

  // The handshake reset follows the chain at once and the core reset two edges
  // later, through delay flops without a reset. The handshake registers are
  // then reset first even when rst_n falls right at an edge, and they leave
  // reset one edge after the core.
  always_ff @(posedge clk) begin
    core_delay <= {core_delay[1:0], core_chain[2]};
  end

  assign rst_sync_n = core_chain[2] | test_mode;
  assign rst_core_n = core_delay[1] | test_mode;
  assign rst_hs_n = (core_chain[2] & core_delay[2]) | test_mode;

  // PCLK DOMAIN
  logic [1:0] apb_chain;
  logic [2:0] apb_delay;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_chain <= '0;
    end else begin
      apb_chain <= {apb_chain[0], 1'b1};
    end
  end

  always_ff @(posedge pclk) begin
    apb_delay <= {apb_delay[1:0], apb_chain[1]};
  end

  assign prst_sync_n = apb_chain[1] | test_mode;
  assign prst_n = apb_delay[1] | test_mode;
  assign prst_hs_n = (apb_chain[1] & apb_delay[2]) | test_mode;

endmodule
