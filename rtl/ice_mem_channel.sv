// Bank channel: request registers of one or two facing macros and their shared read register.
module ice_mem_channel #(
  parameter int MACROS = 2,
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 128,
  parameter bit HAS_CLEAR = 1'b0,
  parameter logic [DATA_BITS-1:0] CLEAR_WORD = '0
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_enable,

  // REQUESTS, AT MOST ONE A MACRO
  input  logic [MACROS-1:0]                    rd_req,
  input  logic [MACROS-1:0]                    wr_req,
  input  logic [MACROS-1:0]                    clear_req,
  input  logic [MACROS-1:0][ADDR_BITS-1:0]     addr,
  input  logic [DATA_BITS-1:0]                 wr_data,

  // MACRO PINS
  output logic [MACROS-1:0]                    ram_ce,
  output logic [MACROS-1:0]                    ram_we,
  output logic [MACROS-1:0][ADDR_BITS-1:0]     ram_addr,
  output logic [MACROS-1:0][DATA_BITS-1:0]     ram_wdata,
  input  logic [MACROS-1:0][DATA_BITS-1:0]     ram_rdata,

  output logic [DATA_BITS-1:0]                 rd_data
);

  logic [MACROS-1:0] access;
  logic [MACROS-1:0] write;
  logic              read_issued;   // macro inputs hold a read
  logic              read_done;     // macro outputs hold the read word
  logic              wdata_clk;
  logic              rdata_clk;
  logic [DATA_BITS-1:0] wdata_q;

  assign access = rd_req | wr_req | clear_req;
  assign write = (wr_req | clear_req) & ~rd_req;

  // MACRO CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= '0;
      ram_we <= '0;
      read_issued <= 1'b0;
      read_done <= 1'b0;
    end else begin
      ram_ce <= access;
      ram_we <= write;
      read_issued <= |rd_req;
      read_done <= read_issued;
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_addr
    always_ff @(posedge clk) begin
      if (access[m]) begin
        ram_addr[m] <= addr[m];
      end
    end
  end

  // WRITE DATA
  ice_icg u_wdata_icg (
    .clk        (clk),
    .enable     (|wr_req),
    .test_enable(test_enable),
    .gated_clk  (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    wdata_q <= wr_data;
  end

  if (HAS_CLEAR) begin : g_clear
    logic [MACROS-1:0] clear_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        clear_q <= '0;
      end else begin
        clear_q <= clear_req & ~rd_req & ~wr_req;
      end
    end

    // The clear word is forced at the macro input, so that one macro of the
    // pair can be cleared while the other takes a write from the shared register.
    for (genvar m = 0; m < MACROS; m++) begin : g_data
      assign ram_wdata[m] = clear_q[m] ? CLEAR_WORD : wdata_q;
    end
  end else begin : g_plain
    logic unused_clear;

    assign unused_clear = |clear_req;

    for (genvar m = 0; m < MACROS; m++) begin : g_data
      assign ram_wdata[m] = wdata_q;
    end
  end

  // READ REGISTER
  ice_icg u_rdata_icg (
    .clk        (clk),
    .enable     (read_done),
    .test_enable(test_enable),
    .gated_clk  (rdata_clk)
  );

  if (MACROS == 2) begin : g_pair
    logic select_issued;
    logic select_done;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        select_issued <= 1'b0;
        select_done <= 1'b0;
      end else begin
        select_issued <= rd_req[1];
        select_done <= select_issued;
      end
    end

    always_ff @(posedge rdata_clk) begin
      rd_data <= select_done ? ram_rdata[1] : ram_rdata[0];
    end
  end else begin : g_single
    always_ff @(posedge rdata_clk) begin
      rd_data <= ram_rdata[0];
    end
  end

endmodule
