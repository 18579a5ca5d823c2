// Soft-symbol mapper: turns LLR beats into whole soft-symbol tones and writes them into the X buffer being filled.
module ice_mapper (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_hs_n,
  input  logic                  test_enable,

  // LLR PORT
  input  logic                  llr_valid,
  input  logic [95:0]           llr_data,
  input  logic [7:0]            llr_tag,
  output logic                  llr_ready,

  // SEQUENCER
  input  logic                  x_fill_ok,
  input  logic                  x_fill_buf,
  input  logic [2:0]            cfg_nss,
  input  logic [2:0]            cfg_mod,
  output logic                  fill_end,
  output logic [1:0]            fill_type,
  output logic                  fill_symbol_end,

  // X WRITE PORT
  output logic [3:0]            x_wr_req,
  output logic                  x_wr_buf,
  output logic [3:0][7:0]       x_wr_addr,
  output logic [3:0][127:0]     x_wr_data
);

  localparam logic [31:0] CLEARED_STREAM = 32'h8000_0000;

  // A tone completed by a beat accepted at edge 0 must be in the SRAM by
  // edge 12, two edges after its write request register is loaded.
  localparam int WRITE_EDGE_LIMIT = 10;

  // INPUT QUEUE
  logic                  in_valid;       // llr_valid at the last edge
  logic                  in_offered;     // llr_ready at the last edge
  logic [1:0][108:0]     slot;           // {mod, nss, tag, data}
  logic [1:0]            slot_clk;
  logic                  load_slot;      // slot the port loaded at the last edge
  logic                  target_slot;    // slot the port loads at the next edge
  logic                  queue_head;
  logic [1:0]            queue_count;    // beats held before the last edge
  logic                  arrival;
  logic [1:0]            queue_level;
  logic                  ready_next;

  // HEAD BEAT
  logic [2:0]            head_mod;
  logic [1:0]            head_nss;
  logic [7:0]            head_tag;
  logic [95:0]           head_data;
  logic                  head_present;
  logic                  head_end;
  logic                  head_pilot;
  logic [4:0]            head_count;
  logic                  head_empty;

  // FILL
  logic                  fill_open;
  logic [1:0]            fill_nss;       // NSS - 1
  logic [2:0]            fill_mod;
  logic                  known_set;
  logic                  fill_known;
  logic                  fifo_pilot;     // the LLR buffer holds pilot LLRs
  logic                  closing;        // fill ended, sequencer not yet answered
  logic [1:0]            end_seen;       // fill_end one and two cycles ago
  logic                  blocked;
  logic                  opening;
  logic                  active;
  logic                  same_kind;
  logic                  room;
  logic                  idle;
  logic                  end_consume;
  logic                  beat_consume;
  logic                  consume;
  logic                  switching;
  logic                  fifo_write;
  logic                  fifo_flush;

  // READ MODE
  logic                  known_mode;
  logic                  qpsk_mode;
  logic                  point_mode;
  logic [3:0]            unit;           // LLRs a record or point
  logic                  has_unit;
  logic [2:0]            read_records;   // B = 1 records taken this cycle
  logic                  read_point;
  logic [3:0]            read_count;
  logic [5:0]            level;
  logic [11:0][5:0]      window;
  logic [11:0][5:0]      lane_llr;
  logic [11:0][11:0]     lane_value;
  logic [11:0][9:0]      lane_weight;

  // METRIC REGISTERS
  logic                  metric_valid;
  logic                  metric_point;
  logic [2:0]            metric_count;
  logic                  metric_qpsk;
  logic [11:0][11:0]     metric_value;
  logic [11:0][9:0]      metric_weight;
  logic                  metric_clk;

  // POINT ENGINE
  logic [1:0][5:0][9:0]  point_soft;
  logic [1:0][5:0][9:0]  point_weight;
  logic                  point_valid;
  logic [31:0]           point_record;
  logic                  point_busy;
  logic                  point_tag;

  // ASSEMBLY
  logic [3:0][31:0]      single_record;
  logic [3:0][31:0]      record;
  logic [2:0]            record_count;
  logic [1:0]            stream;
  logic [5:0]            tone_m;         // q mod 49
  logic [4:0]            tone_c;         // q div 49, 20 once q passes 979
  logic [9:0]            tone_d;         // 20 (q mod 49) + q div 49
  logic [1:0]            tone_bank;
  logic [4:0]            pilot;          // p, 16 once it passes 15
  logic [1:0]            base_bank;
  logic [3:0][1:0]       record_stream;
  logic [3:0][1:0]       record_tone;
  logic [3:0]            record_last;
  logic [3:0]            tone_done;
  logic [3:0]            tone_ok;
  logic [3:0][7:0]       tone_addr;
  logic [2:0]            stream_total;
  logic [2:0]            advance;
  logic [3:0][1:0]       bank_tone;      // tone offset written by each bank
  logic [3:0][3:0][3:0]  hit;            // [bank][stream][record]
  logic [3:0][3:0]       field_clk;

  // LATENCY CHECK
  logic                  track_active;
  logic [5:0]            track_left;     // LLRs of the followed beat and older, still buffered
  logic [3:0]            track_age;      // edges since the beat was taken
  logic                  track_start;
  logic [3:0]            read_tracked;
  logic [3:0]            metric_tracked;
  logic [3:0]            record_tracked;
  logic                  tracked_in_flight;

  // SETTINGS
  logic [1:0]            nss_setting;
  logic [2:0]            mod_setting;

  assign nss_setting = (cfg_nss == 3'd0) ? 2'd0 : ((cfg_nss > 3'd4) ? 2'd3 : 2'(cfg_nss - 3'd1));
  assign mod_setting = (cfg_mod > 3'd6) ? 3'd6 : cfg_mod;

  // INPUT QUEUE
  // The port writes straight into the two beat slots. The slot's clock gate
  // is enabled from llr_ready alone, and llr_valid is only sampled, so no
  // logic lies between the port and a register.
  assign arrival = in_valid && in_offered;
  assign queue_level = queue_count + 2'(arrival);
  assign target_slot = load_slot ^ arrival;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_offered <= 1'b0;
      load_slot <= 1'b0;
      queue_head <= 1'b0;
      queue_count <= '0;
    end else begin
      in_valid <= llr_valid;
      in_offered <= llr_ready;
      load_slot <= target_slot;
      queue_head <= queue_head ^ consume;
      queue_count <= queue_level - 2'(consume);
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic [108:0] beat;

    ice_icg u_icg (
      .clk        (clk),
      .enable     (llr_ready && (target_slot == s[0])),
      .test_enable(test_enable),
      .gated_clk  (slot_clk[s])
    );

    // Each beat keeps the settings in force when it moved, because the
    // beat after an end-of-fill beat can wait here long after a CONFIG write.
    always_ff @(posedge slot_clk[s]) begin
      beat <= {mod_setting, nss_setting, llr_tag, llr_data};
    end

    assign slot[s] = beat;
  end

  // llr_ready guarantees a free slot at the next edge even if the head stalls.
  assign ready_next = (queue_level - 2'(consume) + 2'(llr_ready) <= 2'd1)
                      && ((fill_open && !end_consume) || opening || (x_fill_ok && !closing && !end_consume));

  always_ff @(posedge clk) begin
    if (!rst_hs_n) begin
      llr_ready <= 1'b0;
    end else begin
      llr_ready <= ready_next;
    end
  end

  // HEAD BEAT
  assign head_mod = slot[queue_head][108:106];
  assign head_nss = slot[queue_head][105:104];
  assign head_tag = slot[queue_head][103:96];
  assign head_data = slot[queue_head][95:0];
  assign head_present = queue_level != 2'd0;
  assign head_end = head_tag[7];
  assign head_pilot = head_tag[5];
  assign head_count = (head_tag[4:0] > 5'd16) ? 5'd16 : head_tag[4:0];
  assign head_empty = head_count == 5'd0;

  // FILL CONTROL
  // A beat of the other kind (pilot or data) waits until every whole record
  // of the buffer has been read and mapped, then drops what is left of a
  // partly gathered point or tone. The end beat also waits for the writes.
  assign blocked = closing && !end_seen[1];
  assign opening = head_present && !fill_open && x_fill_ok && !blocked;
  assign active = fill_open || opening;
  assign idle = !has_unit && !metric_valid && !point_busy;
  assign same_kind = head_empty || (head_pilot == fifo_pilot);
  assign room = 6'(head_count) <= 6'd32 - level;
  assign end_consume = head_present && active && head_end && idle && (x_wr_req == 4'd0);
  assign beat_consume = head_present && active && !head_end && (same_kind ? room : idle);
  assign consume = end_consume || beat_consume;
  assign switching = beat_consume && !same_kind;
  assign fifo_write = beat_consume && !head_empty;
  assign fifo_flush = end_consume || switching;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_open <= 1'b0;
      fill_nss <= '0;
      fill_mod <= '0;
      known_set <= 1'b0;
      fill_known <= 1'b0;
      fifo_pilot <= 1'b0;
      x_wr_buf <= 1'b0;
      closing <= 1'b0;
      end_seen <= '0;
      fill_end <= 1'b0;
      fill_type <= '0;
      fill_symbol_end <= 1'b0;
    end else begin
      fill_open <= active && !end_consume;
      if (opening) begin
        fill_nss <= head_nss;
        fill_mod <= head_mod;
        x_wr_buf <= x_fill_buf;
      end
      if (end_consume) begin
        known_set <= 1'b0;
      end else if (beat_consume && !head_pilot && !known_set) begin
        known_set <= 1'b1;
        fill_known <= head_tag[6];
      end
      if (end_consume) begin
        fifo_pilot <= 1'b0;
      end else if (switching) begin
        fifo_pilot <= head_pilot;
      end
      closing <= end_consume || (closing && !end_seen[1]);
      end_seen <= {end_seen[0], fill_end};
      fill_end <= end_consume;
      if (end_consume) begin
        fill_type <= head_tag[6:5];
        fill_symbol_end <= head_tag[4];
      end
    end
  end

  // LLR BUFFER
  ice_mapper_fifo u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .write      (fifo_write),
    .write_count(head_count),
    .write_llr  (head_data),
    .read_count (read_count),
    .flush      (fifo_flush),
    .level      (level),
    .window     (window)
  );

  // READ MODE
  // Pilots and known data are BPSK with zero variance. BPSK and QPSK take up
  // to four records a cycle, 16-QAM to 4096-QAM one point a cycle.
  assign known_mode = fifo_pilot || fill_known;
  assign qpsk_mode = !known_mode && (fill_mod == 3'd1);
  assign point_mode = !known_mode && (fill_mod >= 3'd2);
  assign unit = point_mode ? {fill_mod, 1'b0} : (qpsk_mode ? 4'd2 : 4'd1);
  assign has_unit = level >= 6'(unit);

  always_comb begin
    logic [5:0] records;

    records = qpsk_mode ? 6'(level[5:1]) : level;
    read_point = point_mode && has_unit;
    read_records = (point_mode || !has_unit) ? 3'd0 : ((records >= 6'd4) ? 3'd4 : records[2:0]);
    read_count = read_point ? unit : (qpsk_mode ? {read_records, 1'b0} : {1'b0, read_records});
  end

  // LANES
  // Lanes 0 to 5 carry the I bits of a point and lanes 6 to 11 its Q bits.
  // A QPSK record r uses lanes 2r and 2r + 1, and a BPSK record lane 2r.
  always_comb begin
    logic [3:0] q_offset;

    q_offset = point_mode ? {1'b0, fill_mod} : 4'd6;
    for (int i = 0; i < 6; i++) begin
      lane_llr[i] = window[i];
    end
    for (int i = 0; i < 6; i++) begin
      lane_llr[6 + i] = window[q_offset + 4'(i)];
    end
    if (!point_mode && !qpsk_mode) begin
      lane_llr[2] = window[1];
      lane_llr[4] = window[2];
      lane_llr[6] = window[3];
    end
  end

  // Lanes 8 to 11 only ever carry Q bits of 16-QAM and above.
  for (genvar i = 0; i < 12; i++) begin : g_lane
    ice_mapper_metric #(
      .HAS_QPSK(i < 8)
    ) u_metric (
      .llr   (lane_llr[i]),
      .known (known_mode),
      .qpsk  (qpsk_mode),
      .value (lane_value[i]),
      .weight(lane_weight[i])
    );
  end

  // METRIC REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      metric_valid <= 1'b0;
      metric_point <= 1'b0;
      metric_count <= '0;
      metric_qpsk <= 1'b0;
    end else begin
      metric_valid <= read_point || (read_records != 3'd0);
      metric_point <= read_point;
      metric_count <= read_records;
      metric_qpsk <= qpsk_mode;
    end
  end

  ice_icg u_metric_icg (
    .clk        (clk),
    .enable     (read_point || (read_records != 3'd0)),
    .test_enable(test_enable),
    .gated_clk  (metric_clk)
  );

  always_ff @(posedge metric_clk) begin
    metric_value <= lane_value;
    metric_weight <= lane_weight;
  end

  // POINT ENGINE
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int i = 0; i < 6; i++) begin
        point_soft[a][i] = metric_value[6 * a + i][10:1];
        point_weight[a][i] = metric_weight[6 * a + i];
      end
    end
  end

  ice_mapper_point u_point (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .bits       (fill_mod),
    .in_valid   (metric_valid && metric_point),
    .in_tag     (metric_tracked[0]),
    .in_soft    (point_soft),
    .in_weight  (point_weight),
    .out_valid  (point_valid),
    .out_tag    (point_tag),
    .out_record (point_record),
    .busy       (point_busy)
  );

  // RECORDS
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic [7:0] variance;

      if (metric_qpsk) begin
        variance = 8'((11'(metric_weight[2 * r]) + 11'(metric_weight[2 * r + 1]) + 11'd4) >> 3);
        single_record[r] = {variance, metric_value[2 * r + 1], metric_value[2 * r]};
      end else begin
        variance = 8'((11'(metric_weight[2 * r]) + 11'd2) >> 2);
        single_record[r] = {variance, 12'd0, metric_value[2 * r]};
      end
    end
  end

  always_comb begin
    record = single_record;
    record_count = (metric_valid && !metric_point) ? metric_count : 3'd0;
    if (point_valid) begin
      record[0] = point_record;
      record_count = 3'd1;
    end
  end

  // TONE POSITIONS
  // Record r of this cycle lands on stream (stream + r) mod NSS of tone
  // (stream + r) div NSS, counted from the current tone. Consecutive tones
  // fall in consecutive X banks, for data tones and for pilots alike.
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic [2:0] position;

      position = 3'(stream) + 3'(r);
      case (fill_nss)
        2'd0: {record_tone[r], record_stream[r]} = {position[1:0], 2'd0};
        2'd1: {record_tone[r], record_stream[r]} = {2'(position[2:1]), 1'b0, position[0]};
        2'd2: {record_tone[r], record_stream[r]} = {2'(position / 3'd3), 2'(position % 3'd3)};
        default: {record_tone[r], record_stream[r]} = {2'(position[2]), position[1:0]};
      endcase
      record_last[r] = (3'(r) < record_count) && (record_stream[r] == fill_nss);
    end
  end

  assign base_bank = fifo_pilot ? 2'(pilot + 5'd1) : tone_bank;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic       wrap;
      logic [9:0] index;

      wrap = 7'(tone_m) + 7'(k) >= 7'd49;
      if (fifo_pilot) begin
        index = 10'd980 + 10'(pilot) + 10'(k);
        tone_ok[k] = 6'(pilot) + 6'(k) <= 6'd15;
      end else begin
        index = tone_d + 10'(20 * k) - (wrap ? 10'd979 : 10'd0);
        tone_ok[k] = 6'(tone_c) + 6'(wrap) <= 6'd19;
      end
      tone_addr[k] = 8'(index >> 2);
      tone_done[k] = 1'b0;
      for (int r = 0; r < 4; r++) begin
        if (record_last[r] && (record_tone[r] == 2'(k))) begin
          tone_done[k] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int s = 0; s < 4; s++) begin
        for (int r = 0; r < 4; r++) begin
          hit[j][s][r] = (3'(r) < record_count) && (record_stream[r] == 2'(s))
                         && (2'(base_bank + record_tone[r]) == 2'(j));
        end
      end
    end
  end

  // TONE COUNTERS
  assign stream_total = 3'(stream) + record_count;

  always_comb begin
    case (fill_nss)
      2'd0: advance = stream_total;
      2'd1: advance = 3'(stream_total[2:1]);
      2'd2: advance = stream_total / 3'd3;
      default: advance = 3'(stream_total[2]);
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream <= '0;
      tone_m <= '0;
      tone_c <= '0;
      tone_d <= '0;
      tone_bank <= '0;
      pilot <= '0;
    end else if (end_consume) begin
      stream <= '0;
      tone_m <= '0;
      tone_c <= '0;
      tone_d <= '0;
      tone_bank <= '0;
      pilot <= '0;
    end else if (switching) begin
      stream <= '0;
    end else if (record_count != 3'd0) begin
      stream <= 2'(stream_total - advance * (3'(fill_nss) + 3'd1));
      if (fifo_pilot) begin
        pilot <= (6'(pilot) + 6'(advance) >= 6'd16) ? 5'd16 : 5'(pilot + 5'(advance));
      end else if (tone_c != 5'd20) begin
        if (7'(tone_m) + 7'(advance) >= 7'd49) begin
          tone_m <= 6'(7'(tone_m) + 7'(advance) - 7'd49);
          tone_c <= tone_c + 5'd1;
          tone_d <= tone_d + 10'(20 * advance) - 10'd979;
        end else begin
          tone_m <= tone_m + 6'(advance);
          tone_d <= tone_d + 10'(20 * advance);
        end
        tone_bank <= tone_bank + 2'(advance);
      end
    end
  end

  // WRITE REGISTERS
  // Each bank's register gathers the streams of its next tone and is also
  // the write data. Streams at or above NSS keep the cleared word loaded
  // when the fill opens.
  for (genvar j = 0; j < 4; j++) begin : g_bank
    for (genvar s = 0; s < 4; s++) begin : g_field
      logic [31:0] field;
      logic [31:0] field_next;

      always_comb begin
        field_next = opening ? CLEARED_STREAM : 32'd0;
        for (int r = 0; r < 4; r++) begin
          if (hit[j][s][r]) begin
            field_next = field_next | record[r];
          end
        end
      end

      ice_icg u_icg (
        .clk        (clk),
        .enable     (opening || (hit[j][s] != 4'd0)),
        .test_enable(test_enable),
        .gated_clk  (field_clk[j][s])
      );

      always_ff @(posedge field_clk[j][s]) begin
        field <= field_next;
      end

      assign x_wr_data[j][32 * s +: 32] = field;
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      bank_tone[j] = 2'(j) - base_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_wr_req <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        x_wr_req[j] <= tone_done[bank_tone[j]] && tone_ok[bank_tone[j]];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (tone_done[bank_tone[j]]) begin
        x_wr_addr[j] <= tone_addr[bank_tone[j]];
      end
    end
  end

  // LATENCY CHECK
  // A beat taken while no other beat waits and no whole record is buffered
  // is followed through the buffer and the pipeline, and every tone that it
  // completes must have its write request loaded by WRITE_EDGE_LIMIT.
  assign track_start = arrival && (queue_count == 2'd0) && !has_unit && !track_active && fifo_write;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      if (read_point) begin
        read_tracked[r] = (r == 0) && track_active && (6'(unit) <= track_left);
      end else begin
        read_tracked[r] = track_active && (3'(r) < read_records) && (6'(unit) * 6'(r + 1) <= track_left);
      end
    end
  end

  always_comb begin
    record_tracked = metric_tracked & {4{metric_valid && !metric_point}};
    if (point_valid) begin
      record_tracked = {3'd0, point_tag};
    end
  end

  assign tracked_in_flight = (metric_tracked != 4'd0) || point_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_active <= 1'b0;
      track_left <= '0;
      track_age <= '0;
      metric_tracked <= '0;
    end else begin
      metric_tracked <= read_tracked;
      if (track_start) begin
        track_active <= 1'b1;
        track_left <= (fifo_flush ? 6'd0 : level) + 6'(head_count);
        track_age <= 4'd1;
      end else if (track_active) begin
        track_left <= (track_left > 6'(read_count)) ? track_left - 6'(read_count) : 6'd0;
        track_age <= (track_age == 4'd15) ? track_age : track_age + 4'd1;
        if ((track_left < 6'(unit)) && !tracked_in_flight) begin
          track_active <= 1'b0;
        end
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_latency_check
    logic tracked_done;

    always_comb begin
      tracked_done = 1'b0;
      for (int r = 0; r < 4; r++) begin
        if (record_last[r] && (record_tone[r] == 2'(k)) && record_tracked[r]) begin
          tracked_done = 1'b1;
        end
      end
    end

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                     !(tracked_done && tone_ok[k]) || (int'(track_age) + 1 <= WRITE_EDGE_LIMIT))
      else $error("soft-symbol tone written %0d edges after its beat", int'(track_age) + 1);
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !fifo_write || (6'(head_count) + level <= 6'd32))
    else $error("LLR buffer overflow");

endmodule
