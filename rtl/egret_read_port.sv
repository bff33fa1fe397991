// =============================================================================
// egret_read_port.sv
// Band and output registers of the controller read data
// =============================================================================

module egret_read_port (
  input  logic          clk,
  input  logic          reset_n,

  // Lane words
  input  logic [1599:0] core_symbols,
  input  logic [7:0]    core_valid,
  input  logic [7:0]    lane_reset,
  input  logic          aligned,

  // Band register, also read by the alignment and histogram units
  output logic [1599:0] band_symbols,
  output logic [7:0]    band_valid,

  // Controller
  output logic [1599:0] mc_read_data,
  output logic          mc_read_valid
);

  // ===========================================================================
  // Band register
  // ===========================================================================

  // A lane reset is seen before the first clock edge after its assertion, so
  // the words already in the band and output registers are dropped at that
  // edge.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      band_valid <= 8'd0;
    end
    else begin
      band_valid <= core_valid & ~lane_reset;
    end
  end

  always_ff @(posedge clk) begin
    band_symbols <= core_symbols;
  end

  // ===========================================================================
  // Output register
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mc_read_valid <= 1'b0;
    end
    else begin
      mc_read_valid <= aligned && (&band_valid) && !(|lane_reset);
    end
  end

  always_ff @(posedge clk) begin
    mc_read_data <= band_symbols;
  end

endmodule
