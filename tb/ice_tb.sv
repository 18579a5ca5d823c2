`timescale 1ns / 1ps

module ice_tb;

  // CASE LIMITS
  localparam int TONE_MAX = 65536;
  localparam int LLR_MAX = 131072;
  localparam int FILL_MAX = 1024;
  localparam int EQ_MAX = 131072;
  localparam int APB_MAX = 8192;
  localparam int HCHECK_MAX = 16384;
  localparam int SYMBOL_MAX = 256;

  // TIMING
  localparam int SYMBOL_CYCLES = 18360;     // 13.6 us at 1.35 GHz
  localparam int DECODER_CYCLES = 2000;
  localparam int CORE_RESET_MIN = 32;       // clk cycles
  localparam int APB_RESET_MIN = 4;         // pclk cycles
  localparam int CLEAR_CYCLES = 256;
  localparam int SETTLE_CYCLES = 32;
  localparam int IDLE_LIMIT = 60000;        // clk cycles without any transfer
  localparam int APB_WAIT_LIMIT = 400;      // pclk cycles in one access phase
  localparam real APB_HALF_NS = 2.5;
  localparam real APB_PHASE_NS = 1.313;
  localparam real SKEW_NS = 0.05;           // bench drives this long after an edge

  // REPORTING
  localparam int ERROR_LIMIT = 40;
  localparam int REPORT_LIMIT = 8;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_CONFIG = 12'h008;
  localparam logic [11:0] ADDR_NOISE = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_H_INDEX = 12'h020;
  localparam logic [11:0] ADDR_H_DATA0 = 12'h024;
  localparam logic [11:0] ADDR_COEF = 12'h800;
  localparam logic [23:0] ID_CODE = 24'h1CE001;

  // FILL TYPES
  localparam logic [1:0] FILL_DATA = 2'd0;
  localparam logic [1:0] FILL_PILOT = 2'd1;

  // EQ_READY MODES
  localparam int EQ_HIGH = 0;
  localparam int EQ_RANDOM = 1;
  localparam int EQ_LOW = 2;

  // RANDOM STREAMS
  localparam int RNG_EQ = 0;
  localparam int RNG_TONE = 1;
  localparam int RNG_LLR = 2;
  localparam int RNG_TRIAL = 3;
  localparam int RNG_APB = 4;
  localparam int RNG_COUNT = 5;

  // RESET TRIAL PHASES
  localparam int PHASE_TONE_TAKEN = 0;
  localparam int PHASE_TONE_WAITING = 1;
  localparam int PHASE_LLR_TAKEN = 2;
  localparam int PHASE_LLR_WAITING = 3;
  localparam int PHASE_EQ_TAKEN = 4;
  localparam int PHASE_EQ_STALLED = 5;
  localparam int PHASE_FILL_END = 6;
  localparam int PHASE_TONE_FIRST = 7;
  localparam int PHASE_EQ_LAST = 8;
  localparam int PHASE_ANY = 9;
  localparam int PHASE_KINDS = 10;

  // TONE SOURCES
  localparam int SOURCE_HELD = 0;           // tone_valid stays high until the beat moves
  localparam int SOURCE_EVEN = 1;           // tone_valid high in every other cycle
  localparam int SOURCE_ODD = 2;
  localparam int SOURCE_SHIFTING = 3;       // every other cycle, two idle cycles after every PHASE_SHIFT_TONES tones
  localparam int SOURCE_FULL = 4;           // as SOURCE_HELD, in the tone_phase run
  localparam int PHASE_SHIFT_TONES = 37;
  localparam int TONE_WAIT_LIMIT = 64;      // clk cycles a tone may go untaken while a buffer is free or filling
  localparam int TONE_CLOSE_CYCLES = 6;     // tone_ready low after a symbol's last slot, with the other buffer free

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
  logic eq_ready = 1'b0;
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

  // CASE DATA
  logic [31:0] count_mem [0:5];
  logic [131:0] tone_mem [0:TONE_MAX-1];
  logic [103:0] llr_mem [0:LLR_MAX-1];
  logic [63:0] fill_mem [0:FILL_MAX-1];
  logic [64:0] eq_mem [0:EQ_MAX-1];
  logic [63:0] apb_mem [0:APB_MAX-1];
  logic [139:0] hcheck_mem [0:HCHECK_MAX-1];

  int n_tones;
  int n_llr;
  int n_fills;
  int n_eq;
  int n_apb;
  int n_hcheck;

  // CASE INDEX
  int fill_start [FILL_MAX];
  int fill_len [FILL_MAX];
  int fill_gate [FILL_MAX];
  bit fill_reconf [FILL_MAX];
  logic [15:0] fill_config [FILL_MAX];
  logic [1:0] fill_type [FILL_MAX];
  bit fill_symbol_end [FILL_MAX];
  int fill_symbol [FILL_MAX];
  int fill_pass [FILL_MAX];                 // equalization pass of the fill, or -1
  int n_passes;
  int pass_end [FILL_MAX];                  // eq beats up to and including the pass's last
  int n_symbols;
  int symbol_last_tone [SYMBOL_MAX];
  bit coef_set_used [128];
  logic [31:0] setup_config;

  // SETTINGS
  string test_name;
  string case_root;
  string case_name;
  string case_dir;
  real period_ns;
  int seed;
  int trials;
  longint max_cycles;

  // TRAFFIC CONTROL
  int eq_mode;
  bit eq_force_low;
  bit tone_gaps;
  bit llr_gaps;
  bit pace_symbols;
  bit decoder_model;
  bit llr_hold;
  bit llr_in_fill;
  bit session_active;
  bit session_abort;
  bit session_fed;
  bit stray_tone;                           // offer one tone without tone_first first
  int tone_source;
  int tone_hold_from;                       // symbol from which the tones wait while tone_hold is set
  bit tone_hold;
  int split_fill;                           // fill that waits after its first beat while split_hold is set
  bit split_hold;
  bit split_started;
  longint session_start;
  logic [31:0] config_now;

  // SESSION RECORD
  int eq_index;
  int pass_index;
  int fill_now;
  logic [31:0] last_status;
  int tones_taken;
  int llrs_taken;
  bit symbol_done [SYMBOL_MAX];
  longint symbol_done_cycle [SYMBOL_MAX];
  bit symbol_late [SYMBOL_MAX];
  longint fill_first_cycle [FILL_MAX];
  longint fill_end_cycle [FILL_MAX];
  longint pass_last_cycle [FILL_MAX];

  // MONITOR STATE
  longint cycle;
  real clk_edge_ns;                         // time of the latest rising clk edge
  longint last_progress;
  longint last_traffic;                     // last transfer on a streaming port
  bit monitors_on;
  bit known_outputs;                        // the power-on reset has acted, no output may be unknown
  int core_low_edges;
  int core_high_edges;
  int apb_low_edges;
  int apb_high_edges;
  bit core_reset_reported;
  bit apb_reset_reported;
  bit eq_quiet_reported;
  int tones_since_reset;
  int eq_fills_since_reset;
  bit eq_was_stalled;
  logic [64:0] eq_held;
  longint tone_handshakes;
  longint llr_handshakes;
  longint eq_handshakes;

  // RESULTS
  int errors;
  int eq_mismatches;
  int h_mismatches;

  // APB STATE
  bit apb_lock;
  int apb_accesses;

  // RANDOM STATE
  logic [31:0] rng_state [RNG_COUNT];
  int eq_segment_kind;
  int eq_segment_left;
  bit eq_toggle;

  // ERRORS

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR %0.3f ns, clk cycle %0d: %s", $realtime, cycle, message);
    end
  endfunction

  task automatic finish_bench();
    $display("SUMMARY test=%s tones %0d llr %0d eq %0d beats, apb %0d accesses, %0d errors, %0d eq mismatches, %0d H mismatches",
             test_name, tone_handshakes, llr_handshakes, eq_handshakes, apb_accesses, errors, eq_mismatches, h_mismatches);
    if (errors == 0 && eq_mismatches == 0 && h_mismatches == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  // RANDOM NUMBERS

  // A private xorshift generator per stream keeps the stimulus the same in every simulator and independent of process order.
  function automatic logic [31:0] rnd(input int stream);
    logic [31:0] x;
    x = rng_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng_state[stream] = x;
    return x;
  endfunction

  function automatic int rnd_range(input int stream, input int low, input int high);
    return low + int'(rnd(stream) % (high - low + 1));
  endfunction

  function automatic void seed_random(input int value);
    for (int i = 0; i < RNG_COUNT; i++) begin
      rng_state[i] = 32'h9E3779B9 ^ (value * 32'h01000193) ^ (i * 32'h7F4A7C15);
      if (rng_state[i] == 0) rng_state[i] = 32'h1;
      void'(rnd(i));
    end
  endfunction

  // CLOCKS

  initial begin : clock_core
    period_ns = 0.7407;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin : clock_apb
    #(APB_PHASE_NS);
    forever begin
      pclk = ~pclk;
      #(APB_HALF_NS);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    clk_edge_ns = $realtime;
  end

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_clk_abortable(input int count);
    for (int i = 0; i < count && !session_abort; i++) begin
      @(posedge clk);
    end
  endtask

  // A bench write made at a clock edge reaches the flops of that same edge in Verilator, so every
  // write to an input waits a short skew after the edge. Outputs are sampled at the edge itself.
  task automatic gap_clk(input int count);
    if (count > 0) begin
      wait_clk_abortable(count);
      #(SKEW_NS);
    end
  endtask

  // Move off the clock edge before touching a reset, so that the change never races an edge.
  task automatic mid_clk(input real fraction);
    @(posedge clk);
    #(period_ns * fraction);
  endtask

  task automatic mid_pclk();
    @(posedge pclk);
    #(APB_HALF_NS * 0.7);
  endtask

  // CASE LOADING

  task automatic load_case();
    int start;
    int symbol;
    int passes;
    logic [103:0] end_beat;

    case_dir = {case_root, "/", case_name};
    $readmemh({case_dir, "/counts.hex"}, count_mem);
    n_tones = int'(count_mem[0]);
    n_llr = int'(count_mem[1]);
    n_fills = int'(count_mem[2]);
    n_eq = int'(count_mem[3]);
    n_apb = int'(count_mem[4]);
    n_hcheck = int'(count_mem[5]);
    $display("CASE %s: %0d tones, %0d LLR beats, %0d fills, %0d eq beats, %0d set-up writes, %0d H checks",
             case_dir, n_tones, n_llr, n_fills, n_eq, n_apb, n_hcheck);

    if (n_tones > TONE_MAX || n_llr > LLR_MAX || n_fills > FILL_MAX || n_eq > EQ_MAX
        || n_apb > APB_MAX || n_hcheck > HCHECK_MAX) begin
      fail("case is larger than the bench's arrays");
      finish_bench();
    end

    $readmemh({case_dir, "/tones.hex"}, tone_mem);
    $readmemh({case_dir, "/llr.hex"}, llr_mem);
    $readmemh({case_dir, "/fills.hex"}, fill_mem);
    $readmemh({case_dir, "/eq.hex"}, eq_mem);
    $readmemh({case_dir, "/apb.hex"}, apb_mem);
    $readmemh({case_dir, "/hcheck.hex"}, hcheck_mem);

    // fills, their symbols and their equalization passes
    start = 0;
    symbol = 0;
    passes = 0;
    for (int f = 0; f < n_fills; f++) begin
      fill_start[f] = start;
      fill_len[f] = int'(fill_mem[f][31:16]);
      fill_gate[f] = int'(fill_mem[f][15:0]);
      fill_reconf[f] = fill_mem[f][63];
      fill_config[f] = fill_mem[f][47:32];
      if (fill_len[f] < 1 || start + fill_len[f] > n_llr) begin
        fail($sformatf("fill %0d: %0d beats from beat %0d run past llr.hex (%0d beats)", f, fill_len[f], start, n_llr));
        finish_bench();
      end
      end_beat = llr_mem[start + fill_len[f] - 1];
      if (!end_beat[103]) begin
        fail($sformatf("fill %0d: beat %0d is not an end-of-fill beat (tag %02h)", f, start + fill_len[f] - 1, end_beat[103:96]));
      end
      fill_type[f] = end_beat[102:101];
      fill_symbol_end[f] = end_beat[100];
      fill_symbol[f] = symbol;
      if (fill_symbol_end[f]) symbol++;
      if (fill_type[f] == FILL_DATA || fill_type[f] == FILL_PILOT) begin
        fill_pass[f] = passes;
        passes++;
      end else begin
        fill_pass[f] = -1;
      end
      if (fill_reconf[f]) coef_set_used[fill_config[f][14:8]] = 1'b1;
      start += fill_len[f];
    end
    if (start != n_llr) fail($sformatf("fills cover %0d LLR beats, llr.hex holds %0d", start, n_llr));

    // equalization passes in eq.hex
    n_passes = 0;
    for (int i = 0; i < n_eq; i++) begin
      if (eq_mem[i][64]) begin
        if (n_passes < FILL_MAX) pass_end[n_passes] = i + 1;
        n_passes++;
      end
    end
    if (n_passes != passes) begin
      $display("NOTE eq.hex has %0d equalization passes, the fills ask for %0d", n_passes, passes);
    end

    // symbols of tones.hex
    n_symbols = 0;
    for (int i = 0; i < n_tones; i++) begin
      if (tone_mem[i][128]) begin
        if (n_symbols > 0) symbol_last_tone[n_symbols - 1] = i - 1;
        n_symbols++;
        if (n_symbols > SYMBOL_MAX) begin
          fail("case has more symbols than the bench's arrays");
          finish_bench();
        end
      end
    end
    if (n_symbols > 0) symbol_last_tone[n_symbols - 1] = n_tones - 1;

    // set-up registers and coefficient sets
    setup_config = '0;
    for (int i = 0; i < n_apb; i++) begin
      if (apb_mem[i][43:32] == ADDR_CONFIG) begin
        setup_config = apb_mem[i][31:0];
        coef_set_used[apb_mem[i][14:8]] = 1'b1;
      end
      if (apb_mem[i][43:32] >= ADDR_COEF) coef_set_used[apb_mem[i][41:35]] = 1'b1;
    end

    for (int f = 0; f < n_fills; f++) begin
      if (fill_gate[f] > n_eq) fail($sformatf("fill %0d waits for %0d eq beats, eq.hex holds %0d", f, fill_gate[f], n_eq));
    end
  endtask

  // eq beats of every pass that belongs to a fill before fill f
  function automatic int beats_before_fill(input int f);
    int passes;
    passes = 0;
    for (int g = 0; g < f; g++) begin
      if (fill_pass[g] >= 0) passes++;
    end
    if (passes == 0) return 0;
    if (passes > n_passes) return n_eq;
    return pass_end[passes - 1];
  endfunction

  // APB MASTER

  task automatic apb_acquire();
    while (apb_lock) @(posedge pclk);
    apb_lock = 1'b1;
  endtask

  task automatic apb_release();
    apb_lock = 1'b0;
  endtask

  // Setup phase, then access phase until apb_pready. An access that presetn cuts off is abandoned.
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error, output int waits, output bit aborted);
    apb_acquire();
    @(posedge pclk);
    #(SKEW_NS);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : 32'h0;
    @(posedge pclk);
    #(SKEW_NS);
    apb_penable = 1'b1;
    waits = 0;
    aborted = 1'b0;
    rdata = '0;
    error = 1'b0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB %s at %03h: no apb_pready after %0d pclk cycles", write ? "write" : "read", addr, waits));
        aborted = 1'b1;
        break;
      end
    end
    #(SKEW_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_accesses++;
    last_progress = cycle;
    apb_release();
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, output logic error);
    int waits;
    bit aborted;
    apb_transfer(1'b0, addr, 32'h0, data, error, waits, aborted);
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    int waits;
    bit aborted;
    apb_transfer(1'b1, addr, data, unused, error, waits, aborted);
  endtask

  task automatic apb_write_ok(input logic [11:0] addr, input logic [31:0] data);
    logic error;
    apb_write(addr, data, error);
    if (error !== 1'b0) fail($sformatf("APB write %08h to %03h: apb_pslverr", data, addr));
    if (addr == ADDR_CONFIG) config_now = data;
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] expected,
                            input string what);
    logic [31:0] data;
    logic error;
    apb_read(addr, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("%s: read of %03h gave apb_pslverr", what, addr));
    end else if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: read of %03h expected %08h (mask %08h), got %08h", what, addr, expected & mask, mask, data));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    logic error;
    apb_read(ADDR_STATUS, status, error);
    last_status = status;
    if (error !== 1'b0) fail("STATUS read gave apb_pslverr");
  endtask

  function automatic logic [11:0] coef_addr(input int macro, input int set, input int half);
    return ADDR_COEF | 12'(macro << 10) | 12'(set << 3) | 12'(half << 2);
  endfunction

  task automatic coef_write(input int macro, input int set, input logic [63:0] word);
    apb_write_ok(coef_addr(macro, set, 0), word[31:0]);
    apb_write_ok(coef_addr(macro, set, 1), word[63:32]);
  endtask

  task automatic coef_expect(input int macro, input int set, input logic [63:0] word, input string what);
    apb_expect(coef_addr(macro, set, 0), 32'hFFFFFFFF, word[31:0], $sformatf("%s, COEF macro %0d set %0d low", what, macro, set));
    apb_expect(coef_addr(macro, set, 1), 32'hFFFFFFFF, word[63:32], $sformatf("%s, COEF macro %0d set %0d high", what, macro, set));
  endtask

  task automatic coef_read_word(input int macro, input int set, output logic [63:0] word, output logic error);
    logic [31:0] low;
    logic [31:0] high;
    logic error_low;
    logic error_high;
    apb_read(coef_addr(macro, set, 0), low, error_low);
    apb_read(coef_addr(macro, set, 1), high, error_high);
    word = {high, low};
    error = error_low | error_high;
  endtask

  // Poll STATUS.BUSY until the core has nothing left to do.
  task automatic wait_not_busy();
    logic [31:0] status;
    for (int polls = 0; !session_abort; polls++) begin
      read_status(status);
      if (status[0] === 1'b0) break;
      if (polls > 20000) begin
        fail("STATUS.BUSY never returned to 0");
        break;
      end
      wait_clk(16);
    end
  endtask

  task automatic wait_core_reset_bit(input logic value);
    logic [31:0] status;
    for (int polls = 0; polls < 200; polls++) begin
      read_status(status);
      if (status[1] === value) return;
    end
    fail($sformatf("STATUS.CORE_RESET did not become %0d", value));
  endtask

  function automatic int unused_coef_set(input int nth);
    int found;
    found = 0;
    for (int set = 127; set >= 0; set--) begin
      if (!coef_set_used[set]) begin
        if (found == nth) return set;
        found++;
      end
    end
    return 127;
  endfunction

  // SET-UP WRITES

  task automatic apply_setup();
    for (int i = 0; i < n_apb; i++) begin
      apb_write_ok(apb_mem[i][43:32], apb_mem[i][31:0]);
    end
    config_now = setup_config;
  endtask

  // Rewrite the set-up registers after a reset. CTRL goes last, so that no pass can start on a half-restored configuration.
  task automatic restore_registers(input logic [31:0] config_value);
    logic [11:0] addr;
    bit has_ctrl;
    logic [31:0] ctrl_value;
    has_ctrl = 1'b0;
    ctrl_value = '0;
    for (int i = 0; i < n_apb; i++) begin
      addr = apb_mem[i][43:32];
      if (addr == ADDR_CTRL) begin
        has_ctrl = 1'b1;
        ctrl_value = apb_mem[i][31:0];
      end else if (addr == ADDR_CONFIG) begin
        apb_write_ok(ADDR_CONFIG, config_value);
      end else if (addr < ADDR_COEF) begin
        apb_write_ok(addr, apb_mem[i][31:0]);
      end
    end
    if (config_value != setup_config) apb_write_ok(ADDR_CONFIG, config_value);
    config_now = config_value;
    if (has_ctrl) apb_write_ok(ADDR_CTRL, ctrl_value);
  endtask

  // H CHECKS

  task automatic check_h();
    logic [11:0] word;
    logic [127:0] expected;
    logic [31:0] data;
    logic error;
    for (int i = 0; i < n_hcheck; i++) begin
      word = hcheck_mem[i][139:128];
      expected = hcheck_mem[i][127:0];
      apb_write_ok(ADDR_H_INDEX, {20'h0, word[1:0], word[11:2]});
      for (int s = 0; s < 4; s++) begin
        apb_read(ADDR_H_DATA0 + 12'(4 * s), data, error);
        if (error !== 1'b0) begin
          fail($sformatf("H check %0d (slot %0d antenna %0d): H_DATA%0d gave apb_pslverr", i, word[11:2], word[1:0], s));
        end else if (data !== expected[32*s +: 32]) begin
          h_mismatches++;
          if (h_mismatches <= REPORT_LIMIT) begin
            $display("MISMATCH %0.3f ns: H check %0d, slot %0d antenna %0d stream %0d: expected %08h, got %08h",
                     $realtime, i, word[11:2], word[1:0], s, expected[32*s +: 32], data);
          end
        end
      end
    end
    $display("H CHECK %0d words, %0d mismatches", n_hcheck, h_mismatches);
  endtask

  // RESETS

  // Starts mid-cycle, holds rst_n low for the given number of clk edges and releases it mid-cycle.
  task automatic pulse_core_reset(input int length);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(period_ns * 0.45);
    rst_n = 1'b1;
  endtask

  // A forked process only starts once its parent blocks, so rst_n falls here and the fork holds it.
  task automatic start_core_reset(input int length);
    rst_n = 1'b0;
    fork
      pulse_core_reset(length);
    join_none
  endtask

  // Stop the session a few cycles before the release, so that the next session's first beats are
  // already offered in the first cycle after the reset.
  task automatic stop_session_in_reset(input int length);
    while (rst_n === 1'b0 && core_low_edges < length - 4) @(posedge clk);
    session_abort = 1'b1;
  endtask

  task automatic pulse_apb_reset(input int length);
    presetn = 1'b0;
    repeat (length) @(posedge pclk);
    #(APB_HALF_NS * 0.6);
    presetn = 1'b1;
  endtask

  task automatic power_on_reset();
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_clk(4);
    monitors_on = 1'b1;
    wait_clk(CORE_RESET_MIN + 8);
    repeat (APB_RESET_MIN) @(posedge pclk);
    known_outputs = 1'b1;
    #(APB_HALF_NS * 0.6);
    presetn = 1'b1;
    mid_clk(0.3);
    rst_n = 1'b1;
    wait_clk(8);
  endtask

  // PORT MONITOR

  function automatic void watch_core_ports();
    bit tone_take;
    bit llr_take;
    bit eq_take;
    logic [64:0] expected;

    if (!rst_n) begin
      if (core_low_edges == 0) begin
        core_reset_reported = 1'b0;
        eq_quiet_reported = 1'b0;
      end
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_low_edges = 0;
      if (core_high_edges < 1000000) core_high_edges++;
    end
    if (!monitors_on) return;

    if (known_outputs && $isunknown({tone_ready, llr_ready, eq_valid})) begin
      fail($sformatf("unknown handshake output: tone_ready %b llr_ready %b eq_valid %b", tone_ready, llr_ready, eq_valid));
    end

    tone_take = tone_valid && tone_ready === 1'b1;
    llr_take = llr_valid && llr_ready === 1'b1;
    eq_take = eq_valid === 1'b1 && eq_ready;

    // no handshake while the logic behind a port is in reset
    if (core_low_edges >= 2 || (core_high_edges >= 1 && core_high_edges <= 3)) begin
      if ((tone_ready === 1'b1 || llr_ready === 1'b1 || eq_valid === 1'b1) && !core_reset_reported) begin
        core_reset_reported = 1'b1;
        fail($sformatf("handshake output high in core reset (%0d edges low, %0d edges since release): tone_ready %b llr_ready %b eq_valid %b",
                       core_low_edges, core_high_edges, tone_ready, llr_ready, eq_valid));
      end
    end
    if (core_low_edges == 0 && core_high_edges <= CLEAR_CYCLES && llr_ready === 1'b1 && !core_reset_reported) begin
      core_reset_reported = 1'b1;
      fail($sformatf("llr_ready high %0d cycles after core reset, before a soft-symbol buffer can be cleared", core_high_edges));
    end

    // nothing to send until a symbol and a fill with an equalization pass have arrived since the reset
    if (core_low_edges == 0 && eq_valid === 1'b1 && (tones_since_reset < 1024 || eq_fills_since_reset == 0) && !eq_quiet_reported) begin
      eq_quiet_reported = 1'b1;
      fail($sformatf("eq_valid high after core reset with only %0d tones and %0d pass fills taken since",
                     tones_since_reset, eq_fills_since_reset));
    end

    // a waiting beat must stay as it is
    if (eq_was_stalled && core_low_edges < 2) begin
      if (eq_valid !== 1'b1) begin
        fail($sformatf("eq_valid fell without a transfer (beat %0d waiting)", eq_index));
      end else if ({eq_last, eq_data} !== eq_held) begin
        fail($sformatf("waiting eq beat changed from %0b_%016h to %0b_%016h", eq_held[64], eq_held[63:0], eq_last, eq_data));
      end
    end
    eq_was_stalled = eq_valid === 1'b1 && !eq_ready;
    eq_held = {eq_last, eq_data};

    if (tone_take) begin
      tone_handshakes++;
      tones_since_reset++;
      last_progress = cycle;
      last_traffic = cycle;
    end
    if (llr_take) begin
      llr_handshakes++;
      if (llr_tag[7] && (llr_tag[6:5] == FILL_DATA || llr_tag[6:5] == FILL_PILOT)) eq_fills_since_reset++;
      last_progress = cycle;
      last_traffic = cycle;
    end
    if (eq_take) begin
      eq_handshakes++;
      last_progress = cycle;
      last_traffic = cycle;
      if (!session_active || eq_index >= n_eq) begin
        fail($sformatf("eq beat %0b_%016h beyond the %0d expected", eq_last, eq_data, n_eq));
      end else begin
        expected = eq_mem[eq_index];
        if ({eq_last, eq_data} !== expected) begin
          eq_mismatches++;
          if (eq_mismatches <= REPORT_LIMIT) begin
            $display("MISMATCH %0.3f ns, clk cycle %0d: eq beat %0d (pass %0d): expected last %0b data %016h, got last %0b data %016h",
                     $realtime, cycle, eq_index, pass_index, expected[64], expected[63:0], eq_last, eq_data);
          end
        end
        if (eq_last === 1'b1) begin
          if (pass_index < FILL_MAX) pass_last_cycle[pass_index] = cycle;
          pass_index++;
        end
        eq_index++;
      end
    end

    // handshakes up to the edge at which the reset arrives belong to the traffic before it
    if (core_low_edges >= 1) begin
      tones_since_reset = 0;
      eq_fills_since_reset = 0;
    end
  endfunction

  function automatic logic next_eq_ready();
    if (eq_force_low) return 1'b0;
    if (eq_mode == EQ_HIGH) return 1'b1;
    if (eq_mode == EQ_LOW) return 1'b0;
    if (eq_segment_left == 0) begin
      eq_segment_kind = rnd_range(RNG_EQ, 0, 5);
      case (eq_segment_kind)
        0: eq_segment_left = rnd_range(RNG_EQ, 1, 64);
        1: eq_segment_left = rnd_range(RNG_EQ, 1, 8);
        2: eq_segment_left = rnd_range(RNG_EQ, 3, 24);
        3: eq_segment_left = rnd_range(RNG_EQ, 8, 64);
        4: eq_segment_left = rnd_range(RNG_EQ, 36, 160);
        default: eq_segment_left = 3 * rnd_range(RNG_EQ, 2, 10);
      endcase
    end
    eq_segment_left--;
    case (eq_segment_kind)
      0: return 1'b1;
      1: return 1'b0;
      2: begin
        eq_toggle = !eq_toggle;
        return eq_toggle;
      end
      3: return rnd(RNG_EQ) > 32'h7FFFFFFF;
      4: return 1'b0;
      default: return (eq_segment_left % 3) != 0;
    endcase
  endfunction

  initial begin : core_port_monitor
    logic ready_next;
    forever begin
      @(posedge clk);
      watch_core_ports();
      ready_next = next_eq_ready();
      if (monitors_on && cycle - last_progress > IDLE_LIMIT) begin
        fail($sformatf("watchdog: no transfer on any port for %0d clk cycles (eq beat %0d of %0d, tones %0d, LLR beats %0d, fill %0d, last STATUS %08h, tone_ready %b llr_ready %b)",
                       IDLE_LIMIT, eq_index, n_eq, tones_taken, llrs_taken, fill_now, last_status, tone_ready, llr_ready));
        finish_bench();
      end
      // APB accesses alone keep the first watchdog quiet, so a session with output still due also watches the streaming ports.
      if (monitors_on && session_active && !(session_fed && eq_index >= n_eq) && cycle - last_traffic > IDLE_LIMIT) begin
        fail($sformatf("watchdog: no transfer on the streaming ports for %0d clk cycles of a session (eq beat %0d of %0d, tones %0d, LLR beats %0d, fill %0d, last STATUS %08h)",
                       IDLE_LIMIT, eq_index, n_eq, tones_taken, llrs_taken, fill_now, last_status));
        finish_bench();
      end
      if (cycle > max_cycles) begin
        fail($sformatf("watchdog: run longer than %0d clk cycles", max_cycles));
        finish_bench();
      end
      #(SKEW_NS);
      eq_ready = ready_next;
    end
  end

  initial begin : apb_port_monitor
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        if (apb_low_edges == 0) apb_reset_reported = 1'b0;
        apb_low_edges++;
        apb_high_edges = 0;
      end else begin
        apb_low_edges = 0;
        if (apb_high_edges < 1000000) apb_high_edges++;
      end
      if (monitors_on) begin
        if (known_outputs && $isunknown({apb_pready, apb_pslverr})) fail($sformatf("unknown APB output: apb_pready %b apb_pslverr %b", apb_pready, apb_pslverr));
        if ((apb_low_edges >= 2 || (apb_high_edges >= 1 && apb_high_edges <= 2)) && apb_pready === 1'b1 && !apb_reset_reported) begin
          apb_reset_reported = 1'b1;
          fail($sformatf("apb_pready high in APB reset (%0d edges low, %0d since release)", apb_low_edges, apb_high_edges));
        end
      end
    end
  end

  // TRAFFIC

  function automatic int tone_gap();
    int draw;
    if (!tone_gaps) return 0;
    draw = rnd_range(RNG_TONE, 0, 31);
    if (draw < 20) return 0;
    if (draw < 30) return rnd_range(RNG_TONE, 1, 4);
    return rnd_range(RNG_TONE, 8, 60);
  endfunction

  function automatic int llr_gap();
    int draw;
    if (!llr_gaps) return 0;
    draw = rnd_range(RNG_LLR, 0, 31);
    if (draw < 20) return 0;
    if (draw < 30) return rnd_range(RNG_LLR, 1, 4);
    return rnd_range(RNG_LLR, 8, 60);
  endfunction

  task automatic feed_tones();
    int symbol;
    bit taken;
    longint due;
    symbol = -1;
    #(SKEW_NS);
    if (stray_tone) begin
      tone_first = 1'b0;
      tone_data = {4{rnd(RNG_TONE)}};
      tone_valid = 1'b1;
      do @(posedge clk); while (tone_ready !== 1'b1 && !session_abort);
      #(SKEW_NS);
      tone_valid = 1'b0;
      stray_tone = 1'b0;
    end
    for (int i = 0; i < n_tones && !session_abort; i++) begin
      if (tone_mem[i][128]) begin
        symbol++;
        if (symbol >= tone_hold_from && tone_hold) begin
          while (tone_hold && !session_abort) @(posedge clk);
          #(SKEW_NS);
        end
        if (pace_symbols) begin
          due = session_start + longint'(symbol) * SYMBOL_CYCLES;
          if (cycle > due + 1) begin
            fail($sformatf("symbol %0d fell behind: its tones were due at clk cycle %0d and could only start at %0d", symbol, due, cycle));
          end
          if (cycle < due) gap_clk(int'(due - cycle));
        end
      end
      gap_clk(tone_gap());
      tone_first = tone_mem[i][128];
      tone_data = tone_mem[i][127:0];
      tone_valid = 1'b1;
      taken = 1'b0;
      while (!taken && !session_abort) begin
        @(posedge clk);
        if (tone_ready === 1'b1) begin
          taken = 1'b1;
        end else if (pace_symbols && symbol >= 0 && !symbol_late[symbol]) begin
          symbol_late[symbol] = 1'b1;
          fail($sformatf("symbol %0d fell behind: tone_ready low at tone %0d of the symbol (due at clk cycle %0d)",
                         symbol, i, session_start + longint'(symbol) * SYMBOL_CYCLES));
        end
      end
      if (taken) begin
        tones_taken++;
        if (symbol >= 0 && i == symbol_last_tone[symbol]) begin
          symbol_done[symbol] = 1'b1;
          symbol_done_cycle[symbol] = cycle;
        end
      end
      #(SKEW_NS);
      tone_valid = 1'b0;
      if (!taken) break;
    end
  endtask

  function automatic string source_name(input int source);
    case (source)
      SOURCE_EVEN: return "even cycles";
      SOURCE_ODD: return "odd cycles";
      SOURCE_SHIFTING: return "alternate cycles with phase changes";
      default: return "every cycle";
    endcase
  endfunction

  // The first symbol follows the source's pattern. An alternating source drops tone_valid in the
  // cycle after every offer, taken or not, and offers an untaken tone again in the cycle after
  // that. The next symbol's first tone is offered in the cycle after the last slot moves, and the
  // rest at full rate.
  task automatic feed_tones_patterned();
    bit alternate;
    bit taken;
    int symbol;
    int slot;
    int waited;
    longint move_cycle;
    longint last_move;

    symbol = -1;
    slot = 0;
    last_move = -1;
    @(posedge clk);
    #(SKEW_NS);
    if ((tone_source == SOURCE_EVEN && cycle % 2 == 1) || (tone_source == SOURCE_ODD && cycle % 2 == 0)) gap_clk(1);

    for (int i = 0; i < n_tones && !session_abort; i++) begin
      if (tone_mem[i][128]) begin
        symbol++;
        slot = 0;
      end else begin
        slot++;
      end
      alternate = tone_source != SOURCE_FULL && symbol == 0;
      tone_first = tone_mem[i][128];
      tone_data = tone_mem[i][127:0];

      // offer until taken
      taken = 1'b0;
      move_cycle = cycle;
      for (waited = 0; !taken && waited < TONE_WAIT_LIMIT && !session_abort; waited++) begin
        tone_valid = !alternate || waited % 2 == 0;
        @(posedge clk);
        move_cycle = cycle;
        taken = tone_valid && tone_ready === 1'b1;
        #(SKEW_NS);
      end
      if (!taken) begin
        tone_valid = 1'b0;
        if (!session_abort) begin
          fail($sformatf("tone slot %0d of symbol %0d not taken: offered on %s for %0d clk cycles, tone_ready low at every offer",
                         slot, symbol, source_name(tone_source), TONE_WAIT_LIMIT));
          session_abort = 1'b1;
        end
        break;
      end

      tones_taken++;
      if (symbol > 0 && slot == 0 && move_cycle != last_move + 1) begin
        fail($sformatf("first tone of symbol %0d taken %0d cycles after the last slot of symbol %0d, not in the next cycle",
                       symbol, move_cycle - last_move, symbol - 1));
      end
      if (i == symbol_last_tone[symbol]) begin
        symbol_done[symbol] = 1'b1;
        symbol_done_cycle[symbol] = move_cycle;
      end
      last_move = move_cycle;

      // idle cycles before the next offer
      if (alternate && i < symbol_last_tone[0]) begin
        tone_valid = 1'b0;
        gap_clk((tone_source == SOURCE_SHIFTING && slot % PHASE_SHIFT_TONES == PHASE_SHIFT_TONES - 1) ? 2 : 1);
      end
    end
    tone_valid = 1'b0;
    if (!session_abort) llr_hold = 1'b0;
  endtask

  task automatic wait_eq_beats(input int count);
    while (eq_index < count && !session_abort) @(posedge clk);
  endtask

  // Before a fill that changes CONFIG, everything so far must be out and the core idle.
  task automatic reconfigure(input int f);
    wait_eq_beats(beats_before_fill(f));
    if (f > 0) begin
      while (fill_symbol[f - 1] < n_symbols && !symbol_done[fill_symbol[f - 1]] && !session_abort) @(posedge clk);
      while (cycle < fill_end_cycle[f - 1] + 64 && !session_abort) @(posedge clk);
    end
    wait_not_busy();
    if (session_abort) return;
    apb_write_ok(ADDR_CONFIG, {16'h0, fill_config[f]});
    wait_clk_abortable(SETTLE_CYCLES);
  endtask

  task automatic feed_llrs();
    bit taken;
    logic [103:0] word;
    #(SKEW_NS);
    for (int f = 0; f < n_fills && !session_abort; f++) begin
      fill_now = f;
      wait_eq_beats(fill_gate[f]);
      if (decoder_model && fill_type[f] == FILL_DATA) wait_clk_abortable(DECODER_CYCLES);
      while (llr_hold && !session_abort) @(posedge clk);
      llr_in_fill = 1'b1;
      if (fill_reconf[f] && f != split_fill) reconfigure(f);
      #(SKEW_NS);
      for (int b = 0; b < fill_len[f] && !session_abort; b++) begin
        gap_clk(llr_gap());
        word = llr_mem[fill_start[f] + b];
        llr_tag = word[103:96];
        llr_data = word[95:0];
        llr_valid = 1'b1;
        taken = 1'b0;
        while (!taken && !session_abort) begin
          @(posedge clk);
          if (llr_ready === 1'b1) taken = 1'b1;
        end
        if (taken) begin
          llrs_taken++;
          if (b == 0) fill_first_cycle[f] = cycle;
          if (b == fill_len[f] - 1) fill_end_cycle[f] = cycle;
        end
        #(SKEW_NS);
        llr_valid = 1'b0;
        if (!taken) break;
        if (f == split_fill && b == 0) begin
          split_started = 1'b1;
          while (split_hold && !session_abort) @(posedge clk);
          #(SKEW_NS);
        end
      end
      llr_in_fill = 1'b0;
    end
    llr_in_fill = 1'b0;
  endtask

  task automatic clear_session();
    eq_index = 0;
    pass_index = 0;
    tones_taken = 0;
    llrs_taken = 0;
    session_fed = 1'b0;
    for (int j = 0; j < SYMBOL_MAX; j++) begin
      symbol_done[j] = 1'b0;
      symbol_late[j] = 1'b0;
      symbol_done_cycle[j] = 0;
    end
    for (int f = 0; f < FILL_MAX; f++) begin
      fill_first_cycle[f] = 0;
      fill_end_cycle[f] = 0;
      pass_last_cycle[f] = 0;
    end
  endtask

  // One replay of the case from its first tone and fill. A core reset ends it through session_abort.
  task automatic run_session(input bit final_checks);
    clear_session();
    session_abort = 1'b0;
    last_traffic = cycle;
    session_active = 1'b1;
    session_start = cycle;
    fork
      if (tone_source == SOURCE_HELD) feed_tones();
      else feed_tones_patterned();
      feed_llrs();
    join
    session_fed = 1'b1;
    wait_eq_beats(n_eq);
    if (!session_abort && final_checks) begin
      wait_clk(200);
      wait_not_busy();
      check_h();
      if (eq_index != n_eq) fail($sformatf("received %0d of %0d eq beats", eq_index, n_eq));
    end
    session_active = 1'b0;
  endtask

  // The first access after a core reset is a STATUS read, then the registers come back.
  task automatic restore_after_core_reset(input logic [31:0] config_value);
    logic [31:0] status;
    logic error;
    wait (rst_n === 1'b1);
    apb_read(ADDR_STATUS, status, error);
    if (error !== 1'b0) fail("STATUS read in the first pclk cycle after core reset gave apb_pslverr");
    else if (status[0] !== 1'b0) fail($sformatf("STATUS.BUSY is 1 right after core reset (STATUS %08h)", status));
    restore_registers(config_value);
  endtask

  // RESET TRIALS

  function automatic bit phase_seen(input int kind);
    if (core_high_edges < 8) return 1'b0;
    case (kind)
      PHASE_TONE_TAKEN: return tone_valid && tone_ready === 1'b1;
      PHASE_TONE_WAITING: return tone_valid && tone_ready !== 1'b1;
      PHASE_LLR_TAKEN: return llr_valid && llr_ready === 1'b1 && !llr_tag[7];
      PHASE_LLR_WAITING: return llr_valid && llr_ready !== 1'b1;
      PHASE_EQ_TAKEN: return eq_valid === 1'b1 && eq_ready;
      PHASE_EQ_STALLED: return eq_valid === 1'b1 && !eq_ready;
      PHASE_FILL_END: return llr_valid && llr_ready === 1'b1 && llr_tag[7];
      PHASE_TONE_FIRST: return tone_valid && tone_ready === 1'b1 && tone_first;
      PHASE_EQ_LAST: return eq_valid === 1'b1 && eq_last === 1'b1;
      default: return 1'b1;
    endcase
  endfunction

  function automatic string phase_name(input int kind);
    case (kind)
      PHASE_TONE_TAKEN: return "tone beat taken";
      PHASE_TONE_WAITING: return "tone beat waiting";
      PHASE_LLR_TAKEN: return "LLR beat taken";
      PHASE_LLR_WAITING: return "LLR beat waiting";
      PHASE_EQ_TAKEN: return "eq beat taken";
      PHASE_EQ_STALLED: return "eq beat stalled";
      PHASE_FILL_END: return "end-of-fill beat taken";
      PHASE_TONE_FIRST: return "first tone of a symbol taken";
      PHASE_EQ_LAST: return "last eq beat of a pass offered";
      default: return "random cycle";
    endcase
  endfunction

  function automatic int phase_skip(input int kind);
    case (kind)
      PHASE_TONE_TAKEN: return rnd_range(RNG_TRIAL, 0, n_tones > 2048 ? 2047 : n_tones - 1);
      PHASE_LLR_TAKEN: return rnd_range(RNG_TRIAL, 0, n_llr > 400 ? 399 : n_llr - 1);
      PHASE_EQ_TAKEN: return rnd_range(RNG_TRIAL, 0, n_eq > 1500 ? 1499 : (n_eq > 0 ? n_eq - 1 : 0));
      PHASE_EQ_STALLED: return rnd_range(RNG_TRIAL, 0, 60);
      PHASE_FILL_END: return rnd_range(RNG_TRIAL, 0, 2);
      PHASE_TONE_FIRST: return rnd_range(RNG_TRIAL, 1, 2);
      PHASE_ANY: return rnd_range(RNG_TRIAL, 0, 12000);
      default: return rnd_range(RNG_TRIAL, 0, 20);
    endcase
  endfunction

  // Wait mid-cycle for the chosen kind of transfer. Gives up once the session has nothing left to send.
  task automatic wait_phase(input int kind, input int skip, output bit found);
    real fraction;
    int seen;
    fraction = 0.1 + 0.2 * real'(rnd_range(RNG_TRIAL, 0, 4));
    seen = 0;
    found = 1'b0;
    forever begin
      mid_clk(fraction);
      if (phase_seen(kind)) begin
        if (seen >= skip) begin
          found = 1'b1;
          break;
        end
        seen++;
      end
      if (session_fed && eq_index >= n_eq) break;
    end
  endtask

  // Core reset at the chosen phase
  task automatic core_reset_trial(input int trial, input int kind, input int length);
    bit found;
    logic [31:0] status;
    logic [31:0] data;
    logic error;
    string where;
    wait (rst_n === 1'b1);
    wait_phase(kind, phase_skip(kind), found);
    where = phase_name(kind);
    if (!found) where = {where, " not reached, traffic done"};
    $display("TRIAL %0d: rst_n low for %0d cycles at %0.3f ns, clk cycle %0d, %s; taken so far: %0d tones, %0d LLR beats, %0d eq beats",
             trial, length, $realtime, cycle, where, tones_taken, llrs_taken, eq_index);
    start_core_reset(length);
    if (length >= 120) begin
      wait_clk(40);
      read_status(status);
      if (rst_n === 1'b0 && status[1] !== 1'b1) fail($sformatf("STATUS.CORE_RESET is 0 during a core reset (STATUS %08h)", status));
      apb_read(ADDR_H_DATA0, data, error);
      if (rst_n === 1'b0 && error !== 1'b1) fail("H_DATA0 read during a core reset ended without apb_pslverr");
    end
    stop_session_in_reset(length);
  endtask

  // RUNS

  task automatic run_workload();
    logic [31:0] id;
    logic error;
    longint start;
    longint stop;
    longint worst;
    longint deadline;
    int iterations;
    int pass;

    apb_read(ADDR_ID, id, error);
    if (error !== 1'b0 || id[31:8] !== ID_CODE) fail($sformatf("ID read %08h, error %0b", id, error));

    apply_setup();
    pace_symbols = 1'b1;
    decoder_model = 1'b1;
    eq_mode = EQ_HIGH;
    run_session(1'b1);

    // iteration_cycles: from the edge at which a data fill's passes can start (its end beat, its
    // symbol's last tone and the previous pass's last eq beat all taken) to the edge at which the
    // last eq beat of its equalization pass is taken. It is larger than the core's own span (first
    // read of the update pass to the last output beat) by the mapper's hand-off and the output
    // registers, a few cycles each.
    worst = 0;
    iterations = 0;
    for (int f = 0; f < n_fills; f++) begin
      pass = fill_pass[f];
      if (fill_type[f] == FILL_DATA && pass >= 0 && pass < pass_index) begin
        start = fill_end_cycle[f];
        if (fill_symbol[f] < n_symbols && symbol_done_cycle[fill_symbol[f]] > start) start = symbol_done_cycle[fill_symbol[f]];
        if (pass > 0 && pass_last_cycle[pass - 1] > start) start = pass_last_cycle[pass - 1];
        stop = pass_last_cycle[pass];
        $display("ITERATION fill %0d (symbol %0d): start clk cycle %0d, last eq beat %0d, %0d cycles",
                 f, fill_symbol[f], start, stop, stop - start);
        if (stop - start > worst) worst = stop - start;
        iterations++;
      end
    end
    if (iterations == 0) fail("the workload has no data fill to time");

    // every pass of a symbol ends before the next symbol's tones are complete
    for (int f = 0; f < n_fills; f++) begin
      pass = fill_pass[f];
      if (pass >= 0 && pass < pass_index && fill_symbol[f] < n_symbols) begin
        if (fill_symbol[f] + 1 < n_symbols) deadline = symbol_done_cycle[fill_symbol[f] + 1];
        else deadline = session_start + longint'(fill_symbol[f] + 1) * SYMBOL_CYCLES + 1024;
        if (pass_last_cycle[pass] > deadline) begin
          fail($sformatf("symbol %0d fell behind: pass of fill %0d ended at clk cycle %0d, the next symbol's tones were complete at %0d",
                         fill_symbol[f], f, pass_last_cycle[pass], deadline));
        end
      end
    end

    $display("FIGURE iteration_cycles %0d", worst);
    $display("FIGURE lanes %0d", id[7:0]);
  endtask

  task automatic run_replay(input bit gaps, input int mode);
    tone_gaps = gaps;
    llr_gaps = gaps;
    eq_mode = mode;
    apply_setup();
    run_session(1'b1);
  endtask

  // APB RESET WITHOUT A REWRITE
  // presetn alone before the first fill with an equalization pass, and no register written after
  // it. The registers must read their reset values, while the later fills still run on the CTRL,
  // CONFIG and NOISE that the core took before the reset.
  task automatic apb_reset_settings_kept();
    int first;
    first = n_fills;
    for (int f = n_fills - 1; f >= 0; f--) begin
      if (fill_pass[f] >= 0) first = f;
    end
    if (first == 0 || first == n_fills) begin
      fail("the case has no fill ahead of its first fill with an equalization pass");
      return;
    end
    for (int f = first; f < n_fills; f++) begin
      if (fill_reconf[f]) fail($sformatf("fill %0d rewrites CONFIG after the APB reset", f));
    end

    wait (fill_now == first - 1 && llr_in_fill);
    llr_hold = 1'b1;
    while (llr_in_fill) @(posedge clk);
    mid_pclk();
    $display("APB RESET before fill %0d at %0.3f ns, clk cycle %0d, no register written after it", first, $realtime, cycle);
    pulse_apb_reset(APB_RESET_MIN);
    apb_expect(ADDR_CTRL, 32'hFFFFFFFF, 32'h0, "CTRL after presetn");
    apb_expect(ADDR_CONFIG, 32'hFFFFFFFF, 32'h0, "CONFIG after presetn");
    apb_expect(ADDR_NOISE, 32'hFFFFFFFF, 32'h0, "NOISE after presetn");
    wait_clk(SETTLE_CYCLES);
    llr_hold = 1'b0;
  endtask

  task automatic run_cfg_hold();
    apply_setup();
    eq_mode = EQ_HIGH;
    fork
      run_session(1'b1);
      apb_reset_settings_kept();
    join
  endtask

  task automatic run_core_reset();
    int kind;
    int length;
    apply_setup();
    tone_gaps = 1'b1;
    llr_gaps = 1'b1;
    eq_mode = EQ_RANDOM;
    for (int trial = 0; trial < trials; trial++) begin
      kind = trial % PHASE_KINDS;
      length = (trial % 2 == 0) ? CORE_RESET_MIN : rnd_range(RNG_TRIAL, 120, 200);
      fork
        run_session(1'b0);
        core_reset_trial(trial, kind, length);
        if (trial > 0) restore_after_core_reset(setup_config);
      join
      $display("TRIAL %0d: session stopped with %0d tones, %0d LLR beats, %0d eq beats taken, all eq beats as expected so far",
               trial, tones_taken, llrs_taken, eq_index);
    end

    // clean replay, offered from the first cycle after the last reset, behind a tone that must be dropped
    tone_gaps = 1'b0;
    llr_gaps = 1'b0;
    eq_mode = EQ_HIGH;
    stray_tone = 1'b1;
    fork
      run_session(1'b1);
      if (trials > 0) restore_after_core_reset(setup_config);
    join
  endtask

  // presetn while a COEF access is in each of its pclk cycles, then the first access after it
  task automatic apb_reset_sweep(input int set, input logic [63:0] word);
    logic [31:0] data;
    logic [31:0] status;
    logic error;
    int waits;
    bit aborted;
    int normal_waits;
    logic [63:0] readback;
    logic [63:0] next_word;

    apb_transfer(1'b0, coef_addr(0, set, 0), 32'h0, data, error, normal_waits, aborted);
    if (error !== 1'b0 || data !== word[31:0]) fail($sformatf("COEF read before the sweep: %08h, error %0b", data, error));
    $display("SWEEP COEF read takes %0d wait states", normal_waits);

    for (int k = 0; k <= normal_waits + 2; k++) begin
      fork
        begin
          apb_transfer(1'b0, coef_addr(0, set, 0), 32'h0, data, error, waits, aborted);
          if (!aborted && (error !== 1'b0 || data !== word[31:0])) begin
            fail($sformatf("COEF read completed under presetn at pclk cycle %0d: data %08h error %0b", k, data, error));
          end
        end
        begin
          repeat (k + 1) @(posedge pclk);
          #(APB_HALF_NS * 0.6);
          pulse_apb_reset(APB_RESET_MIN);
        end
      join
      apb_read(ADDR_STATUS, status, error);
      if (error !== 1'b0 || status[0] !== 1'b0) fail($sformatf("STATUS after presetn at pclk cycle %0d: %08h error %0b", k, status, error));
      coef_expect(0, set, word, $sformatf("after presetn at read cycle %0d", k));
    end

    for (int k = 0; k <= normal_waits + 2; k++) begin
      next_word = {rnd(RNG_APB), rnd(RNG_APB)};
      apb_write_ok(coef_addr(1, set, 0), next_word[31:0]);
      fork
        apb_transfer(1'b1, coef_addr(1, set, 1), next_word[63:32], data, error, waits, aborted);
        begin
          repeat (k + 1) @(posedge pclk);
          #(APB_HALF_NS * 0.6);
          pulse_apb_reset(APB_RESET_MIN);
        end
      join
      coef_read_word(1, set, readback, error);
      if (error !== 1'b0 || (readback !== word && readback !== next_word)) begin
        fail($sformatf("COEF write under presetn at pclk cycle %0d left %016h, expected old %016h or new %016h",
                       k, readback, word, next_word));
      end
      word = readback;
    end
  endtask

  // presetn in the pclk cycle in which a COEF read raises its request, so that the request lasts one
  // pclk cycle. The read starts from pclk edges spread over twelve positions within a clk cycle, as
  // far as the clock ratio gives them. At some of them the core sees the request fall before the
  // memory answers, and it must then finish the read and drop the result.
  task automatic apb_reset_request_sweep(input int set, input logic [63:0] word);
    logic [31:0] data;
    logic [31:0] status;
    logic error;
    int waits;
    bit aborted;
    for (int position = 0; position < 12; position++) begin
      for (int waited = 0; waited < 64; waited++) begin
        @(posedge pclk);
        if (int'($floor(12.0 * ($realtime - clk_edge_ns) / period_ns)) % 12 == position) break;
      end
      fork
        begin
          apb_transfer(1'b0, coef_addr(0, set, 0), 32'h0, data, error, waits, aborted);
          if (!aborted && (error !== 1'b0 || data !== word[31:0])) begin
            fail($sformatf("COEF read completed under presetn at clk position %0d: data %08h error %0b", position, data, error));
          end
        end
        begin
          repeat (4) @(posedge pclk);
          #(APB_HALF_NS * 0.6);
          pulse_apb_reset(APB_RESET_MIN);
        end
      join
      apb_read(ADDR_STATUS, status, error);
      if (error !== 1'b0 || status[0] !== 1'b0) fail($sformatf("STATUS after presetn at clk position %0d: %08h error %0b", position, status, error));
      coef_expect(0, set, word, $sformatf("after presetn at the request, clk position %0d", position));
    end
  endtask

  // rst_n at each clk cycle of a COEF read: the read ends with apb_pslverr or with its data
  task automatic core_reset_sweep(input int set, input logic [63:0] word);
    logic [31:0] data;
    logic [31:0] status;
    logic error;
    int waits;
    bit aborted;
    int macro;
    int half;
    for (int d = 0; d < 84; d += 2) begin
      macro = (d / 2) % 2;
      half = (d / 4) % 2;
      fork
        begin
          apb_transfer(1'b0, coef_addr(macro, set, half), 32'h0, data, error, waits, aborted);
          if (aborted) fail($sformatf("COEF read under rst_n at clk offset %0d: no end", d));
          else if (error !== 1'b1 && data !== word[32*half +: 32]) begin
            fail($sformatf("COEF read under rst_n at clk offset %0d: data %08h without apb_pslverr, expected %08h",
                           d, data, word[32*half +: 32]));
          end
        end
        begin
          wait_clk(d);
          #(period_ns * 0.3);
          pulse_core_reset(CORE_RESET_MIN);
        end
      join
      apb_read(ADDR_STATUS, status, error);
      if (error !== 1'b0 || status[0] !== 1'b0) fail($sformatf("STATUS after rst_n at clk offset %0d: %08h error %0b", d, status, error));
      wait_core_reset_bit(1'b0);
      apb_expect(coef_addr(macro, set, half), 32'hFFFFFFFF, word[32*half +: 32],
                 $sformatf("COEF after rst_n at clk offset %0d", d));
    end
  endtask

  // presetn while the core runs: hold the next fill back, reset, and rewrite the registers at once
  task automatic apb_reset_in_session(input bit check_busy, input bit both);
    logic [31:0] status;
    logic [31:0] data;
    logic error;
    llr_hold = 1'b1;
    while (llr_in_fill && !session_abort) @(posedge clk);
    if (check_busy) begin
      read_status(status);
      if (status[0] !== 1'b1) fail($sformatf("STATUS.BUSY is 0 with a pass stalled (STATUS %08h)", status));
    end
    mid_pclk();
    if (both) begin
      $display("APB AND CORE RESET at %0.3f ns, clk cycle %0d, eq beat %0d", $realtime, cycle, eq_index);
      presetn = 1'b0;
      start_core_reset(CORE_RESET_MIN);
      fork
        pulse_apb_reset(APB_RESET_MIN);
      join_none
      stop_session_in_reset(CORE_RESET_MIN);
      llr_hold = 1'b0;
      return;
    end
    $display("APB RESET at %0.3f ns, clk cycle %0d, eq beat %0d", $realtime, cycle, eq_index);
    pulse_apb_reset(APB_RESET_MIN);
    apb_read(ADDR_STATUS, status, error);
    if (error !== 1'b0) fail("STATUS read in the first pclk cycle after presetn gave apb_pslverr");
    else if (check_busy && status[0] !== 1'b1) fail($sformatf("STATUS.BUSY read 0 right after presetn with a pass stalled (STATUS %08h)", status));
    restore_registers(config_now);
    apb_read(ADDR_CONFIG, data, error);
    if (error !== 1'b0 || data[15:0] !== config_now[15:0]) fail($sformatf("CONFIG written after presetn reads %08h", data));
    wait_clk(SETTLE_CYCLES);
    llr_hold = 1'b0;
  endtask

  task automatic run_apb_reset();
    int set;
    logic [63:0] word;
    int wait_cycles;

    // crossings under reset, with the core idle
    set = unused_coef_set(0);
    word = {rnd(RNG_APB), rnd(RNG_APB)};
    coef_write(0, set, word);
    coef_write(1, set, word);
    apb_reset_sweep(set, word);
    apb_reset_request_sweep(set, word);
    coef_write(0, set, word);
    coef_write(1, set, word);
    core_reset_sweep(set, word);
    apply_setup();

    // random start states: rst_n alone, then presetn alone, then both, each at its minimum length
    tone_gaps = 1'b1;
    llr_gaps = 1'b1;
    eq_mode = EQ_RANDOM;
    wait_cycles = rnd_range(RNG_TRIAL, 300, 9000);
    fork
      run_session(1'b0);
      begin
        wait_clk(wait_cycles);
        mid_clk(0.5);
        $display("CORE RESET at %0.3f ns, clk cycle %0d, eq beat %0d", $realtime, cycle, eq_index);
        start_core_reset(CORE_RESET_MIN);
        stop_session_in_reset(CORE_RESET_MIN);
      end
    join
    fork
      run_session(1'b0);
      restore_after_core_reset(setup_config);
      begin
        wait (rst_n === 1'b1);
        wait_clk(rnd_range(RNG_TRIAL, 300, 9000));
        apb_reset_in_session(1'b0, 1'b0);
        wait_clk(rnd_range(RNG_TRIAL, 300, 6000));
        apb_reset_in_session(1'b0, 1'b1);
      end
    join

    // clean traffic, with presetn in mid-pass while eq_ready is held low
    tone_gaps = 1'b0;
    llr_gaps = 1'b0;
    eq_mode = EQ_HIGH;
    fork
      run_session(1'b1);
      restore_after_core_reset(setup_config);
      begin
        wait (rst_n === 1'b1);
        while (!(eq_valid === 1'b1 && pass_index < n_passes && pass_end[pass_index] - eq_index > 400)
               && !(session_fed && eq_index >= n_eq)) @(posedge clk);
        if (eq_valid === 1'b1) begin
          eq_force_low = 1'b1;
          wait_clk(200);
          apb_reset_in_session(1'b1, 1'b0);
          wait_clk(50);
          eq_force_low = 1'b0;
        end else begin
          fail("no equalization pass long enough to hold for the APB reset");
        end
      end
    join
  endtask

  task automatic check_reset_values();
    logic [31:0] data;
    logic error;
    apb_expect(ADDR_ID, 32'hFFFFFF00, {ID_CODE, 8'h00}, "ID");
    apb_expect(ADDR_CTRL, 32'hFFFFFFFF, 32'h0, "CTRL reset value");
    apb_expect(ADDR_CONFIG, 32'hFFFFFFFF, 32'h0, "CONFIG reset value");
    apb_expect(ADDR_NOISE, 32'hFFFFFFFF, 32'h0, "NOISE reset value");
    apb_expect(ADDR_STATUS, 32'hFFFFFFFF, 32'h0, "STATUS after reset");
    apb_expect(ADDR_H_INDEX, 32'hFFFFFFFF, 32'h0, "H_INDEX reset value");
    for (int s = 0; s < 4; s++) begin
      apb_read(ADDR_H_DATA0 + 12'(4 * s), data, error);
      if (error !== 1'b0) fail($sformatf("H_DATA%0d read with the core idle gave apb_pslverr", s));
    end
  endtask

  task automatic check_registers();
    logic [31:0] data;
    logic error;
    logic [31:0] pattern;
    logic [11:0] reserved [10];
    reserved = '{12'h014, 12'h018, 12'h01C, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h100, 12'h400, 12'h7FC};

    // bits [1:0] of the address are ignored
    for (int low = 1; low < 4; low++) apb_expect(ADDR_ID | 12'(low), 32'hFFFFFF00, {ID_CODE, 8'h00}, "ID at an unaligned address");

    // unmapped addresses
    measure_register_waits();
    foreach (reserved[i]) begin
      expect_decode_error(1'b0, reserved[i], 32'h0, "reserved address");
      expect_decode_error(1'b1, reserved[i], 32'hFFFFFFFF, "reserved address");
      expect_decode_error(1'b0, reserved[i], 32'h0, "reserved address after a write");
    end

    // read-only registers keep their value
    apb_read(ADDR_ID, data, error);
    apb_write(ADDR_ID, ~data, error);
    apb_expect(ADDR_ID, 32'hFFFFFFFF, data, "ID after a write");
    apb_write(ADDR_STATUS, 32'hFFFFFFFF, error);
    apb_expect(ADDR_STATUS, 32'h00000003, 32'h0, "STATUS after a write");

    // read-write registers
    for (int p = 0; p < 5; p++) begin
      case (p)
        0: pattern = 32'hFFFFFFFF;
        1: pattern = 32'h55555555;
        2: pattern = 32'hAAAAAAAA;
        3: pattern = 32'h00000000;
        default: pattern = rnd(RNG_APB);
      endcase
      apb_write_ok(ADDR_CTRL, pattern);
      apb_write_ok(ADDR_CONFIG, pattern);
      apb_write_ok(ADDR_NOISE, pattern);
      apb_write_ok(ADDR_H_INDEX, pattern);
      apb_expect(ADDR_CTRL, 32'h00000001, pattern, "CTRL");
      // MOD 7 may read back as 7 or as 6
      if (pattern[6:4] == 3'd7) begin
        apb_expect(ADDR_CONFIG, 32'h00007F03, pattern, "CONFIG");
        apb_read(ADDR_CONFIG, data, error);
        if (data[6:4] < 3'd6) fail($sformatf("CONFIG.MOD written 7 reads %0d", data[6:4]));
      end else begin
        apb_expect(ADDR_CONFIG, 32'h00007F73, pattern, "CONFIG");
      end
      apb_expect(ADDR_NOISE, 32'h0000FFFF, pattern, "NOISE");
      apb_expect(ADDR_H_INDEX, 32'h00000FFF, pattern, "H_INDEX");
    end
    apb_write_ok(ADDR_CTRL, 32'h0);
    apb_write_ok(ADDR_CONFIG, 32'h0);
    apb_write_ok(ADDR_NOISE, 32'h0);
    apb_write_ok(ADDR_H_INDEX, 32'h0);
  endtask

  task automatic check_coef_window();
    logic [63:0] words [8];
    int sets [8];
    int macros [8];
    logic [63:0] other;
    for (int i = 0; i < 8; i++) begin
      sets[i] = (i == 0) ? 0 : (i == 1) ? 127 : rnd_range(RNG_APB, 1, 126);
      macros[i] = i % 2;
      if (i >= 2 && sets[i] == sets[i - 1]) sets[i] = (sets[i] + 1) % 128;
      words[i] = {rnd(RNG_APB), rnd(RNG_APB)};
      coef_write(macros[i], sets[i], words[i]);
      coef_expect(macros[i], sets[i], words[i], "COEF just written");
    end
    // same set in the other macro
    other = ~words[0];
    coef_write(1, sets[0], other);
    coef_expect(1, sets[0], other, "COEF macro 1 at macro 0's set");
    coef_expect(0, sets[0], words[0], "COEF macro 0 after writing macro 1");
    for (int i = 1; i < 8; i++) begin
      if (!(sets[i] == sets[0] && macros[i] == 1)) coef_expect(macros[i], sets[i], words[i], "COEF read back later");
    end
    // a low half alone only fills the holding register
    other = {rnd(RNG_APB), rnd(RNG_APB)};
    apb_write_ok(coef_addr(macros[1], sets[1], 0), other[31:0]);
    coef_expect(macros[1], sets[1], words[1], "COEF after a low-half write alone");
    apb_write_ok(coef_addr(macros[1], sets[1], 1), other[63:32]);
    coef_expect(macros[1], sets[1], other, "COEF after the high half");
  endtask

  task automatic check_core_reset_access();
    logic [31:0] data;
    logic error;
    int waits;
    bit aborted;
    int set;
    logic [63:0] word;
    logic [63:0] readback;

    set = unused_coef_set(1);
    word = {rnd(RNG_APB), rnd(RNG_APB)};
    coef_write(0, set, word);
    mid_clk(0.4);
    start_core_reset(600);
    wait_clk(40);
    wait_core_reset_bit(1'b1);
    apb_transfer(1'b0, coef_addr(0, set, 0), 32'h0, data, error, waits, aborted);
    if (error !== 1'b1) fail("COEF read during a core reset ended without apb_pslverr");
    if (waits > 2) fail($sformatf("COEF read during a core reset took %0d wait states", waits));
    apb_transfer(1'b0, ADDR_H_DATA0, 32'h0, data, error, waits, aborted);
    if (error !== 1'b1) fail("H_DATA0 read during a core reset ended without apb_pslverr");
    if (waits > 2) fail($sformatf("H_DATA0 read during a core reset took %0d wait states", waits));
    apb_transfer(1'b1, coef_addr(0, set, 0), ~word[31:0], data, error, waits, aborted);
    apb_transfer(1'b1, coef_addr(0, set, 1), ~word[63:32], data, error, waits, aborted);
    if (error !== 1'b1) fail("COEF write during a core reset ended without apb_pslverr");
    if (waits > 2) fail($sformatf("COEF write during a core reset took %0d wait states", waits));
    apb_expect(ADDR_ID, 32'hFFFFFF00, {ID_CODE, 8'h00}, "ID during a core reset");
    apb_write_ok(ADDR_H_INDEX, 32'h123);
    apb_expect(ADDR_H_INDEX, 32'h00000FFF, 32'h123, "H_INDEX during a core reset");
    apb_write_ok(ADDR_H_INDEX, 32'h0);
    wait (rst_n === 1'b1);
    wait_core_reset_bit(1'b0);
    coef_read_word(0, set, readback, error);
    if (error !== 1'b0 || readback !== word) fail($sformatf("COEF after the failed write reads %016h, expected %016h", readback, word));
  endtask

  // Other CTRL, CONFIG and NOISE values during a held pass, restored before it goes on. The
  // compared outputs show that the pass kept the values it copied at its start. The next fill is
  // held back meanwhile, because the mapper copies CONFIG at a fill's first beat.
  task automatic registers_during_pass();
    logic [31:0] noise;
    logic [31:0] ctrl;
    logic [31:0] original;
    int waited;
    noise = 32'h0;
    ctrl = 32'h1;
    for (int i = 0; i < n_apb; i++) begin
      if (apb_mem[i][43:32] == ADDR_NOISE) noise = apb_mem[i][31:0];
      if (apb_mem[i][43:32] == ADDR_CTRL) ctrl = apb_mem[i][31:0];
    end
    llr_hold = 1'b1;
    for (waited = 0; llr_in_fill && waited < 400; waited++) @(posedge clk);
    if (!llr_in_fill) begin
      original = config_now;
      apb_write_ok(ADDR_NOISE, ~noise & 32'hFFFF);
      apb_write_ok(ADDR_CONFIG, original ^ 32'h0000_0051);
      apb_write_ok(ADDR_CTRL, 32'h0);
      apb_expect(ADDR_NOISE, 32'h0000FFFF, ~noise, "NOISE written during a pass");
      wait_clk(SETTLE_CYCLES);
      apb_write_ok(ADDR_NOISE, noise);
      apb_write_ok(ADDR_CONFIG, original);
      apb_write_ok(ADDR_CTRL, ctrl);
      wait_clk(SETTLE_CYCLES);
      $display("REGISTERS changed and restored during the pass at eq beat %0d", eq_index);
    end
    llr_hold = 1'b0;
  endtask

  // COEF traffic on sets the case does not use, and H_DATA0 while a pass is held
  task automatic apb_background();
    int set;
    int macro;
    int probes;
    logic [63:0] word;
    logic [31:0] status;
    logic [31:0] data;
    logic error;
    probes = 0;
    while (session_active && !(session_fed && eq_index >= n_eq)) begin
      set = unused_coef_set(rnd_range(RNG_APB, 2, 20));
      macro = rnd_range(RNG_APB, 0, 1);
      word = {rnd(RNG_APB), rnd(RNG_APB)};
      coef_write(macro, set, word);
      coef_expect(macro, set, word, "COEF during traffic");
      if (probes < 3 && eq_valid === 1'b1 && pass_index < n_passes && pass_end[pass_index] - eq_index > 400) begin
        eq_force_low = 1'b1;
        wait_clk(200);
        read_status(status);
        if (status[0] !== 1'b1) fail($sformatf("STATUS.BUSY is 0 with a pass stalled (STATUS %08h)", status));
        apb_read(ADDR_H_DATA0, data, error);
        if (error !== 1'b1 || data !== 32'h0) fail($sformatf("H_DATA0 read while BUSY: error %0b data %08h, expected apb_pslverr and 0", error, data));
        word = {rnd(RNG_APB), rnd(RNG_APB)};
        coef_write(macro, set, word);
        coef_expect(macro, set, word, "COEF while BUSY");
        registers_during_pass();
        $display("BUSY PROBE %0d at eq beat %0d done", probes, eq_index);
        eq_force_low = 1'b0;
        probes++;
      end
      wait_clk(rnd_range(RNG_APB, 20, 400));
    end
    if (probes == 0) fail("no pass was long enough to probe the registers while BUSY");
  endtask

  task automatic run_apb();
    check_reset_values();
    check_registers();
    check_coef_window();
    check_core_reset_access();
    apply_setup();
    eq_mode = EQ_HIGH;
    fork
      run_session(1'b1);
      begin
        wait (session_active);
        apb_background();
      end
    join
  endtask

  // DECODE ERRORS

  int register_waits;                       // wait states of a register access
  int decode_checks;

  task automatic measure_register_waits();
    logic [31:0] data;
    logic error;
    bit aborted;
    apb_transfer(1'b0, ADDR_ID, 32'h0, data, error, register_waits, aborted);
    if (error !== 1'b0 || data[31:8] !== ID_CODE) fail($sformatf("ID read gave %08h, error %0b", data, error));
  endtask

  task automatic expect_decode_error(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                     input string what);
    logic [31:0] data;
    logic error;
    int waits;
    bit aborted;
    string kind;
    kind = write ? "write" : "read";
    apb_transfer(write, addr, wdata, data, error, waits, aborted);
    if (error !== 1'b1) fail($sformatf("%s: %s of %03h ended without apb_pslverr", what, kind, addr));
    if (!write && data !== 32'h0) fail($sformatf("%s: read of %03h returned %08h", what, addr, data));
    if (waits != register_waits) begin
      fail($sformatf("%s: %s of %03h took %0d wait states, a register access %0d", what, kind, addr, waits, register_waits));
    end
    decode_checks++;
  endtask

  // word addresses 0x005 to 0x007 and 0x00D to 0x1FF, at any byte
  function automatic logic [11:0] random_unmapped();
    int word;
    word = rnd_range(RNG_APB, 0, 501);
    word = (word < 3) ? word + 5 : word + 10;
    return 12'(word << 2) | 12'(rnd_range(RNG_APB, 0, 3));
  endfunction

  // The second setup phase follows the first apb_pready with no idle cycle between them.
  task automatic apb_back_to_back(input bit write [2], input logic [11:0] addr [2], input logic [31:0] wdata [2],
                                  output logic [31:0] rdata [2], output logic error [2]);
    int waits;
    apb_acquire();
    @(posedge pclk);
    for (int n = 0; n < 2; n++) begin
      #(SKEW_NS);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write[n];
      apb_paddr = addr[n];
      apb_pwdata = write[n] ? wdata[n] : 32'h0;
      @(posedge pclk);
      #(SKEW_NS);
      apb_penable = 1'b1;
      waits = 0;
      do begin
        @(posedge pclk);
        waits++;
      end while (apb_pready !== 1'b1 && waits <= APB_WAIT_LIMIT);
      if (apb_pready !== 1'b1) fail($sformatf("APB access to %03h after another: no apb_pready", addr[n]));
      rdata[n] = apb_prdata;
      error[n] = apb_pslverr;
      apb_accesses++;
    end
    #(SKEW_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    last_progress = cycle;
    apb_release();
  endtask

  task automatic check_back_to_back(input bit write [2], input logic [11:0] addr [2], input logic [31:0] wdata [2],
                                    input logic [31:0] expected [2], input bit unmapped [2]);
    logic [31:0] rdata [2];
    logic error [2];
    apb_back_to_back(write, addr, wdata, rdata, error);
    for (int n = 0; n < 2; n++) begin
      if (error[n] !== unmapped[n]) begin
        fail($sformatf("%s of %03h after another access: apb_pslverr %b, expected %b",
                       write[n] ? "write" : "read", addr[n], error[n], unmapped[n]));
      end
      if (!write[n] && rdata[n] !== expected[n]) begin
        fail($sformatf("read of %03h after another access returned %08h, expected %08h", addr[n], rdata[n], expected[n]));
      end
      if (unmapped[n]) decode_checks++;
    end
  endtask

  task automatic run_decode();
    logic [31:0] data;
    logic error;
    int waits;
    int first_waits;
    bit aborted;
    logic [11:0] ends [4];
    logic [11:0] middle [6];
    logic [11:0] read_only [6];
    logic [11:0] addr;
    logic [31:0] value;
    logic [63:0] word;

    decode_checks = 0;
    ends = '{12'h014, 12'h01C, 12'h034, 12'h7FC};
    // the low bits of some of these words name CTRL, CONFIG, NOISE and H_INDEX
    middle = '{12'h018, 12'h048, 12'h204, 12'h40C, 12'h420, 12'h7F8};
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_H_DATA0, 12'h028, 12'h02C, 12'h030};

    // first access after presetn, against a register read in the same place
    for (int write = 0; write < 2; write++) begin
      mid_pclk();
      pulse_apb_reset(APB_RESET_MIN);
      apb_transfer(1'b0, ADDR_STATUS, 32'h0, data, error, first_waits, aborted);
      if (error !== 1'b0) fail("STATUS read in the first pclk cycle after presetn gave apb_pslverr");
      mid_pclk();
      pulse_apb_reset(APB_RESET_MIN);
      register_waits = first_waits;
      expect_decode_error(write == 1, ends[write], 32'hFFFFFFFF, "first access after presetn");
    end

    // range ends and words inside, between register accesses
    measure_register_waits();
    apb_write_ok(ADDR_CONFIG, 32'h0000_2A62);
    apb_write_ok(ADDR_NOISE, 32'h0000_5A3C);
    word = {rnd(RNG_APB), rnd(RNG_APB)};
    coef_write(1, 100, word);
    for (int i = 0; i < 14; i++) begin
      addr = (i < 4) ? ends[i] : (i < 10) ? middle[i - 4] : random_unmapped();
      value = 32'(i) * 32'h111;
      apb_write_ok(ADDR_H_INDEX, value);
      expect_decode_error(1'b0, addr, 32'h0, "unmapped read after a register write");
      expect_decode_error(1'b1, addr, ~value, "unmapped write");
      apb_expect(ADDR_H_INDEX, 32'h00000FFF, value, "H_INDEX after an unmapped write");
      expect_decode_error(1'b0, addr | 12'h003, 32'h0, "unmapped read at the last byte of the word");
    end
    apb_expect(ADDR_CTRL, 32'hFFFFFFFF, 32'h0, "CTRL after unmapped writes");
    apb_expect(ADDR_CONFIG, 32'h00007F73, 32'h0000_2A62, "CONFIG after unmapped writes");
    apb_expect(ADDR_NOISE, 32'h0000FFFF, 32'h0000_5A3C, "NOISE after unmapped writes");
    coef_expect(1, 100, word, "after unmapped writes");
    for (int i = 0; i < 8; i++) begin
      expect_decode_error(rnd(RNG_APB) % 2 == 1, random_unmapped(), rnd(RNG_APB), "unmapped access after another");
    end

    // writes to read-only registers keep ending without an error
    foreach (read_only[i]) begin
      apb_transfer(1'b1, read_only[i], 32'hFFFFFFFF, data, error, waits, aborted);
      if (error !== 1'b0) fail($sformatf("write to read-only %03h gave apb_pslverr", read_only[i]));
      if (waits != register_waits) fail($sformatf("write to read-only %03h took %0d wait states", read_only[i], waits));
    end

    // no idle cycle between a register access and an unmapped one
    check_back_to_back('{1'b1, 1'b0}, '{ADDR_H_INDEX, 12'h014}, '{32'h0000_0ABC, 32'h0}, '{32'h0, 32'h0}, '{1'b0, 1'b1});
    check_back_to_back('{1'b0, 1'b0}, '{12'h7FC, ADDR_H_INDEX}, '{32'h0, 32'h0}, '{32'h0, 32'h0000_0ABC}, '{1'b1, 1'b0});
    check_back_to_back('{1'b1, 1'b1}, '{12'h034, ADDR_NOISE}, '{32'hFFFFFFFF, 32'h0000_1234}, '{32'h0, 32'h0}, '{1'b1, 1'b0});
    check_back_to_back('{1'b0, 1'b1}, '{ADDR_NOISE, 12'h01C}, '{32'h0, 32'hFFFFFFFF}, '{32'h0000_1234, 32'h0}, '{1'b0, 1'b1});
    check_back_to_back('{1'b1, 1'b0}, '{12'h420, 12'h018}, '{32'hFFFFFFFF, 32'h0}, '{32'h0, 32'h0}, '{1'b1, 1'b1});
    check_back_to_back('{1'b0, 1'b0}, '{ADDR_H_INDEX, ADDR_NOISE}, '{32'h0, 32'h0}, '{32'h0000_0ABC, 32'h0000_1234}, '{1'b0, 1'b0});

    // during a core reset and in the first cycle after it
    mid_clk(0.4);
    start_core_reset(600);
    wait_clk(40);
    wait_core_reset_bit(1'b1);
    apb_transfer(1'b0, ADDR_H_DATA0, 32'h0, data, error, waits, aborted);
    if (error !== 1'b1 || data !== 32'h0) begin
      fail($sformatf("H_DATA0 read during a core reset: error %0b data %08h, expected apb_pslverr and 0", error, data));
    end
    apb_transfer(1'b1, ADDR_H_DATA0, 32'hFFFFFFFF, data, error, waits, aborted);
    if (error !== 1'b0) fail("H_DATA0 write during a core reset gave apb_pslverr");
    if (waits != register_waits) fail($sformatf("H_DATA0 write during a core reset took %0d wait states", waits));
    expect_decode_error(1'b0, 12'h014, 32'h0, "unmapped read during a core reset");
    expect_decode_error(1'b1, 12'h7FC, 32'hFFFFFFFF, "unmapped write during a core reset");
    apb_expect(ADDR_STATUS, 32'h00000002, 32'h00000002, "STATUS during a core reset");
    wait (rst_n === 1'b1);
    expect_decode_error(1'b1, 12'h034, 32'hFFFFFFFF, "first access after a core reset");
    wait_core_reset_bit(1'b0);

    // unmapped accesses during a pass, whose outputs show that no setting changed
    apply_setup();
    eq_mode = EQ_HIGH;
    fork
      run_session(1'b1);
      begin
        wait (session_active);
        while (session_active && !(session_fed && eq_index >= n_eq)) begin
          expect_decode_error(rnd(RNG_APB) % 2 == 1, random_unmapped(), rnd(RNG_APB), "unmapped access during a pass");
          wait_clk(rnd_range(RNG_APB, 10, 200));
        end
      end
    join
    apb_expect(ADDR_CONFIG, 32'h00007F73, config_now, "CONFIG after the pass");
    $display("DECODE %0d unmapped accesses checked, wait states as for a register (%0d)", decode_checks, register_waits);
  endtask

  // TONE SOURCE PHASES

  // After the first symbol's last slot, tone_ready may be low for TONE_CLOSE_CYCLES cycles while
  // the sequencer moves the fill to the other buffer. Before that slot and up to the second
  // symbol's last slot, a buffer is always free or filling.
  task automatic watch_tone_ready(input int trial);
    int low;
    bit reported;
    longint sample;
    low = 0;
    reported = 1'b0;
    while (!symbol_done[1] && !session_abort) begin
      @(posedge clk);
      sample = cycle;
      if (tone_ready !== 1'b1 && !symbol_done[1] && !session_abort) begin
        if (symbol_done[0] && sample > symbol_done_cycle[0] && sample <= symbol_done_cycle[0] + longint'(TONE_CLOSE_CYCLES + 1)) begin
          low++;
        end else if (!reported) begin
          reported = 1'b1;
          fail($sformatf("trial %0d: tone_ready low at clk cycle %0d with a received-tone buffer free or filling (%0d tones taken)",
                         trial, sample, tones_taken));
        end
      end
    end
    if (session_abort) return;
    $display("TONE trial %0d (%s): tone_ready low for %0d cycles after the first symbol's last slot",
             trial, source_name(tone_source), low);
    if (low > TONE_CLOSE_CYCLES) fail($sformatf("trial %0d: tone_ready low for %0d cycles after a symbol's last slot", trial, low));
    if (tone_source == SOURCE_FULL) $display("FIGURE tone_close_cycles %0d", low);
  endtask

  // Each trial starts with both received-tone buffers free and sends both symbols before any
  // fill. A trial whose tones stop is ended by a core reset, which frees the buffers again.
  task automatic run_tone_phase();
    int sources [4];
    sources = '{SOURCE_EVEN, SOURCE_ODD, SOURCE_SHIFTING, SOURCE_FULL};
    if (n_symbols != 2) begin
      fail($sformatf("the tone_phase case has %0d symbols, the run needs 2", n_symbols));
      return;
    end
    apply_setup();
    eq_mode = EQ_HIGH;
    wait_clk(CLEAR_CYCLES);

    foreach (sources[trial]) begin
      tone_source = sources[trial];
      llr_hold = 1'b1;
      session_abort = 1'b0;
      clear_session();
      fork
        run_session(1'b1);
        watch_tone_ready(trial);
      join
      if (session_abort) begin
        llr_hold = 1'b0;
        mid_clk(0.5);
        pulse_core_reset(CORE_RESET_MIN);
        restore_after_core_reset(setup_config);
        wait_clk(CLEAR_CYCLES + SETTLE_CYCLES);
      end
    end
    tone_source = SOURCE_HELD;
  endtask

  // CONFIG BEHIND A FILL'S FIRST BEAT

  // The split fill's first beat follows the pilot fill's end beat in the next cycle, and CONFIG
  // takes the fill's new value before the rest is sent. Trial 0 writes it halfway through the
  // equalization pass of the data fill before them, trial 1 while both soft-symbol buffers hold
  // ended fills and no pass can run, because the data fill's symbol is held back.
  task automatic split_fill_control(input int trial, input bit idle);
    int data_fill;
    int pass;
    int first_beat;
    int target;
    logic [31:0] status;

    data_fill = split_fill - 2;
    pass = fill_pass[data_fill];
    first_beat = (pass > 0) ? pass_end[pass - 1] : 0;
    while (!split_started && !session_abort) @(posedge clk);
    if (session_abort) return;

    // where the first beat moved
    if (fill_first_cycle[split_fill] != fill_end_cycle[split_fill - 1] + 1) begin
      fail($sformatf("trial %0d: first beat of fill %0d taken at clk cycle %0d, the end beat of fill %0d at %0d",
                     trial, split_fill, fill_first_cycle[split_fill], split_fill - 1, fill_end_cycle[split_fill - 1]));
    end
    if (idle) begin
      if (eq_index != first_beat || symbol_done[fill_symbol[data_fill]]) begin
        fail($sformatf("trial %0d: the passes of fill %0d could run before CONFIG was written", trial, data_fill));
      end
      wait_clk(200);
      read_status(status);
      if (status[0] !== 1'b1) fail($sformatf("trial %0d: STATUS.BUSY is 0 with two ended fills waiting", trial));
    end else begin
      if (!symbol_done[fill_symbol[data_fill]] || eq_index >= pass_end[pass]) begin
        fail($sformatf("trial %0d: the passes of fill %0d were not running behind the first beat of fill %0d",
                       trial, data_fill, split_fill));
      end
      target = first_beat + (pass_end[pass] - first_beat) / 2;
      while (eq_index < target && !session_abort) @(posedge clk);
    end

    apb_write_ok(ADDR_CONFIG, {16'h0, fill_config[split_fill]});
    if (!idle && (eq_index <= first_beat || eq_index >= pass_end[pass])) begin
      fail($sformatf("trial %0d: CONFIG written at eq beat %0d, outside the equalization pass of fill %0d (beats %0d to %0d)",
                     trial, eq_index, data_fill, first_beat, pass_end[pass] - 1));
    end
    $display("TRIAL %0d: CONFIG %04h written at clk cycle %0d, eq beat %0d, behind the first beat of fill %0d",
             trial, fill_config[split_fill], cycle, eq_index, split_fill);
    wait_clk(SETTLE_CYCLES);
    tone_hold = 1'b0;
    while (!symbol_done[fill_symbol[split_fill]] && !session_abort) @(posedge clk);
    split_hold = 1'b0;
  endtask

  task automatic run_cfg_fill();
    split_fill = -1;
    for (int f = 0; f < n_fills; f++) begin
      if (fill_reconf[f]) split_fill = f;
    end
    if (split_fill < 2 || fill_type[split_fill - 1] != FILL_PILOT || fill_pass[split_fill - 2] < 0
        || fill_symbol[split_fill - 2] + 1 != fill_symbol[split_fill]) begin
      fail("the cfg_fill case needs a data fill, the next symbol's pilot fill and its reconfigured fill in a row");
      return;
    end
    apply_setup();
    eq_mode = EQ_HIGH;

    for (int trial = 0; trial < 2; trial++) begin
      if (trial > 0) begin
        apb_write_ok(ADDR_CONFIG, setup_config);
        wait_clk(SETTLE_CYCLES);
      end
      split_hold = 1'b1;
      split_started = 1'b0;
      tone_hold_from = (trial == 1) ? fill_symbol[split_fill - 2] : fill_symbol[split_fill];
      tone_hold = 1'b1;
      fork
        run_session(1'b1);
        split_fill_control(trial, trial == 1);
      join
    end
    split_fill = -1;
    tone_hold = 1'b0;
    tone_hold_from = SYMBOL_MAX;
  endtask

  // MAIN

  initial begin : main
    int unused;
    cycle = 0;
    clk_edge_ns = 0.0;
    last_progress = 0;
    last_traffic = 0;
    errors = 0;
    eq_mismatches = 0;
    h_mismatches = 0;
    eq_mode = EQ_HIGH;
    eq_force_low = 1'b0;
    llr_hold = 1'b0;
    llr_in_fill = 1'b0;
    session_active = 1'b0;
    session_abort = 1'b0;
    session_fed = 1'b0;
    stray_tone = 1'b0;
    tone_source = SOURCE_HELD;
    tone_hold_from = SYMBOL_MAX;
    tone_hold = 1'b0;
    split_fill = -1;
    split_hold = 1'b0;
    split_started = 1'b0;
    apb_lock = 1'b0;
    monitors_on = 1'b0;
    known_outputs = 1'b0;
    core_low_edges = 0;
    core_high_edges = 0;
    apb_low_edges = 0;
    apb_high_edges = 0;
    eq_was_stalled = 1'b0;
    eq_held = '0;
    eq_index = 0;
    pass_index = 0;
    fill_now = 0;
    last_status = '0;
    tone_handshakes = 0;
    llr_handshakes = 0;
    eq_handshakes = 0;
    apb_accesses = 0;
    eq_segment_left = 0;
    eq_segment_kind = 0;
    eq_toggle = 1'b0;
    tone_gaps = 1'b0;
    llr_gaps = 1'b0;
    pace_symbols = 1'b0;
    decoder_model = 1'b0;
    config_now = '0;
    for (int i = 0; i < 128; i++) coef_set_used[i] = 1'b0;
    for (int i = 0; i < RNG_COUNT; i++) rng_state[i] = 32'h1;

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    case_root = "tests/cases";
    void'($value$plusargs("cases=%s", case_root));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    trials = 12;
    void'($value$plusargs("trials=%d", trials));
    max_cycles = 3000000;
    void'($value$plusargs("max_cycles=%d", max_cycles));

    // The run handshakes is tone_phase and then cfg_fill, each on its own case.
    case_name = (test_name == "handshakes") ? "tone_phase" : test_name;
    load_case();
    power_on_reset();

    // seeded only now, since gate-level runs reseed the simulator's own generator
    unused = 0;
    for (int i = 0; i < test_name.len(); i++) unused = unused * 31 + int'(test_name[i]);
    seed_random(seed ^ unused);

    case (test_name)
      "workload": run_workload();
      "cfg_hold": run_cfg_hold();
      "stalls": run_replay(1'b1, EQ_RANDOM);
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "apb": run_apb();
      "decode": run_decode();
      "tone_phase": run_tone_phase();
      "cfg_fill": run_cfg_fill();
      "handshakes": begin
        run_tone_phase();
        wait_clk(20);
        case_name = "cfg_fill";
        load_case();
        mid_clk(0.5);
        pulse_core_reset(CORE_RESET_MIN);
        wait_clk(CLEAR_CYCLES);
        run_cfg_fill();
      end
      default: run_replay(1'b0, EQ_HIGH);
    endcase

    wait_clk(20);
    finish_bench();
  end

endmodule
