// Bench probe that measures the worst mapper and equalizer latencies, bound into ice.
module latency_probe (
  input logic                 clk,

  // MAPPER
  input logic                 mapper_rst_n,
  input logic                 track_start,     // a beat taken without contention is followed from here
  input logic [3:0]           record_last,
  input logic [3:0][1:0]      record_tone,
  input logic [3:0]           record_tracked,
  input logic [3:0]           tone_ok,
  input logic [1:0]           base_bank,
  input logic [3:0][7:0]      tone_addr,
  input logic                 x_wr_buf,

  // SOFT-SYMBOL MACROS
  input logic [3:0][1:0]      x_ram_ce,
  input logic [3:0][1:0]      x_ram_we,
  input logic [3:0][1:0][7:0] x_ram_addr,

  // EQUALIZER AND OUTPUT
  input logic                 core_rst_n,
  input logic                 first_read,
  input logic                 eq_active,
  input logic                 start_equalize,
  input logic                 beat_valid,
  input logic                 beat_tone_end,
  input logic                 fifo_read        // the output register takes the head beat
);

  localparam int DEPTH = 64;

  // Cycle n lies between edges n and n + 1.
  longint now = 0;

  always @(posedge clk) begin
    now <= now + 1;
  end

  // LLR BEAT TO X WRITE
  // A tone completed by the followed beat is written when its bank's macro
  // has enable, write and the tone's address at an edge.
  longint beat_stamp = 0;
  bit     tone_waiting [DEPTH];
  int     tone_bank [DEPTH];
  int     tone_macro [DEPTH];
  logic [7:0] tone_address [DEPTH];
  longint tone_stamp [DEPTH];
  int     llr_worst = -1;
  int     llr_tones = 0;

  function automatic int later(longint from, longint to);
    return int'(to - from);
  endfunction

  always @(posedge clk) begin
    if (mapper_rst_n !== 1'b1) begin
      for (int i = 0; i < DEPTH; i++) begin
        tone_waiting[i] = 1'b0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (tone_waiting[i] && x_ram_ce[tone_bank[i]][tone_macro[i]] === 1'b1
            && x_ram_we[tone_bank[i]][tone_macro[i]] === 1'b1
            && x_ram_addr[tone_bank[i]][tone_macro[i]] === tone_address[i]) begin
          tone_waiting[i] = 1'b0;
          llr_tones++;
          if (later(tone_stamp[i], now + 1) > llr_worst) begin
            llr_worst = later(tone_stamp[i], now + 1);
          end
        end
      end

      for (int k = 0; k < 4; k++) begin
        logic done;

        done = 1'b0;
        for (int r = 0; r < 4; r++) begin
          if (record_last[r] === 1'b1 && record_tone[r] === 2'(k) && record_tracked[r] === 1'b1) begin
            done = 1'b1;
          end
        end
        if (done && tone_ok[k] === 1'b1) begin
          for (int i = 0; i < DEPTH; i++) begin
            if (!tone_waiting[i] && done) begin
              tone_waiting[i] = 1'b1;
              tone_bank[i] = int'(2'(base_bank + 2'(k)));
              tone_macro[i] = int'(x_wr_buf);
              tone_address[i] = tone_addr[k];
              tone_stamp[i] = beat_stamp;
              done = 1'b0;
            end
          end
        end
      end

      if (track_start === 1'b1) begin
        beat_stamp = now;
      end
    end
  end

  // FIRST OPERAND READ TO OUTPUT REGISTER
  // Reads and finished tones pair up in order, as in the equalizer's own
  // check. Beats leave the output FIFO in the order they enter it.
  longint read_stamp [DEPTH];
  int     read_count = 0;
  int     tone_count = 0;
  int     end_beat [DEPTH];
  longint end_stamp [DEPTH];
  int     end_in = 0;
  int     end_out = 0;
  int     beats_in = 0;
  int     beats_out = 0;
  int     read_worst = -1;
  int     beat_worst = -1;
  int     read_tones = 0;

  always @(posedge clk) begin
    if (core_rst_n !== 1'b1) begin
      read_count = 0;
      tone_count = 0;
      end_in = 0;
      end_out = 0;
      beats_in = 0;
      beats_out = 0;
    end else begin
      if (beat_valid === 1'b1) begin
        if (beat_tone_end === 1'b1 && tone_count < read_count) begin
          end_beat[end_in % DEPTH] = beats_in;
          end_stamp[end_in % DEPTH] = read_stamp[tone_count % DEPTH];
          end_in++;
          if (later(read_stamp[tone_count % DEPTH], now) > beat_worst) begin
            beat_worst = later(read_stamp[tone_count % DEPTH], now);
          end
          tone_count++;
        end else if (beat_tone_end === 1'b1) begin
          $display("PROBE equalizer tone ended in clk cycle %0d without a first read", now);
        end
        beats_in++;
      end

      if (fifo_read === 1'b1) begin
        if (end_out < end_in && end_beat[end_out % DEPTH] == beats_out) begin
          read_tones++;
          if (later(end_stamp[end_out % DEPTH], now + 1) > read_worst) begin
            read_worst = later(end_stamp[end_out % DEPTH], now + 1);
          end
          end_out++;
        end
        beats_out++;
      end

      if (first_read === 1'b1 && (eq_active === 1'b1 || start_equalize === 1'b1)) begin
        read_stamp[read_count % DEPTH] = now;
        read_count++;
      end
    end
  end

  // FIGURES
  // A tone still waiting for its write counts with its age at the end. A
  // path with nothing measured prints no figure, so the check finds it missing.
  final begin
    for (int i = 0; i < DEPTH; i++) begin
      if (tone_waiting[i]) begin
        $display("PROBE soft-symbol tone of bank %0d address %0d never written", tone_bank[i], tone_address[i]);
        llr_tones++;
        if (later(tone_stamp[i], now) > llr_worst) begin
          llr_worst = later(tone_stamp[i], now);
        end
      end
    end
    $display("PROBE llr_to_write over %0d tones; read_to_output over %0d tones, worst %0d to the beat register",
             llr_tones, read_tones, beat_worst);
    if (llr_tones > 0) begin
      $display("FIGURE llr_to_write_cycles %0d", llr_worst);
    end
    if (read_tones > 0) begin
      $display("FIGURE read_to_output_cycles %0d", read_worst);
    end
  end

endmodule

bind ice latency_probe u_latency_probe (
  .clk           (clk),
  .mapper_rst_n  (u_mapper.rst_n),
  .track_start   (u_mapper.track_start),
  .record_last   (u_mapper.record_last),
  .record_tone   (u_mapper.record_tone),
  .record_tracked(u_mapper.record_tracked),
  .tone_ok       (u_mapper.tone_ok),
  .base_bank     (u_mapper.base_bank),
  .tone_addr     (u_mapper.tone_addr),
  .x_wr_buf      (u_mapper.x_wr_buf),
  .x_ram_ce      (u_memories.x_ram_ce),
  .x_ram_we      (u_memories.x_ram_we),
  .x_ram_addr    (u_memories.x_ram_addr),
  .core_rst_n    (u_equalizer.rst_n),
  .first_read    (u_equalizer.tone_first_read),
  .eq_active     (u_equalizer.eq_active),
  .start_equalize(u_equalizer.start_equalize),
  .beat_valid    (u_equalizer.beat_valid),
  .beat_tone_end (u_equalizer.beat_tone_end),
  .fifo_read     (u_out.fifo_read)
);
