// Top level of the iterative channel estimator and equalizer.
module ice
  import ice_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // TONES IN
  input  logic         tone_valid,
  input  logic         tone_first,
  input  logic [127:0] tone_data,
  output logic         tone_ready,

  // LLRS IN
  input  logic         llr_valid,
  input  logic [95:0]  llr_data,
  input  logic [7:0]   llr_tag,
  output logic         llr_ready,

  // EQUALIZED OUT
  output logic         eq_valid,
  output logic         eq_last,
  output logic [63:0]  eq_data,
  input  logic         eq_ready,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,     // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // RESETS AND TEST
  logic rst_sync_n;
  logic rst_core_n;
  logic rst_hs_n;
  logic prst_sync_n;
  logic prst_n;
  logic prst_hs_n;
  logic test_enable;

  assign test_enable = scan_en | test_mode;
  assign scan_out = '0;

  ice_rst_sync u_rst_sync (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .test_mode(test_mode),
    .rst_sync_n(rst_sync_n),
    .rst_core_n(rst_core_n),
    .rst_hs_n(rst_hs_n),
    .prst_sync_n(prst_sync_n),
    .prst_n(prst_n),
    .prst_hs_n(prst_hs_n)
  );

  // PASS CONTROL
  logic        pass_start;
  logic [1:0]  pass_kind;
  logic        pass_ybuf;
  logic        pass_xbuf;
  logic        pass_zero_h;
  logic [2:0]  pass_nss;
  logic [6:0]  pass_coef_set;
  logic [15:0] pass_noise_var;
  logic        upd_done;
  logic        eq_done;

  // FILLS AND CONFIGURATION
  logic        y_fill_ok;
  logic        y_fill_buf;
  logic        y_full;
  logic        x_fill_ok;
  logic        x_fill_buf;
  logic        fill_end;
  logic [1:0]  fill_type;
  logic        fill_symbol_end;
  logic [2:0]  cfg_nss;
  logic [2:0]  cfg_mod;

  // MEMORY PORTS
  logic             y_wr_req;
  logic             y_wr_buf;
  logic [9:0]       y_wr_slot;
  logic [127:0]     y_wr_data;
  logic [3:0]       y_rd_req;
  logic             y_rd_buf;
  logic [3:0][7:0]  y_rd_addr;
  logic [3:0][127:0] y_rd_chan;
  logic [3:0]       x_wr_req;
  logic             x_wr_buf;
  logic [3:0][7:0]  x_wr_addr;
  logic [3:0][127:0] x_wr_data;
  logic             x_clear_req;
  logic             x_clear_buf;
  logic             x_clear_done;
  logic [3:0]       x_rd_req;
  logic             x_rd_buf;
  logic [3:0][7:0]  x_rd_addr;
  logic [3:0][127:0] x_rd_chan;
  logic [15:0]      h_rd_req;
  logic [15:0][7:0] h_rd_addr;
  logic [7:0][127:0] h_rd_chan;
  logic             h_wr_req;
  logic [3:0]       h_wr_bank;
  logic [7:0]       h_wr_addr;
  logic [127:0]     h_wr_data;
  logic             h_wr_ack;

  // Above 4 lanes the smoother writes two H words a cycle, and the memories
  // have one H write port.
  if ((LANES + 3) / 4 > 1) begin : g_lanes_check
    $error("LANES %0d needs %0d H write ports and the memories have one", LANES, (LANES + 3) / 4);
  end
  logic             c_rd_req;
  logic [6:0]       c_rd_set;
  logic [127:0]     c_rd_chan;
  logic             aux_req;
  logic [1:0]       aux_kind;
  logic [11:0]      aux_addr;
  logic [63:0]      aux_wdata;
  logic             aux_ack;
  logic [127:0]     aux_rdata;

  // RECORD STREAM
  logic [LANES-1:0]            early_valid;
  logic [LANES-1:0][1:0]       early_ant;
  logic [LANES-1:0][1:0]       early_strm;
  logic [LANES-1:0]            early_last;
  logic [LANES-1:0][19:0]      early_p;
  logic [LANES-1:0][7:0]       early_v;
  logic [LANES-1:0]            rec_valid;
  logic [LANES-1:0]            rec_flush;
  logic [LANES-1:0][9:0]       rec_slot;
  logic [LANES-1:0][1:0]       rec_ant;
  logic [LANES-1:0][1:0]       rec_strm;
  logic [LANES-1:0]            rec_last;
  logic [LANES-1:0][1:0][17:0] rec_c;
  logic [LANES-1:0][1:0][15:0] rec_h;
  logic [LANES-1:0][1:0][21:0] rec_b;
  logic                        tone_first_read;
  logic [9:0]                  tone_first_slot;

  // OUTPUT BEATS
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_last;
  logic        out_pop;

  // APB CROSSINGS
  logic         p_cfg_req;
  logic [29:0]  p_cfg_word;
  logic         cfg_ack;
  logic         p_acc_req;
  logic [1:0]   p_acc_kind;
  logic [11:0]  p_acc_addr;
  logic [63:0]  p_acc_wdata;
  logic         acc_ack;
  logic         acc_err;
  logic [127:0] acc_rdata;
  logic         core_busy;
  logic         core_up;

  // INPUT UNITS
  ice_tone_in u_tone_in (
    .clk(clk),
    .rst_n(rst_core_n),
    .rst_hs_n(rst_hs_n),
    .test_enable(test_enable),
    .tone_valid(tone_valid),
    .tone_first(tone_first),
    .tone_data(tone_data),
    .tone_ready(tone_ready),
    .y_fill_ok(y_fill_ok),
    .y_fill_buf(y_fill_buf),
    .y_full(y_full),
    .tone_dropped(),
    .y_wr_req(y_wr_req),
    .y_wr_buf(y_wr_buf),
    .y_wr_slot(y_wr_slot),
    .y_wr_data(y_wr_data)
  );

  ice_mapper u_mapper (
    .clk(clk),
    .rst_n(rst_core_n),
    .rst_hs_n(rst_hs_n),
    .test_enable(test_enable),
    .llr_valid(llr_valid),
    .llr_data(llr_data),
    .llr_tag(llr_tag),
    .llr_ready(llr_ready),
    .cfg_nss(cfg_nss),
    .cfg_mod(cfg_mod),
    .x_fill_ok(x_fill_ok),
    .x_fill_buf(x_fill_buf),
    .fill_end(fill_end),
    .fill_type(fill_type),
    .fill_symbol_end(fill_symbol_end),
    .x_wr_req(x_wr_req),
    .x_wr_buf(x_wr_buf),
    .x_wr_addr(x_wr_addr),
    .x_wr_data(x_wr_data)
  );

  // MEMORIES
  ice_memories u_memories (
    .clk(clk),
    .rst_n(rst_core_n),
    .test_enable(test_enable),
    .y_wr_req(y_wr_req),
    .y_wr_buf(y_wr_buf),
    .y_wr_slot(y_wr_slot),
    .y_wr_data(y_wr_data),
    .y_rd_req(y_rd_req),
    .y_rd_buf(y_rd_buf),
    .y_rd_addr(y_rd_addr),
    .y_rd_chan(y_rd_chan),
    .x_wr_req(x_wr_req),
    .x_wr_buf(x_wr_buf),
    .x_wr_addr(x_wr_addr),
    .x_wr_data(x_wr_data),
    .x_clear_req(x_clear_req),
    .x_clear_buf(x_clear_buf),
    .x_clear_done(x_clear_done),
    .x_rd_req(x_rd_req),
    .x_rd_buf(x_rd_buf),
    .x_rd_addr(x_rd_addr),
    .x_rd_chan(x_rd_chan),
    .h_rd_req(h_rd_req),
    .h_rd_addr(h_rd_addr),
    .h_rd_chan(h_rd_chan),
    .h_wr_req(h_wr_req),
    .h_wr_bank(h_wr_bank),
    .h_wr_addr(h_wr_addr),
    .h_wr_data(h_wr_data),
    .h_wr_ack(h_wr_ack),
    .c_rd_req(c_rd_req),
    .c_rd_set(c_rd_set),
    .c_rd_chan(c_rd_chan),
    .aux_req(aux_req),
    .aux_kind(aux_kind),
    .aux_addr(aux_addr),
    .aux_wdata(aux_wdata),
    .aux_ack(aux_ack),
    .aux_rdata(aux_rdata)
  );

  // DATAPATH
  ice_front u_front (
    .clk(clk),
    .rst_n(rst_core_n),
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
    .early_valid(early_valid),
    .early_ant(early_ant),
    .early_strm(early_strm),
    .early_last(early_last),
    .early_p(early_p),
    .early_v(early_v),
    .rec_valid(rec_valid),
    .rec_flush(rec_flush),
    .rec_slot(rec_slot),
    .rec_ant(rec_ant),
    .rec_strm(rec_strm),
    .rec_last(rec_last),
    .rec_c(rec_c),
    .rec_h(rec_h),
    .rec_b(rec_b)
  );

  ice_smoother u_smoother (
    .clk(clk),
    .rst_n(rst_core_n),
    .test_enable(test_enable),
    .pass_start(pass_start),
    .pass_kind(pass_kind),
    .pass_coef_set(pass_coef_set),
    .rec_valid(rec_valid),
    .rec_flush(rec_flush),
    .rec_slot(rec_slot),
    .rec_ant(rec_ant),
    .rec_strm(rec_strm),
    .rec_last(rec_last),
    .rec_c(rec_c),
    .rec_h(rec_h),
    .c_rd_req(c_rd_req),
    .c_rd_set(c_rd_set),
    .c_rd_chan(c_rd_chan),
    .h_wr_req(h_wr_req),
    .h_wr_bank(h_wr_bank),
    .h_wr_addr(h_wr_addr),
    .h_wr_data(h_wr_data),
    .h_wr_ack(h_wr_ack),
    .upd_done(upd_done)
  );

  ice_equalizer u_equalizer (
    .clk(clk),
    .rst_n(rst_core_n),
    .test_enable(test_enable),
    .pass_start(pass_start),
    .pass_kind(pass_kind),
    .pass_nss(pass_nss),
    .pass_noise_var(pass_noise_var),
    .tone_first_read(tone_first_read),
    .tone_first_slot(tone_first_slot),
    .early_valid(early_valid),
    .early_ant(early_ant),
    .early_strm(early_strm),
    .early_last(early_last),
    .early_p(early_p),
    .early_v(early_v),
    .rec_valid(rec_valid),
    .rec_slot(rec_slot),
    .rec_ant(rec_ant),
    .rec_strm(rec_strm),
    .rec_b(rec_b),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .eq_done(eq_done)
  );

  // OUTPUT
  ice_out u_out (
    .clk(clk),
    .rst_core_n(rst_core_n),
    .rst_hs_n(rst_hs_n),
    .test_enable(test_enable),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .eq_valid(eq_valid),
    .eq_last(eq_last),
    .eq_data(eq_data),
    .eq_ready(eq_ready),
    .out_pop(out_pop)
  );

  // CONTROL
  ice_seq u_seq (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .rst_core_n(rst_core_n),
    .rst_hs_n(rst_hs_n),
    .test_enable(test_enable),
    .y_fill_ok(y_fill_ok),
    .y_fill_buf(y_fill_buf),
    .y_full(y_full),
    .x_fill_ok(x_fill_ok),
    .x_fill_buf(x_fill_buf),
    .fill_end(fill_end),
    .fill_type(fill_type),
    .fill_symbol_end(fill_symbol_end),
    .x_clear_req(x_clear_req),
    .x_clear_buf(x_clear_buf),
    .x_clear_done(x_clear_done),
    .pass_start(pass_start),
    .pass_kind(pass_kind),
    .pass_ybuf(pass_ybuf),
    .pass_xbuf(pass_xbuf),
    .pass_zero_h(pass_zero_h),
    .pass_nss(pass_nss),
    .pass_coef_set(pass_coef_set),
    .pass_noise_var(pass_noise_var),
    .pass_done(upd_done | eq_done),
    .cfg_nss(cfg_nss),
    .cfg_mod(cfg_mod),
    .aux_req(aux_req),
    .aux_kind(aux_kind),
    .aux_addr(aux_addr),
    .aux_wdata(aux_wdata),
    .aux_ack(aux_ack),
    .aux_rdata(aux_rdata),
    .p_cfg_req(p_cfg_req),
    .p_cfg_word(p_cfg_word),
    .p_acc_req(p_acc_req),
    .p_acc_kind(p_acc_kind),
    .p_acc_addr(p_acc_addr),
    .p_acc_wdata(p_acc_wdata),
    .cfg_ack(cfg_ack),
    .acc_ack(acc_ack),
    .acc_err(acc_err),
    .acc_rdata(acc_rdata),
    .core_busy(core_busy),
    .core_up(core_up)
  );

  ice_apb u_apb (
    .pclk(pclk),
    .prst_sync_n(prst_sync_n),
    .prst_n(prst_n),
    .prst_hs_n(prst_hs_n),
    .test_enable(test_enable),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .p_cfg_req(p_cfg_req),
    .p_cfg_word(p_cfg_word),
    .cfg_ack(cfg_ack),
    .p_acc_req(p_acc_req),
    .p_acc_kind(p_acc_kind),
    .p_acc_addr(p_acc_addr),
    .p_acc_wdata(p_acc_wdata),
    .acc_ack(acc_ack),
    .acc_err(acc_err),
    .acc_rdata(acc_rdata),
    .core_busy(core_busy),
    .core_up(core_up)
  );

endmodule
