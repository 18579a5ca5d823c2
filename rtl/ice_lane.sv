// Channel lane: product A for the residual, then the update correction or the matched-filter terms.
module ice_lane #(
  parameter int RESIDUAL_DELAY = 1,
  parameter bit GROUP_END = 1'b1     // lane can hold the last record of a (tone, antenna) group
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               eq_pass,
  input  logic [2:0]         nss,

  // OPERANDS
  input  logic               op_valid,
  input  logic               op_flush,
  input  logic               op_last,
  input  logic [9:0]         op_slot,
  input  logic [1:0]         op_ant,
  input  logic [1:0]         op_strm,
  input  logic [31:0]        op_h,
  input  logic [31:0]        op_x,
  input  logic [31:0]        op_y,

  // RESIDUAL
  output logic               a_valid,
  output logic [1:0]         a_strm,
  output logic [1:0][17:0]   a_value,
  output logic [1:0][15:0]   a_y,
  input  logic [1:0][17:0]   e_value,

  // EARLY RECORD
  output logic               early_valid,
  output logic [1:0]         early_ant,
  output logic [1:0]         early_strm,
  output logic               early_last,
  output logic [19:0]        early_p,
  output logic [7:0]         early_v,

  // RECORD
  output logic               rec_valid,
  output logic               rec_flush,
  output logic [9:0]         rec_slot,
  output logic [1:0]         rec_ant,
  output logic [1:0]         rec_strm,
  output logic               rec_last,
  output logic [1:0][17:0]   rec_c,
  output logic [1:0][15:0]   rec_h,
  output logic [1:0][21:0]   rec_b
);

  typedef struct packed {
    logic       flush;
    logic       last;
    logic [9:0] slot;
    logic [1:0] ant;
    logic [1:0] strm;
    logic [7:0] v;
  } tag_t;

  typedef struct packed {
    tag_t        tag;
    logic [31:0] h;
  } fields_t;

  function automatic logic [17:0] saturate18(input logic signed [22:0] value);
    if (value > 23'sd131071) begin
      return 18'h1ffff;
    end else if (value < -23'sd131072) begin
      return 18'h20000;
    end
    return value[17:0];
  endfunction

  function automatic logic [21:0] saturate22(input logic signed [22:0] value);
    if (value > 23'sd2097151) begin
      return 22'h1fffff;
    end else if (value < -23'sd2097152) begin
      return 22'h200000;
    end
    return value[21:0];
  endfunction

  // PRODUCT A, SUMS OF OPERANDS
  // A = H0 x takes three products: k1 = x_I (H_I + H_Q), k2 = H_I (x_Q - x_I)
  // and k3 = H_Q (x_I + x_Q), with A_I = k1 - k3 and A_Q = k1 + k2.
  logic               s1_valid;
  fields_t            s1_fields;
  logic [23:0]        s1_x;
  logic signed [16:0] s1_h_sum;
  logic signed [12:0] s1_x_difference;
  logic signed [12:0] s1_x_sum;
  logic               s1_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= op_valid;
    end
  end

  ice_icg u_s1_gate (
    .clk(clk),
    .enable(op_valid),
    .test_enable(test_enable),
    .gated_clk(s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_fields.tag <= '{
      flush: op_flush,
      last: op_last,
      slot: op_slot,
      ant: op_ant,
      strm: op_strm,
      v: op_x[31:24]
    };
    s1_fields.h <= op_h;
    s1_x <= op_x[23:0];
    s1_h_sum <= 17'(signed'(op_h[15:0])) + 17'(signed'(op_h[31:16]));
    s1_x_difference <= 13'(signed'(op_x[23:12])) - 13'(signed'(op_x[11:0]));
    s1_x_sum <= 13'(signed'(op_x[11:0])) + 13'(signed'(op_x[23:12]));
  end

  // PRODUCT A, PRODUCTS
  // Each product is split in two on its narrower side: x_I = x_high 2^6 +
  // x_low for k1, and the operand sums likewise for k2 and k3.
  logic signed [6:0]  x_i_low;
  logic signed [6:0]  x_difference_low;
  logic signed [6:0]  x_sum_low;

  assign x_i_low = {1'b0, s1_x[5:0]};
  assign x_difference_low = {1'b0, s1_x_difference[5:0]};
  assign x_sum_low = {1'b0, s1_x_sum[5:0]};

  logic               s2_valid;
  fields_t            s2_fields;
  logic [23:0]        s2_x;
  logic signed [22:0] s2_k1_high;
  logic signed [23:0] s2_k1_low;
  logic signed [22:0] s2_k2_high;
  logic signed [22:0] s2_k2_low;
  logic signed [22:0] s2_k3_high;
  logic signed [22:0] s2_k3_low;
  logic               s2_clk;
  logic               s2_x_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  ice_icg u_s2_gate (
    .clk(clk),
    .enable(s1_valid),
    .test_enable(test_enable),
    .gated_clk(s2_clk)
  );

  ice_icg u_s2_x_gate (
    .clk(clk),
    .enable(s1_valid && !eq_pass),
    .test_enable(test_enable),
    .gated_clk(s2_x_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_fields <= s1_fields;
    s2_k1_high <= signed'(s1_x[11:6]) * s1_h_sum;
    s2_k1_low <= x_i_low * s1_h_sum;
    s2_k2_high <= signed'(s1_fields.h[15:0]) * signed'(s1_x_difference[12:6]);
    s2_k2_low <= signed'(s1_fields.h[15:0]) * x_difference_low;
    s2_k3_high <= signed'(s1_fields.h[31:16]) * signed'(s1_x_sum[12:6]);
    s2_k3_low <= signed'(s1_fields.h[31:16]) * x_sum_low;
  end

  always_ff @(posedge s2_x_clk) begin
    s2_x <= s1_x;
  end

  // PRODUCT A, ROUNDING AND SATURATION
  // Stage 0 of the wait chain is the A register itself. The records then wait
  // RESIDUAL_DELAY cycles for e(r) of their group.
  logic signed [29:0] a_sum_i;
  logic signed [29:0] a_sum_q;
  logic             wait_valid [RESIDUAL_DELAY+1];
  fields_t          wait_fields [RESIDUAL_DELAY+1];
  logic [23:0]      wait_x [RESIDUAL_DELAY+1];
  logic [1:0][17:0] wait_a [RESIDUAL_DELAY+1];
  fields_t          s3_fields;
  logic [23:0]      s3_x;
  logic [1:0][17:0] s3_a;
  logic             s3_clk;
  logic             s3_x_clk;

  assign a_sum_i = (30'(s2_k1_high) <<< 6) + 30'(s2_k1_low)
                 - (30'(s2_k3_high) <<< 6) - 30'(s2_k3_low) + 30'sd512;
  assign a_sum_q = (30'(s2_k1_high) <<< 6) + 30'(s2_k1_low)
                 + (30'(s2_k2_high) <<< 6) + 30'(s2_k2_low) + 30'sd512;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i <= RESIDUAL_DELAY; i++) begin
        wait_valid[i] <= 1'b0;
      end
    end else begin
      wait_valid[0] <= s2_valid;
      for (int i = 1; i <= RESIDUAL_DELAY; i++) begin
        wait_valid[i] <= wait_valid[i-1];
      end
    end
  end

  ice_icg u_s3_gate (
    .clk(clk),
    .enable(s2_valid),
    .test_enable(test_enable),
    .gated_clk(s3_clk)
  );

  ice_icg u_s3_x_gate (
    .clk(clk),
    .enable(s2_valid && !eq_pass),
    .test_enable(test_enable),
    .gated_clk(s3_x_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_fields <= s2_fields;
    s3_a[0] <= saturate18(23'(a_sum_i >>> 10));
    s3_a[1] <= saturate18(23'(a_sum_q >>> 10));
  end

  always_ff @(posedge s3_x_clk) begin
    s3_x <= s2_x;
  end

  assign wait_fields[0] = s3_fields;
  assign wait_x[0] = s3_x;
  assign wait_a[0] = s3_a;

  assign a_valid = wait_valid[0];
  assign a_strm = s3_fields.tag.strm;
  assign a_value = s3_a;

  // y travels only as far as the residual, and only in lanes that end a group.
  if (GROUP_END) begin : g_y
    logic [31:0] s1_y;
    logic [31:0] s2_y;
    logic [31:0] s3_y;

    always_ff @(posedge s1_clk) begin
      s1_y <= op_y;
    end

    always_ff @(posedge s2_clk) begin
      s2_y <= s1_y;
    end

    always_ff @(posedge s3_clk) begin
      s3_y <= s2_y;
    end

    assign a_y[0] = s3_y[15:0];
    assign a_y[1] = s3_y[31:16];
  end else begin : g_no_y
    logic [31:0] unused_y;

    assign unused_y = op_y;
    assign a_y = '0;
  end

  // RESIDUAL WAIT
  for (genvar i = 1; i <= RESIDUAL_DELAY; i++) begin : g_wait
    fields_t          fields;
    logic [23:0]      x;
    logic [1:0][17:0] a;
    logic             fields_clk;
    logic             x_clk;
    logic             a_clk;

    ice_icg u_fields_gate (
      .clk(clk),
      .enable(wait_valid[i-1]),
      .test_enable(test_enable),
      .gated_clk(fields_clk)
    );

    ice_icg u_x_gate (
      .clk(clk),
      .enable(wait_valid[i-1] && !eq_pass),
      .test_enable(test_enable),
      .gated_clk(x_clk)
    );

    ice_icg u_a_gate (
      .clk(clk),
      .enable(wait_valid[i-1] && eq_pass),
      .test_enable(test_enable),
      .gated_clk(a_clk)
    );

    always_ff @(posedge fields_clk) begin
      fields <= wait_fields[i-1];
    end

    always_ff @(posedge x_clk) begin
      x <= wait_x[i-1];
    end

    always_ff @(posedge a_clk) begin
      a <= wait_a[i-1];
    end

    assign wait_fields[i] = fields;
    assign wait_x[i] = x;
    assign wait_a[i] = a;
  end

  // SQUARES OF H
  // p = rs(H_I^2 + H_Q^2, 12) is formed two stages ahead of b, so that the
  // equalizer has the norms of a tone before its last b arrives.
  logic signed [15:0] h_i;
  logic signed [15:0] h_q;
  logic [30:0]        square_i;
  logic [30:0]        square_q;
  logic               square_clk;

  assign h_i = wait_fields[RESIDUAL_DELAY-1].h[15:0];
  assign h_q = wait_fields[RESIDUAL_DELAY-1].h[31:16];

  ice_icg u_square_gate (
    .clk(clk),
    .enable(wait_valid[RESIDUAL_DELAY-1] && eq_pass),
    .test_enable(test_enable),
    .gated_clk(square_clk)
  );

  always_ff @(posedge square_clk) begin
    square_i <= 31'(h_i * h_i);
    square_q <= 31'(h_q * h_q);
  end

  // PRODUCT B, OPERANDS
  // Both passes form conj(P) Q on the same multipliers: P = H and Q = g =
  // sat(e + A) in an equalization pass, P = x and Q = e in an update pass.
  logic             ready_valid;
  fields_t          ready_fields;
  logic [23:0]      ready_x;
  logic [1:0][17:0] ready_a;

  assign ready_valid = wait_valid[RESIDUAL_DELAY];
  assign ready_fields = wait_fields[RESIDUAL_DELAY];
  assign ready_x = wait_x[RESIDUAL_DELAY];
  assign ready_a = wait_a[RESIDUAL_DELAY];

  logic               r1_valid;
  fields_t            r1_fields;
  logic [1:0][15:0]   r1_p;
  logic [1:0][17:0]   r1_q;
  logic [1:0][15:0]   r1_p_copy;   // copies halve the load on the multiplier inputs
  logic [1:0][17:0]   r1_q_copy;
  logic [19:0]        r1_power;
  logic               r1_clk;
  logic               r1_eq_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= ready_valid;
    end
  end

  ice_icg u_r1_gate (
    .clk(clk),
    .enable(ready_valid),
    .test_enable(test_enable),
    .gated_clk(r1_clk)
  );

  ice_icg u_r1_eq_gate (
    .clk(clk),
    .enable(ready_valid && eq_pass),
    .test_enable(test_enable),
    .gated_clk(r1_eq_clk)
  );

  always_ff @(posedge r1_eq_clk) begin
    r1_power <= 20'((32'(square_i) + 32'(square_q) + 32'd2048) >> 12);
  end

  always_ff @(posedge r1_clk) begin
    r1_fields <= ready_fields;
    if (eq_pass) begin
      r1_p <= ready_fields.h;
      r1_p_copy <= ready_fields.h;
      for (int part = 0; part < 2; part++) begin
        r1_q[part] <= saturate18(23'(signed'(e_value[part])) + 23'(signed'(ready_a[part])));
        r1_q_copy[part] <= saturate18(23'(signed'(e_value[part])) + 23'(signed'(ready_a[part])));
      end
    end else begin
      r1_p[0] <= 16'(signed'(ready_x[11:0]));
      r1_p[1] <= 16'(signed'(ready_x[23:12]));
      r1_p_copy[0] <= 16'(signed'(ready_x[11:0]));
      r1_p_copy[1] <= 16'(signed'(ready_x[23:12]));
      r1_q <= e_value;
      r1_q_copy <= e_value;
    end
  end

  // EARLY RECORD
  assign early_valid = r1_valid;
  assign early_ant = r1_fields.tag.ant;
  assign early_strm = r1_fields.tag.strm;
  assign early_last = r1_fields.tag.last;
  assign early_p = r1_power;
  assign early_v = r1_fields.tag.v;

  // PRODUCT B, PRODUCTS
  // Each product P Q is taken as P Q_high 2^9 + P Q_low.
  logic signed [15:0] p_i;
  logic signed [15:0] p_q;
  logic signed [8:0]  q_i_high;
  logic signed [8:0]  q_q_high;
  logic signed [9:0]  q_i_low;
  logic signed [9:0]  q_q_low;

  assign p_i = r1_p[0];
  assign p_q = r1_p[1];
  assign q_i_high = r1_q[0][17:9];
  assign q_q_high = r1_q[1][17:9];
  assign q_i_low = {1'b0, r1_q[0][8:0]};
  assign q_q_low = {1'b0, r1_q[1][8:0]};

  logic               b2_valid;
  fields_t            b2_fields;
  logic signed [24:0] b2_pi_qi_high;
  logic signed [25:0] b2_pi_qi_low;
  logic signed [24:0] b2_pq_qq_high;
  logic signed [25:0] b2_pq_qq_low;
  logic signed [24:0] b2_pi_qq_high;
  logic signed [25:0] b2_pi_qq_low;
  logic signed [24:0] b2_pq_qi_high;
  logic signed [25:0] b2_pq_qi_low;
  logic               b2_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b2_valid <= 1'b0;
    end else begin
      b2_valid <= r1_valid;
    end
  end

  ice_icg u_b2_gate (
    .clk(clk),
    .enable(r1_valid),
    .test_enable(test_enable),
    .gated_clk(b2_clk)
  );

  always_ff @(posedge b2_clk) begin
    b2_fields <= r1_fields;
    b2_pi_qi_high <= p_i * q_i_high;
    b2_pi_qi_low <= p_i * q_i_low;
    b2_pq_qq_high <= p_q * q_q_high;
    b2_pq_qq_low <= p_q * q_q_low;
    b2_pi_qq_high <= signed'(r1_p_copy[0]) * signed'(r1_q_copy[1][17:9]);
    b2_pi_qq_low <= signed'(r1_p_copy[0]) * signed'({1'b0, r1_q_copy[1][8:0]});
    b2_pq_qi_high <= signed'(r1_p_copy[1]) * signed'(r1_q_copy[0][17:9]);
    b2_pq_qi_low <= signed'(r1_p_copy[1]) * signed'({1'b0, r1_q_copy[0][8:0]});
  end

  // PRODUCT B, SUMS
  // b = rs(conj(H) g, 12) reaches +2^21 only for H and g both at their
  // negative limits, where it is clamped to the 22-bit record field.
  logic signed [35:0] b_sum_i;
  logic signed [35:0] b_sum_q;
  logic signed [35:0] round_b;

  assign round_b = eq_pass ? 36'sd2048 : 36'sd512;
  assign b_sum_i = (36'(b2_pi_qi_high) <<< 9) + 36'(b2_pi_qi_low)
                 + (36'(b2_pq_qq_high) <<< 9) + 36'(b2_pq_qq_low) + round_b;
  assign b_sum_q = (36'(b2_pi_qq_high) <<< 9) + 36'(b2_pi_qq_low)
                 - (36'(b2_pq_qi_high) <<< 9) - 36'(b2_pq_qi_low) + round_b;

  // UPDATE CORRECTION
  // u = sat(rs(e conj(x), 10)), then c = rs(u wg, 7) one stage later, so
  // update records leave one cycle after equalization records would.
  logic [7:0] weight;
  logic [7:0] weight_gain;
  logic [15:0] weight_85;

  assign weight = b2_fields.tag.v[7] ? 8'd0 : 8'd128 - b2_fields.tag.v;
  assign weight_85 = 16'(weight) * 16'd85 + 16'd128;

  always_comb begin
    case (nss)
      3'd1: weight_gain = weight;
      3'd2: weight_gain = 8'((9'(weight) + 9'd1) >> 1);
      3'd3: weight_gain = 8'(weight_85 >> 8);
      default: weight_gain = 8'((9'(weight) + 9'd2) >> 2);
    endcase
  end

  logic             u_valid;
  fields_t          u_fields;
  logic [1:0][17:0] u_value;
  logic [7:0]       u_wg;
  logic             u_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u_valid <= 1'b0;
    end else begin
      u_valid <= b2_valid && !eq_pass;
    end
  end

  ice_icg u_u_gate (
    .clk(clk),
    .enable(b2_valid && !eq_pass),
    .test_enable(test_enable),
    .gated_clk(u_clk)
  );

  always_ff @(posedge u_clk) begin
    u_fields <= b2_fields;
    u_value[0] <= saturate18(23'(b_sum_i >>> 10));
    u_value[1] <= saturate18(23'(b_sum_q >>> 10));
    u_wg <= weight_gain;
  end

  logic signed [26:0] c_sum_i;
  logic signed [26:0] c_sum_q;

  assign c_sum_i = signed'(u_value[0]) * signed'({1'b0, u_wg}) + 27'sd64;
  assign c_sum_q = signed'(u_value[1]) * signed'({1'b0, u_wg}) + 27'sd64;

  // RECORD OUTPUT
  logic    out_valid;
  tag_t    out_tag;
  logic    rec_clk;
  logic    rec_update_clk;
  logic    rec_eq_clk;
  logic    unused_v;

  assign out_valid = eq_pass ? b2_valid : u_valid;
  assign out_tag = eq_pass ? b2_fields.tag : u_fields.tag;
  assign unused_v = ^out_tag.v;   // v leaves with the early record

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= out_valid;
    end
  end

  ice_icg u_rec_gate (
    .clk(clk),
    .enable(out_valid),
    .test_enable(test_enable),
    .gated_clk(rec_clk)
  );

  ice_icg u_rec_update_gate (
    .clk(clk),
    .enable(u_valid),
    .test_enable(test_enable),
    .gated_clk(rec_update_clk)
  );

  ice_icg u_rec_eq_gate (
    .clk(clk),
    .enable(b2_valid && eq_pass),
    .test_enable(test_enable),
    .gated_clk(rec_eq_clk)
  );

  always_ff @(posedge rec_clk) begin
    rec_flush <= out_tag.flush;
    rec_last <= out_tag.last;
    rec_slot <= out_tag.slot;
    rec_ant <= out_tag.ant;
    rec_strm <= out_tag.strm;
  end

  always_ff @(posedge rec_update_clk) begin
    rec_c[0] <= 18'(c_sum_i >>> 7);
    rec_c[1] <= 18'(c_sum_q >>> 7);
    rec_h[0] <= u_fields.h[15:0];
    rec_h[1] <= u_fields.h[31:16];
  end

  always_ff @(posedge rec_eq_clk) begin
    rec_b[0] <= saturate22(23'(b_sum_i >>> 12));
    rec_b[1] <= saturate22(23'(b_sum_q >>> 12));
  end

endmodule
