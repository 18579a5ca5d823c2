--- a/tb/ice_tb.sv
+++ b/tb/ice_tb.sv
@@ -1554,11 +1554,11 @@
     for (int low = 1; low < 4; low++) apb_expect(ADDR_ID | 12'(low), 32'hFFFFFF00, {ID_CODE, 8'h00}, "ID at an unaligned address");
 
     // unmapped addresses
+    measure_register_waits();
     foreach (reserved[i]) begin
-      apb_expect(reserved[i], 32'hFFFFFFFF, 32'h0, "reserved address");
-      apb_write(reserved[i], 32'hFFFFFFFF, error);
-      if (error !== 1'b0) fail($sformatf("write to reserved address %03h gave apb_pslverr", reserved[i]));
-      apb_expect(reserved[i], 32'hFFFFFFFF, 32'h0, "reserved address after a write");
+      expect_decode_error(1'b0, reserved[i], 32'h0, "reserved address");
+      expect_decode_error(1'b1, reserved[i], 32'hFFFFFFFF, "reserved address");
+      expect_decode_error(1'b0, reserved[i], 32'h0, "reserved address after a write");
     end
 
     // read-only registers keep their value
@@ -1748,6 +1748,200 @@
     join
   endtask
 
+  // DECODE ERRORS
+
+  int register_waits;                       // wait states of a register access
+  int decode_checks;
+
+  task automatic measure_register_waits();
+    logic [31:0] data;
+    logic error;
+    bit aborted;
+    apb_transfer(1'b0, ADDR_ID, 32'h0, data, error, register_waits, aborted);
+    if (error !== 1'b0 || data[31:8] !== ID_CODE) fail($sformatf("ID read gave %08h, error %0b", data, error));
+  endtask
+
+  task automatic expect_decode_error(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
+                                     input string what);
+    logic [31:0] data;
+    logic error;
+    int waits;
+    bit aborted;
+    string kind;
+    kind = write ? "write" : "read";
+    apb_transfer(write, addr, wdata, data, error, waits, aborted);
+    if (error !== 1'b1) fail($sformatf("%s: %s of %03h ended without apb_pslverr", what, kind, addr));
+    if (!write && data !== 32'h0) fail($sformatf("%s: read of %03h returned %08h", what, addr, data));
+    if (waits != register_waits) begin
+      fail($sformatf("%s: %s of %03h took %0d wait states, a register access %0d", what, kind, addr, waits, register_waits));
+    end
+    decode_checks++;
+  endtask
+
+  // word addresses 0x005 to 0x007 and 0x00D to 0x1FF, at any byte
+  function automatic logic [11:0] random_unmapped();
+    int word;
+    word = rnd_range(RNG_APB, 0, 501);
+    word = (word < 3) ? word + 5 : word + 10;
+    return 12'(word << 2) | 12'(rnd_range(RNG_APB, 0, 3));
+  endfunction
+
+  // The second setup phase follows the first apb_pready with no idle cycle between them.
+  task automatic apb_back_to_back(input bit write [2], input logic [11:0] addr [2], input logic [31:0] wdata [2],
+                                  output logic [31:0] rdata [2], output logic error [2]);
+    int waits;
+    apb_acquire();
+    @(posedge pclk);
+    for (int n = 0; n < 2; n++) begin
+      #(SKEW_NS);
+      apb_psel = 1'b1;
+      apb_penable = 1'b0;
+      apb_pwrite = write[n];
+      apb_paddr = addr[n];
+      apb_pwdata = write[n] ? wdata[n] : 32'h0;
+      @(posedge pclk);
+      #(SKEW_NS);
+      apb_penable = 1'b1;
+      waits = 0;
+      do begin
+        @(posedge pclk);
+        waits++;
+      end while (apb_pready !== 1'b1 && waits <= APB_WAIT_LIMIT);
+      if (apb_pready !== 1'b1) fail($sformatf("APB access to %03h after another: no apb_pready", addr[n]));
+      rdata[n] = apb_prdata;
+      error[n] = apb_pslverr;
+      apb_accesses++;
+    end
+    #(SKEW_NS);
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    apb_pwrite = 1'b0;
+    last_progress = cycle;
+    apb_release();
+  endtask
+
+  task automatic check_back_to_back(input bit write [2], input logic [11:0] addr [2], input logic [31:0] wdata [2],
+                                    input logic [31:0] expected [2], input bit unmapped [2]);
+    logic [31:0] rdata [2];
+    logic error [2];
+    apb_back_to_back(write, addr, wdata, rdata, error);
+    for (int n = 0; n < 2; n++) begin
+      if (error[n] !== unmapped[n]) begin
+        fail($sformatf("%s of %03h after another access: apb_pslverr %b, expected %b",
+                       write[n] ? "write" : "read", addr[n], error[n], unmapped[n]));
+      end
+      if (!write[n] && rdata[n] !== expected[n]) begin
+        fail($sformatf("read of %03h after another access returned %08h, expected %08h", addr[n], rdata[n], expected[n]));
+      end
+      if (unmapped[n]) decode_checks++;
+    end
+  endtask
+
+  task automatic run_decode();
+    logic [31:0] data;
+    logic error;
+    int waits;
+    int first_waits;
+    bit aborted;
+    logic [11:0] ends [4];
+    logic [11:0] middle [6];
+    logic [11:0] read_only [6];
+    logic [11:0] addr;
+    logic [31:0] value;
+    logic [63:0] word;
+
+    decode_checks = 0;
+    ends = '{12'h014, 12'h01C, 12'h034, 12'h7FC};
+    // the low bits of some of these words name CTRL, CONFIG, NOISE and H_INDEX
+    middle = '{12'h018, 12'h048, 12'h204, 12'h40C, 12'h420, 12'h7F8};
+    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_H_DATA0, 12'h028, 12'h02C, 12'h030};
+
+    // first access after presetn, against a register read in the same place
+    for (int write = 0; write < 2; write++) begin
+      mid_pclk();
+      pulse_apb_reset(APB_RESET_MIN);
+      apb_transfer(1'b0, ADDR_STATUS, 32'h0, data, error, first_waits, aborted);
+      if (error !== 1'b0) fail("STATUS read in the first pclk cycle after presetn gave apb_pslverr");
+      mid_pclk();
+      pulse_apb_reset(APB_RESET_MIN);
+      register_waits = first_waits;
+      expect_decode_error(write == 1, ends[write], 32'hFFFFFFFF, "first access after presetn");
+    end
+
+    // range ends and words inside, between register accesses
+    measure_register_waits();
+    apb_write_ok(ADDR_CONFIG, 32'h0000_2A62);
+    apb_write_ok(ADDR_NOISE, 32'h0000_5A3C);
+    word = {rnd(RNG_APB), rnd(RNG_APB)};
+    coef_write(1, 100, word);
+    for (int i = 0; i < 14; i++) begin
+      addr = (i < 4) ? ends[i] : (i < 10) ? middle[i - 4] : random_unmapped();
+      value = 32'(i) * 32'h111;
+      apb_write_ok(ADDR_H_INDEX, value);
+      expect_decode_error(1'b0, addr, 32'h0, "unmapped read after a register write");
+      expect_decode_error(1'b1, addr, ~value, "unmapped write");
+      apb_expect(ADDR_H_INDEX, 32'h00000FFF, value, "H_INDEX after an unmapped write");
+      expect_decode_error(1'b0, addr | 12'h003, 32'h0, "unmapped read at the last byte of the word");
+    end
+    apb_expect(ADDR_CTRL, 32'hFFFFFFFF, 32'h0, "CTRL after unmapped writes");
+    apb_expect(ADDR_CONFIG, 32'h00007F73, 32'h0000_2A62, "CONFIG after unmapped writes");
+    apb_expect(ADDR_NOISE, 32'h0000FFFF, 32'h0000_5A3C, "NOISE after unmapped writes");
+    coef_expect(1, 100, word, "after unmapped writes");
+    for (int i = 0; i < 8; i++) begin
+      expect_decode_error(rnd(RNG_APB) % 2 == 1, random_unmapped(), rnd(RNG_APB), "unmapped access after another");
+    end
+
+    // writes to read-only registers keep ending without an error
+    foreach (read_only[i]) begin
+      apb_transfer(1'b1, read_only[i], 32'hFFFFFFFF, data, error, waits, aborted);
+      if (error !== 1'b0) fail($sformatf("write to read-only %03h gave apb_pslverr", read_only[i]));
+      if (waits != register_waits) fail($sformatf("write to read-only %03h took %0d wait states", read_only[i], waits));
+    end
+
+    // no idle cycle between a register access and an unmapped one
+    check_back_to_back('{1'b1, 1'b0}, '{ADDR_H_INDEX, 12'h014}, '{32'h0000_0ABC, 32'h0}, '{32'h0, 32'h0}, '{1'b0, 1'b1});
+    check_back_to_back('{1'b0, 1'b0}, '{12'h7FC, ADDR_H_INDEX}, '{32'h0, 32'h0}, '{32'h0, 32'h0000_0ABC}, '{1'b1, 1'b0});
+    check_back_to_back('{1'b1, 1'b1}, '{12'h034, ADDR_NOISE}, '{32'hFFFFFFFF, 32'h0000_1234}, '{32'h0, 32'h0}, '{1'b1, 1'b0});
+    check_back_to_back('{1'b0, 1'b1}, '{ADDR_NOISE, 12'h01C}, '{32'h0, 32'hFFFFFFFF}, '{32'h0000_1234, 32'h0}, '{1'b0, 1'b1});
+    check_back_to_back('{1'b1, 1'b0}, '{12'h420, 12'h018}, '{32'hFFFFFFFF, 32'h0}, '{32'h0, 32'h0}, '{1'b1, 1'b1});
+    check_back_to_back('{1'b0, 1'b0}, '{ADDR_H_INDEX, ADDR_NOISE}, '{32'h0, 32'h0}, '{32'h0000_0ABC, 32'h0000_1234}, '{1'b0, 1'b0});
+
+    // during a core reset and in the first cycle after it
+    mid_clk(0.4);
+    start_core_reset(600);
+    wait_clk(40);
+    wait_core_reset_bit(1'b1);
+    apb_transfer(1'b0, ADDR_H_DATA0, 32'h0, data, error, waits, aborted);
+    if (error !== 1'b1 || data !== 32'h0) begin
+      fail($sformatf("H_DATA0 read during a core reset: error %0b data %08h, expected apb_pslverr and 0", error, data));
+    end
+    apb_transfer(1'b1, ADDR_H_DATA0, 32'hFFFFFFFF, data, error, waits, aborted);
+    if (error !== 1'b0) fail("H_DATA0 write during a core reset gave apb_pslverr");
+    if (waits != register_waits) fail($sformatf("H_DATA0 write during a core reset took %0d wait states", waits));
+    expect_decode_error(1'b0, 12'h014, 32'h0, "unmapped read during a core reset");
+    expect_decode_error(1'b1, 12'h7FC, 32'hFFFFFFFF, "unmapped write during a core reset");
+    apb_expect(ADDR_STATUS, 32'h00000002, 32'h00000002, "STATUS during a core reset");
+    wait (rst_n === 1'b1);
+    expect_decode_error(1'b1, 12'h034, 32'hFFFFFFFF, "first access after a core reset");
+    wait_core_reset_bit(1'b0);
+
+    // unmapped accesses during a pass, whose outputs show that no setting changed
+    apply_setup();
+    eq_mode = EQ_HIGH;
+    fork
+      run_session(1'b1);
+      begin
+        wait (session_active);
+        while (session_active && !(session_fed && eq_index >= n_eq)) begin
+          expect_decode_error(rnd(RNG_APB) % 2 == 1, random_unmapped(), rnd(RNG_APB), "unmapped access during a pass");
+          wait_clk(rnd_range(RNG_APB, 10, 200));
+        end
+      end
+    join
+    apb_expect(ADDR_CONFIG, 32'h00007F73, config_now, "CONFIG after the pass");
+    $display("DECODE %0d unmapped accesses checked, wait states as for a register (%0d)", decode_checks, register_waits);
+  endtask
+
   // MAIN
 
   initial begin : main
@@ -1821,6 +2015,7 @@
       "core_reset": run_core_reset();
       "apb_reset": run_apb_reset();
       "apb": run_apb();
+      "decode": run_decode();
       default: run_replay(1'b0, EQ_HIGH);
     endcase
 
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -594,6 +594,7 @@
     "cfg_hold": case_cfg_hold,
     "apb": case_apb,
     "limits": case_limits,
+    "decode": lambda: case_replay(11, 2, 9, 2e-3),
 }
 
 
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -52,4 +52,6 @@
                 correction and the new H, then a data fill of known symbols
                 gives SINR 255 on every beat. Every third full beat of that
                 fill has a count field of 17 to 31
+``decode``      16-QAM, one stream: a packet fill and one data symbol, run
+                with unmapped APB accesses beside it
 ==============  ==============================================================
