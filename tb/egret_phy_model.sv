// =============================================================================
// egret_phy_model.sv
// PAM4 read PHY model of one byte lane
// =============================================================================

module egret_phy_model (
  input  int            lane,
  input  real           core_period,
  input  real           core_origin,
  input  logic [63:0]   seed,

  output logic          rclk,
  output logic [399:0]  phy_symbols,
  input  logic [69:0]   phy_phase,
  input  logic [419:0]  phy_threshold,

  input  int            stream_offset,
  input  int            symbol_mode,
  input  int            random_from,
  input  int            random_until,
  input  real           phase_target,
  input  real           phase_slew,
  input  real           wander_amplitude,

  output real           phase_now,
  output real           last_rise,
  output real           next_rise,
  output int            edge_index,
  output int            word_cycle,
  output logic [199:0]  word_levels,
  output logic [99:0]   word_errors,
  output int            decision_errors,
  output logic [69:0]   optimum_codes,
  output logic [239:0]  level_codes
);

  timeunit 1ps;
  timeprecision 1ps;

  // ===========================================================================
  // Model constants
  // ===========================================================================

  localparam int  MODE_DATA      = 0;
  localparam int  MODE_QUIET     = 1;
  localparam int  MODE_INJECT    = 2;
  localparam int  MODE_STRESS    = 3;
  localparam int  MODE_RAISE     = 4;
  localparam int  MODE_RELEASE   = 5;
  localparam int  MODE_SPREAD    = 6;

  localparam int  FIRST_EDGE     = 1000;
  localparam real ISI_GAIN       = 0.05;
  localparam int  ISI_SPAN       = 8;
  localparam real NOISE_SPAN     = 0.5;
  localparam int  OPTIMUM_SPAN   = 28;
  localparam int  STRESS_EPOCH   = 96;
  localparam real PI             = 3.14159265358979;

  localparam int  BASE_LEVEL [4] = '{10, 26, 38, 54};

  // Loop bound kept in a variable so that the simulator keeps loops rolled
  int count = 10;

  // ===========================================================================
  // Hashing and noise
  // ===========================================================================

  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9e37_79b9_7f4a_7c15;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [63:0] lane_hash(input logic [63:0] key);
    return mix64(seed ^ (64'(lane) << 56) ^ key);
  endfunction

  logic [63:0] noise_state;

  function automatic int circular(input int value);
    int wrapped;
    wrapped = value & 127;
    return (wrapped >= 64) ? wrapped - 128 : wrapped;
  endfunction

  function automatic real noise_sample();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 7);
    noise_state = noise_state ^ (noise_state << 17);
    return (real'(noise_state[63:11]) / 9007199254740992.0 * 2.0 - 1.0) * NOISE_SPAN;
  endfunction

  // ===========================================================================
  // Controller data
  // ===========================================================================

  // Level of pin p, symbol s sits at [20p + 2s +: 2], the layout of core_symbols.
  function automatic logic [199:0] controller_word(input int cycle);
    logic [255:0] bits;
    logic         training;
    for (int k = 0; k < 4; k++) begin
      bits[64*k +: 64] = lane_hash((64'(cycle) << 8) ^ 64'(k));
    end
    training = (cycle[4:0] == 5'd0) && !(cycle >= random_from && cycle < random_until);
    if (training) begin
      bits[19:0]  = '1;
      bits[39:20] = '0;
    end else if (bits[19:0] == '1 && bits[39:20] == '0) begin
      bits[21:20] = 2'd1;
    end
    return bits[199:0];
  endfunction

  // ===========================================================================
  // Per-pin channel
  // ===========================================================================

  int true_level [10][4];
  int optimum    [10];

  initial begin
    logic [63:0] draw;
    #1;
    for (int p = 0; p < count; p++) begin
      draw = lane_hash(64'hc0de_0000 + 64'(p));
      optimum[p] = (int'(draw[7:0] % 8'(2 * OPTIMUM_SPAN + 1)) - OPTIMUM_SPAN) & 127;
      optimum_codes[7*p +: 7] = 7'(optimum[p]);
      for (int l = 0; l < 4; l++) begin
        true_level[p][l] = BASE_LEVEL[l] + int'(draw[16 + 2*l +: 2] % 3) - 1;
        level_codes[24*p + 6*l +: 6] = 6'(true_level[p][l]);
      end
    end
    noise_state = lane_hash(64'h5eed) | 64'd1;
  end

  // ===========================================================================
  // Recovered clock
  // ===========================================================================

  real base_phase;
  real wander_now;
  real wander_period;

  // The wander amplitude follows its control slowly, so that no control
  // change can step the rclk period by more than the 1% allowed.
  initial begin
    real last_phase;
    rclk          = 1'b0;
    last_rise     = 0.0;
    next_rise     = 0.0;
    phy_symbols   = '0;
    edge_index    = FIRST_EDGE - 1;
    wander_period = 2600.0 + 370.0 * lane;
    #100;
    base_phase = phase_target;
    wander_now = wander_amplitude;
    last_phase = base_phase + wander_now * $sin(2.0 * PI * real'(edge_index) / wander_period);
    forever begin
      if (base_phase < phase_target) begin
        base_phase = (phase_target - base_phase > phase_slew) ? base_phase + phase_slew : phase_target;
      end else begin
        base_phase = (base_phase - phase_target > phase_slew) ? base_phase - phase_slew : phase_target;
      end
      if (wander_now < wander_amplitude) begin
        wander_now = (wander_amplitude - wander_now > 0.0005) ? wander_now + 0.0005 : wander_amplitude;
      end else begin
        wander_now = (wander_now - wander_amplitude > 0.0005) ? wander_now - 0.0005 : wander_amplitude;
      end
      phase_now = base_phase + wander_now * $sin(2.0 * PI * real'(edge_index) / wander_period);
      if (phase_now - last_phase > 0.01 || last_phase - phase_now > 0.01) begin
        $display("BENCH FAIL rclk%0d period off by more than 1%% (t=%0t)", lane, $time);
        $finish;
      end
      last_phase = phase_now;

      next_rise = core_origin + (real'(edge_index + 1 - FIRST_EDGE) + phase_now) * core_period;
      #(next_rise - $realtime);
      rclk       = 1'b1;
      last_rise  = $realtime;
      edge_index = edge_index + 1;
      #(next_rise + core_period / 2.0 - $realtime);
      rclk = 1'b0;
    end
  end

  // ===========================================================================
  // Sampler and slicers
  // ===========================================================================

  // The word for the next rising edge is set up on the falling edge, from the
  // phase and slicer codes the lane drives at that time.
  logic [199:0] previous_levels;
  int           previous_cycle;

  initial begin
    decision_errors = 0;
    word_cycle      = -1;
    previous_levels = '0;
    previous_cycle  = -1;
  end

  always @(negedge rclk) begin
    int           cycle;
    logic [199:0] sent;
    logic [199:0] following;
    logic [399:0] symbols;
    logic [199:0] decided;
    logic [99:0]  errors;
    logic [39:0]  pin_symbols;
    logic [19:0]  pin_sent;
    logic [19:0]  pin_decided;
    logic [9:0]   pin_errors;
    int           code [7];
    int           level [12];
    int           offset;
    int           distance;
    real          mix;
    real          sample;
    int           neighbour;
    int           decision;
    logic         above;

    cycle = edge_index + 1 - stream_offset;

    if (symbol_mode == MODE_DATA) begin
      sent      = controller_word(cycle);
      following = controller_word(cycle + 1);
      for (int p = 0; p < count; p++) begin
        offset = circular(int'(phy_phase[7*p +: 7]) - optimum[p]);
        distance = (offset < 0) ? -offset : offset;
        if (distance > ISI_SPAN) begin
          distance = ISI_SPAN;
        end
        mix = ISI_GAIN * real'(distance) / real'(ISI_SPAN);
        for (int c = 0; c < 7; c++) begin
          code[c] = int'(phy_threshold[42*p + 6*c +: 6]);
        end

        // levels of the previous, current and next symbols around this word
        pin_sent  = sent[20*p +: 20];
        level[0]  = (previous_cycle == cycle - 1) ? int'(previous_levels[20*p + 18 +: 2]) : int'(pin_sent[1:0]);
        for (int k = 0; k < count; k++) begin
          level[k + 1] = int'(pin_sent[2*k +: 2]);
        end
        level[11] = int'(following[20*p +: 2]);

        for (int k = 0; k < count; k++) begin
          neighbour = (offset > 0) ? level[k + 2] : level[k];
          sample    = real'(true_level[p][level[k + 1]])
                    + mix * real'(true_level[p][neighbour] - true_level[p][level[k + 1]])
                    + noise_sample();

          decision = 0;
          if (sample > real'(code[0])) decision++;
          if (sample > real'(code[1])) decision++;
          if (sample > real'(code[2])) decision++;
          above = sample > real'(code[3 + decision]);

          pin_symbols[4*k +: 4] = {above, sample > real'(code[2]), sample > real'(code[1]), sample > real'(code[0])};
          pin_decided[2*k +: 2] = 2'(decision);
          pin_errors[k]         = above;
          if (decision != level[k + 1]) begin
            decision_errors++;
          end
        end
        symbols[40*p +: 40] = pin_symbols;
        decided[20*p +: 20] = pin_decided;
        errors[10*p +: 10]  = pin_errors;
      end
      previous_levels = sent;
      previous_cycle  = cycle;
      word_cycle      = cycle;
    end else if (symbol_mode == MODE_STRESS) begin
      // Ideal and random thermometer codes, with error signs that steer each
      // level code towards a target drawn afresh every epoch, so that the
      // shadow codes take every spacing and order over the run
      for (int p = 0; p < count; p++) begin
        logic [63:0] draw;
        int          target [4];
        int          reference;
        draw = lane_hash(64'h57e5_0000 ^ (64'(edge_index / STRESS_EPOCH) << 8) ^ 64'(p));
        for (int l = 0; l < 4; l++) begin
          target[l] = int'(draw[6*l +: 6]);
        end
        for (int k = 0; k < count; k++) begin
          logic [63:0] bits;
          int          drawn;
          void'(noise_sample());
          bits = noise_state;
          if (bits[0]) begin
            drawn = int'(bits[2:1]);
            pin_symbols[4*k +: 3] = (drawn == 0) ? 3'b000 : (drawn == 1) ? 3'b001 : (drawn == 2) ? 3'b011 : 3'b111;
          end else begin
            pin_symbols[4*k +: 3] = bits[5:3];
            drawn = int'(bits[3]) + int'(bits[4]) + int'(bits[5]);
          end
          reference = int'(phy_threshold[42*p + 18 + 6*drawn +: 6]);
          if (target[drawn] == reference) begin
            pin_symbols[4*k + 3] = bits[8];
          end else begin
            pin_symbols[4*k + 3] = target[drawn] > reference;
          end
        end
        symbols[40*p +: 40] = pin_symbols;
      end
      decided        = '0;
      errors         = '0;
      word_cycle     = -1;
      previous_cycle = -1;
    end else begin
      // Level 0 everywhere with alternating error signs keeps every vote and
      // level sum at zero. The injected pin 0 word gives a vote sum of -4,
      // and the raising word, with every error sign inverted, one of +4.
      // Neither moves a level estimate, and repeated without a break each
      // keeps its vote sum.
      symbols = {100{4'b0000}};
      for (int k = 0; k < 100; k += 2) begin
        symbols[4*k + 3] = 1'b1;
      end
      if (symbol_mode == MODE_INJECT) begin
        symbols[39:0] = {4'b0111, 4'b1111, 4'b1000, 4'b0000, 4'b0111,
                         4'b1111, 4'b1000, 4'b0000, 4'b0111, 4'b1111};
      end
      if (symbol_mode == MODE_RAISE) begin
        symbols[39:0] = {4'b1111, 4'b0111, 4'b0000, 4'b1000, 4'b1111,
                         4'b0111, 4'b0000, 4'b1000, 4'b1111, 4'b0111};
      end

      // Every pin: levels 0 3 3 1 3 3 0 2 1 0. Each rising pair of levels
      // that the reset shadow codes qualify, 0-3, 1-3 and 0-2, votes +1 with
      // both signs low, and the falling pairs that they qualify have mixed
      // signs. The falling pairs 2-1 and 1-0 have both signs low and would
      // vote -1 each if qualified, so V = +3 only with the reset codes.
      if (symbol_mode == MODE_RELEASE) begin
        for (int p = 0; p < count; p++) begin
          symbols[40*p +: 40] = {4'b0000, 4'b0001, 4'b0011, 4'b0000, 4'b1111,
                                 4'b0111, 4'b0001, 4'b1111, 4'b0111, 4'b0000};
        end
      end

      // Every pin: five symbols at level 1 below its reference, then five at
      // level 2 above, which moves L1 down and L2 up with no vote
      if (symbol_mode == MODE_SPREAD) begin
        for (int p = 0; p < count; p++) begin
          symbols[40*p +: 40] = {4'b1011, 4'b1011, 4'b1011, 4'b1011, 4'b1011,
                                 4'b0001, 4'b0001, 4'b0001, 4'b0001, 4'b0001};
        end
      end
      decided        = '0;
      errors         = '0;
      word_cycle     = -1;
      previous_cycle = -1;
    end

    phy_symbols = symbols;
    word_levels = decided;
    word_errors = errors;
  end

endmodule
