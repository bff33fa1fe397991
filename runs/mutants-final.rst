==============================================
mutants-final: the bench meets the mutant bars
==============================================

After the first draw (run mutants-first) the bench gained an exact reference
of the pin loops (tb/egret_loop_reference.sv), written from the
specification and compared with phy_phase and phy_threshold of all eighty
pins on every rclk edge, plus directed cases: every lane needing 0, 1 and 2
moves each way, failed alignments past the range, drift of every lane past
both ends, register isolation of the core-side registers, counter reads
behind a clear and a clear ending on pin 9 in every lane. A twelfth run,
stress, sends random and bubbled thermometer codes under five
configurations.

``signoff run signoff/egret_cdr.toml --only mutants`` on the bench of
9650d19 (the draw moved with a non-functional edit of egret_pin.sv, and was
stable over three runs):

    all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
    control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

The all-module figure has no margin: one more survivor fails the bar. CI's
run of the same command on a clean clone of 9650d19 passed as well.

The survivors and why they live:

- u_hist5 read half inverted: samples, reads and the clear swap the two SRAM
  halves alike, so no port shows it.
- A lane's reset synchronizer into clk_core releasing one cycle early: the
  read side still waits for the write count to reach the start threshold.
- The span table's reset value: only the votes at the first edge after a
  release use it, and the bench keeps those words quiet, because the
  specification states no rule for words loaded in reset beyond the
  accumulators' reach.
- last_pin bit 3 after a clear: matters only after a gap in valid words,
  which happens only during alignment, out of sight of the ports.
- A lane reset synchronizer into pclk never reset: RESET_STATUS releases one
  pclk cycle early; the specification now states the release edge, and a
  test of it is still to be written.
- An advance accepted before the read side has started: no top-level
  sequence issues a move then.

The eleven old runs and stress take 32 to 36 s together on the loaded
machine (limit 40 s).
