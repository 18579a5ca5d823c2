// Buffer ownership, pass control and the clk side of the APB crossings.
module ice_seq (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         rst_core_n,
  input  logic         rst_hs_n,
  input  logic         test_enable,

  // RECEIVED-TONE BUFFERS
  output logic         y_fill_ok,
  output logic         y_fill_buf,
  input  logic         y_full,

  // SOFT-SYMBOL BUFFERS
  output logic         x_fill_ok,
  output logic         x_fill_buf,
  input  logic         fill_end,
  input  logic [1:0]   fill_type,
  input  logic         fill_symbol_end,
  output logic         x_clear_req,
  output logic         x_clear_buf,
  input  logic         x_clear_done,

  // PASS CONTROL
  output logic         pass_start,
  output logic [1:0]   pass_kind,
  output logic         pass_ybuf,
  output logic         pass_xbuf,
  output logic         pass_zero_h,
  output logic [2:0]   pass_nss,
  output logic [6:0]   pass_coef_set,
  output logic [15:0]  pass_noise_var,
  input  logic         pass_done,

  // CONFIGURATION FOR THE MAPPER
  output logic [2:0]   cfg_nss,
  output logic [2:0]   cfg_mod,

  // MEMORIES AUXILIARY PORT
  output logic         aux_req,
  output logic [1:0]   aux_kind,
  output logic [11:0]  aux_addr,
  output logic [63:0]  aux_wdata,
  input  logic         aux_ack,
  input  logic [127:0] aux_rdata,

  // FROM PCLK, HELD WHILE REQUESTED
  input  logic         p_cfg_req,
  input  logic [29:0]  p_cfg_word,   // {enable, nss, mod, coef_set, noise_var}
  input  logic         p_acc_req,
  input  logic [1:0]   p_acc_kind,
  input  logic [11:0]  p_acc_addr,
  input  logic [63:0]  p_acc_wdata,

  // TO PCLK
  output logic         cfg_ack,
  output logic         acc_ack,
  output logic         acc_err,
  output logic [127:0] acc_rdata,
  output logic         core_busy,
  output logic         core_up
);

  import ice_pkg::*;

  localparam logic [1:0] KIND_H_READ = 2'd2;

  // X buffer states
  localparam logic [2:0] X_DIRTY = 3'd0;
  localparam logic [2:0] X_CLEARING = 3'd1;
  localparam logic [2:0] X_READY = 3'd2;
  localparam logic [2:0] X_FULL = 3'd3;
  localparam logic [2:0] X_ACTIVE = 3'd4;

  // auxiliary access states
  localparam logic [2:0] ACC_ARM = 3'd0;
  localparam logic [2:0] ACC_IDLE = 3'd1;
  localparam logic [2:0] ACC_DECIDE = 3'd2;
  localparam logic [2:0] ACC_MEMORY = 3'd3;
  localparam logic [2:0] ACC_DONE = 3'd4;

  // REQUEST SYNCHRONIZERS
  logic cfg_req_sync;
  logic acc_req_sync;

  ice_sync #(.STAGES(3)) u_cfg_req_sync (
    .clk(clk),
    .rst_n(rst_sync_n),
    .d(p_cfg_req),
    .q(cfg_req_sync)
  );

  ice_sync #(.STAGES(3)) u_acc_req_sync (
    .clk(clk),
    .rst_n(rst_sync_n),
    .d(p_acc_req),
    .q(acc_req_sync)
  );

  // CONFIGURATION COPY
  // After a core reset a request still high from before is not taken until it
  // has been seen low once, because its word may be reloaded at any time.
  logic        cfg_enable;
  logic [6:0]  cfg_coef_set;
  logic [15:0] cfg_noise_var;
  logic        cfg_armed;
  logic        cfg_take;

  assign cfg_take = cfg_armed && cfg_req_sync && !cfg_ack;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      cfg_armed <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      if (!cfg_req_sync) begin
        cfg_armed <= 1'b1;
      end
      if (cfg_take) begin
        cfg_ack <= 1'b1;
      end else if (!cfg_req_sync) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // The 30 configuration registers load with an enable on the free clock.
  // They are read all over the die, so a clock gate of their own had its
  // clock pin far ahead of theirs in the tree, and its enable (which the core
  // reset joins) missed setup by 74 ps before repair in release 1.0
  // (runs/015-area-power-recovery.rst).
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      cfg_enable <= 1'b0;
      cfg_nss <= 3'd1;
      cfg_mod <= 3'd0;
      cfg_coef_set <= '0;
      cfg_noise_var <= '0;
    end else if (cfg_take) begin
      cfg_enable <= p_cfg_word[29];
      cfg_nss <= p_cfg_word[28:26];
      cfg_mod <= p_cfg_word[25:23];
      cfg_coef_set <= p_cfg_word[22:16];
      cfg_noise_var <= p_cfg_word[15:0];
    end
  end

  // RECEIVED-TONE BUFFERS
  // Y buffers fill alternately, so the full ones form a queue of up to two
  // with y_head the oldest. A release shows on y_fill_ok one cycle late, which
  // keeps the pass logic off its path.
  logic [1:0] y_count;
  logic       y_head;
  logic       y_release;
  logic [1:0] y_count_next;

  always_comb begin
    y_count_next = y_count;
    if (y_full && !y_release) begin
      y_count_next = y_count + 1'b1;
    end else if (!y_full && y_release) begin
      y_count_next = y_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      y_count <= '0;
      y_head <= 1'b0;
      y_fill_buf <= 1'b0;
      y_fill_ok <= 1'b0;
    end else begin
      y_count <= y_count_next;
      if (y_release) begin
        y_head <= !y_head;
      end
      if (y_full) begin
        y_fill_buf <= !y_fill_buf;
      end
      y_fill_ok <= y_full ? (y_count == 2'd0) : (y_count != 2'd2);
    end
  end

  // SOFT-SYMBOL BUFFERS
  logic [2:0] x_state [2];
  logic [2:0] x_state_next [2];
  logic [1:0] x_type [2];
  logic       x_symbol_end [2];
  logic       x_head;
  logic       clear_busy;
  logic       clear_start;
  logic       clear_target;
  logic       fill_start;
  logic       fill_finish;

  always_comb begin
    clear_start = 1'b0;
    clear_target = x_fill_buf;
    if (!clear_busy) begin
      if (x_state[x_fill_buf] == X_DIRTY) begin
        clear_start = 1'b1;
      end else if (x_state[!x_fill_buf] == X_DIRTY) begin
        clear_start = 1'b1;
        clear_target = !x_fill_buf;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      x_state_next[b] = x_state[b];
      if (clear_start && clear_target == 1'(b)) begin
        x_state_next[b] = X_CLEARING;
      end
      if (x_clear_done && x_clear_buf == 1'(b)) begin
        x_state_next[b] = X_READY;
      end
      if (fill_end && x_fill_buf == 1'(b)) begin
        x_state_next[b] = X_FULL;
      end
      if (fill_start && x_head == 1'(b)) begin
        x_state_next[b] = X_ACTIVE;
      end
      if (fill_finish && x_head == 1'(b)) begin
        x_state_next[b] = X_DIRTY;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      for (int b = 0; b < 2; b++) begin
        x_state[b] <= X_DIRTY;
        x_type[b] <= FILL_DATA;
        x_symbol_end[b] <= 1'b0;
      end
      x_head <= 1'b0;
      x_fill_buf <= 1'b0;
      x_fill_ok <= 1'b0;
      clear_busy <= 1'b0;
      x_clear_req <= 1'b0;
      x_clear_buf <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        x_state[b] <= x_state_next[b];
      end
      if (fill_end) begin
        x_type[x_fill_buf] <= fill_type;
        x_symbol_end[x_fill_buf] <= fill_symbol_end;
        x_fill_buf <= !x_fill_buf;
      end
      if (fill_finish) begin
        x_head <= !x_head;
      end
      x_fill_ok <= !fill_end && (x_state[x_fill_buf] == X_READY);
      x_clear_req <= clear_start;
      if (clear_start) begin
        x_clear_buf <= clear_target;
        clear_busy <= 1'b1;
      end else if (x_clear_done) begin
        clear_busy <= 1'b0;
      end
    end
  end

  // PASS CONTROL
  // A fill runs one or two passes on x_head and y_head. A second pass waits in
  // second_pending while ENABLE is low or an H read is in flight.
  logic       pass_active;
  logic       pass_end;
  logic       pass_second;
  logic       second_pending;
  logic       fill_open;
  logic       pass_hold;
  logic [1:0] head_type;
  logic       head_two_passes;
  logic       second_start;
  logic [1:0] start_kind;
  logic       start_zero_h;
  logic       pass_load;

  assign head_type = x_type[x_head];
  assign head_two_passes = (head_type == FILL_DATA) || (head_type == FILL_PILOT);

  assign fill_start = !fill_open && (x_state[x_head] == X_FULL) && (y_count != 2'd0) &&
                      cfg_enable && !pass_hold;
  assign second_start = second_pending && cfg_enable && !pass_hold;
  assign pass_end = pass_done && pass_active;
  assign fill_finish = pass_end && (pass_second || !head_two_passes);
  assign y_release = fill_finish && x_symbol_end[x_head];
  assign pass_load = fill_start || second_start;

  always_comb begin
    start_kind = PASS_FULL;
    start_zero_h = 1'b0;
    if (second_start) begin
      start_kind = PASS_EQ;
    end else if (head_type == FILL_PILOT) begin
      start_kind = PASS_PILOT;
    end else if (head_type == FILL_PACKET) begin
      start_zero_h = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      pass_start <= 1'b0;
      pass_active <= 1'b0;
      pass_second <= 1'b0;
      second_pending <= 1'b0;
      fill_open <= 1'b0;
    end else begin
      pass_start <= pass_load;

      if (pass_load) begin
        pass_active <= 1'b1;
      end else if (pass_end) begin
        pass_active <= 1'b0;
      end

      if (fill_start) begin
        pass_second <= 1'b0;
      end else if (second_start) begin
        pass_second <= 1'b1;
      end

      if (pass_end && !pass_second && head_two_passes) begin
        second_pending <= 1'b1;
      end else if (second_start) begin
        second_pending <= 1'b0;
      end

      if (fill_start) begin
        fill_open <= 1'b1;
      end else if (fill_finish) begin
        fill_open <= 1'b0;
      end
    end
  end

  // The pass settings fan out to every unit, so they load through their own
  // enables. A clock gate would stand far ahead of them in the clock tree and
  // leave pass_load too little of the cycle.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      pass_kind <= PASS_FULL;
      pass_ybuf <= 1'b0;
      pass_xbuf <= 1'b0;
      pass_zero_h <= 1'b0;
      pass_nss <= 3'd1;
      pass_coef_set <= '0;
      pass_noise_var <= '0;
    end else if (pass_load) begin
      pass_kind <= start_kind;
      pass_ybuf <= y_head;
      pass_xbuf <= x_head;
      pass_zero_h <= start_zero_h;
      pass_nss <= cfg_nss;
      pass_coef_set <= cfg_coef_set;
      pass_noise_var <= cfg_noise_var;
    end
  end

  // STATUS
  // A pass only starts from a full X buffer, so core_busy is already high in
  // the cycle after any pass_start.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      core_busy <= 1'b0;
    end else begin
      core_busy <= fill_open || (x_state[0] == X_FULL) || (x_state[1] == X_FULL);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_hs_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
    end
  end

  // AUXILIARY ACCESS
  logic [2:0] acc_state;
  logic       acc_dropped;
  logic       acc_capture;
  logic       acc_refuse;
  logic       acc_finish;
  logic       acc_fields_clk;
  logic       acc_rdata_clk;

  assign acc_capture = (acc_state == ACC_IDLE) && acc_req_sync;
  assign acc_refuse = (acc_state == ACC_DECIDE) && (aux_kind == KIND_H_READ) && core_busy;
  assign acc_finish = (acc_state == ACC_MEMORY) && aux_ack;

  // Passes wait while an H read owns the H banks.
  assign pass_hold = (acc_state == ACC_DECIDE || acc_state == ACC_MEMORY) &&
                     (aux_kind == KIND_H_READ);

  // ACC_ARM holds off a request left over from before a core reset, as for
  // the configuration.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      acc_state <= ACC_ARM;
      acc_dropped <= 1'b0;
      aux_req <= 1'b0;
      acc_ack <= 1'b0;
      acc_err <= 1'b0;
    end else begin
      case (acc_state)
        ACC_ARM: begin
          if (!acc_req_sync) begin
            acc_state <= ACC_IDLE;
          end
        end
        ACC_IDLE: begin
          if (acc_req_sync) begin
            acc_state <= ACC_DECIDE;
          end
        end
        ACC_DECIDE: begin
          acc_dropped <= 1'b0;
          if (acc_refuse) begin
            acc_err <= 1'b1;
            acc_ack <= 1'b1;
            acc_state <= ACC_DONE;
          end else begin
            aux_req <= 1'b1;
            acc_state <= ACC_MEMORY;
          end
        end
        ACC_MEMORY: begin
          if (!acc_req_sync) begin
            acc_dropped <= 1'b1;
          end
          // A request withdrawn by an APB reset is finished and its result dropped.
          if (aux_ack) begin
            aux_req <= 1'b0;
            acc_err <= 1'b0;
            if (acc_dropped || !acc_req_sync) begin
              acc_state <= ACC_IDLE;
            end else begin
              acc_ack <= 1'b1;
              acc_state <= ACC_DONE;
            end
          end
        end
        ACC_DONE: begin
          if (!acc_req_sync) begin
            acc_ack <= 1'b0;
            acc_state <= ACC_IDLE;
          end
        end
        default: begin
          acc_state <= ACC_ARM;
        end
      endcase
    end
  end

  ice_icg u_acc_fields_icg (
    .clk(clk),
    .enable(acc_capture || !rst_core_n),
    .test_enable(test_enable),
    .gated_clk(acc_fields_clk)
  );

  always_ff @(posedge acc_fields_clk) begin
    if (!rst_core_n) begin
      aux_kind <= '0;
      aux_addr <= '0;
      aux_wdata <= '0;
    end else begin
      aux_kind <= p_acc_kind;
      aux_addr <= p_acc_addr;
      aux_wdata <= p_acc_wdata;
    end
  end

  ice_icg u_acc_rdata_icg (
    .clk(clk),
    .enable(acc_finish || acc_refuse || !rst_core_n),
    .test_enable(test_enable),
    .gated_clk(acc_rdata_clk)
  );

  always_ff @(posedge acc_rdata_clk) begin
    if (!rst_core_n) begin
      acc_rdata <= '0;
    end else if (acc_refuse) begin
      acc_rdata <= '0;
    end else begin
      acc_rdata <= aux_rdata;
    end
  end

endmodule
