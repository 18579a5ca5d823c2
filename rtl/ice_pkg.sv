// Sizes and codes shared by the ICE units.
package ice_pkg;

  // SIZE
  parameter int LANES = 2;  // set from trial synthesis: 109,024 cells at 2, 154,240 at 4
  parameter int H_PORTS = 3;
  parameter int OUT_FIFO_DEPTH = 32;

  // PASS KINDS
  parameter logic [1:0] PASS_FULL = 2'd0;
  parameter logic [1:0] PASS_PILOT = 2'd1;
  parameter logic [1:0] PASS_EQ = 2'd2;

  // FILL TYPES
  parameter logic [1:0] FILL_DATA = 2'd0;
  parameter logic [1:0] FILL_PILOT = 2'd1;
  parameter logic [1:0] FILL_TRAINING = 2'd2;
  parameter logic [1:0] FILL_PACKET = 2'd3;

endpackage
