// Operand fetch: tone sequence of a pass, Y, X and H read requests, and operands aligned to lanes.
module ice_fetch
  import ice_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  // PASS CONTROL
  input  logic                    pass_start,
  input  logic [1:0]              pass_kind,
  input  logic                    pass_ybuf,
  input  logic                    pass_xbuf,
  input  logic                    pass_zero_h,
  input  logic [2:0]              pass_nss,
  input  logic                    out_pop,

  // MEMORY READS
  output logic [3:0]              y_rd_req,
  output logic                    y_rd_buf,
  output logic [3:0][7:0]         y_rd_addr,
  input  logic [3:0][127:0]       y_rd_chan,
  output logic [3:0]              x_rd_req,
  output logic                    x_rd_buf,
  output logic [3:0][7:0]         x_rd_addr,
  input  logic [3:0][127:0]       x_rd_chan,
  output logic [15:0]             h_rd_req,
  output logic [15:0][7:0]        h_rd_addr,
  input  logic [7:0][127:0]       h_rd_chan,

  output logic                    tone_first_read,
  output logic [9:0]              tone_first_slot,

  // LANE OPERANDS
  output logic                    eq_pass,
  output logic [2:0]              nss,
  output logic [LANES-1:0]        op_valid,
  output logic [LANES-1:0]        op_flush,
  output logic [LANES-1:0]        op_last,
  output logic [LANES-1:0][9:0]   op_slot,
  output logic [LANES-1:0][1:0]   op_ant,
  output logic [LANES-1:0][1:0]   op_strm,
  output logic [LANES-1:0][31:0]  op_h,       // Q [31:16], I [15:0]
  output logic [LANES-1:0][31:0]  op_x,       // v [31:24], Q [23:12], I [11:0]
  output logic [LANES-1:0][31:0]  op_y        // Q [31:16], I [15:0]
);

  // LANE GEOMETRY
  // Record i of a pass always travels in lane i mod LANES, so lane 0 sits at
  // a multiple of PHASE_STEP within a tone. WORDS is the largest number of
  // (tone, antenna) groups that one cycle starts or continues.
  localparam int PHASE_STEP = (LANES % 4 == 0) ? 4 : ((LANES % 2 == 0) ? 2 : 1);
  localparam logic [1:0] PHASE_MASK = 2'(~(PHASE_STEP - 1));
  localparam int WORDS = (4 - PHASE_STEP + LANES - 1) / 4 + 1;
  localparam int BEAT_LIMIT = OUT_FIFO_DEPTH + 1;
  localparam int CREDIT_BITS = $clog2(BEAT_LIMIT + 3);

  if (WORDS > H_PORTS) begin : g_words_check
    $error("LANES needs more H words a cycle than H_PORTS");
  end

  // TONE PLAN
  localparam logic [9:0] PILOT_SLOT [16] = '{
    10'd44, 10'd112, 10'd178, 10'd246, 10'd286, 10'd354, 10'd420, 10'd488,
    10'd536, 10'd604, 10'd670, 10'd738, 10'd778, 10'd846, 10'd912, 10'd980
  };
  localparam logic [9:0] DATA_BELOW [16] = '{  // data tones under each pilot
    10'd32, 10'd99, 10'd164, 10'd231, 10'd270, 10'd337, 10'd402, 10'd469,
    10'd511, 10'd578, 10'd643, 10'd710, 10'd749, 10'd816, 10'd881, 10'd948
  };

  typedef struct packed {
    logic [9:0] slot;
    logic       flush;
    logic       last;
    logic [1:0] xbank;
    logic [7:0] xaddr;
  } tone_t;

  typedef struct packed {
    logic [3:0] pos;
    logic [1:0] ybank;
    logic [1:0] xbank;
    logic [9:0] cur_slot;
    logic       cur_flush;
    logic       cur_last;
    logic [9:0] nxt_slot;
    logic       nxt_flush;
    logic       nxt_last;
  } issue_t;

  typedef struct packed {
    logic       flush;
    logic       last;
    logic [9:0] slot;
    logic [1:0] ant;
    logic       fresh;      // tone read in this cycle, data straight from the channel
    logic       zero_h;
    logic [2:0] hchan;
  } select_t;

  // PASS SETTINGS
  // The start pulse is registered here, so that the wire from the sequencer
  // has a cycle of its own. The settings hold until the pass ends.
  logic       start;
  logic [1:0] kind;
  logic       zero_h;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= pass_start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kind <= PASS_FULL;
      zero_h <= 1'b0;
      eq_pass <= 1'b0;
      nss <= 3'd1;
      y_rd_buf <= 1'b0;
      x_rd_buf <= 1'b0;
    end else if (start) begin
      kind <= pass_kind;
      zero_h <= pass_zero_h;
      eq_pass <= pass_kind == PASS_EQ;
      nss <= pass_nss;
      y_rd_buf <= pass_ybuf;
      x_rd_buf <= pass_xbuf;
    end
  end

  // TONE GENERATOR
  // gen_index is the slot in update passes and the data tone index d in an
  // equalization pass, where d = 20 (q mod 49) + q div 49.
  logic       gen_active;
  logic [9:0] gen_index;
  logic [3:0] gen_pilot;
  logic [3:0] gen_step;
  logic [5:0] q_mod;
  logic [4:0] q_div;
  logic       gen_flush;
  logic       gen_last;
  logic       gen_advance;
  logic       gen_clk;

  logic       g1_load;
  logic       g2_load;
  logic       nxt_load;
  logic       cur_load;
  logic       cur_done;

  always_comb begin
    case (kind)
      PASS_FULL: begin
        gen_flush = (gen_index >= 10'd510 && gen_index <= 10'd512) || gen_index >= 10'd1013;
        gen_last = gen_index == 10'd1015;
      end
      PASS_PILOT: begin
        gen_flush = gen_step >= 4'd7;
        gen_last = gen_pilot == 4'd15 && gen_step == 4'd9;
      end
      default: begin
        gen_flush = 1'b0;
        gen_last = q_mod == 6'd48 && q_div == 5'd19;
      end
    endcase
  end

  assign gen_advance = gen_active && g1_load;

  ice_icg u_gen_gate (
    .clk(clk),
    .enable(!rst_n || start || gen_advance),
    .test_enable(test_enable),
    .gated_clk(gen_clk)
  );

  always_ff @(posedge gen_clk) begin
    if (!rst_n) begin
      gen_active <= 1'b0;
      gen_index <= '0;
      gen_pilot <= '0;
      gen_step <= '0;
      q_mod <= '0;
      q_div <= '0;
    end else if (start) begin
      gen_active <= 1'b1;
      gen_pilot <= '0;
      gen_step <= '0;
      q_mod <= '0;
      q_div <= '0;
      case (pass_kind)
        PASS_FULL: gen_index <= 10'd12;
        PASS_PILOT: gen_index <= PILOT_SLOT[0] - 10'd3;
        default: gen_index <= '0;
      endcase
    end else begin
      gen_active <= !gen_last;
      case (kind)
        PASS_FULL: begin
          gen_index <= (gen_index == 10'd512) ? 10'd515 : gen_index + 10'd1;
        end
        PASS_PILOT: begin
          if (gen_step == 4'd9) begin
            gen_step <= '0;
            gen_pilot <= gen_pilot + 4'd1;
            gen_index <= PILOT_SLOT[gen_pilot + 4'd1] - 10'd3;
          end else begin
            gen_step <= gen_step + 4'd1;
            gen_index <= gen_index + 10'd1;
          end
        end
        default: begin
          if (q_mod == 6'd48) begin
            q_mod <= '0;
            q_div <= q_div + 5'd1;
            gen_index <= 10'(q_div) + 10'd1;
          end else begin
            q_mod <= q_mod + 6'd1;
            gen_index <= gen_index + 10'd20;
          end
        end
      endcase
    end
  end

  // SLOT AND DATA INDEX
  logic [4:0] pilots_below;
  logic       on_pilot;
  logic [4:0] pilots_before;
  logic [9:0] map_slot;
  logic [9:0] map_index;

  always_comb begin
    pilots_below = '0;
    on_pilot = 1'b0;
    pilots_before = '0;
    for (int p = 0; p < 16; p++) begin
      pilots_below = pilots_below + 5'(gen_index > PILOT_SLOT[p]);
      on_pilot = on_pilot | (gen_index == PILOT_SLOT[p]);
      pilots_before = pilots_before + 5'(gen_index >= DATA_BELOW[p]);
    end

    if (kind == PASS_EQ) begin
      map_slot = gen_index + 10'd12 + 10'(pilots_before) + ((gen_index >= 10'd490) ? 10'd5 : 10'd0);
      map_index = gen_index;
    end else begin
      map_slot = gen_index;
      if (on_pilot) begin
        map_index = 10'd980 + 10'(pilots_below);
      end else begin
        map_index = gen_index - 10'd12 - 10'(pilots_below) - ((gen_index > 10'd512) ? 10'd5 : 10'd0);
      end
    end
  end

  logic       g1_valid;
  logic [9:0] g1_slot;
  logic [9:0] g1_index;
  logic       g1_flush;
  logic       g1_last;
  logic       g1_clk;

  ice_icg u_g1_gate (
    .clk(clk),
    .enable(gen_advance),
    .test_enable(test_enable),
    .gated_clk(g1_clk)
  );

  always_ff @(posedge g1_clk) begin
    g1_slot <= map_slot;
    g1_index <= map_index;
    g1_flush <= gen_flush;
    g1_last <= gen_last;
  end

  // X BANK
  // d div 20 is taken as (d div 4) * 205 div 1024, exact for d below 1024.
  logic [15:0] quotient;
  tone_t       g1_tone;

  always_comb begin
    quotient = 16'(g1_index[9:2]) * 16'd205;
    g1_tone.slot = g1_slot;
    g1_tone.flush = g1_flush;
    g1_tone.last = g1_last;
    g1_tone.xbank = g1_index[1:0] + 2'(quotient >> 10);
    g1_tone.xaddr = g1_index[9:2];
  end

  // TONE QUEUE
  logic  g2_valid;
  logic  nxt_valid;
  logic  cur_valid;
  tone_t g2_tone;
  tone_t nxt_tone;
  tone_t cur_tone;
  logic  g2_clk;
  logic  nxt_clk;
  logic  cur_clk;

  assign cur_load = !cur_valid || cur_done;
  assign nxt_load = !nxt_valid || cur_load;
  assign g2_load = !g2_valid || nxt_load;
  assign g1_load = !g1_valid || g2_load;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      g1_valid <= 1'b0;
      g2_valid <= 1'b0;
      nxt_valid <= 1'b0;
      cur_valid <= 1'b0;
    end else begin
      if (g1_load) begin
        g1_valid <= gen_active;
      end
      if (g2_load) begin
        g2_valid <= g1_valid;
      end
      if (nxt_load) begin
        nxt_valid <= g2_valid;
      end
      if (cur_load) begin
        cur_valid <= nxt_valid;
      end
    end
  end

  ice_icg u_g2_gate (
    .clk(clk),
    .enable(g2_load && g1_valid),
    .test_enable(test_enable),
    .gated_clk(g2_clk)
  );

  ice_icg u_nxt_gate (
    .clk(clk),
    .enable(nxt_load && g2_valid),
    .test_enable(test_enable),
    .gated_clk(nxt_clk)
  );

  ice_icg u_cur_gate (
    .clk(clk),
    .enable(cur_load && nxt_valid),
    .test_enable(test_enable),
    .gated_clk(cur_clk)
  );

  always_ff @(posedge g2_clk) begin
    g2_tone <= g1_tone;
  end

  always_ff @(posedge nxt_clk) begin
    nxt_tone <= g2_tone;
  end

  always_ff @(posedge cur_clk) begin
    cur_tone <= nxt_tone;
  end

  // ISSUE
  // pos is the position of lane 0 within the current tone. A cycle that
  // starts a tone without output credit issues only the lanes of the older
  // tone and waits, so a pause falls between tones and no lane changes place.
  logic [3:0]             pos;
  logic                   prefix_done;
  logic [CREDIT_BITS-1:0] credit;
  logic [4:0]             span_end;
  logic                   ends_tone;
  logic                   spans;
  logic                   start_cur;
  logic                   start_nxt;
  logic                   starts;
  logic [9:0]             start_slot;
  logic                   start_flush;
  logic [1:0]             start_xbank;
  logic [7:0]             start_xaddr;
  logic                   ready;
  logic [1:0]             beats;
  logic                   credit_ok;
  logic                   issue_full;
  logic                   issue_prefix;
  logic                   tone_read;
  logic [LANES-1:0]       issue_lane;

  assign span_end = 5'(pos) + 5'(LANES);
  assign ends_tone = span_end >= 5'd16;
  assign spans = span_end > 5'd16;
  assign start_cur = pos == 4'd0;
  assign start_nxt = spans && nxt_valid;
  assign starts = start_cur || start_nxt;
  assign start_slot = start_cur ? cur_tone.slot : nxt_tone.slot;
  assign start_flush = start_cur ? cur_tone.flush : nxt_tone.flush;
  assign start_xbank = start_cur ? cur_tone.xbank : nxt_tone.xbank;
  assign start_xaddr = start_cur ? cur_tone.xaddr : nxt_tone.xaddr;
  assign ready = cur_valid && (!spans || nxt_valid || cur_tone.last);
  assign beats = 2'((nss + 3'd1) >> 1);
  assign credit_ok = !eq_pass || !starts || (credit + CREDIT_BITS'(beats) <= CREDIT_BITS'(BEAT_LIMIT));
  assign issue_full = ready && credit_ok;
  assign issue_prefix = ready && !credit_ok && start_nxt && !prefix_done;
  assign cur_done = issue_full && ends_tone;
  assign tone_read = issue_full && starts && !start_flush;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (5'(pos) + 5'(l) >= 5'd16) begin
        issue_lane[l] = issue_full && nxt_valid;
      end else begin
        issue_lane[l] = (issue_full && !prefix_done) || issue_prefix;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      pos <= '0;
      prefix_done <= 1'b0;
    end else if (issue_full) begin
      pos <= ends_tone ? 4'(span_end - 5'd16) : 4'(span_end);
      prefix_done <= 1'b0;
    end else if (issue_prefix) begin
      prefix_done <= 1'b1;
    end
  end

  // OUTPUT CREDIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
    end else if (eq_pass && issue_full && starts) begin
      credit <= credit + CREDIT_BITS'(beats) - CREDIT_BITS'(out_pop);
    end else begin
      credit <= credit - CREDIT_BITS'(out_pop);
    end
  end

  // H WORDS
  // Port k carries the k-th (tone, antenna) group touched by the cycle. Each
  // word is read once, in the cycle of its first record, and a group that
  // runs into the next cycle takes its word from the carry register there.
  logic [1:0]             issue_phase;
  logic [WORDS-1:0]       port_used;
  logic [WORDS-1:0]       port_read;
  logic [WORDS-1:0][3:0]  port_bank;
  logic [WORDS-1:0][7:0]  port_addr;
  logic [15:0]            h_req_next;
  logic [15:0][7:0]       h_addr_next;

  assign issue_phase = pos[1:0] & PHASE_MASK;

  always_comb begin
    port_used = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < WORDS; k++) begin
        if ((int'(issue_phase) + l) / 4 == k) begin
          port_used[k] = port_used[k] | issue_lane[l];
        end
      end
    end

    for (int k = 0; k < WORDS; k++) begin
      logic [2:0] group;
      logic [9:0] slot;
      logic       flush;
      group = 3'(pos[3:2]) + 3'(k);
      slot = group[2] ? nxt_tone.slot : cur_tone.slot;
      flush = group[2] ? nxt_tone.flush : cur_tone.flush;
      port_read[k] = port_used[k] && !flush && !zero_h && (k != 0 || issue_phase == 2'd0);
      port_bank[k] = {slot[1:0], group[1:0]};
      port_addr[k] = slot[9:2];
    end

    h_req_next = '0;
    h_addr_next = h_rd_addr;
    for (int k = 0; k < WORDS; k++) begin
      if (port_read[k]) begin
        h_req_next[port_bank[k]] = 1'b1;
        h_addr_next[port_bank[k]] = port_addr[k];
      end
    end
  end

  // READ REQUESTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_rd_req <= '0;
      y_rd_req <= '0;
      x_rd_req <= '0;
      tone_first_read <= 1'b0;
    end else begin
      h_rd_req <= h_req_next;
      y_rd_req <= tone_read ? 4'(4'b1 << start_slot[1:0]) : 4'b0;
      x_rd_req <= tone_read ? 4'(4'b1 << start_xbank) : 4'b0;
      tone_first_read <= tone_read && eq_pass;
    end
  end

  always_ff @(posedge clk) begin
    h_rd_addr <= h_addr_next;
    for (int b = 0; b < 4; b++) begin
      if (tone_read && start_slot[1:0] == 2'(b)) begin
        y_rd_addr[b] <= start_slot[9:2];
      end
      if (tone_read && start_xbank == 2'(b)) begin
        x_rd_addr[b] <= start_xaddr;
      end
    end
    tone_first_slot <= start_slot;
  end

  // MEMORY LATENCY
  // The issue state follows the requests for three cycles, until the
  // channel read registers hold the data.
  logic [LANES-1:0] lanes_delay [3];
  logic             tone_read_delay [3];
  issue_t           issue_delay [3];
  issue_t           issue_now;

  always_comb begin
    issue_now.pos = pos;
    issue_now.ybank = start_slot[1:0];
    issue_now.xbank = start_xbank;
    issue_now.cur_slot = cur_tone.slot;
    issue_now.cur_flush = cur_tone.flush;
    issue_now.cur_last = cur_tone.last;
    issue_now.nxt_slot = nxt_tone.slot;
    issue_now.nxt_flush = nxt_tone.flush;
    issue_now.nxt_last = nxt_tone.last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        lanes_delay[i] <= '0;
        tone_read_delay[i] <= 1'b0;
      end
    end else begin
      lanes_delay[0] <= issue_lane;
      tone_read_delay[0] <= tone_read;
      for (int i = 1; i < 3; i++) begin
        lanes_delay[i] <= lanes_delay[i-1];
        tone_read_delay[i] <= tone_read_delay[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    issue_delay[0] <= issue_now;
    for (int i = 1; i < 3; i++) begin
      issue_delay[i] <= issue_delay[i-1];
    end
  end

  // LANE SELECTS
  logic [LANES-1:0] sel_valid;
  logic             sel_tone_read;
  logic [1:0]       sel_phase;
  logic [1:0]       sel_ybank;
  logic [1:0]       sel_xbank;
  select_t          sel [LANES];
  issue_t           late;

  assign late = issue_delay[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_valid <= '0;
      sel_tone_read <= 1'b0;
    end else begin
      sel_valid <= lanes_delay[2];
      sel_tone_read <= tone_read_delay[2];
    end
  end

  always_ff @(posedge clk) begin
    sel_phase <= late.pos[1:0];
    sel_ybank <= late.ybank;
    sel_xbank <= late.xbank;
    for (int l = 0; l < LANES; l++) begin
      logic [4:0] lane_pos;
      logic       in_nxt;
      lane_pos = 5'(late.pos) + 5'(l);
      in_nxt = lane_pos >= 5'd16;
      sel[l].flush <= in_nxt ? late.nxt_flush : late.cur_flush;
      sel[l].last <= in_nxt ? late.nxt_last : late.cur_last;
      sel[l].slot <= in_nxt ? late.nxt_slot : late.cur_slot;
      sel[l].ant <= lane_pos[3:2];
      sel[l].fresh <= tone_read_delay[2] && (late.pos == 4'd0 || in_nxt);
      sel[l].zero_h <= zero_h || (in_nxt ? late.nxt_flush : late.cur_flush);
      sel[l].hchan <= {in_nxt ? late.nxt_slot[0] : late.cur_slot[0], lane_pos[3:2]};
    end
  end

  // CHANNEL SELECT AND ALIGNMENT
  // The tone registers keep the Y and X words of the latest tone read, for
  // the cycles after its first one.
  logic [127:0] y_fresh;
  logic [127:0] x_fresh;
  logic [127:0] y_tone;
  logic [127:0] x_tone;
  logic         tone_clk;

  assign y_fresh = y_rd_chan[sel_ybank];
  assign x_fresh = x_rd_chan[sel_xbank];

  ice_icg u_tone_gate (
    .clk(clk),
    .enable(sel_tone_read),
    .test_enable(test_enable),
    .gated_clk(tone_clk)
  );

  always_ff @(posedge tone_clk) begin
    y_tone <= y_fresh;
    x_tone <= x_fresh;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= '0;
    end else begin
      op_valid <= sel_valid;
    end
  end

  // H CARRY
  // The word of the last lane is kept for one cycle. A group never waits
  // between its two cycles, because the issue pauses only between tones.
  logic [127:0] h_carry;
  logic [1:0]   phase;

  assign phase = sel_phase & PHASE_MASK;

  if (PHASE_STEP != 4) begin : g_carry
    logic carry_clk;

    ice_icg u_carry_gate (
      .clk(clk),
      .enable(sel_valid[LANES-1]),
      .test_enable(test_enable),
      .gated_clk(carry_clk)
    );

    always_ff @(posedge carry_clk) begin
      h_carry <= h_rd_chan[sel[LANES-1].hchan];
    end
  end else begin : g_no_carry
    assign h_carry = '0;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [1:0]   strm;
    logic         carried;
    logic [127:0] h_word;
    logic [127:0] x_word;
    logic         operand_clk;
    logic         flush;
    logic         last;
    logic [9:0]   slot;
    logic [1:0]   ant;
    logic [1:0]   strm_q;
    logic [31:0]  h;
    logic [31:0]  x;

    assign strm = 2'((int'(phase) + l) % 4);
    assign carried = phase != 2'd0 && int'(phase) + l < 4;
    assign h_word = carried ? h_carry : h_rd_chan[sel[l].hchan];
    assign x_word = sel[l].fresh ? x_fresh : x_tone;

    ice_icg u_operand_gate (
      .clk(clk),
      .enable(sel_valid[l]),
      .test_enable(test_enable),
      .gated_clk(operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      flush <= sel[l].flush;
      last <= sel[l].last;
      slot <= sel[l].slot;
      ant <= sel[l].ant;
      strm_q <= strm;
      h <= sel[l].zero_h ? 32'd0 : h_word[32*strm +: 32];
      x <= sel[l].flush ? 32'd0 : x_word[32*strm +: 32];
    end

    assign op_flush[l] = flush;
    assign op_last[l] = last;
    assign op_slot[l] = slot;
    assign op_ant[l] = ant;
    assign op_strm[l] = strm_q;
    assign op_h[l] = h;
    assign op_x[l] = x;

    // Only a lane that can hold the last record of a group passes y on.
    if ((l + 1) % PHASE_STEP == 0) begin : g_y
      logic [127:0] y_word;
      logic [31:0]  y;

      assign y_word = sel[l].fresh ? y_fresh : y_tone;

      always_ff @(posedge operand_clk) begin
        y <= sel[l].flush ? 32'd0 : y_word[32*sel[l].ant +: 32];
      end

      assign op_y[l] = y;
    end else begin : g_no_y
      assign op_y[l] = '0;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((h_req_next[7:0] & h_req_next[15:8]) == 8'd0)
        else $error("H banks b and b + 8 requested together");
    end
  end

endmodule
