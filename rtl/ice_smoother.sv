// LMMSE smoother: filters the update correction across tones and writes the new H back.
module ice_smoother #(
  parameter int LANES = ice_pkg::LANES,
  localparam int WRITE_PORTS = (LANES + 3) / 4  // one H word a cycle per port
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // PASS CONTROL
  input  logic pass_start,
  input  logic [1:0] pass_kind,
  input  logic [6:0] pass_coef_set,
  output logic upd_done,

  // RECORD STREAM
  input  logic [LANES-1:0] rec_valid,
  input  logic [LANES-1:0] rec_flush,
  input  logic [LANES-1:0][9:0] rec_slot,
  input  logic [LANES-1:0][1:0] rec_ant,
  input  logic [LANES-1:0][1:0] rec_strm,
  input  logic [LANES-1:0] rec_last,
  input  logic [LANES-1:0][1:0][17:0] rec_c,
  input  logic [LANES-1:0][1:0][15:0] rec_h,

  // COEFFICIENT READ
  output logic c_rd_req,
  output logic [6:0] c_rd_set,
  input  logic [127:0] c_rd_chan,

  // H WRITE
  output logic [WRITE_PORTS-1:0] h_wr_req,
  output logic [WRITE_PORTS-1:0][3:0] h_wr_bank,
  output logic [WRITE_PORTS-1:0][7:0] h_wr_addr,
  output logic [WRITE_PORTS-1:0][127:0] h_wr_data,
  input  logic [WRITE_PORTS-1:0] h_wr_ack
);

  localparam int TAPS = 7;
  localparam int SPAN = 16;                // records from one tone to the next
  localparam int HALF = 3 * SPAN;          // centre record behind the newest
  localparam int WINDOW = 2 * HALF + LANES;
  localparam int LINE = HALF + LANES;
  localparam int QUEUE = 4;
  localparam int WORDS = (LANES + 3) / 4;  // words completed in one cycle at most
  localparam bit ALIGNED = (LANES % 4) == 0;

  typedef struct packed {
    logic [3:0] bank;
    logic [7:0] addr;
    logic [127:0] data;
  } h_word_t;

  logic [QUEUE-1:0] queue_valid;
  logic gather_end;

  // PASS CONTROL
  logic start_update;
  logic upd_active;
  logic draining;
  logic [2:0] coef_wait;

  assign start_update = pass_start && (pass_kind == ice_pkg::PASS_FULL || pass_kind == ice_pkg::PASS_PILOT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_active <= 1'b0;
      draining <= 1'b0;
      upd_done <= 1'b0;
      c_rd_req <= 1'b0;
      c_rd_set <= '0;
      coef_wait <= '0;
    end else begin
      c_rd_req <= start_update;
      coef_wait <= {coef_wait[1:0], c_rd_req};
      if (start_update) begin
        c_rd_set <= pass_coef_set;
      end

      if (start_update) begin
        upd_active <= 1'b1;
      end else if (draining && !(|queue_valid)) begin
        upd_active <= 1'b0;
      end

      if (gather_end) begin
        draining <= 1'b1;
      end else if (draining && !(|queue_valid)) begin
        draining <= 1'b0;
      end
      upd_done <= draining && !(|queue_valid);
    end
  end

  // COEFFICIENTS
  logic tap_clk;
  logic signed [15:0] tap [TAPS];
  logic [3:0] shift;
  logic [36:0] round_bit;

  ice_icg u_tap_gate (
    .clk(clk),
    .enable(coef_wait[2]),
    .test_enable(test_enable),
    .gated_clk(tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    for (int t = 0; t < TAPS; t++) begin
      tap[t] <= c_rd_chan[16*t +: 16];
    end
    shift <= c_rd_chan[115:112];
    round_bit <= 37'(1) << (5'd13 + 5'(c_rd_chan[115:112]));
  end

  logic unused_chan;
  assign unused_chan = &{1'b0, c_rd_chan[127:116]};

  // RECORD WINDOW
  // The window and the metadata line shift every cycle of a pass, because the
  // update stream has no gaps, so a position is a fixed distance in records.
  // They also shift zeros in while the core is in reset: a pass reads back 48
  // records beyond its own start, and after a reset of 32 cycles or more those
  // hold zeros, as they do after the flush slots that end every update pass.
  logic upd_clk;
  logic [LANES-1:0] rec_keep;
  logic [LANES-1:0] rec_end;
  logic [1:0][17:0] window [WINDOW];
  logic [LINE-1:0] line_keep;
  logic [1:0][15:0] line_h [LINE];
  logic [9:0] line_slot [LINE];
  logic [1:0] line_ant [LINE];
  logic [1:0] newest_phase;      // stream of lane 0 in the newest group
  logic newest_end;

  ice_icg u_upd_gate (
    .clk(clk),
    .enable(upd_active || !rst_n),
    .test_enable(test_enable),
    .gated_clk(upd_clk)
  );

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      rec_keep[i] = rst_n && upd_active && rec_valid[i] && !rec_flush[i];
      rec_end[i] = upd_active && rec_valid[i] && rec_last[i] && rec_ant[i] == 2'd3 && rec_strm[i] == 2'd3;
    end
  end

  always_ff @(posedge upd_clk) begin
    for (int k = 0; k < WINDOW - LANES; k++) begin
      window[k] <= window[k + LANES];
    end
    for (int k = 0; k < LINE - LANES; k++) begin
      line_h[k] <= line_h[k + LANES];
      line_slot[k] <= line_slot[k + LANES];
      line_ant[k] <= line_ant[k + LANES];
    end
    for (int i = 0; i < LANES; i++) begin
      window[WINDOW - LANES + i] <= rec_keep[i] ? rec_c[i] : '0;
      line_h[LINE - LANES + i] <= rec_h[i];
      line_slot[LINE - LANES + i] <= rec_slot[i];
      line_ant[LINE - LANES + i] <= rec_ant[i];
    end
    newest_phase <= rec_strm[0];
  end

  always_ff @(posedge upd_clk) begin
    if (!rst_n) begin
      line_keep <= '0;
      newest_end <= 1'b0;
    end else begin
      line_keep <= {rec_keep, line_keep[LINE-1:LANES]};
      newest_end <= |rec_end;
    end
  end

  // PRODUCTS
  // Each 18 x 16 product is split at bit 9 of the correction, so that the
  // multiply and the sum across taps each get one stage.
  logic signed [24:0] product_low [LANES][2][TAPS];
  logic signed [24:0] product_high [LANES][2][TAPS];
  logic [LANES-1:0] keep_1;
  logic [1:0][15:0] h_1 [LANES];
  logic [9:0] slot_1 [LANES];
  logic [1:0] ant_1 [LANES];
  logic [1:0] phase_1;
  logic end_1;

  always_ff @(posedge upd_clk) begin
    for (int i = 0; i < LANES; i++) begin
      for (int k = 0; k < 2; k++) begin
        for (int t = 0; t < TAPS; t++) begin
          product_low[i][k][t] <= tap[t] * $signed({1'b0, window[SPAN*t + i][k][8:0]});
          product_high[i][k][t] <= tap[t] * $signed(window[SPAN*t + i][k][17:9]);
        end
      end
      h_1[i] <= line_h[i];
      slot_1[i] <= line_slot[i];
      ant_1[i] <= line_ant[i];
    end
    phase_1 <= newest_phase;
  end

  // FILTER SUM
  logic signed [36:0] filtered_2 [LANES][2];
  logic [LANES-1:0] keep_2;
  logic [1:0][15:0] h_2 [LANES];
  logic [9:0] slot_2 [LANES];
  logic [1:0] ant_2 [LANES];
  logic [1:0] phase_2;
  logic end_2;

  always_ff @(posedge upd_clk) begin
    for (int i = 0; i < LANES; i++) begin
      for (int k = 0; k < 2; k++) begin
        logic signed [36:0] sum;
        sum = $signed(round_bit);
        for (int t = 0; t < TAPS; t++) begin
          sum = sum + 37'(product_low[i][k][t]) + (37'(product_high[i][k][t]) <<< 9);
        end
        filtered_2[i][k] <= sum;
      end
      h_2[i] <= h_1[i];
      slot_2[i] <= slot_1[i];
      ant_2[i] <= ant_1[i];
    end
    phase_2 <= phase_1;
  end

  // SCALE AND SATURATE
  logic signed [17:0] scaled_3 [LANES][2];
  logic [LANES-1:0] keep_3;
  logic [1:0][15:0] h_3 [LANES];
  logic [9:0] slot_3 [LANES];
  logic [1:0] ant_3 [LANES];
  logic [1:0] phase_3;
  logic end_3;

  always_ff @(posedge upd_clk) begin
    for (int i = 0; i < LANES; i++) begin
      for (int k = 0; k < 2; k++) begin
        logic signed [22:0] shifted;
        shifted = $signed(filtered_2[i][k][36:14]) >>> shift;
        if (shifted > 23'sd131071) begin
          scaled_3[i][k] <= 18'sd131071;
        end else if (shifted < -23'sd131072) begin
          scaled_3[i][k] <= -18'sd131072;
        end else begin
          scaled_3[i][k] <= shifted[17:0];
        end
      end
      h_3[i] <= h_2[i];
      slot_3[i] <= slot_2[i];
      ant_3[i] <= ant_2[i];
    end
    phase_3 <= phase_2;
  end

  // ADD OLD ESTIMATE
  logic [1:0][15:0] h_new_4 [LANES];
  logic [LANES-1:0] keep_4;
  logic [9:0] slot_4 [LANES];
  logic [1:0] ant_4 [LANES];
  logic [1:0] phase_4;
  logic end_4;

  always_ff @(posedge upd_clk) begin
    for (int i = 0; i < LANES; i++) begin
      for (int k = 0; k < 2; k++) begin
        logic signed [18:0] sum;
        sum = 19'($signed(h_3[i][k])) + 19'(scaled_3[i][k]);
        if (sum > 19'sd32767) begin
          h_new_4[i][k] <= 16'h7fff;
        end else if (sum < -19'sd32768) begin
          h_new_4[i][k] <= 16'h8000;
        end else begin
          h_new_4[i][k] <= sum[15:0];
        end
      end
      slot_4[i] <= slot_3[i];
      ant_4[i] <= ant_3[i];
    end
    phase_4 <= phase_3;
  end

  always_ff @(posedge upd_clk) begin
    if (!rst_n) begin
      keep_1 <= '0;
      keep_2 <= '0;
      keep_3 <= '0;
      keep_4 <= '0;
      end_1 <= 1'b0;
      end_2 <= 1'b0;
      end_3 <= 1'b0;
      end_4 <= 1'b0;
    end else begin
      keep_1 <= line_keep[LANES-1:0];
      keep_2 <= keep_1;
      keep_3 <= keep_2;
      keep_4 <= keep_3;
      end_1 <= newest_end;
      end_2 <= end_1;
      end_3 <= end_2;
      end_4 <= end_3;
    end
  end

  assign gather_end = end_4;

  // GATHER WORDS
  // Records are consecutive, so lane i holds stream (phase + i) mod 4, and a
  // word that ends in lane i takes its streams from lanes i-3 to i, or from
  // the partial word where those lie in the previous cycle.
  logic [1:0] gather_phase;
  logic [1:0] lane_strm [LANES];
  logic [3:0][31:0] partial;
  h_word_t push_word [WORDS];
  logic [WORDS-1:0] push_valid;

  assign gather_phase = ALIGNED ? 2'd0 : phase_4;

  always_comb begin
    int count;
    count = 0;
    push_valid = '0;
    for (int w = 0; w < WORDS; w++) begin
      push_word[w] = '0;
    end
    for (int i = 0; i < LANES; i++) begin
      lane_strm[i] = gather_phase + 2'(i);
      if (keep_4[i] && lane_strm[i] == 2'd3 && count < WORDS) begin
        push_valid[count] = 1'b1;
        push_word[count].bank = {slot_4[i][1:0], ant_4[i]};
        push_word[count].addr = slot_4[i][9:2];
        for (int s = 0; s < 4; s++) begin
          if (i - 3 + s >= 0) begin
            push_word[count].data[32*s +: 32] = h_new_4[i - 3 + s];
          end else begin
            push_word[count].data[32*s +: 32] = partial[s];
          end
        end
        count = count + 1;
      end
    end
  end

  if (ALIGNED) begin : g_aligned
    assign partial = '0;
  end else begin : g_partial
    for (genvar s = 0; s < 4; s++) begin : g_stream
      logic [LANES-1:0] hit;
      logic [31:0] value;
      logic [31:0] held;
      logic partial_clk;

      always_comb begin
        value = '0;
        for (int i = 0; i < LANES; i++) begin
          hit[i] = keep_4[i] && lane_strm[i] == 2'(s);
          if (hit[i]) begin
            value = h_new_4[i];
          end
        end
      end

      ice_icg u_gate (
        .clk(clk),
        .enable(|hit),
        .test_enable(test_enable),
        .gated_clk(partial_clk)
      );

      always_ff @(posedge partial_clk) begin
        held <= value;
      end

      assign partial[s] = held;
    end
  end

  // WRITE QUEUE
  // Entries are kept in order from the head, and entry p drives write port p.
  // A refused write stays in place and is offered again in the next cycle.
  // The acknowledge comes late in the cycle from the memories, so the next
  // state is prepared for every pattern of taken writes and only the final
  // choice waits for it.
  localparam int PATTERNS = 1 << WRITE_PORTS;

  h_word_t queue_word [QUEUE];
  h_word_t option_word [PATTERNS][QUEUE];
  logic [QUEUE-1:0] option_valid [PATTERNS];
  logic [QUEUE-1:0] option_load [PATTERNS];
  logic [WRITE_PORTS-1:0] option_req [PATTERNS];
  logic [PATTERNS-1:0] option_overflow;
  h_word_t next_word [QUEUE];
  logic [QUEUE-1:0] next_valid;
  logic [QUEUE-1:0] entry_load;
  logic [WRITE_PORTS-1:0] port_req;
  logic [WRITE_PORTS-1:0] next_req;
  logic [WRITE_PORTS-1:0] popped;
  logic queue_overflow;

  always_comb begin
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      int count;
      count = 0;
      option_load[pattern] = '0;
      option_overflow[pattern] = 1'b0;
      for (int k = 0; k < QUEUE; k++) begin
        option_word[pattern][k] = queue_word[k];
      end
      for (int k = 0; k < QUEUE; k++) begin
        if (queue_valid[k] && !(k < WRITE_PORTS && pattern[k % WRITE_PORTS])) begin
          if (count != k) begin
            option_word[pattern][count] = queue_word[k];
            option_load[pattern][count] = 1'b1;
          end
          count = count + 1;
        end
      end
      for (int w = 0; w < WORDS; w++) begin
        if (push_valid[w]) begin
          if (count < QUEUE) begin
            option_word[pattern][count] = push_word[w];
            option_load[pattern][count] = 1'b1;
          end else begin
            option_overflow[pattern] = 1'b1;
          end
          count = count + 1;
        end
      end
      for (int k = 0; k < QUEUE; k++) begin
        option_valid[pattern][k] = k < count;
      end
      for (int p = 0; p < WRITE_PORTS; p++) begin
        option_req[pattern][p] = option_valid[pattern][p];
        for (int q = 0; q < p; q++) begin
          if (option_word[pattern][q].bank == option_word[pattern][p].bank) begin
            option_req[pattern][p] = 1'b0;
          end
        end
      end
    end
  end

  assign popped = port_req & h_wr_ack;
  assign next_word = option_word[popped];
  assign next_valid = option_valid[popped];
  assign entry_load = option_load[popped];
  assign next_req = option_req[popped];
  assign queue_overflow = option_overflow[popped];

  for (genvar k = 0; k < QUEUE; k++) begin : g_entry
    logic entry_clk;
    h_word_t held;

    ice_icg u_gate (
      .clk(clk),
      .enable(entry_load[k]),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held <= next_word[k];
    end

    assign queue_word[k] = held;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      port_req <= '0;
    end else begin
      queue_valid <= next_valid;
      port_req <= next_req;
    end
  end

  always_comb begin
    for (int p = 0; p < WRITE_PORTS; p++) begin
      h_wr_req[p] = port_req[p];
      h_wr_bank[p] = queue_word[p].bank;
      h_wr_addr[p] = queue_word[p].addr;
      h_wr_data[p] = queue_word[p].data;
    end
  end

  // CHECKS
  logic check_streaming;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_streaming <= 1'b0;
    end else if (!upd_active || |rec_end) begin
      check_streaming <= 1'b0;
    end else if (rec_valid[0]) begin
      check_streaming <= 1'b1;
    end
  end

  queue_never_overflows: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !queue_overflow)
    else $error("H write queue overflow");

  update_stream_has_no_gaps: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) check_streaming -> rec_valid[0])
    else $error("gap in the update record stream");

  pass_ends_with_flush: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) |rec_end -> (rec_valid & rec_last) == (rec_valid & rec_last & rec_flush))
    else $error("update pass does not end with flush slots");

endmodule
