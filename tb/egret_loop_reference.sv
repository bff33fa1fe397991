// =============================================================================
// egret_loop_reference.sv
// Reference pin loops of one lane
// =============================================================================

module egret_loop_reference (
  input  int            lane,
  input  logic          rclk,
  input  logic          rst_rclk_n,
  input  logic [399:0]  phy_symbols,
  input  logic [69:0]   phy_phase,
  input  logic [419:0]  phy_threshold,

  input  logic [17:0]   config_now,
  input  bit            config_uncertain,
  input  bit            phase_hold_uncertain,

  output longint        edges_checked
);

  timeunit 1ps;
  timeprecision 1ps;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam logic [17:0]  CONFIG_DEFAULT   = {1'b0, 1'b0, 6'd20, 4'd4, 3'd1, 3'd3};
  localparam int           LEVEL_RESET  [4] = '{512, 1536, 2560, 3584};
  localparam int           SHADOW_RESET [4] = '{8, 24, 40, 56};
  localparam int           QUIET_DEPTH      = 6;
  localparam logic [399:0] QUIET_WORD       = quiet_word();

  // Loop bound kept in a variable so that the simulator keeps loops rolled
  int pins = 10;

  // ===========================================================================
  // State
  // ===========================================================================

  // Pipeline registers of each pin, edge 0 to edge 5
  logic [39:0]  input_word    [10];
  logic [1:0]   decoded       [10][10];
  logic [9:0]   decoded_sign  [10];
  logic [1:0]   previous      [10];
  logic         previous_sign [10];
  int           vote_register [10];
  int           level_sum     [10][4];
  int           vote_sum      [10];
  int           estimate      [10][4];
  int           integral      [10];
  int           phase         [10];
  int           shadow        [10][4];
  logic [41:0]  slicer_codes  [10];
  logic [6:0]   phase_code    [10];

  // Lane
  logic [69:0]  expected_phase;
  logic [419:0] expected_threshold;
  int           counter;
  logic         first_stage;
  logic         second_stage;

  // The pipeline registers carry no reset and run on through it, so four
  // edges in reset define every stage and the words loaded then reach the
  // loops after the release
  int           reset_edges  = 0;
  bit           defined      = 1'b0;
  int           quiet_edges  = 0;

  initial begin
    edges_checked = 0;
  end

  // ===========================================================================
  // Loop arithmetic
  // ===========================================================================

  // Quiet word of the PHY model, level 0 with alternating error signs
  function automatic logic [399:0] quiet_word();
    logic [399:0] word;
    word = '0;
    for (int k = 0; k < 100; k += 2) begin
      word[4*k + 3] = 1'b1;
    end
    return word;
  endfunction

  function automatic int error_value(input logic sign);
    return sign ? 1 : -1;
  endfunction

  function automatic int distance(input int a, input int b);
    return (a > b) ? a - b : b - a;
  endfunction

  function automatic int saturate16(input int value);
    if (value > 32767)  return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic int clamp_level(input int value);
    if (value > 4095) return 4095;
    if (value < 0)    return 0;
    return value;
  endfunction

  // floor(value / 256) for either sign
  function automatic int floor_256(input int value);
    return value >>> 8;
  endfunction

  function automatic logic [41:0] codes_of(input int level [4]);
    logic [41:0] codes;
    for (int c = 0; c < 3; c++) begin
      codes[6*c +: 6] = 6'((level[c] + level[c+1]) >> 7);
    end
    for (int l = 0; l < 4; l++) begin
      codes[18 + 6*l +: 6] = 6'(level[l] >> 6);
    end
    return codes;
  endfunction

  function automatic void stop(input string reason);
    $display("BENCH FAIL lane %0d loop reference: %s (t=%0.3f ns)", lane, reason, $realtime / 1000.0);
    $finish;
  endfunction

  // ===========================================================================
  // Reset synchronizer
  // ===========================================================================

  always @(negedge rst_rclk_n) begin
    first_stage  = 1'b0;
    second_stage = 1'b0;
  end

  // ===========================================================================
  // One rclk edge
  // ===========================================================================

  always @(posedge rclk) begin
    bit          in_reset;
    bit          load_shadow;
    logic [17:0] active;
    int          kp;
    int          ki;
    int          step;
    int          span;
    bit          phase_hold;
    bit          level_hold;
    int          chain [11];
    int          chain_sign [11];
    int          votes;
    int          span_dependent;
    int          direction;
    int          sums [4];
    int          level;

    in_reset = !second_stage;
    if (rst_rclk_n === 1'b1) begin
      second_stage = first_stage;
      first_stage  = 1'b1;
    end else begin
      first_stage  = 1'b0;
      second_stage = 1'b0;
    end

    active     = in_reset ? CONFIG_DEFAULT : config_now;
    kp         = int'(active[2:0]);
    ki         = int'(active[5:3]);
    step       = int'(active[9:6]);
    span       = int'(active[15:10]);
    phase_hold = active[16];
    level_hold = active[17];

    // Defined once the reset has reached every stage
    if (in_reset) begin
      reset_edges++;
      if (reset_edges >= 4) begin
        defined = 1'b1;
      end
    end else begin
      reset_edges = 0;
    end

    // A configuration that may be changing must find nothing to update
    if (defined && config_uncertain && !in_reset) begin
      for (int p = 0; p < pins; p++) begin
        if (vote_sum[p] != 0 || level_sum[p][0] != 0 || level_sum[p][1] != 0 ||
            level_sum[p][2] != 0 || level_sum[p][3] != 0) begin
          stop($sformatf("pin %0d updates while its configuration may be changing", p));
        end
      end
      for (int p = 0; p < pins && defined; p++) begin
        if (phase_hold_uncertain && floor_256(integral[p]) != 0) begin
          $display("NOTE lane %0d loop reference stops until the next lane reset: pin %0d phase moves while its phase hold may change",
                   lane, p);
          defined = 1'b0;
        end
      end
    end

    load_shadow = (counter == 63);
    counter     = in_reset ? 0 : (counter + 1) % 64;

    // Once the quiet word fills every stage only the phase and the shadow
    // copy can move, which saves most of the work while counters are read
    if (!in_reset && quiet_edges >= QUIET_DEPTH && phy_symbols == QUIET_WORD) begin
      for (int p = 0; p < pins; p++) begin
        phase_code[p] = 7'(phase[p] >> 9);
        if (!phase_hold) begin
          phase[p] = (phase[p] + floor_256(integral[p])) & 32'h0000_FFFF;
        end
        if (load_shadow) begin
          for (int l = 0; l < 4; l++) shadow[p][l] = int'(slicer_codes[p][18 + 6*l +: 6]);
        end
        expected_phase[7*p +: 7] = phase_code[p];
      end
    end else begin
      quiet_edges = (phy_symbols == QUIET_WORD) ? quiet_edges + 1 : 0;

      for (int p = 0; p < pins; p++) begin
        // Phase code
        phase_code[p] = 7'(phase[p] >> 9);

        // Slicer codes and loop filter, from the old integral
        slicer_codes[p] = codes_of(estimate[p]);
        if (in_reset) begin
          integral[p] = 0;
          phase[p]    = 0;
        end else if (!phase_hold) begin
          phase[p]    = (phase[p] + vote_sum[p] * (1 << kp) + floor_256(integral[p])) & 32'h0000_FFFF;
          integral[p] = saturate16(integral[p] + vote_sum[p] * (1 << ki));
        end

        // Vote sum and level estimates
        vote_sum[p] = vote_register[p];
        if (in_reset) begin
          for (int l = 0; l < 4; l++) estimate[p][l] = LEVEL_RESET[l];
        end else if (!level_hold) begin
          for (int l = 0; l < 4; l++) estimate[p][l] = clamp_level(estimate[p][l] + step * level_sum[p][l]);
        end

        // Detector votes and level sums
        chain[0]      = int'(previous[p]);
        chain_sign[0] = error_value(previous_sign[p]);
        for (int s = 0; s < 10; s++) begin
          chain[s + 1]      = int'(decoded[p][s]);
          chain_sign[s + 1] = error_value(decoded_sign[p][s]);
        end
        votes          = 0;
        span_dependent = 0;
        for (int k = 0; k < 10; k++) begin
          if (chain[k] != chain[k + 1]) begin
            direction = (chain[k + 1] > chain[k]) ? 1 : -1;
            if (distance(shadow[p][chain[k]], shadow[p][chain[k + 1]]) >= span) begin
              votes += -direction * (chain_sign[k] + chain_sign[k + 1]) / 2;
            end
            if (chain_sign[k] == chain_sign[k + 1]) begin
              span_dependent++;
            end
          end
        end
        if (defined && config_uncertain && !in_reset && span_dependent != 0) begin
          stop($sformatf("pin %0d votes while its span may be changing", p));
        end
        vote_register[p] = votes;
        for (int l = 0; l < 4; l++) sums[l] = 0;
        for (int s = 0; s < 10; s++) begin
          sums[chain[s + 1]] += chain_sign[s + 1];
        end
        for (int l = 0; l < 4; l++) level_sum[p][l] = sums[l];

        // Shadow copy, from the estimates before this edge
        if (in_reset) begin
          for (int l = 0; l < 4; l++) shadow[p][l] = SHADOW_RESET[l];
        end else if (load_shadow) begin
          for (int l = 0; l < 4; l++) shadow[p][l] = int'(slicer_codes[p][18 + 6*l +: 6]);
        end

        // Decoder and previous symbol 9
        if (in_reset) begin
          previous[p]      = 2'd0;
          previous_sign[p] = 1'b0;
        end else begin
          previous[p]      = decoded[p][9];
          previous_sign[p] = decoded_sign[p][9];
        end
        for (int s = 0; s < 10; s++) begin
          level = int'(input_word[p][4*s]) + int'(input_word[p][4*s + 1]) + int'(input_word[p][4*s + 2]);
          decoded[p][s]      = 2'(level);
          decoded_sign[p][s] = input_word[p][4*s + 3];
        end

        // Input register
        input_word[p] = phy_symbols[40*p +: 40];
      end

      for (int p = 0; p < pins; p++) begin
        expected_phase[7*p +: 7]       = phase_code[p];
        expected_threshold[42*p +: 42] = slicer_codes[p];
      end
    end
  end

  // ===========================================================================
  // Comparison
  // ===========================================================================

  // Half a cycle after the edge that loaded the outputs
  always @(negedge rclk) begin
    if (defined) begin
      if (phy_phase !== expected_phase || phy_threshold !== expected_threshold) begin
        for (int p = 0; p < pins; p++) begin
          if (phy_phase[7*p +: 7] !== phase_code[p]) begin
            stop($sformatf("pin %0d phase code %0d, expected %0d", p, phy_phase[7*p +: 7], phase_code[p]));
          end
          if (phy_threshold[42*p +: 42] !== slicer_codes[p]) begin
            stop($sformatf("pin %0d slicer codes %h, expected %h", p, phy_threshold[42*p +: 42], slicer_codes[p]));
          end
        end
      end
      edges_checked++;
    end
  end

endmodule
