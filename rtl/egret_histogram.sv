// =============================================================================
// egret_histogram.sv
// Per-lane transition and error histogram engine
// =============================================================================

module egret_histogram (
  input  logic         clk,
  input  logic         reset_n,

  // Lane word, symbols taken from the read port band register
  input  logic [199:0] band_symbols,
  input  logic         band_valid,
  input  logic [9:0]   core_error,
  input  logic [3:0]   core_pin,
  input  logic         core_valid,
  input  logic         lane_reset,

  // Control
  input  logic         sample_enable,
  input  logic         clear,
  output logic         clearing,

  // Counter read
  input  logic         read_request,
  input  logic [6:0]   read_word,
  input  logic         read_half,
  output logic         read_done,
  output logic [31:0]  read_data,

  // SRAM
  output logic         ram_read_enable,
  output logic [6:0]   ram_read_address,
  input  logic [63:0]  ram_read_data,
  output logic         ram_write_enable,
  output logic [6:0]   ram_write_address,
  output logic [63:0]  ram_write_data,
  output logic [63:0]  ram_write_mask
);

  localparam logic [1:0] CLEAR_IDLE  = 2'd0;
  localparam logic [1:0] CLEAR_DRAIN = 2'd1;
  localparam logic [1:0] CLEAR_SWEEP = 2'd2;

  logic [1:0]  clear_state;
  logic [6:0]  clear_address;

  logic [3:0]  input_pin;
  logic [9:0]  input_pin_select;
  logic [9:0]  input_error;
  logic        input_rotation_end;
  logic [3:0]  last_pin;
  logic        word_valid;

  logic        visit_error;
  logic [8:0]  transition_select;
  logic [9:0]  error_select;
  logic        current_visit_error;
  logic [9:0]  first_select;
  logic [9:0]  second_select;
  logic [19:0] pin_symbols;
  logic [1:0]  first_symbol;
  logic [1:0]  second_symbol;
  logic [1:0]  first_level;
  logic [1:0]  second_level;
  logic        error_sign;
  logic [4:0]  bin_index;
  logic [4:0]  pin_times_three;
  logic [6:0]  bin_word;

  logic        sample_valid;
  logic [6:0]  sample_word;
  logic        sample_half;

  logic        sample_conflict;
  logic        counter_conflict;
  logic        take_read;
  logic        accept_sample;

  logic        read_stage_valid;
  logic        read_stage_counter_read;
  logic [6:0]  read_stage_word;
  logic        read_stage_half;
  logic [31:0] stored_counter;
  logic [31:0] ones_below;
  logic [31:0] carry;
  logic [31:0] counter_next;

  logic        write_valid;
  logic [6:0]  write_word;
  logic [1:0]  write_mask;
  logic [31:0] write_value;

  logic        clear_ending;

  assign clearing = (clear_state != CLEAR_IDLE);

  // ===========================================================================
  // Clear sequencer
  // ===========================================================================

  // A core reset starts the same clear as a register write
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_state <= CLEAR_DRAIN;
    end
    else if (clear) begin
      clear_state <= CLEAR_DRAIN;
    end
    else begin
      case (clear_state)
        CLEAR_DRAIN: begin
          if (!read_stage_valid && !read_stage_counter_read && !write_valid) begin
            clear_state <= CLEAR_SWEEP;
          end
        end
        CLEAR_SWEEP: begin
          if (clear_address == 7'd127) begin
            clear_state <= CLEAR_IDLE;
          end
        end
        default: begin
          clear_state <= CLEAR_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (clear_state == CLEAR_SWEEP) begin
      clear_address <= clear_address + 7'd1;
    end
    else begin
      clear_address <= 7'd0;
    end
  end

  // ===========================================================================
  // Input register
  // ===========================================================================

  // The lane outputs arrive late from the partition, so only the pin, the
  // error signs and the rotation compare are registered here. The symbols
  // come from the band register, which holds the same word.
  assign word_valid = core_valid && !lane_reset;

  always_ff @(posedge clk) begin
    input_pin   <= core_pin;
    input_error <= core_error;
    for (int p = 0; p < 10; p++) begin
      input_pin_select[p] <= (core_pin == 4'(p));
    end
  end

  // The word registered in the last cycle of a clear is the first one sampled
  // after it, so it already counts as the previous word of the next one.
  assign clear_ending = (clear_state == CLEAR_SWEEP) && (clear_address == 7'd127) && !clear;

  always_ff @(posedge clk) begin
    if (!reset_n || (clearing && !clear_ending)) begin
      input_rotation_end <= 1'b0;
      last_pin           <= 4'd0;
    end
    else if (clear_ending) begin
      input_rotation_end <= 1'b0;
      last_pin           <= word_valid ? core_pin : 4'd0;
    end
    else begin
      input_rotation_end <= word_valid && (core_pin < last_pin);
      if (word_valid) begin
        last_pin <= core_pin;
      end
    end
  end

  // ===========================================================================
  // Visit and position counters
  // ===========================================================================

  // The positions are kept one-hot so that they drive the symbol selection
  // without a decoder. The word that ends a rotation already belongs to the
  // next visit.
  always_ff @(posedge clk) begin
    if (!reset_n || clearing) begin
      visit_error       <= 1'b0;
      transition_select <= 9'd1;
      error_select      <= 10'd1;
    end
    else if (band_valid && input_rotation_end) begin
      visit_error <= !visit_error;
      if (!visit_error) begin
        transition_select <= {transition_select[7:0], transition_select[8]};
      end
      else begin
        error_select <= {error_select[8:0], error_select[9]};
      end
    end
  end

  assign current_visit_error = visit_error ^ input_rotation_end;
  assign first_select        = current_visit_error ? error_select : {1'b0, transition_select};
  assign second_select       = {transition_select, 1'b0};

  // ===========================================================================
  // Bin selection
  // ===========================================================================

  always_comb begin
    pin_symbols = 20'd0;
    for (int p = 0; p < 10; p++) begin
      pin_symbols = pin_symbols | (band_symbols[20*p +: 20] & {20{input_pin_select[p]}});
    end
  end

  always_comb begin
    first_symbol  = 2'd0;
    second_symbol = 2'd0;
    for (int s = 0; s < 10; s++) begin
      first_symbol  = first_symbol | (pin_symbols[2*s +: 2] & {2{first_select[s]}});
      second_symbol = second_symbol | (pin_symbols[2*s +: 2] & {2{second_select[s]}});
    end
  end

  assign error_sign = |(input_error & error_select);

  // Gray code to level
  assign first_level  = {first_symbol[1], first_symbol[1] ^ first_symbol[0]};
  assign second_level = {second_symbol[1], second_symbol[1] ^ second_symbol[0]};

  // Bins 0 to 15 are transitions, 16 to 23 errors
  assign bin_index = current_visit_error ? {2'b10, first_level, error_sign} : {1'b0, first_level, second_level};

  // Word 12 * pin + bin / 2, built as 4 * (3 * pin + bin[4:3]) + bin[2:1]
  assign pin_times_three = {1'b0, input_pin} + {input_pin, 1'b0};
  assign bin_word        = {pin_times_three + {3'd0, bin_index[4:3]}, bin_index[2:1]};

  // ===========================================================================
  // Sample register
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sample_valid <= 1'b0;
    end
    else begin
      sample_valid <= band_valid && sample_enable && !clearing;
    end
  end

  always_ff @(posedge clk) begin
    sample_word <= bin_word;
    sample_half <= bin_index[0];
  end

  // ===========================================================================
  // Read slot
  // ===========================================================================

  // A word in the increment or write stage is not read again: its new count
  // is not yet in the SRAM, and a read on the edge of its write returns a
  // mixture of old and new bits.
  assign sample_conflict  = (read_stage_valid && (read_stage_word == sample_word)) || (write_valid && (write_word == sample_word));
  assign counter_conflict = (read_stage_valid && (read_stage_word == read_word)) || (write_valid && (write_word == read_word));

  assign take_read     = read_request && !clearing && !counter_conflict && !read_stage_counter_read && !read_done;
  assign accept_sample = sample_valid && !clearing && !sample_conflict && !take_read;

  assign ram_read_enable  = take_read || accept_sample;
  assign ram_read_address = take_read ? read_word : sample_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_stage_valid        <= 1'b0;
      read_stage_counter_read <= 1'b0;
    end
    else begin
      read_stage_valid        <= accept_sample;
      read_stage_counter_read <= take_read;
    end
  end

  always_ff @(posedge clk) begin
    read_stage_word <= ram_read_address;
    read_stage_half <= take_read ? read_half : sample_half;
  end

  // ===========================================================================
  // Increment stage
  // ===========================================================================

  assign stored_counter = read_stage_half ? ram_read_data[63:32] : ram_read_data[31:0];

  // The SRAM output arrives late in the cycle, so the carries are built as a
  // log-depth prefix AND rather than a ripple.
  always_comb begin
    ones_below = (stored_counter << 1) | 32'd1;
    for (int level = 0; level < 5; level++) begin
      ones_below = ones_below & ((ones_below << (1 << level)) | ((32'd1 << (1 << level)) - 32'd1));
    end
  end

  assign carry        = ones_below & {32{read_stage_valid}};
  assign counter_next = (stored_counter ^ carry) | {32{&stored_counter}};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
      read_done   <= 1'b0;
    end
    else begin
      write_valid <= read_stage_valid || (clear_state == CLEAR_SWEEP);
      read_done   <= read_stage_counter_read;
    end
  end

  // A counter read returns its value through the write stage register, which
  // carries no write in that cycle.
  always_ff @(posedge clk) begin
    if (clear_state == CLEAR_SWEEP) begin
      write_word  <= clear_address;
      write_mask  <= 2'b11;
      write_value <= 32'd0;
    end
    else begin
      write_word  <= read_stage_word;
      write_mask  <= {read_stage_half, !read_stage_half};
      write_value <= counter_next;
    end
  end

  assign read_data = write_value;

  // ===========================================================================
  // Write port
  // ===========================================================================

  assign ram_write_enable  = write_valid;
  assign ram_write_address = write_word;
  assign ram_write_data    = {write_value, write_value};
  assign ram_write_mask    = {{32{write_mask[1]}}, {32{write_mask[0]}}};

endmodule
