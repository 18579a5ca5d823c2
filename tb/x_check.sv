`timescale 1ns / 1ps

module ice_xcheck_tb;

  localparam real CLK_HALF_NS = 0.37035;
  localparam real APB_HALF_NS = 2.5;
  localparam real SKEW_NS = 0.05;
  localparam int IDLE_CYCLES = 200;
  localparam int RUN_LIMIT = 40000;         // clk cycles for the traffic
  localparam int REPORT_LIMIT = 10;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic tone_valid = 1'b0;
  logic tone_first = 1'b0;
  logic [127:0] tone_data = '0;
  logic tone_ready;
  logic llr_valid = 1'b0;
  logic [95:0] llr_data = '0;
  logic [7:0] llr_tag = '0;
  logic llr_ready;
  logic eq_valid;
  logic eq_last;
  logic [63:0] eq_data;
  logic eq_ready = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  ice dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .tone_valid(tone_valid),
    .tone_first(tone_first),
    .tone_data(tone_data),
    .tone_ready(tone_ready),
    .llr_valid(llr_valid),
    .llr_data(llr_data),
    .llr_tag(llr_tag),
    .llr_ready(llr_ready),
    .eq_valid(eq_valid),
    .eq_last(eq_last),
    .eq_data(eq_data),
    .eq_ready(eq_ready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string x_input;
  bit core_checked;
  bit apb_checked;
  int unknowns;
  int eq_beats;
  int eq_passes;
  logic [31:0] lfsr;

  // CLOCKS

  initial forever #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #1.313;
    forever #(APB_HALF_NS) pclk = ~pclk;
  end

  // CHECKS

  always @(posedge clk) begin
    if (core_checked && $isunknown({tone_ready, llr_ready, eq_valid, eq_last})) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT) begin
        $display("ERROR %0.3f ns: unknown control output: tone_ready %b llr_ready %b eq_valid %b eq_last %b",
                 $realtime, tone_ready, llr_ready, eq_valid, eq_last);
      end
    end
    if (eq_valid === 1'b1 && eq_ready === 1'b1) begin
      eq_beats++;
      if (eq_last === 1'b1) eq_passes++;
    end
  end

  always @(posedge pclk) begin
    if (apb_checked && $isunknown({apb_pready, apb_pslverr})) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT) begin
        $display("ERROR %0.3f ns: unknown APB output: apb_pready %b apb_pslverr %b", $realtime, apb_pready, apb_pslverr);
      end
    end
  end

  // STIMULUS

  function automatic logic [31:0] next_random();
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return lfsr;
  endfunction

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] data);
    if (x_input == "apb_psel") return;
    @(posedge pclk);
    #(SKEW_NS);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = data;
    @(posedge pclk);
    #(SKEW_NS);
    apb_penable = 1'b1;
    for (int waits = 0; waits < 200; waits++) begin
      @(posedge pclk);
      if (apb_pready !== 1'b0) break;
    end
    #(SKEW_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic send_tones();
    if (x_input == "tone_valid") return;
    for (int slot = 0; slot < 2048; slot++) begin
      tone_valid = 1'b1;
      tone_first = (slot % 1024) == 0;
      tone_data = {next_random(), next_random(), next_random(), next_random()} & {8{16'h0FFF}};
      do @(posedge clk); while (tone_ready !== 1'b1);
      #(SKEW_NS);
      tone_valid = 1'b0;
    end
  endtask

  task automatic send_llr(input logic [7:0] tag, input logic [95:0] data);
    llr_valid = 1'b1;
    llr_tag = tag;
    llr_data = data;
    do @(posedge clk); while (llr_ready !== 1'b1);
    #(SKEW_NS);
    llr_valid = 1'b0;
  endtask

  // A packet fill of known BPSK points on one stream, then a pilot fill that starts an equalization pass.
  task automatic send_fills();
    if (x_input == "llr_valid") return;
    for (int beat = 0; beat < 62; beat++) send_llr(8'h50, {next_random(), next_random(), next_random()});
    send_llr(8'h70, {next_random(), next_random(), next_random()});
    send_llr(8'hF0, '0);
    send_llr(8'h70, {next_random(), next_random(), next_random()});
    send_llr(8'hA0, '0);
  endtask

  task automatic drive_eq_ready();
    if (x_input == "eq_ready") return;
    forever begin
      @(posedge clk);
      #(SKEW_NS);
      eq_ready = next_random() > 32'h50000000;
    end
  endtask

  initial begin
    unknowns = 0;
    eq_beats = 0;
    eq_passes = 0;
    lfsr = 32'h1CE0_0001;
    core_checked = 1'b0;
    apb_checked = 1'b0;
    x_input = "";
    void'($value$plusargs("x_input=%s", x_input));

    // reset with every input known
    repeat (40) @(posedge clk);
    #(CLK_HALF_NS);
    presetn = 1'b1;
    rst_n = 1'b1;
    core_checked = 1'b1;
    apb_checked = 1'b1;

    if (x_input != "") begin
      #(SKEW_NS);
      $display("leaving %s unknown after reset", x_input);
      case (x_input)
        "apb_psel": apb_psel = 1'bx;
        "tone_valid": tone_valid = 1'bx;
        "llr_valid": llr_valid = 1'bx;
        "eq_ready": eq_ready = 1'bx;
        default: $display("ERROR unknown +x_input=%s", x_input);
      endcase
    end

    repeat (IDLE_CYCLES) @(posedge clk);

    // NSS 1, BPSK, coefficient set 0 with only the centre tap at 1.0
    apb_access(1'b1, 12'h00C, 32'h0000_0100);
    apb_access(1'b1, 12'h008, 32'h0000_0000);
    apb_access(1'b1, 12'h800, 32'h0000_0000);
    apb_access(1'b1, 12'h804, 32'h4000_0000);
    apb_access(1'b1, 12'hC00, 32'h0000_0000);
    apb_access(1'b1, 12'hC04, 32'h0000_0000);
    apb_access(1'b1, 12'h004, 32'h0000_0001);

    fork
      send_tones();
      send_fills();
      drive_eq_ready();
    join_none
    for (int waited = 0; waited < RUN_LIMIT && eq_passes == 0; waited++) @(posedge clk);
    apb_access(1'b0, 12'h010, 32'h0);
    apb_access(1'b0, 12'h024, 32'h0);
    repeat (50) @(posedge clk);

    $display("XCHECK %0d eq beats, %0d passes, %0d unknown samples", eq_beats, eq_passes, unknowns);
    if (x_input == "" && eq_passes == 0) $display("ERROR no equalization pass ended within %0d cycles", RUN_LIMIT);
    if (unknowns == 0 && (eq_passes > 0 || x_input != "")) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish(0);
  end

endmodule
