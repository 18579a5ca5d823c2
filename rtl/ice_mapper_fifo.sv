// LLR buffer of the mapper: takes up to 16 LLRs a cycle and shows the oldest 12.
module ice_mapper_fifo (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             write,
  input  logic [4:0]       write_count,    // 0 to 16
  input  logic [15:0][5:0] write_llr,
  input  logic [3:0]       read_count,     // 0 to 12, taken from the window
  input  logic             flush,          // drops every entry, a write in the same cycle stays
  output logic [5:0]       level,
  output logic [11:0][5:0] window
);

  localparam int DEPTH = 32;

  logic [DEPTH-1:0][5:0] entry;
  logic [4:0]            write_ptr;
  logic [4:0]            read_ptr;
  logic [4:0]            write_added;
  logic [5:0]            level_after_read;

  // WRITE ROTATION
  // LLR i goes to entry write_ptr + i, so the beat is rotated by write_ptr
  // mod 16 and each entry takes its lane of the rotated beat.
  logic [4:0][15:0][5:0] rotate;

  assign rotate[0] = write_llr;

  for (genvar k = 0; k < 4; k++) begin : g_rotate
    for (genvar i = 0; i < 16; i++) begin : g_lane
      assign rotate[k + 1][i] = write_ptr[k] ? rotate[k][(i + 16 - (1 << k)) % 16] : rotate[k][i];
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [4:0] offset;

    assign offset = 5'(e) - write_ptr;

    always_ff @(posedge clk) begin
      if (write && (offset < write_count)) begin
        entry[e] <= rotate[4][e % 16];
      end
    end
  end

  // POINTERS
  assign write_added = write ? write_count : 5'd0;
  assign level_after_read = flush ? 6'd0 : level - 6'(read_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      level <= '0;
    end else begin
      write_ptr <= write_ptr + write_added;
      read_ptr <= flush ? write_ptr : read_ptr + 5'(read_count);
      level <= level_after_read + 6'(write_added);
    end
  end

  // READ WINDOW
  // Rotation by read_ptr, one pointer bit a level, keeping at each level only
  // the entries that can still reach the twelve outputs.
  logic [26:0][5:0] level4;
  logic [18:0][5:0] level3;
  logic [14:0][5:0] level2;
  logic [12:0][5:0] level1;

  for (genvar j = 0; j < 27; j++) begin : g_level4
    assign level4[j] = read_ptr[4] ? entry[(j + 16) % DEPTH] : entry[j];
  end

  for (genvar j = 0; j < 19; j++) begin : g_level3
    assign level3[j] = read_ptr[3] ? level4[j + 8] : level4[j];
  end

  for (genvar j = 0; j < 15; j++) begin : g_level2
    assign level2[j] = read_ptr[2] ? level3[j + 4] : level3[j];
  end

  for (genvar j = 0; j < 13; j++) begin : g_level1
    assign level1[j] = read_ptr[1] ? level2[j + 2] : level2[j];
  end

  for (genvar j = 0; j < 12; j++) begin : g_level0
    assign window[j] = read_ptr[0] ? level1[j + 1] : level1[j];
  end

endmodule
