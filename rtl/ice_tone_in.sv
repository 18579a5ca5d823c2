// Tone port: takes one tone slot a beat and writes it into the received-tone buffer being filled.
module ice_tone_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_hs_n,
  input  logic         test_enable,

  // TONE PORT
  input  logic         tone_valid,
  input  logic         tone_first,
  input  logic [127:0] tone_data,
  output logic         tone_ready,

  // SEQUENCER
  input  logic         y_fill_ok,
  input  logic         y_fill_buf,
  output logic         y_full,
  output logic         tone_dropped,

  // Y WRITE PORT
  output logic         y_wr_req,
  output logic         y_wr_buf,
  output logic [9:0]   y_wr_slot,
  output logic [127:0] y_wr_data
);

  logic         in_valid;
  logic         in_first;
  logic         in_offered;   // tone_ready was high when the beat was sampled
  logic [127:0] in_data;
  logic         in_clk;

  logic         fill_open;
  logic         fill_buf;
  logic [9:0]   next_slot;
  logic         closing;      // fill complete, sequencer not yet answered
  logic         full_issued;
  logic [1:0]   full_seen;    // y_full one and two cycles ago
  logic         held;         // a first beat taken right after slot 1023 waits in in_data
  logic         ready_free;   // tone_ready as it would be without a waiting beat

  logic         taken;
  logic         write;
  logic [9:0]   write_slot;
  logic         write_buf;
  logic         last;
  logic         open_after;
  logic [9:0]   slot_after;
  logic         ready_next;
  logic         free_next;
  logic         hold;
  logic         replay;
  logic         wdata_clk;

  // INPUT REGISTERS
  // A waiting beat is presented again from in_data at the edge where the port
  // would have taken a first beat, so it is written exactly as one.
  assign replay = held && ready_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_offered <= 1'b0;
    end else begin
      in_valid <= tone_valid || replay;
      in_first <= tone_first || replay;
      in_offered <= tone_ready || replay;
    end
  end

  ice_icg u_in_icg (
    .clk        (clk),
    .enable     (tone_ready),
    .test_enable(test_enable),
    .gated_clk  (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= tone_data;
  end

  // FILL
  // The port learns of slot 1023 one cycle late, so it may take the next
  // first beat before the sequencer has answered. That beat waits in in_data,
  // with tone_ready low, until a buffer can be opened.
  assign taken = in_valid && in_offered;
  assign hold = taken && in_first && closing;
  assign write = taken && (in_first || fill_open) && !hold;
  assign write_slot = in_first ? 10'd0 : next_slot;
  assign write_buf = fill_open ? fill_buf : y_fill_buf;
  assign last = write && (write_slot == 10'd1023);
  assign open_after = (fill_open || write) && !last;
  assign slot_after = write ? write_slot + 10'd1 : next_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_open <= 1'b0;
      fill_buf <= 1'b0;
      next_slot <= '0;
      closing <= 1'b0;
      full_issued <= 1'b0;
      full_seen <= '0;
      y_full <= 1'b0;
      tone_dropped <= 1'b0;
      held <= 1'b0;
      ready_free <= 1'b0;
    end else begin
      fill_open <= open_after;
      if (write) begin
        fill_buf <= write_buf;
      end
      next_slot <= slot_after;
      closing <= last || (closing && !full_seen[1]);
      full_issued <= y_wr_req && (y_wr_slot == 10'd1023);
      y_full <= full_issued;
      full_seen <= {full_seen[0], y_full};
      tone_dropped <= taken && !in_first && !fill_open;
      held <= hold || (held && !replay);
      ready_free <= free_next;
    end
  end

  // READY
  // After slot 1023 the port waits until two cycles past y_full, which is the
  // time the sequencer has to update y_fill_ok and y_fill_buf.
  assign free_next = y_fill_ok && !last && !(closing && !full_seen[1]);
  assign ready_next = free_next && !hold && !(held && !replay);

  always_ff @(posedge clk) begin
    if (!rst_hs_n) begin
      tone_ready <= 1'b0;
    end else begin
      tone_ready <= ready_next;
    end
  end

  // Y WRITE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      y_wr_req <= 1'b0;
      y_wr_buf <= 1'b0;
      y_wr_slot <= '0;
    end else begin
      y_wr_req <= write;
      if (write) begin
        y_wr_buf <= write_buf;
        y_wr_slot <= write_slot;
      end
    end
  end

  ice_icg u_wdata_icg (
    .clk        (clk),
    .enable     (write),
    .test_enable(test_enable),
    .gated_clk  (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    y_wr_data <= in_data;
  end

endmodule
