// =============================================================================
// egret_align.sv
// Lane alignment on the training word
// =============================================================================

module egret_align (
  input  logic         clk,
  input  logic         reset_n,

  // Register control
  input  logic         train,
  input  logic         start,

  // Lane words and status, pins 0 and 1 of each lane from the band register
  input  logic [319:0] training_fields,
  input  logic [7:0]   band_valid,
  input  logic [7:0]   lane_busy,
  input  logic [7:0]   lane_underflow,
  input  logic [7:0]   lane_overflow,

  // Moves
  output logic [15:0]  core_move,

  // Status
  output logic         aligned,
  output logic         running,
  output logic         failed,
  output logic [7:0]   lane_flagged,
  output logic [31:0]  offsets
);

  localparam logic [3:0] STATE_IDLE       = 4'd0;
  localparam logic [3:0] STATE_WAIT_VALID = 4'd1;
  localparam logic [3:0] STATE_MEASURE    = 4'd2;
  localparam logic [3:0] STATE_OFFSETS    = 4'd3;
  localparam logic [3:0] STATE_RANGE      = 4'd4;
  localparam logic [3:0] STATE_TARGET     = 4'd5;
  localparam logic [3:0] STATE_PLAN       = 4'd6;
  localparam logic [3:0] STATE_MOVE       = 4'd7;
  localparam logic [3:0] STATE_SETTLE     = 4'd8;

  localparam logic [1:0] MOVE_NONE     = 2'b00;
  localparam logic [1:0] MOVE_RETARD   = 2'b01;
  localparam logic [1:0] MOVE_ADVANCE  = 2'b10;
  localparam logic [1:0] MOVE_RECENTER = 2'b11;

  // Pin 0 at level 3 (Gray 10) and pin 1 at level 0 (Gray 00) in all symbols
  localparam logic [39:0] TRAINING_WORD = {20'h00000, 20'hAAAAA};

  logic [3:0]        state;
  logic              remeasure;
  logic [7:0]        seen_invalid;
  logic [7:0]        training_seen;
  logic [7:0]        lane_busy_q;
  logic              all_valid;
  logic              begin_alignment;
  logic              conclude_failure;

  logic [5:0]        window_count;
  logic [7:0]        found;
  logic [7:0][4:0]   seen_cycle;
  logic [7:0]        cycle_equal;
  logic              all_equal;

  logic [7:0][4:0]   offset;
  logic [2:0]        range_index;
  logic signed [4:0] selected_offset;
  logic signed [4:0] range_min;
  logic signed [4:0] range_max;
  logic signed [5:0] range_sum;
  logic signed [4:0] target;
  logic [7:0][5:0]   difference;
  logic [7:0][4:0]   plan_count;
  logic [7:0]        plan_advance;

  logic [7:0][4:0]   move_count;
  logic [7:0]        move_advance;
  logic [7:0]        move_due;
  logic [2:0]        gap_count;
  logic [3:0]        settle_count;

  assign all_valid = &band_valid;
  assign running   = (state != STATE_IDLE);

  // ===========================================================================
  // Lane inputs
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      training_seen <= 8'd0;
      lane_busy_q   <= 8'd0;
      lane_flagged  <= 8'd0;
    end
    else begin
      for (int lane = 0; lane < 8; lane++) begin
        training_seen[lane] <= band_valid[lane] && (training_fields[40*lane +: 40] == TRAINING_WORD);
      end
      lane_busy_q  <= lane_busy;
      lane_flagged <= lane_underflow | lane_overflow;
    end
  end

  // ===========================================================================
  // Start and restart
  // ===========================================================================

  // With training enabled a failure or a loss of alignment starts again
  always_comb begin
    conclude_failure = 1'b0;
    case (state)
      STATE_MEASURE: begin
        conclude_failure = !all_valid || (!(&(found | training_seen)) && (window_count == 6'd63));
      end
      STATE_OFFSETS: begin
        conclude_failure = remeasure && !all_equal;
      end
      STATE_RANGE,
      STATE_TARGET,
      STATE_PLAN,
      STATE_MOVE,
      STATE_SETTLE: begin
        conclude_failure = !all_valid;
      end
      default: begin
        conclude_failure = 1'b0;
      end
    endcase
  end

  assign begin_alignment = start || (train && (conclude_failure || (aligned && !all_valid)));

  // ===========================================================================
  // Sequencer
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state     <= STATE_IDLE;
      remeasure <= 1'b0;
      aligned   <= 1'b0;
      failed    <= 1'b0;
    end
    else if (begin_alignment) begin
      state     <= STATE_WAIT_VALID;
      remeasure <= 1'b0;
      aligned   <= 1'b0;
      failed    <= failed || conclude_failure;
    end
    else if (conclude_failure) begin
      state  <= STATE_IDLE;
      failed <= 1'b1;
    end
    else begin
      case (state)
        STATE_IDLE: begin
          if (!all_valid) begin
            aligned <= 1'b0;
          end
        end
        STATE_WAIT_VALID: begin
          if ((&seen_invalid) && all_valid) begin
            state <= STATE_MEASURE;
          end
        end
        STATE_MEASURE: begin
          if (&(found | training_seen)) begin
            state <= STATE_OFFSETS;
          end
        end
        STATE_OFFSETS: begin
          if (remeasure) begin
            state   <= STATE_IDLE;
            aligned <= 1'b1;
            failed  <= 1'b0;
          end
          else begin
            state <= STATE_RANGE;
          end
        end
        STATE_RANGE: begin
          if (range_index == 3'd7) begin
            state <= STATE_TARGET;
          end
        end
        STATE_TARGET: begin
          state <= STATE_PLAN;
        end
        STATE_PLAN: begin
          state <= STATE_MOVE;
        end
        STATE_MOVE: begin
          if ((gap_count == 3'd0) && !(|move_due) && !(|lane_busy_q)) begin
            state <= STATE_SETTLE;
          end
        end
        STATE_SETTLE: begin
          if (settle_count == 4'd15) begin
            state     <= STATE_MEASURE;
            remeasure <= 1'b1;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Every lane must be seen invalid after the recenter before the wait ends,
  // because the lanes take a few cycles to drop core_valid.
  always_ff @(posedge clk) begin
    if (state == STATE_WAIT_VALID) begin
      seen_invalid <= seen_invalid | ~band_valid;
    end
    else begin
      seen_invalid <= 8'd0;
    end
  end

  // ===========================================================================
  // Training word search
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (state == STATE_MEASURE) begin
      window_count <= window_count + 6'd1;
      found        <= found | training_seen;
    end
    else begin
      window_count <= 6'd0;
      found        <= 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if ((state == STATE_MEASURE) && training_seen[lane] && !found[lane]) begin
        seen_cycle[lane] <= window_count[4:0];
      end
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_equal
    assign cycle_equal[lane] = (seen_cycle[lane] == seen_cycle[0]);
  end

  assign all_equal = &cycle_equal;

  // ===========================================================================
  // Offsets and target
  // ===========================================================================

  // Offsets wrap modulo 32 into -16 to 15
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      offset <= '0;
    end
    else if ((state == STATE_OFFSETS) && !remeasure) begin
      for (int lane = 0; lane < 8; lane++) begin
        offset[lane] <= seen_cycle[lane] - seen_cycle[0];
      end
    end
  end

  assign selected_offset = offset[range_index];

  always_ff @(posedge clk) begin
    if (state == STATE_RANGE) begin
      range_index <= range_index + 3'd1;
      if (selected_offset < range_min) begin
        range_min <= selected_offset;
      end
      if (selected_offset > range_max) begin
        range_max <= selected_offset;
      end
    end
    else begin
      range_index <= 3'd1;
      range_min   <= 5'sd0;
      range_max   <= 5'sd0;
    end
  end

  // Midpoint of the earliest and latest lanes, rounded down
  assign range_sum = 6'(range_min) + 6'(range_max);

  always_ff @(posedge clk) begin
    if (state == STATE_TARGET) begin
      target <= 5'(range_sum >>> 1);
    end
  end

  // ===========================================================================
  // Moves
  // ===========================================================================

  // A lane seen early is retarded, a lane seen late is advanced
  for (genvar lane = 0; lane < 8; lane++) begin : g_plan
    assign difference[lane]   = 6'(target) - 6'(signed'(offset[lane]));
    assign plan_advance[lane] = difference[lane][5];
    assign plan_count[lane]   = difference[lane][5] ? 5'(-difference[lane]) : difference[lane][4:0];
    assign move_due[lane]     = (move_count[lane] != 5'd0);
  end

  // The gap lets a lane's busy bit rise before its next move is judged
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_move <= '0;
      gap_count <= 3'd0;
    end
    else begin
      core_move <= {8{MOVE_NONE}};
      if (begin_alignment) begin
        core_move <= {8{MOVE_RECENTER}};
        gap_count <= 3'd0;
      end
      else if (state == STATE_MOVE) begin
        if (gap_count != 3'd0) begin
          gap_count <= gap_count - 3'd1;
        end
        else if (|move_due) begin
          gap_count <= 3'd7;
          for (int lane = 0; lane < 8; lane++) begin
            if (move_due[lane] && !lane_busy_q[lane]) begin
              core_move[2*lane +: 2] <= move_advance[lane] ? MOVE_ADVANCE : MOVE_RETARD;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_PLAN) begin
      move_advance <= plan_advance;
      move_count   <= plan_count;
    end
    else if ((state == STATE_MOVE) && (gap_count == 3'd0)) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (move_due[lane] && !lane_busy_q[lane]) begin
          move_count[lane] <= move_count[lane] - 5'd1;
        end
      end
    end
    else if (state != STATE_MOVE) begin
      move_count <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_SETTLE) begin
      settle_count <= settle_count + 4'd1;
    end
    else begin
      settle_count <= 4'd0;
    end
  end

  // ===========================================================================
  // Offset register
  // ===========================================================================

  // Offsets beyond -8 to 7 saturate in the 4-bit field
  for (genvar lane = 0; lane < 8; lane++) begin : g_offset
    assign offsets[4*lane +: 4] = (offset[lane][4] == offset[lane][3]) ? offset[lane][3:0] : (offset[lane][4] ? 4'b1000 : 4'b0111);
  end

endmodule
