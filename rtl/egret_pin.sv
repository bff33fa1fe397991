// =============================================================================
// egret_pin.sv
// Per-pin decoder, timing loop and level loop
// =============================================================================

module egret_pin #(
  parameter logic [17:0] CONFIG_RESET = {2'b00, 6'd20, 4'd4, 3'd1, 3'd3}
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [39:0] phy_symbols,
  input  logic        shadow_load_next,
  input  logic [17:0] config_next,
  output logic [19:0] decoded_symbols,
  output logic [9:0]  decoded_errors,
  output logic [6:0]  phase_code,
  output logic [41:0] slicer_codes
);

  localparam logic [11:0] LEVEL_0_RESET  = 12'd512;
  localparam logic [11:0] LEVEL_1_RESET  = 12'd1536;
  localparam logic [11:0] LEVEL_2_RESET  = 12'd2560;
  localparam logic [11:0] LEVEL_3_RESET  = 12'd3584;

  localparam logic [5:0]  SHADOW_0_RESET = 6'd8;
  localparam logic [5:0]  SHADOW_1_RESET = 6'd24;
  localparam logic [5:0]  SHADOW_2_RESET = 6'd40;
  localparam logic [5:0]  SHADOW_3_RESET = 6'd56;

  localparam logic [23:0] SHADOW_RESET   = {SHADOW_3_RESET, SHADOW_2_RESET, SHADOW_1_RESET, SHADOW_0_RESET};

  // |code_a - code_b| >= span
  function automatic logic span_reached(input logic [5:0] code_a, input logic [5:0] code_b, input logic [5:0] span);
    logic signed [7:0] wide_a;
    logic signed [7:0] wide_b;
    logic signed [7:0] wide_span;
    wide_a    = signed'({2'b00, code_a});
    wide_b    = signed'({2'b00, code_b});
    wide_span = signed'({2'b00, span});
    return (wide_b - wide_a - wide_span >= 8'sd0) | (wide_a - wide_b - wide_span >= 8'sd0);
  endfunction

  function automatic logic [1:0] gray_to_level(input logic [1:0] gray);
    return {gray[1], gray[1] ^ gray[0]};
  endfunction

  // Balanced adder tree over ten single bits
  function automatic logic [3:0] count_of_ten(input logic [9:0] bits);
    logic [1:0] pair [5];
    logic [2:0] quad [2];
    for (int i = 0; i < 5; i++) begin
      pair[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    quad[0] = {1'b0, pair[0]} + {1'b0, pair[1]};
    quad[1] = {1'b0, pair[2]} + {1'b0, pair[3]};
    return ({1'b0, quad[0]} + {1'b0, quad[1]}) + {2'b00, pair[4]};
  endfunction

  // ---------------------------------------------------------------------------
  // Configuration copy and shadow load flag
  // ---------------------------------------------------------------------------

  // Each pin keeps its own copy of the active configuration and of the shadow
  // load flag, loaded one edge ahead, so that neither fans out across the lane
  logic       shadow_load;
  logic [2:0] phase_gain;
  logic [2:0] integral_gain;
  logic [3:0] level_step;
  logic [5:0] span_next;
  logic       phase_hold;
  logic       level_hold;

  // Packed as {level hold, phase hold, span, step, ki, kp}, kp lowest
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      shadow_load   <= 1'b0;
      phase_gain    <= CONFIG_RESET[2:0];
      integral_gain <= CONFIG_RESET[5:3];
      level_step    <= CONFIG_RESET[9:6];
      phase_hold    <= CONFIG_RESET[16];
      level_hold    <= CONFIG_RESET[17];
    end
    else begin
      shadow_load   <= shadow_load_next;
      phase_gain    <= config_next[2:0];
      integral_gain <= config_next[5:3];
      level_step    <= config_next[9:6];
      phase_hold    <= config_next[16];
      level_hold    <= config_next[17];
    end
  end

  assign span_next = config_next[15:10];

  // ---------------------------------------------------------------------------
  // Edge 0: input register
  // ---------------------------------------------------------------------------

  logic [39:0] input_word;

  always_ff @(posedge clk) begin
    input_word <= phy_symbols;
  end

  // ---------------------------------------------------------------------------
  // Edge 1: decoder
  // ---------------------------------------------------------------------------

  logic [19:0] gray_word;
  logic [9:0]  error_word;
  logic [9:0]  above_bits [4];
  logic [9:0]  below_bits [4];
  logic [3:0]  above_count [4];
  logic [3:0]  below_count [4];
  logic [1:0]  previous_gray;
  logic        previous_error;

  // The level is the count of ones, so a single bubble is corrected
  always_comb begin
    for (int s = 0; s < 10; s++) begin
      logic [2:0] thermometer;
      logic [1:0] level;
      thermometer         = input_word[4*s +: 3];
      level               = {1'b0, thermometer[0]} + {1'b0, thermometer[1]} + {1'b0, thermometer[2]};
      gray_word[2*s +: 2] = {level[1], level[1] ^ level[0]};
      error_word[s]       = input_word[4*s+3];
      for (int l = 0; l < 4; l++) begin
        above_bits[l][s]  = (level == 2'(l)) & error_word[s];
        below_bits[l][s]  = (level == 2'(l)) & ~error_word[s];
      end
    end
  end

  // Error signs per level are counted here, where the decoder leaves time,
  // and summed at edge 2
  always_ff @(posedge clk) begin
    decoded_symbols <= gray_word;
    decoded_errors  <= error_word;
    for (int l = 0; l < 4; l++) begin
      above_count[l] <= count_of_ten(above_bits[l]);
      below_count[l] <= count_of_ten(below_bits[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      previous_gray  <= 2'b00;
      previous_error <= 1'b0;
    end
    else begin
      previous_gray  <= decoded_symbols[19:18];
      previous_error <= decoded_errors[9];
    end
  end

  // ---------------------------------------------------------------------------
  // Shadow copy and span table
  // ---------------------------------------------------------------------------

  logic [11:0] estimate [4];
  logic [5:0]  shadow_code [4];
  logic [5:0]  shadow_code_next [4];
  logic [3:0]  span_met [4];
  logic [3:0]  span_met_next [4];

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      shadow_code_next[l] = shadow_load ? estimate[l][11:6] : shadow_code[l];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      shadow_code[0] <= SHADOW_0_RESET;
      shadow_code[1] <= SHADOW_1_RESET;
      shadow_code[2] <= SHADOW_2_RESET;
      shadow_code[3] <= SHADOW_3_RESET;
    end
    else begin
      for (int l = 0; l < 4; l++) begin
        shadow_code[l] <= shadow_code_next[l];
      end
    end
  end

  // Level pairs whose shadow codes lie at least the span apart. The table is
  // built from the values the shadow codes and the span are about to take,
  // so it always matches them and the detector only looks it up.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      span_met_next[i][i] = 1'b0;
      for (int j = i + 1; j < 4; j++) begin
        span_met_next[i][j] = span_reached(shadow_code_next[i], shadow_code_next[j], span_next);
        span_met_next[j][i] = span_met_next[i][j];
      end
    end
  end

  // In reset the table is the constant for the reset codes and reset span,
  // which keeps the reset out of the comparators
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          span_met[i][j] <= (i != j) && span_reached(SHADOW_RESET[6*i +: 6], SHADOW_RESET[6*j +: 6], CONFIG_RESET[15:10]);
        end
      end
    end
    else begin
      for (int i = 0; i < 4; i++) begin
        span_met[i] <= span_met_next[i];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Edge 2: detector votes and per-level error sums
  // ---------------------------------------------------------------------------

  logic [1:0]        pair_level [11];
  logic [10:0]       pair_error;
  logic [9:0]        vote_plus_next;
  logic [9:0]        vote_minus_next;
  logic [9:0]        vote_plus;
  logic [9:0]        vote_minus;
  logic signed [8:0] level_change_next [4];
  logic signed [8:0] level_change [4];

  // Position 0 is the previous symbol 9, positions 1 to 10 are symbols 0 to 9
  always_comb begin
    pair_level[0] = gray_to_level(previous_gray);
    pair_error[0] = previous_error;
    for (int s = 0; s < 10; s++) begin
      pair_level[s+1] = gray_to_level(decoded_symbols[2*s +: 2]);
      pair_error[s+1] = decoded_errors[s];
    end
  end

  // Sign-sign Mueller-Muller vote, -d * (Ea + Eb) / 2
  always_comb begin
    for (int k = 0; k < 10; k++) begin
      logic [1:0] level_a;
      logic [1:0] level_b;
      logic       rising;
      logic       both_high;
      logic       both_low;
      logic       qualified;
      level_a            = pair_level[k];
      level_b            = pair_level[k+1];
      rising             = level_b > level_a;
      both_high          = pair_error[k] & pair_error[k+1];
      both_low           = ~pair_error[k] & ~pair_error[k+1];
      qualified          = span_met[level_a][level_b];
      vote_plus_next[k]  = qualified & ((rising & both_low) | (~rising & both_high));
      vote_minus_next[k] = qualified & ((rising & both_high) | (~rising & both_low));
    end
  end

  // step * S_l, with S_l = above - below. The step is applied here and the
  // gains at edge 3, a stage ahead of the updates that use them, so a new
  // configuration reaches the estimates and accumulators one edge later than
  // it reaches the detector.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic signed [4:0] level_sum;
      level_sum            = signed'({1'b0, above_count[l]}) - signed'({1'b0, below_count[l]});
      level_change_next[l] = 9'(level_sum) * signed'({5'd0, level_step});
    end
  end

  always_ff @(posedge clk) begin
    vote_plus    <= vote_plus_next;
    vote_minus   <= vote_minus_next;
    for (int l = 0; l < 4; l++) begin
      level_change[l] <= level_change_next[l];
    end
  end

  // ---------------------------------------------------------------------------
  // Edge 3: vote sum and level estimates
  // ---------------------------------------------------------------------------

  logic signed [4:0]  vote_sum;
  logic signed [11:0] vote_wide;
  logic signed [11:0] integral_step;
  logic signed [11:0] phase_step;
  logic [11:0]        estimate_next [4];

  // The vote sum is kept already scaled by 2^ki and 2^kp to shorten edge 4.
  // |V| * 2^7 is at most 1280, so 12 bits hold either.
  assign vote_sum  = signed'({1'b0, count_of_ten(vote_plus)}) - signed'({1'b0, count_of_ten(vote_minus)});
  assign vote_wide = 12'(vote_sum);

  always_ff @(posedge clk) begin
    integral_step <= vote_wide <<< integral_gain;
    phase_step    <= vote_wide <<< phase_gain;
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic signed [13:0] moved;
      moved = signed'({2'b00, estimate[l]}) + 14'(level_change[l]);
      if (moved[13]) begin
        estimate_next[l] = 12'd0;
      end
      else if (moved[12]) begin
        estimate_next[l] = 12'd4095;
      end
      else begin
        estimate_next[l] = moved[11:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      estimate[0] <= LEVEL_0_RESET;
      estimate[1] <= LEVEL_1_RESET;
      estimate[2] <= LEVEL_2_RESET;
      estimate[3] <= LEVEL_3_RESET;
    end
    else if (!level_hold) begin
      for (int l = 0; l < 4; l++) begin
        estimate[l] <= estimate_next[l];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Edge 4: loop filter and slicer codes
  // ---------------------------------------------------------------------------

  logic signed [15:0] integral;
  logic [15:0]        phase_accumulator;
  logic signed [16:0] integral_sum;
  logic signed [15:0] integral_next;
  logic [15:0]        integral_share;
  logic [15:0]        phase_next;
  logic [12:0]        threshold_sum [3];

  assign integral_sum = 17'(integral) + 17'(integral_step);

  // Saturate on overflow of the 17-bit sum
  always_comb begin
    if (integral_sum[16] != integral_sum[15]) begin
      integral_next = {integral_sum[16], {15{~integral_sum[16]}}};
    end
    else begin
      integral_next = integral_sum[15:0];
    end
  end

  // floor(I / 256) is the arithmetic shift of the old integral
  assign integral_share = 16'(integral >>> 8);
  assign phase_next     = phase_accumulator + 16'(phase_step) + integral_share;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      integral          <= 16'sd0;
      phase_accumulator <= 16'd0;
    end
    else if (!phase_hold) begin
      integral          <= integral_next;
      phase_accumulator <= phase_next;
    end
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      threshold_sum[i] = {1'b0, estimate[i]} + {1'b0, estimate[i+1]};
    end
  end

  // Code order: th01, th12, th23, ref0, ref1, ref2, ref3
  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      slicer_codes[6*i +: 6] <= threshold_sum[i][12:7];
    end
    for (int l = 0; l < 4; l++) begin
      slicer_codes[18+6*l +: 6] <= estimate[l][11:6];
    end
  end

  // ---------------------------------------------------------------------------
  // Edge 5: phase code
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    phase_code <= phase_accumulator[15:9];
  end

endmodule
