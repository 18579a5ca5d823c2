`timescale 1ns / 1ps

module ice_scan_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN = 2048;      // bits checked a chain
  localparam int MAX_LENGTH = 4096;
  localparam int SEARCH = 8;          // lengths tried either side on a failure

  // CLOCKS AND PORTS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  wire [15:0] scan_in;
  logic [15:0] scan_out;

  // Both clocks run at the 100 MHz shift rate. pclk lags by 3 ns so that the
  // two domains never share an edge.
  always #5 clk = ~clk;

  initial begin
    #3;
    forever #5 pclk = ~pclk;
  end

  ice u_ice (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tone_valid(1'b0),
    .tone_first(1'b0),
    .tone_data('0),
    .tone_ready(),
    .llr_valid(1'b0),
    .llr_data('0),
    .llr_tag('0),
    .llr_ready(),
    .eq_valid(),
    .eq_data(),
    .eq_last(),
    .eq_ready(1'b0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr('0),
    .apb_pwdata('0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr()
  );

  // CHAIN LIST
  int length [CHAINS];
  bit on_pclk [CHAINS];

  initial begin
    string clock;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      clock = "";
      void'($value$plusargs($sformatf("length%0d=%%d", chain), length[chain]));
      void'($value$plusargs($sformatf("clock%0d=%%s", chain), clock));
      if (length[chain] < 1 || length[chain] > MAX_LENGTH - SEARCH || !(clock inside {"clk", "pclk"})) begin
        $display("SCAN FAIL: chain %0d has no valid +length%0d and +clock%0d", chain, chain, chain);
        $fatal(1);
      end
      on_pclk[chain] = (clock == "pclk");
    end
  end

  // SHIFT AND COMPARE
  // Every chain samples scan_out and drives scan_in at the falling edge of its
  // own clock, half a period away from the edge at which the chain moves. The
  // value sampled at falling edge n + length is the bit driven at falling edge
  // n, inverted once a flop, so an odd chain inverts it.
  bit start = 1'b0;
  bit done [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  int match_length [CHAINS];
  bit match_invert [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire chain_clock = on_pclk[chain] ? pclk : clk;
    bit pattern [MAX_LENGTH + PATTERN];
    logic captured [MAX_LENGTH + PATTERN];
    logic drive = 1'b0;
    int cycle = 0;

    assign scan_in[chain] = drive;

    // A 31-bit LFSR (x^31 + x^28 + 1) from a seed of the chain's own.
    initial begin
      bit [30:0] state;
      state = 31'h1234567 + 31'(chain) * 31'h9e3779b;
      for (int bit_index = 0; bit_index < MAX_LENGTH + PATTERN; bit_index++) begin
        pattern[bit_index] = state[30];
        state = {state[29:0], state[30] ^ state[27]};
      end
    end

    function automatic int errors_at(int delay, bit invert);
      int count = 0;
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        if (captured[bit_index + delay] !== (pattern[bit_index] ^ invert)) count++;
      end
      return count;
    endfunction

    always @(negedge chain_clock) begin
      if (start && cycle < MAX_LENGTH + PATTERN) begin
        captured[cycle] = scan_out[chain];
        drive <= pattern[cycle];
        cycle++;
        if (cycle == length[chain] + SEARCH + PATTERN) begin
          errors[chain] = errors_at(length[chain], length[chain][0]);
          first_error[chain] = -1;
          for (int bit_index = PATTERN - 1; bit_index >= 0; bit_index--) begin
            if (captured[bit_index + length[chain]] !== (pattern[bit_index] ^ length[chain][0])) first_error[chain] = bit_index;
          end
          match_length[chain] = -1;
          if (errors[chain] != 0) begin
            for (int delay = length[chain] - SEARCH; delay <= length[chain] + SEARCH; delay++) begin
              for (int invert = 0; invert < 2; invert++) begin
                if (delay > 0 && delay != length[chain] && errors_at(delay, invert[0]) == 0) begin
                  match_length[chain] = delay;
                  match_invert[chain] = invert[0];
                end
              end
            end
          end
          done[chain] = 1'b1;
        end
      end
    end
  end

  // REPORT
  initial begin
    int failed;
    string note;

    // Test mode holds the reset synchronizers released, so the resets only
    // set the synchronizer flops before the shift starts.
    repeat (4) @(posedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (2) @(posedge pclk);
    start = 1'b1;

    for (int chain = 0; chain < CHAINS; chain++) begin
      wait (done[chain]);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      note = "";
      if (first_error[chain] >= 0) note = $sformatf(", first at bit %0d", first_error[chain]);
      if (match_length[chain] > 0) begin
        note = {note, $sformatf(", output matches %0d flops %s", match_length[chain],
                                match_invert[chain] ? "inverted" : "not inverted")};
      end
      $display("chain %2d %s %4d flops %s %4d of %0d bits wrong%s  %s",
               chain, on_pclk[chain] ? "pclk" : "clk ", length[chain],
               length[chain][0] ? "inverted    " : "not inverted", errors[chain], PATTERN, note,
               errors[chain] == 0 ? "PASS" : "FAIL");
      if (errors[chain] != 0) failed++;
    end

    if (failed == 0) begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end else begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(20ns * (MAX_LENGTH + PATTERN));
    $display("SCAN FAIL: watchdog");
    $fatal(1);
  end

endmodule
