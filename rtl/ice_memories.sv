// The block's 34 SRAM macros, their bank channels, the soft-symbol clear and the sequencer's access port.
module ice_memories (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // RECEIVED TONES
  input  logic                  y_wr_req,
  input  logic                  y_wr_buf,
  input  logic [9:0]            y_wr_slot,
  input  logic [127:0]          y_wr_data,
  input  logic [3:0]            y_rd_req,
  input  logic                  y_rd_buf,
  input  logic [3:0][7:0]       y_rd_addr,
  output logic [3:0][127:0]     y_rd_chan,

  // SOFT SYMBOLS
  input  logic [3:0]            x_wr_req,
  input  logic                  x_wr_buf,
  input  logic [3:0][7:0]       x_wr_addr,
  input  logic [3:0][127:0]     x_wr_data,
  input  logic                  x_clear_req,
  input  logic                  x_clear_buf,
  output logic                  x_clear_done,
  input  logic [3:0]            x_rd_req,
  input  logic                  x_rd_buf,
  input  logic [3:0][7:0]       x_rd_addr,
  output logic [3:0][127:0]     x_rd_chan,

  // CHANNEL ESTIMATES
  input  logic [15:0]           h_rd_req,
  input  logic [15:0][7:0]      h_rd_addr,
  output logic [7:0][127:0]     h_rd_chan,
  input  logic                  h_wr_req,
  input  logic [3:0]            h_wr_bank,
  input  logic [7:0]            h_wr_addr,
  input  logic [127:0]          h_wr_data,
  output logic                  h_wr_ack,

  // SMOOTHER COEFFICIENTS
  input  logic                  c_rd_req,
  input  logic [6:0]            c_rd_set,
  output logic [127:0]          c_rd_chan,

  // SEQUENCER ACCESS
  input  logic                  aux_req,
  input  logic [1:0]            aux_kind,
  input  logic [11:0]           aux_addr,
  input  logic [63:0]           aux_wdata,
  output logic                  aux_ack,
  output logic [127:0]          aux_rdata
);

  localparam logic [127:0] CLEARED_WORD = {4{32'h8000_0000}};

  // Y: channel b serves buffers 0 and 1 of bank b
  logic [3:0][1:0]              y_rd;
  logic [3:0][1:0]              y_wr;
  logic [3:0][1:0][7:0]         y_addr;
  logic [3:0][1:0]              y_ram_ce;
  logic [3:0][1:0]              y_ram_we;
  logic [3:0][1:0][7:0]         y_ram_addr;
  logic [3:0][1:0][127:0]       y_ram_wdata;
  logic [3:0][1:0][127:0]       y_ram_rdata;

  // X: channel b serves buffers 0 and 1 of bank b
  logic [3:0][1:0]              x_rd;
  logic [3:0][1:0]              x_wr;
  logic [3:0][1:0]              x_clear;
  logic [3:0][1:0][7:0]         x_addr;
  logic [3:0][1:0]              x_ram_ce;
  logic [3:0][1:0]              x_ram_we;
  logic [3:0][1:0][7:0]         x_ram_addr;
  logic [3:0][1:0][127:0]       x_ram_wdata;
  logic [3:0][1:0][127:0]       x_ram_rdata;

  // H: channel c serves banks c and c + 8
  logic [7:0][1:0]              h_rd;
  logic [7:0][1:0]              h_wr;
  logic [7:0][1:0][7:0]         h_addr;
  logic [7:0][1:0]              h_ram_ce;
  logic [7:0][1:0]              h_ram_we;
  logic [7:0][1:0][7:0]         h_ram_addr;
  logic [7:0][1:0][127:0]       h_ram_wdata;
  logic [7:0][1:0][127:0]       h_ram_rdata;

  // C: one channel a macro
  logic [1:0]                   c_rd;
  logic [1:0]                   c_wr;
  logic [1:0][6:0]              c_addr;
  logic [1:0][0:0]              c_ram_ce;
  logic [1:0][0:0]              c_ram_we;
  logic [1:0][0:0][6:0]         c_ram_addr;
  logic [1:0][0:0][63:0]        c_ram_wdata;
  logic [1:0][0:0][63:0]        c_ram_rdata;
  logic [1:0][63:0]             c_chan;

  // X clear
  logic                         clear_active;
  logic                         clear_buf;
  logic [7:0]                   clear_addr;
  logic                         clear_last;
  logic                         clear_written;

  // Sequencer access
  logic                         aux_busy;
  logic                         aux_h;
  logic [3:0]                   aux_bank;
  logic                         aux_conflict;
  logic                         aux_go;
  logic                         aux_c_go;
  logic [2:0]                   aux_read_stage;   // read issued 1, 2 and 3 cycles ago
  logic                         aux_rdata_clk;
  logic [127:0]                 aux_word;

  // RECEIVED-TONE CHANNELS
  for (genvar b = 0; b < 4; b++) begin : y_channel
    for (genvar n = 0; n < 2; n++) begin : g_macro
      assign y_rd[b][n] = y_rd_req[b] && (y_rd_buf == n[0]);
      assign y_wr[b][n] = y_wr_req && (y_wr_slot[1:0] == b[1:0]) && (y_wr_buf == n[0]);
      assign y_addr[b][n] = y_rd[b][n] ? y_rd_addr[b] : y_wr_slot[9:2];
    end

    ice_mem_channel u_channel (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_enable(test_enable),
      .rd_req     (y_rd[b]),
      .wr_req     (y_wr[b]),
      .clear_req  (2'b00),
      .addr       (y_addr[b]),
      .wr_data    (y_wr_data),
      .ram_ce     (y_ram_ce[b]),
      .ram_we     (y_ram_we[b]),
      .ram_addr   (y_ram_addr[b]),
      .ram_wdata  (y_ram_wdata[b]),
      .ram_rdata  (y_ram_rdata[b]),
      .rd_data    (y_rd_chan[b])
    );
  end

  // SOFT-SYMBOL CHANNELS
  for (genvar b = 0; b < 4; b++) begin : x_channel
    for (genvar n = 0; n < 2; n++) begin : g_macro
      assign x_rd[b][n] = x_rd_req[b] && (x_rd_buf == n[0]);
      assign x_wr[b][n] = x_wr_req[b] && (x_wr_buf == n[0]);
      assign x_clear[b][n] = clear_active && (clear_buf == n[0]);
      assign x_addr[b][n] = x_rd[b][n] ? x_rd_addr[b] : (x_wr[b][n] ? x_wr_addr[b] : clear_addr);
    end

    ice_mem_channel #(
      .HAS_CLEAR (1'b1),
      .CLEAR_WORD(CLEARED_WORD)
    ) u_channel (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_enable(test_enable),
      .rd_req     (x_rd[b]),
      .wr_req     (x_wr[b]),
      .clear_req  (x_clear[b]),
      .addr       (x_addr[b]),
      .wr_data    (x_wr_data[b]),
      .ram_ce     (x_ram_ce[b]),
      .ram_we     (x_ram_we[b]),
      .ram_addr   (x_ram_addr[b]),
      .ram_wdata  (x_ram_wdata[b]),
      .ram_rdata  (x_ram_rdata[b]),
      .rd_data    (x_rd_chan[b])
    );
  end

  // CHANNEL-ESTIMATE CHANNELS
  assign h_wr_ack = h_wr_req && !h_rd_req[h_wr_bank];

  for (genvar c = 0; c < 8; c++) begin : h_channel
    for (genvar n = 0; n < 2; n++) begin : g_macro
      localparam logic [3:0] BANK = 4'(c + 8 * n);
      logic aux_read;

      // Equal to aux_go for this bank, but formed from the channel's own
      // requests so that no bank select lies ahead of the address register.
      assign aux_read = aux_req && !aux_busy && aux_h && (aux_bank == BANK) && !h_rd_req[c] && !h_rd_req[c + 8]
                        && !(h_wr_req && (h_wr_bank == BANK));
      assign h_rd[c][n] = h_rd_req[BANK] || aux_read;
      assign h_wr[c][n] = h_wr_ack && (h_wr_bank == BANK);
      assign h_addr[c][n] = h_rd_req[BANK] ? h_rd_addr[BANK] : (aux_read ? aux_addr[11:4] : h_wr_addr);
    end

    ice_mem_channel u_channel (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_enable(test_enable),
      .rd_req     (h_rd[c]),
      .wr_req     (h_wr[c]),
      .clear_req  (2'b00),
      .addr       (h_addr[c]),
      .wr_data    (h_wr_data),
      .ram_ce     (h_ram_ce[c]),
      .ram_we     (h_ram_we[c]),
      .ram_addr   (h_ram_addr[c]),
      .ram_wdata  (h_ram_wdata[c]),
      .ram_rdata  (h_ram_rdata[c]),
      .rd_data    (h_rd_chan[c])
    );
  end

  // COEFFICIENT CHANNELS
  for (genvar m = 0; m < 2; m++) begin : c_channel
    logic aux_selected;

    assign aux_selected = aux_c_go && (aux_addr[7] == m[0]);
    assign c_rd[m] = c_rd_req || (aux_selected && !aux_kind[0]);
    assign c_wr[m] = aux_selected && aux_kind[0];
    assign c_addr[m] = c_rd_req ? c_rd_set : aux_addr[6:0];

    ice_mem_channel #(
      .MACROS   (1),
      .ADDR_BITS(7),
      .DATA_BITS(64)
    ) u_channel (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_enable(test_enable),
      .rd_req     (c_rd[m]),
      .wr_req     (c_wr[m]),
      .clear_req  (1'b0),
      .addr       (c_addr[m]),
      .wr_data    (aux_wdata),
      .ram_ce     (c_ram_ce[m]),
      .ram_we     (c_ram_we[m]),
      .ram_addr   (c_ram_addr[m]),
      .ram_wdata  (c_ram_wdata[m]),
      .ram_rdata  (c_ram_rdata[m]),
      .rd_data    (c_chan[m])
    );
  end

  assign c_rd_chan = {c_chan[1], c_chan[0]};

  // SOFT-SYMBOL CLEAR
  assign clear_last = clear_active && (clear_addr == 8'd255);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b0;
      clear_buf <= 1'b0;
      clear_addr <= '0;
      clear_written <= 1'b0;
      x_clear_done <= 1'b0;
    end else begin
      if (x_clear_req) begin
        clear_active <= 1'b1;
        clear_buf <= x_clear_buf;
        clear_addr <= '0;
      end else if (clear_active) begin
        clear_active <= !clear_last;
        clear_addr <= clear_addr + 8'd1;
      end
      clear_written <= clear_last && !x_clear_req;
      x_clear_done <= clear_written;
    end
  end

  // SEQUENCER ACCESS
  // An H read waits for any data-path read of its channel and for a smoother
  // write to its bank. A C access waits for the smoother's coefficient read.
  assign aux_h = aux_kind[1];
  assign aux_bank = aux_addr[3:0];
  assign aux_conflict = aux_h ? (h_rd_req[aux_bank] || h_rd_req[aux_bank ^ 4'd8] || (h_wr_req && (h_wr_bank == aux_bank)))
                              : c_rd_req;
  assign aux_go = aux_req && !aux_busy && !aux_conflict;
  assign aux_c_go = aux_go && !aux_h;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aux_busy <= 1'b0;
      aux_read_stage <= '0;
      aux_ack <= 1'b0;
    end else begin
      aux_busy <= aux_go || (aux_busy && !aux_ack);
      aux_read_stage <= {aux_read_stage[1:0], aux_go && !(aux_kind == 2'd1)};
      aux_ack <= (aux_c_go && aux_kind[0]) || aux_read_stage[2];
    end
  end

  // The kind and address are held by the sequencer until the acknowledge.
  always_comb begin
    if (aux_h) begin
      aux_word = h_rd_chan[aux_bank[2:0]];
    end else begin
      aux_word = {64'd0, c_chan[aux_addr[7]]};
    end
  end

  ice_icg u_aux_rdata_icg (
    .clk        (clk),
    .enable     (aux_read_stage[2]),
    .test_enable(test_enable),
    .gated_clk  (aux_rdata_clk)
  );

  always_ff @(posedge aux_rdata_clk) begin
    aux_rdata <= aux_word;
  end

  // RECEIVED-TONE MACROS
  ice_sram_256x128 y_bank0_buf0 (
    .clk        (clk),
    .test_enable(test_enable),
    .ce         (y_ram_ce[0][0]),
    .we         (y_ram_we[0][0]),
    .addr       (y_ram_addr[0][0]),
    .wdata      (y_ram_wdata[0][0]),
    .rdata      (y_ram_rdata[0][0])
  );

  ice_sram_256x128 y_bank0_buf1 (
    .clk        (clk),
    .test_enable(test_enable),
    .ce         (y_ram_ce[0][1]),
    .we         (y_ram_we[0][1]),
    .addr       (y_ram_addr[0][1]),
    .wdata      (y_ram_wdata[0][1]),
    .rdata      (y_ram_rdata[0][1])
  );

  ice_sram_256x128 y_bank1_buf0 (
    .clk        (clk),
    .test_enable(test_enable),
    .ce         (y_ram_ce[1][0]),
    .we         (y_ram_we[1][0]),
    .addr       (y_ram_addr[1][0]),
    .wdata      (y_ram_wdata[1][0]),
    .rdata      (y_ram_rdata[1][0])
  );

  ice_sram_256x128 y_bank1_buf1 (
    .clk        (clk),
    .test_enable(test_enable),
    .ce         (y_ram_ce[1][1]),
    .we         (y_ram_we[1][1]),
    .addr       (y_ram_addr[1][1]),
    .wdata      (y_ram_wdata[1][1]),
    .rdata      (y_ram_rdata[1][1])
  );

  ice_sram_256x128 y_bank2_buf0 (
    .clk        (clk),
    .test_enable(test_enable),
    .ce         (y_ram_ce[2][0]),
    .we         (y_ram_we[2][0]),
    .addr       (y_ram_addr[2][0]),
    .wdata      (y_ram_wdata[2][0]),
    .rdata      (y_ram_rdata[2][0])
  );

  ice_sram_256x128 y_bank2_buf1 (
    .clk        (clk),
    .test_enable(test_enable),
    .ce         (y_ram_ce[2][1]),
    .we         (y_ram_we[2][1]),
    .addr       (y_ram_addr[2][1]),
    .wdata      (y_ram_wdata[2][1]),
    .rdata      (y_ram_rdata[2][1])
  );

  ice_sram_256x128 y_bank3_buf0 (
    .clk        (clk),
    .test_enable(test_enable),
    .ce         (y_ram_ce[3][0]),
    .we         (y_ram_we[3][0]),
    .addr       (y_ram_addr[3][0]),
    .wdata      (y_ram_wdata[3][0]),
    .rdata      (y_ram_rdata[3][0])
  );

  ice_sram_256x128 y_bank3_buf1 (
    .clk        (clk),
    .test_enable(test_enable),
    .ce         (y_ram_ce[3][1]),
    .we         (y_ram_we[3][1]),
    .addr       (y_ram_addr[3][1]),
    .wdata      (y_ram_wdata[3][1]),
    .rdata      (y_ram_rdata[3][1])
  );

  // SOFT-SYMBOL MACROS
  ice_sram_256x128 x_bank0_buf0 (
    .clk        (clk),
    .test_enable(test_enable),
    .ce         (x_ram_ce[0][0]),
    .we         (x_ram_we[0][0]),
    .addr       (x_ram_addr[0][0]),
    .wdata      (x_ram_wdata[0][0]),
    .rdata      (x_ram_rdata[0][0])
  );

  ice_sram_256x128 x_bank0_buf1 (
    .clk        (clk),
    .test_enable(test_enable),
    .ce         (x_ram_ce[0][1]),
    .we         (x_ram_we[0][1]),
    .addr       (x_ram_addr[0][1]),
    .wdata      (x_ram_wdata[0][1]),
    .rdata      (x_ram_rdata[0][1])
  );

  ice_sram_256x128 x_bank1_buf0 (
    .clk        (clk),
    .test_enable(test_enable),
    .ce         (x_ram_ce[1][0]),
    .we         (x_ram_we[1][0]),
    .addr       (x_ram_addr[1][0]),
    .wdata      (x_ram_wdata[1][0]),
    .rdata      (x_ram_rdata[1][0])
  );

  ice_sram_256x128 x_bank1_buf1 (
    .clk        (clk),
    .test_enable(test_enable),
    .ce         (x_ram_ce[1][1]),
    .we         (x_ram_we[1][1]),
    .addr       (x_ram_addr[1][1]),
    .wdata      (x_ram_wdata[1][1]),
    .rdata      (x_ram_rdata[1][1])
  );

  ice_sram_256x128 x_bank2_buf0 (
    .clk        (clk),
    .test_enable(test_enable),
    .ce         (x_ram_ce[2][0]),
    .we         (x_ram_we[2][0]),
    .addr       (x_ram_addr[2][0]),
    .wdata      (x_ram_wdata[2][0]),
    .rdata      (x_ram_rdata[2][0])
  );

  ice_sram_256x128 x_bank2_buf1 (
    .clk        (clk),
    .test_enable(test_enable),
    .ce         (x_ram_ce[2][1]),
    .we         (x_ram_we[2][1]),
    .addr       (x_ram_addr[2][1]),
    .wdata      (x_ram_wdata[2][1]),
    .rdata      (x_ram_rdata[2][1])
  );

  ice_sram_256x128 x_bank3_buf0 (
    .clk        (clk),
    .test_enable(test_enable),
    .ce         (x_ram_ce[3][0]),
    .we         (x_ram_we[3][0]),
    .addr       (x_ram_addr[3][0]),
    .wdata      (x_ram_wdata[3][0]),
    .rdata      (x_ram_rdata[3][0])
  );

  ice_sram_256x128 x_bank3_buf1 (
    .clk        (clk),
    .test_enable(test_enable),
    .ce         (x_ram_ce[3][1]),
    .we         (x_ram_we[3][1]),
    .addr       (x_ram_addr[3][1]),
    .wdata      (x_ram_wdata[3][1]),
    .rdata      (x_ram_rdata[3][1])
  );

  // CHANNEL-ESTIMATE MACROS
  ice_sram_256x128 h_bank0 (
    .clk        (clk),
    .test_enable(test_enable),
    .ce         (h_ram_ce[0][0]),
    .we         (h_ram_we[0][0]),
    .addr       (h_ram_addr[0][0]),
    .wdata      (h_ram_wdata[0][0]),
    .rdata      (h_ram_rdata[0][0])
  );

  ice_sram_256x128 h_bank1 (
    .clk        (clk),
    .test_enable(test_enable),
    .ce         (h_ram_ce[1][0]),
    .we         (h_ram_we[1][0]),
    .addr       (h_ram_addr[1][0]),
    .wdata      (h_ram_wdata[1][0]),
    .rdata      (h_ram_rdata[1][0])
  );

  ice_sram_256x128 h_bank2 (
    .clk        (clk),
    .test_enable(test_enable),
    .ce         (h_ram_ce[2][0]),
    .we         (h_ram_we[2][0]),
    .addr       (h_ram_addr[2][0]),
    .wdata      (h_ram_wdata[2][0]),
    .rdata      (h_ram_rdata[2][0])
  );

  ice_sram_256x128 h_bank3 (
    .clk        (clk),
    .test_enable(test_enable),
    .ce         (h_ram_ce[3][0]),
    .we         (h_ram_we[3][0]),
    .addr       (h_ram_addr[3][0]),
    .wdata      (h_ram_wdata[3][0]),
    .rdata      (h_ram_rdata[3][0])
  );

  ice_sram_256x128 h_bank4 (
    .clk        (clk),
    .test_enable(test_enable),
    .ce         (h_ram_ce[4][0]),
    .we         (h_ram_we[4][0]),
    .addr       (h_ram_addr[4][0]),
    .wdata      (h_ram_wdata[4][0]),
    .rdata      (h_ram_rdata[4][0])
  );

  ice_sram_256x128 h_bank5 (
    .clk        (clk),
    .test_enable(test_enable),
    .ce         (h_ram_ce[5][0]),
    .we         (h_ram_we[5][0]),
    .addr       (h_ram_addr[5][0]),
    .wdata      (h_ram_wdata[5][0]),
    .rdata      (h_ram_rdata[5][0])
  );

  ice_sram_256x128 h_bank6 (
    .clk        (clk),
    .test_enable(test_enable),
    .ce         (h_ram_ce[6][0]),
    .we         (h_ram_we[6][0]),
    .addr       (h_ram_addr[6][0]),
    .wdata      (h_ram_wdata[6][0]),
    .rdata      (h_ram_rdata[6][0])
  );

  ice_sram_256x128 h_bank7 (
    .clk        (clk),
    .test_enable(test_enable),
    .ce         (h_ram_ce[7][0]),
    .we         (h_ram_we[7][0]),
    .addr       (h_ram_addr[7][0]),
    .wdata      (h_ram_wdata[7][0]),
    .rdata      (h_ram_rdata[7][0])
  );

  ice_sram_256x128 h_bank8 (
    .clk        (clk),
    .test_enable(test_enable),
    .ce         (h_ram_ce[0][1]),
    .we         (h_ram_we[0][1]),
    .addr       (h_ram_addr[0][1]),
    .wdata      (h_ram_wdata[0][1]),
    .rdata      (h_ram_rdata[0][1])
  );

  ice_sram_256x128 h_bank9 (
    .clk        (clk),
    .test_enable(test_enable),
    .ce         (h_ram_ce[1][1]),
    .we         (h_ram_we[1][1]),
    .addr       (h_ram_addr[1][1]),
    .wdata      (h_ram_wdata[1][1]),
    .rdata      (h_ram_rdata[1][1])
  );

  ice_sram_256x128 h_bank10 (
    .clk        (clk),
    .test_enable(test_enable),
    .ce         (h_ram_ce[2][1]),
    .we         (h_ram_we[2][1]),
    .addr       (h_ram_addr[2][1]),
    .wdata      (h_ram_wdata[2][1]),
    .rdata      (h_ram_rdata[2][1])
  );

  ice_sram_256x128 h_bank11 (
    .clk        (clk),
    .test_enable(test_enable),
    .ce         (h_ram_ce[3][1]),
    .we         (h_ram_we[3][1]),
    .addr       (h_ram_addr[3][1]),
    .wdata      (h_ram_wdata[3][1]),
    .rdata      (h_ram_rdata[3][1])
  );

  ice_sram_256x128 h_bank12 (
    .clk        (clk),
    .test_enable(test_enable),
    .ce         (h_ram_ce[4][1]),
    .we         (h_ram_we[4][1]),
    .addr       (h_ram_addr[4][1]),
    .wdata      (h_ram_wdata[4][1]),
    .rdata      (h_ram_rdata[4][1])
  );

  ice_sram_256x128 h_bank13 (
    .clk        (clk),
    .test_enable(test_enable),
    .ce         (h_ram_ce[5][1]),
    .we         (h_ram_we[5][1]),
    .addr       (h_ram_addr[5][1]),
    .wdata      (h_ram_wdata[5][1]),
    .rdata      (h_ram_rdata[5][1])
  );

  ice_sram_256x128 h_bank14 (
    .clk        (clk),
    .test_enable(test_enable),
    .ce         (h_ram_ce[6][1]),
    .we         (h_ram_we[6][1]),
    .addr       (h_ram_addr[6][1]),
    .wdata      (h_ram_wdata[6][1]),
    .rdata      (h_ram_rdata[6][1])
  );

  ice_sram_256x128 h_bank15 (
    .clk        (clk),
    .test_enable(test_enable),
    .ce         (h_ram_ce[7][1]),
    .we         (h_ram_we[7][1]),
    .addr       (h_ram_addr[7][1]),
    .wdata      (h_ram_wdata[7][1]),
    .rdata      (h_ram_rdata[7][1])
  );

  // COEFFICIENT MACROS
  ice_sram_128x64 c_macro0 (
    .clk        (clk),
    .test_enable(test_enable),
    .ce         (c_ram_ce[0][0]),
    .we         (c_ram_we[0][0]),
    .addr       (c_ram_addr[0][0]),
    .wdata      (c_ram_wdata[0][0]),
    .rdata      (c_ram_rdata[0][0])
  );

  ice_sram_128x64 c_macro1 (
    .clk        (clk),
    .test_enable(test_enable),
    .ce         (c_ram_ce[1][0]),
    .we         (c_ram_we[1][0]),
    .addr       (c_ram_addr[1][0]),
    .wdata      (c_ram_wdata[1][0]),
    .rdata      (c_ram_rdata[1][0])
  );

  // ASSERTIONS
  for (genvar c = 0; c < 8; c++) begin : g_h_pair_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(h_rd_req[c] && h_rd_req[c + 8]))
      else $error("H banks %0d and %0d read in one cycle", c, c + 8);
  end

  for (genvar b = 0; b < 4; b++) begin : g_y_x_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (y_rd[b] & y_wr[b]) == 2'b00)
      else $error("Y bank %0d read and written on one macro", b);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (x_rd[b] & (x_wr[b] | x_clear[b])) == 2'b00)
      else $error("X bank %0d read while written or cleared", b);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (x_wr[b] & x_clear[b]) == 2'b00)
      else $error("X bank %0d written while cleared", b);
  end

endmodule
