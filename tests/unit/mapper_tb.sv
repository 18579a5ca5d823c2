// Directed test of the soft-symbol mapper: one pilot beat and one QPSK beat on two streams.
module mapper_tb;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              rst_hs_n = 1'b0;
  logic              llr_valid = 1'b0;
  logic [95:0]       llr_data = '0;
  logic [7:0]        llr_tag = '0;
  logic              llr_ready;
  logic              fill_end;
  logic [1:0]        fill_type;
  logic              fill_symbol_end;
  logic [3:0]        x_wr_req;
  logic              x_wr_buf;
  logic [3:0][7:0]   x_wr_addr;
  logic [3:0][127:0] x_wr_data;

  always #1 clk = ~clk;

  ice_mapper u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst_hs_n       (rst_hs_n),
    .test_enable    (1'b0),
    .llr_valid      (llr_valid),
    .llr_data       (llr_data),
    .llr_tag        (llr_tag),
    .llr_ready      (llr_ready),
    .x_fill_ok      (1'b1),
    .x_fill_buf     (1'b1),
    .cfg_nss        (3'd2),
    .cfg_mod        (3'd1),
    .fill_end       (fill_end),
    .fill_type      (fill_type),
    .fill_symbol_end(fill_symbol_end),
    .x_wr_req       (x_wr_req),
    .x_wr_buf       (x_wr_buf),
    .x_wr_addr      (x_wr_addr),
    .x_wr_data      (x_wr_data)
  );

  // EXPECTED WRITES
  // Pilots 0 to 7 (d = 980 to 987), then data tones q = 0 to 3 (d = 0, 20, 40, 60),
  // as {bank, address, word} from the reference model.
  localparam int WRITES = 12;
  localparam logic [137:0] EXPECTED [WRITES] = '{
    {2'd1, 8'd245, 128'h800000008000000000000c0000000400},
    {2'd2, 8'd245, 128'h800000008000000000000c0000000400},
    {2'd3, 8'd245, 128'h800000008000000000000c0000000400},
    {2'd0, 8'd245, 128'h800000008000000000000c0000000400},
    {2'd1, 8'd246, 128'h800000008000000000000c0000000400},
    {2'd2, 8'd246, 128'h80000000800000000000040000000400},
    {2'd3, 8'd246, 128'h80000000800000000000040000000c00},
    {2'd0, 8'd246, 128'h80000000800000000000040000000c00},
    {2'd0, 8'd0,   128'h800000008000000064efd19201d2d2d3},
    {2'd1, 8'd5,   128'h80000000800000004105bd364c28f000},
    {2'd2, 8'd10,  128'h800000008000000009d452bb41e031fd},
    {2'd3, 8'd15,  128'h8000000080000000012d1d2d7bfa50b1}
  };

  int errors = 0;
  int writes = 0;
  int ends = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int j = 0; j < 4; j++) begin
        if (x_wr_req[j]) begin
          logic found;

          found = 1'b0;
          for (int e = 0; e < WRITES; e++) begin
            if (EXPECTED[e] == {2'(j), x_wr_addr[j], x_wr_data[j]}) begin
              found = 1'b1;
            end
          end
          if (!found || x_wr_buf !== 1'b1) begin
            $display("unexpected write: bank %0d address %0d data %h", j, x_wr_addr[j], x_wr_data[j]);
            errors++;
          end
          writes++;
        end
      end
      if (fill_end) begin
        ends++;
        if (writes != WRITES || fill_type != 2'd1 || fill_symbol_end != 1'b0) begin
          $display("fill end after %0d writes, type %0d, symbol end %0d", writes, fill_type, fill_symbol_end);
          errors++;
        end
      end
    end
  end

  task automatic send(input logic [7:0] tag, input logic [95:0] data);
    llr_valid <= 1'b1;
    llr_tag <= tag;
    llr_data <= data;
    @(posedge clk);
    while (!llr_ready) begin
      @(posedge clk);
    end
    llr_valid <= 1'b0;
    repeat (20) @(posedge clk);
  endtask

  initial begin
    repeat (3) @(posedge clk);
    rst_hs_n <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    send(8'h70, 96'h1371fe05ef43b0ce40fc581f);
    send(8'h10, 96'h662fc2c10e4706c300f4581f);
    send(8'h80 | 8'h20, 96'h0);
    repeat (10) @(posedge clk);
    if (errors == 0 && writes == WRITES && ends == 1) begin
      $display("MAPPER UNIT TEST PASS");
    end else begin
      $error("MAPPER UNIT TEST FAIL: %0d errors, %0d writes, %0d fill ends", errors, writes, ends);
    end
    $finish;
  end

endmodule
