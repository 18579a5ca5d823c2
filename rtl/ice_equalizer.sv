// Equalizer back end: sums across antennas, scaling by the channel norm, SINR and output beats.
module ice_equalizer #(
  parameter int LANES = ice_pkg::LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // PASS CONTROL
  input  logic pass_start,
  input  logic [1:0] pass_kind,
  input  logic [2:0] pass_nss,
  input  logic [15:0] pass_noise_var,
  output logic eq_done,

  // RECORD STREAM
  input  logic [LANES-1:0] early_valid,
  input  logic [LANES-1:0][1:0] early_ant,
  input  logic [LANES-1:0][1:0] early_strm,
  input  logic [LANES-1:0] early_last,
  input  logic [LANES-1:0][19:0] early_p,
  input  logic [LANES-1:0][7:0] early_v,
  input  logic [LANES-1:0] rec_valid,
  input  logic [LANES-1:0][9:0] rec_slot,
  input  logic [LANES-1:0][1:0] rec_ant,
  input  logic [LANES-1:0][1:0] rec_strm,
  input  logic [LANES-1:0][1:0][21:0] rec_b,

  // FRONT END TIMING
  input  logic tone_first_read,
  input  logic [9:0] tone_first_slot,

  // OUTPUT BEATS
  output logic beat_valid,
  output logic [63:0] beat_data,
  output logic beat_last
);

  localparam int STREAMS = 4;
  localparam int LATENCY_LIMIT = 23;       // first operand read to last beat in the beat register

  typedef logic [15:0] recip_table_t [64];
  typedef logic [3:0] log_table_t [16];

  // RECIP[i] = round(2^16 / (1 + (i + 0.5) / 64)) = round(2^23 / (129 + 2i))
  function automatic recip_table_t recip_table();
    recip_table_t table_value;
    for (int i = 0; i < 64; i++) begin
      table_value[i] = 16'(((1 << 24) + 129 + 2 * i) / (2 * (129 + 2 * i)));
    end
    return table_value;
  endfunction

  localparam recip_table_t RECIP = recip_table();
  localparam log_table_t LOG = '{4'd0, 4'd1, 4'd3, 4'd4, 4'd5, 4'd6, 4'd7, 4'd8,
                                 4'd9, 4'd10, 4'd11, 4'd12, 4'd13, 4'd14, 4'd15, 4'd15};

  function automatic logic [4:0] floor_log2(logic [23:0] value);
    logic [4:0] position;
    position = '0;
    for (int b = 1; b < 24; b++) begin
      if (value[b]) begin
        position = 5'(b);
      end
    end
    return position;
  endfunction

  // PASS CONTROL
  logic eq_active;
  logic start_equalize;
  logic start_1;                 // clears the sums before the first record
  logic [2:0] nss;
  logic [15:0] noise_var;
  logic setting_clk;

  assign start_equalize = pass_start && pass_kind == ice_pkg::PASS_EQ;

  ice_icg u_setting_gate (
    .clk(clk),
    .enable(start_equalize || !rst_n),
    .test_enable(test_enable),
    .gated_clk(setting_clk)
  );

  always_ff @(posedge setting_clk) begin
    if (!rst_n) begin
      nss <= 3'd1;
    end else begin
      nss <= pass_nss;
    end
  end

  always_ff @(posedge setting_clk) begin
    noise_var <= pass_noise_var;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eq_active <= 1'b0;
      eq_done <= 1'b0;
      start_1 <= 1'b0;
    end else begin
      start_1 <= start_equalize;
      if (start_equalize) begin
        eq_active <= 1'b1;
      end else if (beat_valid && beat_last) begin
        eq_active <= 1'b0;
      end
      eq_done <= beat_valid && beat_last;
    end
  end

  // EARLY RECORD REGISTER
  // A tone ends with its record (antenna 3, stream 3), and lanes after that
  // record in the same cycle already belong to the next tone. The lanes are
  // sorted by stream and tone from the early records, so that the sums below
  // start from registered masks. The early records lead the records by two
  // cycles, and the masks are kept one more cycle for the b terms.
  logic [LANES-1:0] hit_total [STREAMS];
  logic [LANES-1:0] hit_next [STREAMS];
  logic [LANES-1:0] in_total [STREAMS];
  logic [LANES-1:0] in_next [STREAMS];
  logic any_record;
  logic record_end;
  logic record_last;
  logic in_any;
  logic tone_done;
  logic tone_last;
  logic [19:0] in_p [LANES];
  logic [7:0] in_v [LANES];
  logic record_clk;

  always_comb begin
    logic after_end;
    after_end = 1'b0;
    record_last = 1'b0;
    any_record = 1'b0;
    for (int s = 0; s < STREAMS; s++) begin
      hit_total[s] = '0;
      hit_next[s] = '0;
    end
    for (int i = 0; i < LANES; i++) begin
      logic valid;
      valid = eq_active && early_valid[i];
      for (int s = 0; s < STREAMS; s++) begin
        hit_total[s][i] = valid && !after_end && early_strm[i] == 2'(s);
        hit_next[s][i] = valid && after_end && early_strm[i] == 2'(s);
      end
      if (valid && early_ant[i] == 2'd3 && early_strm[i] == 2'd3) begin
        after_end = 1'b1;
        record_last = early_last[i];
      end
      any_record = any_record || valid;
    end
    record_end = after_end;
  end

  ice_icg u_record_gate (
    .clk(clk),
    .enable(any_record),
    .test_enable(test_enable),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    for (int i = 0; i < LANES; i++) begin
      in_p[i] <= early_p[i];
      in_v[i] <= early_v[i];
    end
  end

  logic [LANES-1:0] b_total [STREAMS];
  logic [LANES-1:0] b_add [STREAMS];     // lanes that go into the running sum
  logic b_any;
  logic b_keep;                          // running sum carries on
  logic b_tone_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < STREAMS; s++) begin
        in_total[s] <= '0;
        in_next[s] <= '0;
        b_total[s] <= '0;
        b_add[s] <= '0;
      end
      in_any <= 1'b0;
      tone_done <= 1'b0;
      tone_last <= 1'b0;
      b_any <= 1'b0;
      b_keep <= 1'b0;
      b_tone_done <= 1'b0;
    end else begin
      in_total <= hit_total;
      in_next <= hit_next;
      in_any <= any_record;
      tone_done <= record_end;
      tone_last <= record_last;
      b_total <= in_total;
      b_add <= tone_done ? in_next : in_total;
      b_any <= in_any;
      b_keep <= !tone_done && !start_equalize;
      b_tone_done <= tone_done;
    end
  end

  // NORMS ACROSS ANTENNAS
  // Each lane adds a masked term, so that every sum is one adder tree.
  logic [21:0] n_acc [STREAMS];
  logic [7:0] v_acc [STREAMS];
  logic [21:0] n_total [STREAMS];
  logic [7:0] v_total [STREAMS];
  logic [21:0] n_next [STREAMS];
  logic [7:0] v_next [STREAMS];

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      n_total[s] = n_acc[s];
      n_next[s] = '0;
      v_total[s] = v_acc[s];
      v_next[s] = v_acc[s];
      for (int i = 0; i < LANES; i++) begin
        n_total[s] = n_total[s] + (in_total[s][i] ? 22'(in_p[i]) : 22'd0);
        n_next[s] = n_next[s] + (in_next[s][i] ? 22'(in_p[i]) : 22'd0);
        if (in_total[s][i]) begin
          v_total[s] = in_v[i];
        end
        if (in_next[s][i]) begin
          v_next[s] = in_v[i];
        end
      end
    end
  end

  logic norm_acc_clk;

  ice_icg u_norm_acc_gate (
    .clk(clk),
    .enable(start_1 || in_any),
    .test_enable(test_enable),
    .gated_clk(norm_acc_clk)
  );

  always_ff @(posedge norm_acc_clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (start_1) begin
        n_acc[s] <= '0;
        v_acc[s] <= '0;
      end else if (tone_done) begin
        n_acc[s] <= n_next[s];
        v_acc[s] <= v_next[s];
      end else begin
        n_acc[s] <= n_total[s];
        v_acc[s] <= v_total[s];
      end
    end
  end

  // SUMS OF B ACROSS ANTENNAS
  // The b terms are added straight from the lanes' record registers. The
  // choice between the tone's total and the start of the next tone is made
  // on the masks a cycle ahead, so that no mux follows these adders.
  logic signed [23:0] z_acc [STREAMS][2];
  logic signed [23:0] z_total [STREAMS][2];
  logic signed [23:0] z_sum [STREAMS][2];

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      for (int k = 0; k < 2; k++) begin
        z_total[s][k] = z_acc[s][k];
        z_sum[s][k] = b_keep ? z_acc[s][k] : 24'sd0;
        for (int i = 0; i < LANES; i++) begin
          z_total[s][k] = z_total[s][k] + (b_total[s][i] ? 24'(signed'(rec_b[i][k])) : 24'sd0);
          z_sum[s][k] = z_sum[s][k] + (b_add[s][i] ? 24'(signed'(rec_b[i][k])) : 24'sd0);
        end
      end
    end
  end

  logic z_acc_clk;

  ice_icg u_z_acc_gate (
    .clk(clk),
    .enable(start_1 || b_any),
    .test_enable(test_enable),
    .gated_clk(z_acc_clk)
  );

  always_ff @(posedge z_acc_clk) begin
    z_acc <= z_sum;
  end

  // TONE TOTALS
  // The norms of a tone are complete one cycle before its b terms arrive,
  // and z_1 is loaded one cycle after n_1.
  logic valid_1;
  logic second_1;
  logic last_1;
  logic signed [23:0] z_1 [STREAMS][2];
  logic [21:0] n_1 [STREAMS];
  logic [7:0] v_1 [STREAMS];
  logic tone_clk_1;
  logic z_clk_1;

  ice_icg u_gate_1 (
    .clk(clk),
    .enable(tone_done),
    .test_enable(test_enable),
    .gated_clk(tone_clk_1)
  );

  ice_icg u_z_gate_1 (
    .clk(clk),
    .enable(b_tone_done),
    .test_enable(test_enable),
    .gated_clk(z_clk_1)
  );

  always_ff @(posedge tone_clk_1) begin
    for (int s = 0; s < STREAMS; s++) begin
      n_1[s] <= n_total[s];
      v_1[s] <= 3'(s) < nss ? v_total[s] : '0;
    end
    last_1 <= tone_last;
  end

  always_ff @(posedge z_clk_1) begin
    for (int s = 0; s < STREAMS; s++) begin
      z_1[s] <= z_total[s];
    end
  end

  // From here on two streams are handled a cycle, streams 0 and 1 first and
  // streams 2 and 3 in the next cycle, which matches the two output beats.
  // The tone registers hold for both cycles because tones end at least two
  // cycles apart.

  // NORM: LEADING ONE, RECIPROCAL, LOG AND LOAD
  logic valid_2;
  logic second_2;
  logic last_2;
  logic [4:0] m_2 [2];
  logic live_2 [2];
  logic [15:0] recip_2 [2];
  logic [8:0] lg_n_2 [2];
  logic [29:0] load_2 [STREAMS];
  logic pair_clk_2;
  logic load_clk_2;

  ice_icg u_gate_2 (
    .clk(clk),
    .enable(valid_1 || second_1),
    .test_enable(test_enable),
    .gated_clk(pair_clk_2)
  );

  ice_icg u_load_gate (
    .clk(clk),
    .enable(valid_1),
    .test_enable(test_enable),
    .gated_clk(load_clk_2)
  );

  always_ff @(posedge pair_clk_2) begin
    for (int h = 0; h < 2; h++) begin
      logic [1:0] s;
      logic [4:0] m;
      logic [5:0] fraction;
      s = {second_1, 1'(h)};
      m = floor_log2({2'b00, n_1[s]});
      fraction = 6'({n_1[s], 6'b000000} >> m);
      m_2[h] <= m;
      live_2[h] <= n_1[s] != '0;
      recip_2[h] <= RECIP[fraction];
      lg_n_2[h] <= {m, 4'b0000} + 9'(LOG[fraction[5:2]]);
    end
    last_2 <= last_1;
  end

  always_ff @(posedge load_clk_2) begin
    for (int s = 0; s < STREAMS; s++) begin
      load_2[s] <= v_1[s] * n_1[s];
    end
  end

  // PRODUCT WITH THE RECIPROCAL, INTERFERENCE
  // Z R is split at bit 8 of R across two stages. The noise is added at
  // scale 2^9 before the rounding shift, which gives sigma2 + rs(load, 9).
  logic valid_3;
  logic second_3;
  logic last_3;
  logic [1:0][1:0] second_2_copy;   // one select for each group of 24 multiplier inputs
  logic signed [31:0] zr_low_3 [2][2];
  logic signed [31:0] zr_high_3 [2][2];
  logic [4:0] m_3 [2];
  logic live_3 [2];
  logic [8:0] lg_n_3 [2];
  logic [23:0] denominator_3 [2];
  logic pair_clk_3;

  ice_icg u_gate_3 (
    .clk(clk),
    .enable(valid_2),
    .test_enable(test_enable),
    .gated_clk(pair_clk_3)
  );

  always_ff @(posedge pair_clk_3) begin
    for (int h = 0; h < 2; h++) begin
      logic [1:0] s;
      logic [32:0] interference;
      s = {second_2, 1'(h)};
      for (int k = 0; k < 2; k++) begin
        zr_low_3[h][k] <= z_1[{second_2_copy[h][k], 1'(h)}][k] * $signed({1'b0, recip_2[h][7:0]});
        zr_high_3[h][k] <= z_1[{second_2_copy[h][k], 1'(h)}][k] * $signed({1'b0, recip_2[h][15:8]});
      end
      interference = 33'({noise_var, 9'd256});
      for (int other = 0; other < STREAMS; other++) begin
        if (2'(other) != s) begin
          interference = interference + 33'(load_2[other]);
        end
      end
      denominator_3[h] <= interference[32:9];
      m_3[h] <= m_2[h];
      live_3[h] <= live_2[h];
      lg_n_3[h] <= lg_n_2[h];
    end
    last_3 <= last_2;
  end

  // SCALE, SINR AND PACKING
  logic [1:0][31:0] beat_words;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [1:0] s;
      logic [4:0] m;
      logic [3:0] fraction;
      logic [8:0] lg_d;
      logic signed [9:0] difference;
      logic [7:0] sinr;
      logic signed [11:0] z [2];
      s = {second_3, 1'(h)};

      for (int k = 0; k < 2; k++) begin
        logic signed [40:0] product;
        logic signed [34:0] shifted;
        product = 41'(zr_low_3[h][k]) + (41'(zr_high_3[h][k]) <<< 8) + (41'sd1 <<< (5'd5 + m_3[h]));
        shifted = 35'(product >>> 6) >>> m_3[h];
        if (shifted > 35'sd2047) begin
          z[k] = 12'sd2047;
        end else if (shifted < -35'sd2048) begin
          z[k] = -12'sd2048;
        end else begin
          z[k] = shifted[11:0];
        end
      end

      m = floor_log2(denominator_3[h]);
      fraction = 4'({denominator_3[h], 4'b0000} >> m);
      lg_d = {m, 4'b0000} + 9'(LOG[fraction]);
      difference = $signed({1'b0, lg_n_3[h]}) - $signed({1'b0, lg_d}) + 10'sd64;
      if (denominator_3[h] == '0) begin
        sinr = 8'd255;
      end else if (difference < 0) begin
        sinr = 8'd0;
      end else if (difference > 10'sd255) begin
        sinr = 8'd255;
      end else begin
        sinr = difference[7:0];
      end

      if (!live_3[h] || 3'(s) >= nss) begin
        beat_words[h] = '0;
      end else begin
        beat_words[h] = {sinr, z[1], z[0]};
      end
    end
  end

  // OUTPUT BEATS
  logic two_beats;
  logic beat_load;
  logic beat_final;
  logic beat_tone_end;
  logic beat_clk;

  assign two_beats = nss > 3'd2;
  assign beat_load = valid_3 && (!second_3 || two_beats);
  assign beat_final = valid_3 && (second_3 || !two_beats);

  ice_icg u_beat_gate (
    .clk(clk),
    .enable(beat_load),
    .test_enable(test_enable),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= beat_words;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      second_1 <= 1'b0;
      valid_2 <= 1'b0;
      second_2 <= 1'b0;
      second_2_copy <= '0;
      valid_3 <= 1'b0;
      second_3 <= 1'b0;
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      beat_tone_end <= 1'b0;
    end else begin
      valid_1 <= tone_done;
      second_1 <= valid_1;
      valid_2 <= valid_1 || second_1;
      second_2 <= second_1;
      second_2_copy <= {4{second_1}};
      valid_3 <= valid_2;
      second_3 <= second_2;
      beat_valid <= beat_load;
      beat_last <= beat_final && last_3;
      beat_tone_end <= beat_final;
    end
  end

  // CHECKS
  // check_latency counts cycles from the one in which the tone's first read
  // request reaches the memories to the one in which its last beat is in the
  // beat register. An empty FIFO passes that beat to the output register in
  // the next cycle, so 23 here is the 24-cycle bound. Reads and tones pair up
  // in order.
  logic [7:0] check_time;
  logic [3:0] check_read;
  logic [3:0] check_tone;
  logic [3:0] check_beat;
  logic [7:0] check_stamp [16];
  logic [9:0] check_slot [16];
  logic check_read_taken;
  logic check_arrival;
  logic [9:0] check_arrival_slot;

  assign check_read_taken = tone_first_read && (eq_active || start_equalize);

  always_comb begin
    check_arrival = 1'b0;
    check_arrival_slot = '0;
    for (int i = 0; i < LANES; i++) begin
      if (eq_active && rec_valid[i] && rec_ant[i] == 2'd3 && rec_strm[i] == 2'd3) begin
        check_arrival = 1'b1;
        check_arrival_slot = rec_slot[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_time <= '0;
      check_read <= '0;
      check_tone <= '0;
      check_beat <= '0;
    end else begin
      check_time <= check_time + 8'd1;
      if (check_read_taken) begin
        check_read <= check_read + 4'd1;
      end
      if (check_arrival) begin
        check_tone <= check_tone + 4'd1;
      end
      if (beat_valid && beat_tone_end) begin
        check_beat <= check_beat + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (check_read_taken) begin
      check_stamp[check_read] <= check_time;
      check_slot[check_read] <= tone_first_slot;
    end
  end

  logic [9:0] check_read_slot;
  logic [7:0] check_latency;

  assign check_read_slot = check_slot[check_tone];
  assign check_latency = check_time - check_stamp[check_beat];

  tone_matches_first_read: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      check_arrival -> check_tone != check_read && check_read_slot == check_arrival_slot)
    else $error("tone at slot %0d arrived without a matching first read", $sampled(check_arrival_slot));

  tone_latency_within_limit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      beat_valid && beat_tone_end -> check_latency <= 8'(LATENCY_LIMIT))
    else $error("tone took %0d cycles from its first read to its last beat", $sampled(check_latency));

  tones_two_cycles_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(tone_done && valid_1))
    else $error("two tones ended in consecutive cycles");

endmodule
