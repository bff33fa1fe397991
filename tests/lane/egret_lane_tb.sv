// =============================================================================
// egret_lane_tb.sv
// Partition checks of lane reset release and early moves
// =============================================================================

module egret_lane_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam real        PERIOD       = 888.89;
  localparam real        RCLK_PHASE   = 0.37;
  localparam real        SAMPLE_DELAY = 200.0;

  localparam logic [1:0] MOVE_NONE     = 2'b00;
  localparam logic [1:0] MOVE_RETARD   = 2'b01;
  localparam logic [1:0] MOVE_ADVANCE  = 2'b10;
  localparam logic [1:0] MOVE_RECENTER = 2'b11;

  localparam int         STARTED    = 0;
  localparam int         BUSY       = 1;
  localparam int         REFUSED    = 4;
  localparam int         LANE_RESET = 5;

  // ===========================================================================
  // Clocks and ports
  // ===========================================================================

  logic         clk_core   = 1'b0;
  logic         rclk       = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_rclk_n = 1'b0;
  logic [1:0]   core_move  = MOVE_NONE;
  logic [399:0] phy_symbols;

  wire  [69:0]  phy_phase;
  wire  [419:0] phy_threshold;
  wire  [199:0] core_symbols;
  wire  [9:0]   core_error;
  wire  [3:0]   core_pin;
  wire          core_valid;
  wire  [5:0]   core_status;
  wire          cfg_ack;
  wire          stat_ack;
  wire  [31:0]  stat_data;
  wire  [1:0]   scan_out;

  int           core_edges = 0;

  always #(PERIOD / 2.0) clk_core = !clk_core;

  always @(posedge clk_core) core_edges++;

  initial begin
    #(PERIOD * RCLK_PHASE);
    forever #(PERIOD / 2.0) rclk = !rclk;
  end

  // Level 0 in every symbol with alternating error signs
  initial begin
    phy_symbols = '0;
    for (int k = 0; k < 100; k += 2) begin
      phy_symbols[4*k + 3] = 1'b1;
    end
  end

  egret_lane dut (
    .rclk              (rclk),
    .rst_rclk_n        (rst_rclk_n),
    .phy_symbols       (phy_symbols),
    .phy_phase         (phy_phase),
    .phy_threshold     (phy_threshold),
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .core_symbols      (core_symbols),
    .core_error        (core_error),
    .core_pin          (core_pin),
    .core_valid        (core_valid),
    .core_status       (core_status),
    .core_move         (core_move),
    .cfg_phase_gain    (3'd3),
    .cfg_integral_gain (3'd1),
    .cfg_level_step    (4'd4),
    .cfg_span          (6'd20),
    .cfg_phase_hold    (1'b0),
    .cfg_level_hold    (1'b0),
    .cfg_request       (1'b0),
    .cfg_ack           (cfg_ack),
    .stat_request      (1'b0),
    .stat_select       (4'd0),
    .stat_ack          (stat_ack),
    .stat_data         (stat_data),
    .scan_mode         (1'b0),
    .scan_enable       (1'b0),
    .scan_in           (2'b00),
    .scan_out          (scan_out)
  );

  // ===========================================================================
  // Helpers
  // ===========================================================================

  int checks = 0;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (t=%0.3f ns)", reason, $realtime / 1000.0);
    $finish;
  endtask

  // Waits for a clk_core edge and samples the outputs it launched
  task automatic next_edge();
    @(posedge clk_core);
    #(SAMPLE_DELAY);
  endtask

  task automatic wait_started(input string what);
    int start;
    start = core_edges;
    while (!(core_status[STARTED] && core_valid && !core_status[BUSY])) begin
      next_edge();
      if (core_edges - start > 40) begin
        fail($sformatf("%s: read side not started, core_status %06b", what, core_status));
      end
    end
  endtask

  // One move held over exactly one clk_core edge
  task automatic request_move(input logic [1:0] move);
    core_move = move;
    next_edge();
    core_move = MOVE_NONE;
  endtask

  // ===========================================================================
  // Lane reset seen in clk_core
  // ===========================================================================

  // The raw reset changes at a fraction of a clk_core cycle after an edge.
  // Its bit must be set by the first edge after assertion and clear only
  // from the second edge after release.
  task automatic lane_reset_release(input real fraction);
    @(posedge clk_core);
    #(PERIOD * fraction);
    rst_rclk_n = 1'b0;
    next_edge();
    if (!core_status[LANE_RESET] || core_valid) begin
      fail($sformatf("first clk_core edge after the lane reset: core_status %06b, core_valid %b", core_status, core_valid));
    end
    repeat (24) next_edge();

    @(posedge clk_core);
    #(PERIOD * fraction);
    rst_rclk_n = 1'b1;
    next_edge();
    if (!core_status[LANE_RESET]) begin
      fail($sformatf("lane reset bit clear at the first clk_core edge after release (release at %0.2f of a cycle)", fraction));
    end
    next_edge();
    if (core_status[LANE_RESET]) begin
      fail($sformatf("lane reset bit still set at the second clk_core edge after release (release at %0.2f of a cycle)", fraction));
    end
    checks++;
    wait_started($sformatf("lane reset released at %0.2f of a cycle", fraction));
  endtask

  // ===========================================================================
  // Moves before the read side has started
  // ===========================================================================

  // A recenter returns the read side to its start state at the edge that
  // takes it. A retard or advance in the next cycle finds it not started and
  // is refused, and no advance goes into flight.
  task automatic early_move(input logic [1:0] move, input string name);
    wait_started($sformatf("before an early %s", name));
    request_move(MOVE_RECENTER);
    if (core_status[REFUSED]) begin
      fail("recenter refused");
    end
    if (core_status[STARTED]) begin
      fail($sformatf("read side still started after a recenter: core_status %06b", core_status));
    end
    request_move(move);
    if (!core_status[REFUSED] || core_status[BUSY]) begin
      fail($sformatf("%s before the read side started: core_status %06b, expected refused and not busy", name, core_status));
    end
    checks++;
    next_edge();
    if (core_status[REFUSED]) begin
      fail($sformatf("refused bit held past one cycle after an early %s", name));
    end
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    fork
      begin
        #(2.0e6);
        fail("watchdog");
      end
    join_none

    #(20000.0);
    rst_core_n = 1'b1;
    #(10000.0);
    @(posedge clk_core);
    #(PERIOD * 0.5);
    rst_rclk_n = 1'b1;
    wait_started("first release");

    lane_reset_release(0.10);
    lane_reset_release(0.35);
    lane_reset_release(0.60);
    lane_reset_release(0.85);

    for (int k = 0; k < 3; k++) begin
      early_move(MOVE_ADVANCE, "advance");
      early_move(MOVE_RETARD, "retard");
    end

    $display("NOTE %0d checks of the lane reset release and of early moves", checks);
    if (checks != 10) begin
      fail($sformatf("bench: %0d checks made, 10 planned", checks));
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
