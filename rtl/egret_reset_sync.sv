// =============================================================================
// egret_reset_sync.sv
// Reset synchronizer, asynchronous assertion
// =============================================================================

module egret_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end
    else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Scan mode holds the synchronized reset inactive so that shifting is not
  // disturbed by a raw reset
  assign reset_out_n = second_stage | scan_mode;

endmodule
