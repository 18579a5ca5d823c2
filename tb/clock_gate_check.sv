package clock_gate_check_pkg;

  bit functional;                          // test_mode and scan_en low, past time zero
  int quiet_edges;                         // clk edges since rst_n was last low
  longint cycle;                           // falling clk edges so far

  // GATE ROLES
  localparam int OTHER = 0;
  localparam int SETTING = 1;
  localparam int NORM_ACCUMULATOR = 2;
  localparam int Z_ACCUMULATOR = 3;

  longint last_edge [4] = '{-10, -10, -10, -10};   // cycle of each role's last gated edge
  longint setting_before = -10;

  // CENSUS
  int wrappers;
  int gates;
  int found [4];

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A flattened netlist keeps the path as one escaped name, so backslashes and
  // spaces are dropped before the match.
  function automatic int enroll(input string path);
    string name = "";
    int role = OTHER;
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ") begin
        name = {name, path.substr(i, i)};
      end
    end
    if (contains(name, "u_equalizer.u_setting_gate.u_cell.")) role = SETTING;
    if (contains(name, "u_equalizer.u_norm_acc_gate.u_cell.")) role = NORM_ACCUMULATOR;
    if (contains(name, "u_equalizer.u_z_acc_gate.u_cell.")) role = Z_ACCUMULATOR;
    gates++;
    found[role]++;
    return role;
  endfunction

  function automatic void mark_edge(input int role);
    if (role == SETTING) begin
      setting_before = last_edge[SETTING];
    end
    last_edge[role] = cycle;
  endfunction

endpackage

// Bound into every clock gate cell. It is kept small, so that Verilator
// still inlines the cell.
module clock_gate_check (
  input logic clock,
  input logic enable,
  input logic gated_clock
);

  import clock_gate_check_pkg::*;

  int role;
  initial role = enroll($sformatf("%m"));

  // The enable still holds the value that the cell's latch closed on, because
  // the edge's own register updates come later in the time step.
  logic due = 1'b0;
  bit passed = 1'b0;

  always @(posedge clock) begin
    due = enable;
  end

  always @(posedge gated_clock) begin
    passed = 1'b1;
    if (functional && enable === 1'b0) begin
      $error("CLOCK GATE clock edge while the enable is low");
    end
    if (role != OTHER) begin
      mark_edge(role);
    end
  end

  always @(negedge clock) begin
    if (functional && due === 1'b1 && !passed) begin
      $error("CLOCK GATE enable high without a clock edge");
    end
    passed = 1'b0;
  end

endmodule

// Counts the RTL clock gate wrappers, which a netlist no longer has.
module clock_gate_count;
  initial clock_gate_check_pkg::wrappers++;
endmodule

module clock_gate_monitor (
  input logic clk,
  input logic rst_n,
  input logic test_mode,
  input logic scan_en
);

  import clock_gate_check_pkg::*;

  localparam int RESET_MARGIN = 8;         // clk edges, covers the core reset synchronizer

  // Nothing is judged in time step zero, where the simulator may see edges
  // between the initial values.
  bit started = 1'b0;

  always @(negedge clk) begin
    if ($realtime > 0) begin
      started <= 1'b1;
    end
  end

  always @* begin
    functional = started && test_mode === 1'b0 && scan_en === 1'b0;
  end

  always @(negedge rst_n) begin
    quiet_edges = 0;
  end

  // PASS START
  // The equalizer clears its running sums in the cycle after the setting
  // gate takes a new pass, so both accumulator gates must pass that edge.
  longint pass_start = -10;

  always @(negedge clk) begin
    if (pass_start == cycle - 1) begin
      if (last_edge[NORM_ACCUMULATOR] != cycle) begin
        $error("CLOCK GATE u_equalizer.u_norm_acc_gate: no clock edge at the start of a pass");
      end
      if (last_edge[Z_ACCUMULATOR] != cycle) begin
        $error("CLOCK GATE u_equalizer.u_z_acc_gate: no clock edge at the start of a pass");
      end
    end
    if (functional && quiet_edges >= RESET_MARGIN && last_edge[SETTING] == cycle && setting_before != cycle - 1) begin
      pass_start = cycle;
    end

    if (rst_n !== 1'b1) begin
      quiet_edges = 0;
    end else if (quiet_edges < RESET_MARGIN) begin
      quiet_edges++;
    end
    cycle++;
  end

  // CENSUS CHECK
  // The gate cells are flattened into plain logic in the gate-level runs, so
  // there is nothing to check there. In the RTL every wrapper must bring its cell.
  initial begin
    #1;
    if (wrappers > 0 && gates != wrappers) begin
      $error("CLOCK GATE checks bound to %0d cells of %0d clock gates", gates, wrappers);
    end
    if (gates > 0 && (found[SETTING] != 1 || found[NORM_ACCUMULATOR] != 1 || found[Z_ACCUMULATOR] != 1)) begin
      $error("CLOCK GATE pass start check found %0d setting, %0d norm and %0d z accumulator gates, expected one each",
             found[SETTING], found[NORM_ACCUMULATOR], found[Z_ACCUMULATOR]);
    end
    if (gates == 0) begin
      $display("CLOCK GATE no gate cells in this build, checks idle");
    end else begin
      $display("CLOCK GATE checks on %0d gates", gates);
    end
  end

endmodule

bind ice clock_gate_monitor u_clock_gate_monitor (
  .clk      (clk),
  .rst_n    (rst_n),
  .test_mode(test_mode),
  .scan_en  (scan_en)
);

bind ice_icg clock_gate_count u_clock_gate_count ();

bind ICGx2_ASAP7_75t_R clock_gate_check u_clock_gate_check (
  .clock      (CLK),
  .enable     (ENA),
  .gated_clock(GCLK)
);
