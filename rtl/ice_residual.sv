// Residual e(r) of each (tone, antenna) group from the A terms of its four stream records.
module ice_residual
  import ice_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,
  input  logic [LANES-1:0]            a_valid,
  input  logic [LANES-1:0][1:0]       a_strm,
  input  logic [LANES-1:0][1:0][17:0] a_value,
  input  logic [LANES-1:0][1:0][15:0] a_y,
  output logic [LANES-1:0][1:0][17:0] e_value
);

  // GROUP GEOMETRY
  // A group of four records can straddle two cycles unless LANES is a
  // multiple of 4. The group is then summed when its last record arrives,
  // from this cycle and the one before, and every record waits two cycles.
  localparam int PHASE_STEP = (LANES % 4 == 0) ? 4 : ((LANES % 2 == 0) ? 2 : 1);
  localparam bit STRADDLE = PHASE_STEP != 4;
  localparam int PREV_LOW = (LANES > 3) ? LANES - 3 : 0;

  function automatic logic [17:0] residual(
    input logic [15:0] y,
    input logic [17:0] a0,
    input logic [17:0] a1,
    input logic [17:0] a2,
    input logic [17:0] a3
  );
    logic signed [20:0] total;
    total = 21'(signed'(y)) - 21'(signed'(a0)) - 21'(signed'(a1)) - 21'(signed'(a2)) - 21'(signed'(a3));
    if (total > 21'sd131071) begin
      return 18'h1ffff;
    end else if (total < -21'sd131072) begin
      return 18'h20000;
    end
    return total[17:0];
  endfunction

  // PREVIOUS CYCLE
  if (STRADDLE) begin : g_prev
    logic [1:0][17:0] prev_value [PREV_LOW:LANES-1];
    logic             prev_clk;

    ice_icg u_prev_gate (
      .clk(clk),
      .enable(|a_valid[LANES-1:PREV_LOW]),
      .test_enable(test_enable),
      .gated_clk(prev_clk)
    );

    always_ff @(posedge prev_clk) begin
      for (int l = PREV_LOW; l < LANES; l++) begin
        prev_value[l] <= a_value[l];
      end
    end
  end

  // GROUP SUMS
  // end_e[m] holds e(r) of the group whose last record was in lane m.
  logic [1:0][17:0] end_e [LANES];

  for (genvar m = 0; m < LANES; m++) begin : g_end
    if ((m + 1) % PHASE_STEP == 0) begin : g_sum
      logic [1:0][17:0] member [4];
      logic [1:0][17:0] group_e;
      logic             end_enable;
      logic             end_clk;

      for (genvar k = 0; k < 4; k++) begin : g_member
        if (m - 3 + k >= 0) begin : g_now
          assign member[k] = a_value[m-3+k];
        end else begin : g_before
          assign member[k] = g_prev.prev_value[LANES+m-3+k];
        end
      end

      if (STRADDLE) begin : g_dynamic
        assign end_enable = a_valid[m] && a_strm[m] == 2'd3;
      end else begin : g_fixed
        assign end_enable = a_valid[m];
      end

      ice_icg u_end_gate (
        .clk(clk),
        .enable(end_enable),
        .test_enable(test_enable),
        .gated_clk(end_clk)
      );

      always_ff @(posedge end_clk) begin
        for (int part = 0; part < 2; part++) begin
          group_e[part] <= residual(a_y[m][part], member[0][part], member[1][part],
                                    member[2][part], member[3][part]);
        end
      end

      assign end_e[m] = group_e;
    end else begin : g_none
      logic unused_lane;

      assign unused_lane = ^{a_valid[m], a_y[m]};
      assign end_e[m] = '0;
    end
  end

  // E(R) TO THE RECORDS
  if (STRADDLE) begin : g_straddle
    logic [1:0][17:0]      late_e [LANES];
    logic [LANES-1:0][1:0] strm_delay [2];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        strm_delay[0] <= '0;
        strm_delay[1] <= '0;
      end else begin
        strm_delay[0] <= a_strm;
        strm_delay[1] <= strm_delay[0];
      end
    end

    always_ff @(posedge clk) begin
      for (int m = 0; m < LANES; m++) begin
        if ((m + 1) % PHASE_STEP == 0) begin
          late_e[m] <= end_e[m];
        end
      end
    end

    // A record of lane l with stream s ends its group in lane l + 3 - s,
    // of its own cycle (late_e) or of the next one (end_e).
    always_comb begin
      for (int l = 0; l < LANES; l++) begin
        e_value[l] = '0;
        for (int s = 0; s < 4; s++) begin
          if ((s - l + 4 * LANES) % PHASE_STEP == 0 && strm_delay[1][l] == 2'(s)) begin
            if (l + 3 - s < LANES) begin
              e_value[l] = late_e[l+3-s];
            end else begin
              e_value[l] = end_e[l+3-s-LANES];
            end
          end
        end
      end
    end
  end else begin : g_aligned
    logic unused_inputs;

    // Groups never straddle, so the stream numbers and the reset go unused.
    assign unused_inputs = ^{rst_n, a_strm, a_valid};

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign e_value[l] = end_e[(l / 4) * 4 + 3];
    end
  end

endmodule
