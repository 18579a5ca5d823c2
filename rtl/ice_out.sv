// Output FIFO and the equalized-output port registers.
module ice_out (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        rst_hs_n,
  input  logic        test_enable,

  // equalizer beats
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic        beat_last,

  // output port
  output logic        eq_valid,
  output logic        eq_last,
  output logic [63:0] eq_data,
  input  logic        eq_ready,

  output logic        out_pop
);

  localparam int DEPTH = ice_pkg::OUT_FIFO_DEPTH;
  localparam int PTR_BITS = $clog2(DEPTH);

  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS:0]   count;
  logic                fifo_empty;
  logic                fifo_full;
  logic                out_load;
  logic                fifo_read;
  logic [64:0]         fifo_head;

  assign fifo_empty = (count == '0);
  assign fifo_full = (count == (PTR_BITS+1)'(DEPTH));

  // eq_ready acts in its own cycle: the output register takes the next beat
  // whenever it is empty or its beat leaves now.
  assign out_load = !eq_valid || eq_ready;
  assign fifo_read = out_load && !fifo_empty;

  // STORAGE
  logic [DEPTH-1:0][64:0] stored;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_load;
    logic        entry_clk;
    logic [64:0] word;

    assign entry_load = beat_valid && (write_ptr == PTR_BITS'(entry));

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

  assign fifo_head = stored[read_ptr];

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (beat_valid) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (fifo_read) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (beat_valid && !fifo_read) begin
        count <= count + 1'b1;
      end else if (!beat_valid && fifo_read) begin
        count <= count - 1'b1;
      end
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
      eq_last <= fifo_head[64];
      eq_data <= fifo_head[63:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_hs_n) begin
      eq_valid <= 1'b0;
    end else if (out_load) begin
      eq_valid <= !fifo_empty;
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
