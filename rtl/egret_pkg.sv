// =============================================================================
// egret_pkg.sv
// Design-wide constants
// =============================================================================

package egret_pkg;

  // Elastic buffer depth in use, set from the first synthesis
  parameter int EB_DEPTH = 6;

  // CONFIG fields after reset, also a lane's active configuration
  parameter logic [2:0] PHASE_GAIN_RESET    = 3'd3;
  parameter logic [2:0] INTEGRAL_GAIN_RESET = 3'd1;
  parameter logic [3:0] LEVEL_STEP_RESET    = 4'd4;
  parameter logic [5:0] SPAN_RESET          = 6'd20;

  // Identification
  parameter logic [15:0] DEVICE_ID = 16'h4547;
  parameter logic [7:0]  VERSION   = 8'h01;

endpackage
