// =============================================================================
// egret_pkg.sv
// Design-wide constants
// =============================================================================

package egret_pkg;

  // Elastic buffer depth in use, set from the first synthesis
  parameter int EB_DEPTH = 8;

  // Identification
  parameter logic [15:0] DEVICE_ID = 16'h4547;
  parameter logic [7:0]  VERSION   = 8'h01;

endpackage
