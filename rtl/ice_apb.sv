// APB registers and the pclk side of the crossings into the core.
module ice_apb (
  input  logic         pclk,
  input  logic         prst_sync_n,
  input  logic         prst_n,
  input  logic         prst_hs_n,
  input  logic         test_enable,

  // APB SLAVE
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  apb_paddr,      // bits [1:0] ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // CONFIGURATION HANDSHAKE
  output logic         p_cfg_req,
  output logic [29:0]  p_cfg_word,   // {enable, nss, mod, coef_set, noise_var}
  input  logic         cfg_ack,

  // CORE ACCESS HANDSHAKE
  output logic         p_acc_req,
  output logic [1:0]   p_acc_kind,
  output logic [11:0]  p_acc_addr,
  output logic [63:0]  p_acc_wdata,
  input  logic         acc_ack,
  input  logic         acc_err,
  input  logic [127:0] acc_rdata,

  // CORE STATE
  input  logic         core_busy,
  input  logic         core_up
);

  localparam logic [1:0] KIND_C_READ = 2'd0;
  localparam logic [1:0] KIND_C_WRITE = 2'd1;
  localparam logic [1:0] KIND_H_READ = 2'd2;

  // register word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_CONFIG = 10'h002;
  localparam logic [9:0] ADDR_NOISE = 10'h003;
  localparam logic [9:0] ADDR_STATUS = 10'h004;
  localparam logic [9:0] ADDR_H_INDEX = 10'h008;
  localparam logic [9:0] ADDR_H_DATA0 = 10'h009;
  localparam logic [9:0] ADDR_H_DATA1 = 10'h00A;
  localparam logic [9:0] ADDR_H_DATA2 = 10'h00B;
  localparam logic [9:0] ADDR_H_DATA3 = 10'h00C;

  localparam logic [23:0] ID_CODE = 24'h1CE001;

  // core access states
  localparam logic [1:0] ACC_IDLE = 2'd0;
  localparam logic [1:0] ACC_FREE = 2'd1;
  localparam logic [1:0] ACC_WAIT = 2'd2;
  localparam logic [1:0] ACC_CHECK = 2'd3;

  // CORE STATE SYNCHRONIZERS
  // These run on the early reset, so that after presetn they hold the core's
  // state before the first access can be taken.
  logic busy_sync;
  logic core_up_sync;
  logic cfg_ack_sync;
  logic acc_ack_sync;
  logic core_reset;

  ice_sync #(.STAGES(2)) u_busy_sync (
    .clk(pclk),
    .rst_n(prst_sync_n),
    .d(core_busy),
    .q(busy_sync)
  );

  ice_sync #(.STAGES(2)) u_core_up_sync (
    .clk(pclk),
    .rst_n(prst_sync_n),
    .d(core_up),
    .q(core_up_sync)
  );

  ice_sync #(.STAGES(2)) u_cfg_ack_sync (
    .clk(pclk),
    .rst_n(prst_sync_n),
    .d(cfg_ack),
    .q(cfg_ack_sync)
  );

  ice_sync #(.STAGES(2)) u_acc_ack_sync (
    .clk(pclk),
    .rst_n(prst_sync_n),
    .d(acc_ack),
    .q(acc_ack_sync)
  );

  assign core_reset = !core_up_sync;

  // INPUT REGISTERS
  logic        bus_sel;
  logic        bus_enable;
  logic        bus_write;
  logic [9:0]  bus_addr;
  logic [31:0] bus_wdata;

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      bus_sel <= 1'b0;
      bus_enable <= 1'b0;
      bus_write <= 1'b0;
      bus_addr <= '0;
      bus_wdata <= '0;
    end else begin
      bus_sel <= apb_psel;
      bus_enable <= apb_penable;
      bus_write <= apb_pwrite;
      bus_addr <= apb_paddr[11:2];
      bus_wdata <= apb_pwdata;
    end
  end

  // TRANSFER START
  // A transfer starts on its setup phase, or on an access phase whose setup
  // fell into a reset. The served flag keeps an answered access phase from
  // starting again in the two cycles before the bus moves on.
  logic [1:0] acc_state;
  logic       served;
  logic       start;
  logic       respond;

  assign start = (acc_state == ACC_IDLE) && !apb_pready && bus_sel && (!bus_enable || !served);

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      served <= 1'b0;
    end else if (respond) begin
      served <= 1'b1;
    end else if (start || !bus_sel || !bus_enable) begin
      served <= 1'b0;
    end
  end

  // DECODE
  logic        ctrl_enable;
  logic [1:0]  config_nss;
  logic [2:0]  config_mod;
  logic [6:0]  config_coef_set;
  logic [15:0] noise_var;
  logic [11:0] h_index;
  logic [31:0] coef_low;
  logic coef_hit;
  logic coef_half;
  logic unmapped;
  logic coef_low_write;
  logic core_access;
  logic h_read;
  logic [1:0] access_kind;
  logic [11:0] access_addr;

  assign coef_hit = bus_addr[9];
  assign coef_half = bus_addr[0];
  assign unmapped = !coef_hit && (bus_addr > ADDR_STATUS) && (bus_addr < ADDR_H_INDEX || bus_addr > ADDR_H_DATA3);
  assign coef_low_write = coef_hit && bus_write && !coef_half;
  assign h_read = !coef_hit && !bus_write && (bus_addr == ADDR_H_DATA0);
  assign core_access = (coef_hit && !(bus_write && !coef_half)) || h_read;

  always_comb begin
    if (h_read) begin
      access_kind = KIND_H_READ;
    end else if (bus_write) begin
      access_kind = KIND_C_WRITE;
    end else begin
      access_kind = KIND_C_READ;
    end
  end

  // CORE_RESET fails a core access at once.
  logic refuse;
  logic plain_write;

  assign refuse = start && (core_access || coef_low_write) && core_reset;
  assign plain_write = start && bus_write && !core_access && !refuse;
  assign access_addr = h_read ? {h_index[9:0], h_index[11:10]} : {4'b0000, bus_addr[8], bus_addr[7:1]};

  // CONTROL REGISTERS
  logic        config_write;
  logic        noise_write;
  logic        h_index_write;
  logic        config_clk;
  logic        noise_clk;
  logic        h_index_clk;
  logic        coef_low_clk;

  assign config_write = plain_write && (bus_addr == ADDR_CONFIG);
  assign noise_write = plain_write && (bus_addr == ADDR_NOISE);
  assign h_index_write = plain_write && (bus_addr == ADDR_H_INDEX);

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      ctrl_enable <= 1'b0;
    end else if (plain_write && bus_addr == ADDR_CTRL) begin
      ctrl_enable <= bus_wdata[0];
    end
  end

  ice_icg u_config_icg (
    .clk(pclk),
    .enable(config_write || !prst_n),
    .test_enable(test_enable),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!prst_n) begin
      config_nss <= '0;
      config_mod <= '0;
      config_coef_set <= '0;
    end else begin
      config_nss <= bus_wdata[1:0];
      config_mod <= bus_wdata[6:4];
      config_coef_set <= bus_wdata[14:8];
    end
  end

  ice_icg u_noise_icg (
    .clk(pclk),
    .enable(noise_write || !prst_n),
    .test_enable(test_enable),
    .gated_clk(noise_clk)
  );

  always_ff @(posedge noise_clk) begin
    if (!prst_n) begin
      noise_var <= '0;
    end else begin
      noise_var <= bus_wdata[15:0];
    end
  end

  ice_icg u_h_index_icg (
    .clk(pclk),
    .enable(h_index_write || !prst_n),
    .test_enable(test_enable),
    .gated_clk(h_index_clk)
  );

  always_ff @(posedge h_index_clk) begin
    if (!prst_n) begin
      h_index <= '0;
    end else begin
      h_index <= bus_wdata[11:0];
    end
  end

  ice_icg u_coef_low_icg (
    .clk(pclk),
    .enable((plain_write && coef_low_write) || !prst_n),
    .test_enable(test_enable),
    .gated_clk(coef_low_clk)
  );

  always_ff @(posedge coef_low_clk) begin
    if (!prst_n) begin
      coef_low <= '0;
    end else begin
      coef_low <= bus_wdata;
    end
  end

  // CONFIGURATION HANDSHAKE
  // A changed setting is sent as a whole word. After a core reset the word is
  // sent again, because the core's copy was reset.
  logic cfg_dirty;
  logic cfg_send;
  logic cfg_change;
  logic cfg_word_clk;

  assign cfg_change = config_write || noise_write || (plain_write && bus_addr == ADDR_CTRL);
  assign cfg_send = cfg_dirty && !p_cfg_req && !cfg_ack_sync && !core_reset;

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      cfg_dirty <= 1'b0;
    end else if (cfg_change || core_reset) begin
      cfg_dirty <= 1'b1;
    end else if (cfg_send) begin
      cfg_dirty <= 1'b0;
    end
  end

  // The request is reset ahead of its word, so the core never takes a word
  // that presetn is clearing.
  always_ff @(posedge pclk) begin
    if (!prst_hs_n) begin
      p_cfg_req <= 1'b0;
    end else if (core_reset) begin
      p_cfg_req <= 1'b0;
    end else if (cfg_send) begin
      p_cfg_req <= 1'b1;
    end else if (cfg_ack_sync) begin
      p_cfg_req <= 1'b0;
    end
  end

  ice_icg u_cfg_word_icg (
    .clk(pclk),
    .enable(cfg_send || !prst_n),
    .test_enable(test_enable),
    .gated_clk(cfg_word_clk)
  );

  always_ff @(posedge cfg_word_clk) begin
    if (!prst_n) begin
      p_cfg_word <= {1'b0, 3'd1, 3'd0, 7'd0, 16'd0};
    end else begin
      p_cfg_word[29] <= ctrl_enable;
      p_cfg_word[28:26] <= {1'b0, config_nss} + 3'd1;
      p_cfg_word[25:23] <= (config_mod == 3'd7) ? 3'd6 : config_mod;
      p_cfg_word[22:16] <= config_coef_set;
      p_cfg_word[15:0] <= noise_var;
    end
  end

  // CORE ACCESS
  // The core's answer is taken when its acknowledge arrives, then CORE_RESET
  // is watched for two more cycles. A core reset that cleared the answer
  // before it was taken shows on the synchronizer within that time.
  logic       check_count;
  logic       access_error;
  logic       access_abort;
  logic       access_take;
  logic       access_done;
  logic       p_acc_half;
  logic       acc_fields_clk;

  assign access_abort = (acc_state != ACC_IDLE) && core_reset;
  assign access_take = (acc_state == ACC_WAIT) && !core_reset && acc_ack_sync;
  assign access_done = (acc_state == ACC_CHECK) && !core_reset && check_count;

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      acc_state <= ACC_IDLE;
      check_count <= 1'b0;
      access_error <= 1'b0;
    end else begin
      if (access_abort) begin
        acc_state <= ACC_IDLE;
      end else begin
        case (acc_state)
          ACC_IDLE: begin
            if (start && core_access && !core_reset) begin
              acc_state <= ACC_FREE;
            end
          end
          ACC_FREE: begin
            if (!acc_ack_sync) begin
              acc_state <= ACC_WAIT;
            end
          end
          ACC_WAIT: begin
            if (acc_ack_sync) begin
              access_error <= acc_err;
              check_count <= 1'b0;
              acc_state <= ACC_CHECK;
            end
          end
          ACC_CHECK: begin
            check_count <= 1'b1;
            if (check_count) begin
              acc_state <= ACC_IDLE;
            end
          end
          default: begin
            acc_state <= ACC_IDLE;
          end
        endcase
      end
    end
  end

  // A new request waits in ACC_FREE until the previous acknowledge has fallen.
  always_ff @(posedge pclk) begin
    if (!prst_hs_n) begin
      p_acc_req <= 1'b0;
    end else if (access_abort || access_take) begin
      p_acc_req <= 1'b0;
    end else if (acc_state == ACC_FREE && !acc_ack_sync) begin
      p_acc_req <= 1'b1;
    end
  end

  ice_icg u_acc_fields_icg (
    .clk(pclk),
    .enable((start && core_access) || !prst_n),
    .test_enable(test_enable),
    .gated_clk(acc_fields_clk)
  );

  always_ff @(posedge acc_fields_clk) begin
    if (!prst_n) begin
      p_acc_kind <= '0;
      p_acc_addr <= '0;
      p_acc_wdata[63:32] <= '0;
      p_acc_half <= 1'b0;
    end else begin
      p_acc_kind <= access_kind;
      p_acc_addr <= access_addr;
      p_acc_wdata[63:32] <= bus_wdata;
      p_acc_half <= coef_half;
    end
  end

  assign p_acc_wdata[31:0] = coef_low;

  // H WORD
  // Streams 1 to 3 of the word read through H_DATA0, zero after a failed read.
  logic [95:0] h_word;
  logic        h_word_load;
  logic        h_word_clear;
  logic        h_word_clk;

  assign h_word_load = access_take && (p_acc_kind == KIND_H_READ);
  assign h_word_clear = (refuse && h_read) || (access_abort && p_acc_kind == KIND_H_READ);

  ice_icg u_h_word_icg (
    .clk(pclk),
    .enable(h_word_load || h_word_clear || !prst_n),
    .test_enable(test_enable),
    .gated_clk(h_word_clk)
  );

  always_ff @(posedge h_word_clk) begin
    if (!prst_n) begin
      h_word <= '0;
    end else if (h_word_clear) begin
      h_word <= '0;
    end else begin
      h_word <= acc_rdata[127:32];
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    case (bus_addr)
      ADDR_ID: read_value = {ID_CODE, 8'(ice_pkg::LANES)};
      ADDR_CTRL: read_value = {31'd0, ctrl_enable};
      ADDR_CONFIG: read_value = {17'd0, config_coef_set, 1'b0, config_mod, 2'd0, config_nss};
      ADDR_NOISE: read_value = {16'd0, noise_var};
      ADDR_STATUS: read_value = {30'd0, core_reset, busy_sync};
      ADDR_H_INDEX: read_value = {20'd0, h_index};
      ADDR_H_DATA1: read_value = h_word[31:0];
      ADDR_H_DATA2: read_value = h_word[63:32];
      ADDR_H_DATA3: read_value = h_word[95:64];
      default: read_value = '0;
    endcase
  end

  // RESPONSE
  logic        plain_respond;
  logic        decode_error;
  logic        rdata_load;
  logic [31:0] rdata_next;
  logic        rdata_clk;

  assign plain_respond = start && !core_access && !refuse;
  assign decode_error = start && unmapped;
  assign respond = plain_respond || refuse || access_abort || access_done;
  assign rdata_load = start || access_abort || access_take;

  always_comb begin
    rdata_next = '0;
    if (access_take && p_acc_kind != KIND_C_WRITE) begin
      if (p_acc_kind == KIND_H_READ || !p_acc_half) begin
        rdata_next = acc_rdata[31:0];
      end else begin
        rdata_next = acc_rdata[63:32];
      end
    end else if (plain_respond && !bus_write) begin
      rdata_next = read_value;
    end
  end

  ice_icg u_rdata_icg (
    .clk(pclk),
    .enable(rdata_load || !prst_n),
    .test_enable(test_enable),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!prst_n) begin
      apb_prdata <= '0;
    end else begin
      apb_prdata <= rdata_next;
    end
  end

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      apb_pslverr <= 1'b0;
    end else if (respond) begin
      apb_pslverr <= refuse || access_abort || (access_done && access_error) || decode_error;
    end else begin
      apb_pslverr <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!prst_hs_n) begin
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= respond;
    end
  end

endmodule
