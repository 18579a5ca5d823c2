// Output FIFO and the equalized-output port registers.
module ice_out (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        rst_hs_n,
  input  logic        test_enable,

  // EQUALIZER BEATS
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic        beat_last,

  // OUTPUT PORT
  output logic        eq_valid,
  output logic        eq_last,
  output logic [63:0] eq_data,
  input  logic        eq_ready,

  output logic        out_pop
);

  localparam int DEPTH = ice_pkg::OUT_FIFO_DEPTH;
  localparam int PTR_BITS = $clog2(DEPTH);

  // The pointers carry a wrap bit. Full and empty come from registers alone,
  // so eq_ready passes one gate before the enables it drives.
  logic [PTR_BITS:0]   write_ptr;
  logic [PTR_BITS:0]   read_ptr;
  logic [DEPTH-1:0]    read_select;   // one-hot copy of read_ptr
  logic                fifo_empty;
  logic                fifo_full;
  logic                head_valid;
  logic                out_load;
  logic                fifo_read;
  logic [64:0]         fifo_head;
  logic [64:0]         out_word;

  assign fifo_empty = (write_ptr == read_ptr);
  assign fifo_full = (write_ptr == {!read_ptr[PTR_BITS], read_ptr[PTR_BITS-1:0]});

  // eq_ready acts in its own cycle: the output register takes the next beat
  // whenever it is empty or its beat leaves now. Every beat is written to the
  // FIFO, and a beat that arrives at an empty FIFO is also the head, so it
  // reaches the output register one cycle after the equalizer gives it.
  assign head_valid = !fifo_empty || beat_valid;
  assign out_load = !eq_valid || eq_ready;
  assign fifo_read = out_load && head_valid;

  // STORAGE
  logic [DEPTH-1:0][64:0] stored;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_load;
    logic        entry_clk;
    logic [64:0] word;

    assign entry_load = beat_valid && (write_ptr[PTR_BITS-1:0] == PTR_BITS'(entry));

    ice_icg u_icg (
      .clk(clk),
      .enable(entry_load || !rst_core_n),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_core_n) begin
        word <= '0;
      end else begin
        word <= {beat_last, beat_data};
      end
    end

    assign stored[entry] = word;
  end

  // The head is an AND-OR of the entries under a one-hot select, because a
  // 32:1 mux from a binary pointer left no margin before the output register.
  always_comb begin
    fifo_head = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      fifo_head = fifo_head | (stored[entry] & {65{read_select[entry]}});
    end
  end

  assign out_word = fifo_empty ? {beat_last, beat_data} : fifo_head;

  // POINTERS
  logic select_clk;

  ice_icg u_select_icg (
    .clk(clk),
    .enable(fifo_read || !rst_core_n),
    .test_enable(test_enable),
    .gated_clk(select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (!rst_core_n) begin
      read_ptr <= '0;
      read_select <= DEPTH'(1);
    end else begin
      read_ptr <= read_ptr + 1'b1;
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      write_ptr <= '0;
    end else if (beat_valid) begin
      write_ptr <= write_ptr + 1'b1;
    end
  end

  // OUTPUT REGISTERS
  logic data_clk;

  ice_icg u_data_icg (
    .clk(clk),
    .enable(fifo_read || !rst_core_n),
    .test_enable(test_enable),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_core_n) begin
      eq_last <= 1'b0;
      eq_data <= '0;
    end else begin
      eq_last <= out_word[64];
      eq_data <= out_word[63:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_hs_n) begin
      eq_valid <= 1'b0;
    end else if (out_load) begin
      eq_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      out_pop <= 1'b0;
    end else begin
      out_pop <= eq_valid && eq_ready;
    end
  end

  // CHECKS
  // The fetch's credit count must keep the FIFO from overflowing.
  always_ff @(posedge clk) begin
    if (rst_core_n) begin
      assert (!(beat_valid && fifo_full && !fifo_read))
        else $error("output FIFO overflow");
    end
  end

endmodule
