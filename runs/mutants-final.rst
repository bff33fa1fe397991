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

CI's run of the same command on a clean clone of 9650d19 passed as well.

The apb_errors run then gained a check of the reset release as seen from
APB, because one survivor released RESET_STATUS one pclk cycle early. For
every lane and for the core, one RESET_STATUS read has the raw reset asserted
during the first cycle of its access phase and must show the bit set. Two
releases follow, each made just after a pclk edge. A read whose access phase
starts at the next edge must still show the bit set, and one whose access
phase starts at the second edge must show it clear. This is the release edge
of the Egret-CDR interface, section 3.2 (Access timing). The bench judges a
read by the first cycle of its access phase, the cycle in which the slave
decodes an access that completes in the second.

Each new check was seen to fail on a copy of the RTL with the fault applied
by hand, and the unmodified design passes every run:

========================================================  ==================================================
Fault in the copy                                         First failure in apb_errors
========================================================  ==================================================
lane 6 synchronizer into pclk, first stage never reset    RESET_STATUS 00000000, expected 00000040, access
                                                          phase from pclk edge 1 after the release of lane 6
core synchronizer into pclk, first stage never reset      RESET_STATUS 00000000, expected 00000100, access
                                                          phase from pclk edge 1 after the release
lane 7 synchronizer into pclk with a third stage          RESET_STATUS 00000080, expected 00000000, access
                                                          phase from pclk edge 2 after the release
lane 4 synchronizer into pclk asserting on a clock edge   RESET_STATUS 00000000 when lane 4 entered reset
                                                          during the access
read posted one pclk cycle late (bench)                   bench: access phase started 3 pclk edges after
                                                          the release of lane 0
========================================================  ==================================================

``signoff run signoff/egret_cdr.toml --only lock,design,bench,mutants -j 2``
on ba31830 with these checks took 1,855 s for the mutants:

    all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
    control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    104,control,caught,test=apb_errors,rtl/egret_reset_sync.sv:16: u_reset_sync_pclk_lane6.first_stage is never reset

The results are compared below. Before is the same command on ba31830
without the checks, which gave the figures of 9650d19 and the survivors 3,
8, 19, 24, 104, 107 and 108.

=======  ================  ================  =================================
Draw     Before            After             Survivors after
=======  ================  ================  =================================
all      26 of 30 (86.7%)  26 of 30 (86.7%)  3, 8, 19, 24
control  17 of 20 (85%)    18 of 20 (90%)    107, 108
=======  ================  ================  =================================

The all-module figure still has no margin: one more survivor fails the bar.

The survivors and why they live:

- 3, u_hist5 read half inverted: samples, reads and the clear swap the two
  SRAM halves alike, so no port shows it.
- 8, the lane 6 reset synchronizer into clk_core releasing one cycle early:
  the read side cannot start before the synchronized write count reaches the
  start threshold. The write side leaves reset at the second rclk edge, writes
  at the third and announces it half a cycle later through two synchronizer
  stages, at least 4.5 core cycles after the raw reset rises, while the
  synchronizer releases after two. core_valid, mc_read_valid and the band
  register are low throughout, and the specification gives no other effect of
  that edge. A copy of the RTL with this mutant gave port traces identical to
  the unmodified design in all twelve runs (mc_read_data, mc_read_valid, the
  APB responses and the PHY outputs of lanes 6 and 7).
- 19 and 108, the span table's reset value: only the votes at the first edge
  after a release use it, and the bench keeps those words quiet, because the
  specification states no rule for words loaded in reset beyond the
  accumulators' reach.
- 24, last_pin bit 3 after a clear: matters only after a gap in valid words,
  which happens only during alignment, out of sight of the ports.
- 107, an advance accepted before the read side has started: the interface
  description states that such a move is refused, but only egret_align drives
  core_move, and it moves a lane only while all eight band valid bits are set.
  A lane's started bit falls only on a recenter, after which the alignment
  waits for every lane to be valid again, or in reset, which takes priority
  over a move. No top-level sequence issues the move, and the bench drives
  only the top's ports. A copy of the RTL with this mutant also gave
  identical port traces in all twelve runs.

The twelve runs took 23.5 s together on an idle machine and 34.4 s under
load, by the sum of their wall times (limit 40 s). The RESET_STATUS checks add
about 2 us of simulated time to apb_errors (from about 8 to 10 us), which
came to about 0.1 s of wall time in two paired runs. Gate-level simulation
and coverage were not run for this change.
