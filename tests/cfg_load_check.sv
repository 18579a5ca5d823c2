// Configuration load check, bound into the sequencer.
//
// The core's copy of the configuration word (enable, streams, modulation,
// coefficient set, noise variance) may change only in the cycle after the
// request handshake takes a word, and then must equal the word taken. The
// locked bench never changes the word without a request, so it cannot see a
// load enable that is high in other cycles too (the copy would follow the
// interface's word a few cycles ahead of the request's synchronizer).
//
// It reaches inside the design, so it runs as an extra bench beside
// tb/ice_tb.sv with the same runs, at RTL only.

module cfg_load_check (
  input logic        clk,
  input logic        rst_core_n,
  input logic        cfg_take,
  input logic [29:0] cfg_word,
  input logic [29:0] cfg_copy
);

  logic        past_valid = 1'b0;
  logic        past_reset_n;
  logic        past_take;
  logic [29:0] past_word;
  logic [29:0] past_copy;

  always @(posedge clk) begin
    if (past_valid && past_reset_n && rst_core_n && !$isunknown(past_copy)) begin
      if (past_take) begin
        if (cfg_copy !== past_word) begin
          $error("CFG LOAD copy %h after a taken word %h", cfg_copy, past_word);
        end
      end else if (cfg_copy !== past_copy) begin
        $error("CFG LOAD copy changed from %h to %h without a taken request", past_copy, cfg_copy);
      end
    end
    past_valid <= 1'b1;
    past_reset_n <= rst_core_n;
    past_take <= cfg_take;
    past_word <= cfg_word;
    past_copy <= cfg_copy;
  end

endmodule

bind ice_seq cfg_load_check u_cfg_load_check (
  .clk(clk),
  .rst_core_n(rst_core_n),
  .cfg_take(cfg_take),
  .cfg_word(p_cfg_word),
  .cfg_copy({cfg_enable, cfg_nss, cfg_mod, cfg_coef_set, cfg_noise_var})
);
