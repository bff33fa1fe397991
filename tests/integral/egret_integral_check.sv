// =============================================================================
// egret_integral_check.sv
// One-cycle integral accumulator check, bound into every pin
// =============================================================================

package egret_integral_totals;

  longint checks  = 0;
  longint moved   = 0;
  longint lowest  = 0;
  longint highest = 0;

endpackage

// At each rclk edge out of reset and out of phase hold the integral takes
// saturate16(I + V * 2^ki) from the values before the edge; integral_step
// holds V * 2^ki from edge 3. In reset it takes 0 and in phase hold it holds.
module egret_integral_check (
  input logic               clk,
  input logic               reset_n,
  input logic               phase_hold,
  input logic signed [11:0] integral_step,
  input logic signed [15:0] integral
);

  logic signed [15:0] expected;
  bit                 armed = 1'b0;
  bit                 reset_seen = 1'b0;

  function automatic logic signed [15:0] saturate16(input int value);
    if (value > 32767)  return 16'sh7FFF;
    if (value < -32768) return -16'sh8000;
    return 16'(value);
  endfunction

  // Before the NBA region, so every signal still holds its value from before
  // this edge
  always @(posedge clk) begin
    if (armed) begin
      integral_one_cycle : assert (integral === expected)
        else $error("integral %0d after the edge, expected %0d", integral, expected);
      egret_integral_totals::checks++;
      if (integral == 16'sh7FFF)  egret_integral_totals::highest++;
      if (integral == -16'sh8000) egret_integral_totals::lowest++;
    end

    armed = 1'b0;
    if (reset_n === 1'b0) begin
      expected   = 16'sd0;
      armed      = 1'b1;
      reset_seen = 1'b1;
    end else if (reset_seen && reset_n === 1'b1 && !$isunknown({phase_hold, integral_step, integral})) begin
      expected = phase_hold ? integral : saturate16(int'(integral) + int'(integral_step));
      armed    = 1'b1;
      if (!phase_hold && integral_step != 12'sd0) egret_integral_totals::moved++;
    end
  end

endmodule

// Totals over all eighty pins at the end of the run
module egret_integral_report;

  final begin
    $display("INTEGRAL checks %0d moved %0d lowest %0d highest %0d",
             egret_integral_totals::checks, egret_integral_totals::moved,
             egret_integral_totals::lowest, egret_integral_totals::highest);
  end

endmodule

bind egret_pin egret_integral_check u_integral_check (
  .clk           (clk),
  .reset_n       (reset_n),
  .phase_hold    (phase_hold),
  .integral_step (integral_step),
  .integral      (integral)
);

bind egret_cdr egret_integral_report u_integral_report ();
