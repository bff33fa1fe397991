// =============================================================================
// fakeregfile_128x64.sv
// Behavioural model of the two-port register file macro
// =============================================================================

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // ===========================================================================
  // Write port
  // ===========================================================================

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      for (int i = 0; i < 64; i++) begin
        if (wmask_in[i]) begin
          memory[waddr_in][i] <= wdata_in[i];
        end
      end
    end
  end

  // ===========================================================================
  // Read port
  // ===========================================================================

  // A read of the word being written on the same edge returns old data on the
  // even bits and new data on the odd bits, because the array gives no clean
  // value there. The collision is judged at the read edge, so it models a
  // macro whose two clocks are tied together.
  logic [63:0] old_word;
  logic [63:0] new_word;
  logic        collision;

  assign old_word  = memory[raddr_in];
  assign new_word  = (wdata_in & wmask_in) | (old_word & ~wmask_in);
  assign collision = wen_in && (waddr_in == raddr_in);

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      for (int i = 0; i < 64; i++) begin
        if (collision && (i % 2 == 1)) begin
          rdata_out[i] <= new_word[i];
        end
        else begin
          rdata_out[i] <= old_word[i];
        end
      end
    end
  end

endmodule
