// Front end of the datapath: operand fetch, channel lanes and antenna residual, ending in the record stream.
module ice_front
  import ice_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,

  // PASS CONTROL
  input  logic                          pass_start,
  input  logic [1:0]                    pass_kind,
  input  logic                          pass_ybuf,
  input  logic                          pass_xbuf,
  input  logic                          pass_zero_h,
  input  logic [2:0]                    pass_nss,
  input  logic                          out_pop,

  // MEMORY READS
  output logic [3:0]                    y_rd_req,
  output logic                          y_rd_buf,
  output logic [3:0][7:0]               y_rd_addr,
  input  logic [3:0][127:0]             y_rd_chan,
  output logic [3:0]                    x_rd_req,
  output logic                          x_rd_buf,
  output logic [3:0][7:0]               x_rd_addr,
  input  logic [3:0][127:0]             x_rd_chan,
  output logic [15:0]                   h_rd_req,
  output logic [15:0][7:0]              h_rd_addr,
  input  logic [7:0][127:0]             h_rd_chan,

  // EQUALIZER LATENCY CHECK
  output logic                          tone_first_read,
  output logic [9:0]                    tone_first_slot,

  // EARLY RECORDS
  output logic [LANES-1:0]              early_valid,
  output logic [LANES-1:0][1:0]         early_ant,
  output logic [LANES-1:0][1:0]         early_strm,
  output logic [LANES-1:0]              early_last,
  output logic [LANES-1:0][19:0]        early_p,
  output logic [LANES-1:0][7:0]         early_v,

  // RECORDS
  output logic [LANES-1:0]              rec_valid,
  output logic [LANES-1:0]              rec_flush,
  output logic [LANES-1:0][9:0]         rec_slot,
  output logic [LANES-1:0][1:0]         rec_ant,
  output logic [LANES-1:0][1:0]         rec_strm,
  output logic [LANES-1:0]              rec_last,
  output logic [LANES-1:0][1:0][17:0]   rec_c,
  output logic [LANES-1:0][1:0][15:0]   rec_h,
  output logic [LANES-1:0][1:0][21:0]   rec_b
);

  // PIPELINE
  // From the read request of a word to its records at these outputs:
  // memory 3, channel select and alignment 1, product A 3, residual 1
  // (2 when LANES is not a multiple of 4), product B 3 (4 in update passes).
  // At LANES = 4 the last record of a tone leaves 14 cycles after the
  // tone's first read in an equalization pass. There the early records
  // carry the tags, p and v two cycles ahead of the records.
  localparam int PHASE_STEP = (LANES % 4 == 0) ? 4 : ((LANES % 2 == 0) ? 2 : 1);
  localparam int RESIDUAL_DELAY = (PHASE_STEP == 4) ? 1 : 2;   // as in ice_residual

  logic                        eq_pass;
  logic [2:0]                  nss;
  logic [LANES-1:0]            op_valid;
  logic [LANES-1:0]            op_flush;
  logic [LANES-1:0]            op_last;
  logic [LANES-1:0][9:0]       op_slot;
  logic [LANES-1:0][1:0]       op_ant;
  logic [LANES-1:0][1:0]       op_strm;
  logic [LANES-1:0][31:0]      op_h;
  logic [LANES-1:0][31:0]      op_x;
  logic [LANES-1:0][31:0]      op_y;
  logic [LANES-1:0]            a_valid;
  logic [LANES-1:0][1:0]       a_strm;
  logic [LANES-1:0][1:0][17:0] a_value;
  logic [LANES-1:0][1:0][15:0] a_y;
  logic [LANES-1:0][1:0][17:0] e_value;

  ice_fetch u_fetch (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .pass_start(pass_start),
    .pass_kind(pass_kind),
    .pass_ybuf(pass_ybuf),
    .pass_xbuf(pass_xbuf),
    .pass_zero_h(pass_zero_h),
    .pass_nss(pass_nss),
    .out_pop(out_pop),
    .y_rd_req(y_rd_req),
    .y_rd_buf(y_rd_buf),
    .y_rd_addr(y_rd_addr),
    .y_rd_chan(y_rd_chan),
    .x_rd_req(x_rd_req),
    .x_rd_buf(x_rd_buf),
    .x_rd_addr(x_rd_addr),
    .x_rd_chan(x_rd_chan),
    .h_rd_req(h_rd_req),
    .h_rd_addr(h_rd_addr),
    .h_rd_chan(h_rd_chan),
    .tone_first_read(tone_first_read),
    .tone_first_slot(tone_first_slot),
    .eq_pass(eq_pass),
    .nss(nss),
    .op_valid(op_valid),
    .op_flush(op_flush),
    .op_last(op_last),
    .op_slot(op_slot),
    .op_ant(op_ant),
    .op_strm(op_strm),
    .op_h(op_h),
    .op_x(op_x),
    .op_y(op_y)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    ice_lane #(
      .RESIDUAL_DELAY(RESIDUAL_DELAY),
      .GROUP_END((l + 1) % PHASE_STEP == 0)
    ) u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(test_enable),
      .eq_pass(eq_pass),
      .nss(nss),
      .op_valid(op_valid[l]),
      .op_flush(op_flush[l]),
      .op_last(op_last[l]),
      .op_slot(op_slot[l]),
      .op_ant(op_ant[l]),
      .op_strm(op_strm[l]),
      .op_h(op_h[l]),
      .op_x(op_x[l]),
      .op_y(op_y[l]),
      .a_valid(a_valid[l]),
      .a_strm(a_strm[l]),
      .a_value(a_value[l]),
      .a_y(a_y[l]),
      .e_value(e_value[l]),
      .early_valid(early_valid[l]),
      .early_ant(early_ant[l]),
      .early_strm(early_strm[l]),
      .early_last(early_last[l]),
      .early_p(early_p[l]),
      .early_v(early_v[l]),
      .rec_valid(rec_valid[l]),
      .rec_flush(rec_flush[l]),
      .rec_slot(rec_slot[l]),
      .rec_ant(rec_ant[l]),
      .rec_strm(rec_strm[l]),
      .rec_last(rec_last[l]),
      .rec_c(rec_c[l]),
      .rec_h(rec_h[l]),
      .rec_b(rec_b[l])
    );
  end

  ice_residual u_residual (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .a_valid(a_valid),
    .a_strm(a_strm),
    .a_value(a_value),
    .a_y(a_y),
    .e_value(e_value)
  );

endmodule
