// Mean and variance of one 16-QAM to 4096-QAM point a cycle, from the soft bits of its two axes.
module ice_mapper_point (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  input  logic [2:0]           bits,        // B, 2 to 6, constant while points are in flight
  input  logic                 in_valid,
  input  logic                 in_tag,
  input  logic [1:0][5:0][9:0] in_soft,     // t, signed, [axis][bit]
  input  logic [1:0][5:0][9:0] in_weight,   // 512 - rs(t t, 9)

  output logic                 out_valid,
  output logic                 out_tag,
  output logic [31:0]          out_record,  // {v, x_Q, x_I}
  output logic                 busy
);

  typedef logic signed [9:0]  soft_t;    // soft bit or prefix product, scale 2^9
  typedef logic signed [12:0] sum3_t;    // M for B = 2 and 3
  typedef logic signed [13:0] sum4_t;    // M for B = 4
  typedef logic signed [15:0] mean_t;    // M for B = 5 and 6, and the axis mean

  // rs(left right, 9)
  function automatic soft_t product9(input soft_t left, input soft_t right);
    logic signed [19:0] product;
    product = 20'(left) * 20'(right);
    return soft_t'((product + 20'sd256) >>> 9);
  endfunction

  // STAGE REGISTERS
  logic                     s1_valid, s2_valid, s3_valid, s4_valid;
  logic                     s1_tag, s2_tag, s3_tag, s4_tag;
  soft_t [1:0]              s1_t0, s1_t3, s1_t5, s1_p2, s1_q34;
  sum3_t [1:0]              s1_m;
  soft_t [1:0]              s2_t0, s2_t5, s2_p4;
  sum4_t [1:0]              s2_m;
  soft_t [1:0]              s3_t0;
  mean_t [1:0]              s3_m;
  mean_t [1:0]              s4_a;
  logic [20:0]              s1_var, s2_var, s3_var;
  logic [22:0]              s4_var;      // 3 times the variance sum

  logic                     s2_load, s3_load;
  logic                     s1_clk, s2_clk, s3_clk, s4_clk, s5_clk;

  // VARIANCE SUM
  // Both axes, bit i weighted by 4^(5 - i). The scaling down to 4^(B - 1 - i)
  // is left to the gain in S5.
  logic [1:0][5:0][20:0]    weight_term;
  logic [20:0]              variance_sum;

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int i = 0; i < 6; i++) begin
        weight_term[a][i] = (i < int'(bits)) ? (21'(in_weight[a][i]) << (2 * (5 - i))) : 21'd0;
      end
    end
  end

  assign variance_sum = weight_term[0][0] + weight_term[0][1] + weight_term[0][2] + weight_term[0][3]
                        + weight_term[0][4] + weight_term[0][5] + weight_term[1][0] + weight_term[1][1]
                        + weight_term[1][2] + weight_term[1][3] + weight_term[1][4] + weight_term[1][5];

  assign s2_load = s1_valid && (bits >= 3'd4);
  assign s3_load = s2_valid && (bits >= 3'd5);

  // VALID AND TAG
  logic enter_valid;
  logic enter_tag;

  always_comb begin
    case (bits)
      3'd2, 3'd3: {enter_valid, enter_tag} = {s1_valid, s1_tag};
      3'd4: {enter_valid, enter_tag} = {s2_valid, s2_tag};
      default: {enter_valid, enter_tag} = {s3_valid, s3_tag};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      out_valid <= 1'b0;
      s1_tag <= 1'b0;
      s2_tag <= 1'b0;
      s3_tag <= 1'b0;
      s4_tag <= 1'b0;
      out_tag <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      s2_valid <= s2_load;
      s3_valid <= s3_load;
      s4_valid <= enter_valid;
      out_valid <= s4_valid;
      s1_tag <= in_valid && in_tag;
      s2_tag <= s2_load && s1_tag;
      s3_tag <= s3_load && s2_tag;
      s4_tag <= enter_valid && enter_tag;
      out_tag <= s4_valid && s4_tag;
    end
  end

  assign busy = s1_valid || s2_valid || s3_valid || s4_valid || out_valid;

  // S1: P2, rs(t3 t4, 9) and M for B = 2 and 3
  // A sum m + rs(y, 9) is formed as (512 m + y + 256) >>> 9, so that each M
  // costs one carry chain after its last product.
  ice_icg u_s1_icg (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(test_enable),
    .gated_clk  (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    for (int a = 0; a < 2; a++) begin
      logic signed [21:0] product;
      logic signed [21:0] mean_sum;

      product = 22'(soft_t'(in_soft[a][1])) * 22'(soft_t'(in_soft[a][2]));
      mean_sum = 22'sd1048576 - 22'sd1024 * 22'(soft_t'(in_soft[a][1])) + product + 22'sd256;
      s1_t0[a] <= soft_t'(in_soft[a][0]);
      s1_t3[a] <= soft_t'(in_soft[a][3]);
      s1_t5[a] <= soft_t'(in_soft[a][5]);
      s1_p2[a] <= soft_t'((product + 22'sd256) >>> 9);
      s1_q34[a] <= product9(soft_t'(in_soft[a][3]), soft_t'(in_soft[a][4]));
      if (bits == 3'd2) begin
        s1_m[a] <= 13'sd1024 - sum3_t'(soft_t'(in_soft[a][1]));
      end else begin
        s1_m[a] <= sum3_t'(mean_sum >>> 9);
      end
    end
    s1_var <= variance_sum;
  end

  // S2: P4 and M for B = 4, that is 2 M3 - P3
  ice_icg u_s2_icg (
    .clk        (clk),
    .enable     (s2_load),
    .test_enable(test_enable),
    .gated_clk  (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    for (int a = 0; a < 2; a++) begin
      logic signed [23:0] mean_sum;

      mean_sum = 24'sd1024 * 24'(s1_m[a]) - 24'(s1_p2[a]) * 24'(s1_t3[a]) + 24'sd255;
      s2_t0[a] <= s1_t0[a];
      s2_t5[a] <= s1_t5[a];
      s2_p4[a] <= product9(s1_p2[a], s1_q34[a]);
      s2_m[a] <= sum4_t'(mean_sum >>> 9);
    end
    s2_var <= s1_var;
  end

  // S3: M for B = 5 (2 M4 + P4) and 6 (2 M5 - P5)
  ice_icg u_s3_icg (
    .clk        (clk),
    .enable     (s3_load),
    .test_enable(test_enable),
    .gated_clk  (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    for (int a = 0; a < 2; a++) begin
      logic signed [25:0] mean_sum;

      s3_t0[a] <= s2_t0[a];
      if (bits == 3'd5) begin
        s3_m[a] <= 2 * mean_t'(s2_m[a]) + mean_t'(s2_p4[a]);
      end else begin
        mean_sum = 26'sd2048 * 26'(s2_m[a]) + 26'sd1024 * 26'(s2_p4[a]) - 26'(s2_p4[a]) * 26'(s2_t5[a])
                   + 26'sd255;
        s3_m[a] <= mean_t'(mean_sum >>> 9);
      end
    end
    s3_var <= s2_var;
  end

  // S4: AXIS MEAN a = rs(t0 M, 9)
  soft_t [1:0]              enter_t0;
  mean_t [1:0]              enter_m;
  logic [20:0]              enter_var;

  always_comb begin
    case (bits)
      3'd2, 3'd3: begin
        for (int a = 0; a < 2; a++) begin
          enter_t0[a] = s1_t0[a];
          enter_m[a] = mean_t'(s1_m[a]);
        end
        enter_var = s1_var;
      end
      3'd4: begin
        for (int a = 0; a < 2; a++) begin
          enter_t0[a] = s2_t0[a];
          enter_m[a] = mean_t'(s2_m[a]);
        end
        enter_var = s2_var;
      end
      default: begin
        for (int a = 0; a < 2; a++) begin
          enter_t0[a] = s3_t0[a];
          enter_m[a] = s3_m[a];
        end
        enter_var = s3_var;
      end
    endcase
  end

  ice_icg u_s4_icg (
    .clk        (clk),
    .enable     (enter_valid),
    .test_enable(test_enable),
    .gated_clk  (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    for (int a = 0; a < 2; a++) begin
      logic signed [25:0] mean_sum;

      mean_sum = 26'(enter_t0[a]) * 26'(enter_m[a]) + 26'sd256;
      s4_a[a] <= mean_t'(mean_sum >>> 9);
    end
    s4_var <= 23'(enter_var) + 23'({enter_var, 1'b0});
  end

  // S5: NORMALIZATION
  // x = sat(rs(a KM, 15), 12). KV is 3 times a sum of powers of two, so
  // rs(Vs KV, 24) with Vs = (variance sum) / 4^(6 - B) is a sum of shifted
  // copies of 3 (variance sum), rounded at bit 31.
  logic [14:0] mean_gain;

  always_comb begin
    case (bits)
      3'd2: mean_gain = 15'd20724;
      3'd3: mean_gain = 15'd10112;
      3'd4: mean_gain = 15'd5026;
      3'd5: mean_gain = 15'd2510;
      default: mean_gain = 15'd1254;
    endcase
  end

  logic [39:0] spread_row1;
  logic [39:0] spread_row2;
  logic [39:0] spread_row3;
  logic [39:0] spread_row4;
  logic [8:0]  variance_rounded;

  always_comb begin
    case (bits)
      3'd2: spread_row1 = 40'(s4_var) << 12;
      3'd3: spread_row1 = 40'(s4_var) << 10;
      3'd4: spread_row1 = 40'(s4_var) << 8;
      3'd5: spread_row1 = 40'(s4_var) << 6;
      default: spread_row1 = 40'd0;
    endcase
    case (bits)
      3'd2: spread_row2 = 40'(s4_var) << 8;
      3'd3: spread_row2 = 40'(s4_var) << 4;
      default: spread_row2 = 40'd0;
    endcase
    spread_row3 = (bits == 3'd2) ? 40'(s4_var) << 4 : 40'd0;
    spread_row4 = (bits == 3'd2) ? 40'(s4_var) : 40'd0;
  end

  assign variance_rounded = 9'(((40'(s4_var) << 16) + spread_row1 + spread_row2 + spread_row3 + spread_row4
                                 + 40'h00_4000_0000) >> 31);

  ice_icg u_s5_icg (
    .clk        (clk),
    .enable     (s4_valid),
    .test_enable(test_enable),
    .gated_clk  (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    for (int a = 0; a < 2; a++) begin
      logic signed [31:0] scaled;
      logic signed [16:0] rounded;

      scaled = 32'(s4_a[a]) * 32'($signed({1'b0, mean_gain})) + 32'sd16384;
      rounded = 17'(scaled >>> 15);
      if (rounded > 17'sd2047) begin
        out_record[12 * a +: 12] <= 12'h7ff;
      end else if (rounded < -17'sd2048) begin
        out_record[12 * a +: 12] <= 12'h800;
      end else begin
        out_record[12 * a +: 12] <= rounded[11:0];
      end
    end
    out_record[31:24] <= variance_rounded[8] ? 8'd255 : variance_rounded[7:0];
  end

endmodule
