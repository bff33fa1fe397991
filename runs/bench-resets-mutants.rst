=================================================================
bench-resets-mutants: resets, mutant survivors and bench figures
=================================================================

The testbench now requires the exact outcome of the first access after each
reset, resets lane 2 alone in traffic, runs words through the release of
lane resets, and resets every lane right after the first word sampled after a
histogram clear. Two checks stand beside the bench, because sign-off lets the
bench drive only the top's ports: a bench of the partition egret_lane and an
integral accumulator assertion bound into every pin. The RTL is that of
9650d19 throughout.

Resets
======

Each reset alone in traffic is asserted in the runs below, which also make an
access in the first pclk cycle after its release. By the Egret-CDR
interface, section 3.2 (Access timing), a reset seen in pclk is released at
the second pclk edge after the raw reset rises, so an access whose access
phase starts at the first edge must end at once with PSLVERR.

================  ===========================  ==========================================================
Reset             Runs                         Checks
================  ===========================  ==========================================================
rst_core_n        core_reset (three resets,    mc_read_valid low two clk_core edges in, histogram clear
                  one during an alignment's    and zero counters, core registers at their defaults,
                  moves)                       lane configuration unchanged, realignment. First access:
                                               ALIGN_STATUS from pclk edge 1 must end with PSLVERR in
                                               access cycle 2, then HIST_STATUS must be served and read 1.
rst_rclkL_n       lane_reset (lanes 3, 0, 1,   mc_read_valid low at the first clk_core edge, the reset
                  7 and 2 alone, 6 held over   lane's loops against the reference from their reset
                  a CONFIG write, 4 during     values, every other lane's loops on every edge, the
                  its configuration            configuration resent, realignment. First access:
                  handshake); review_reset     LANE_STATUS of the lane from pclk edge 1 must end with
                  (lanes 5, 3 and 0 at the     PSLVERR in access cycle 2, and the read behind it must be
                  ends of the range)           served with the default or the resent configuration.
presetn           apb_reset                    Every word checked without a break over the reset, APB
                                               registers at their defaults, no configuration loaded,
                                               core registers and alignment kept. First access: CONFIG
                                               from pclk edge 1 served with its default within three
                                               access cycles.
================  ===========================  ==========================================================

Before this change the first access after a lane or core reset accepted
either PSLVERR or a served value, the presetn case did not bound its cycles,
and lane 2 was reset alone only in apb_errors, which has no aligned traffic.
Lanes 4 and 6 made no access right after their release.

The stress run also resets every lane three times with words running
through the release: twice a word whose votes all rest on the reset shadow
codes, once the stress words, and before the second reset levels 1 and 2 are
spread beyond the span so that the shadow codes before it qualify a pair that
the reset codes do not. The loop reference follows every edge. It no longer
stops a run whose words in reset move the loops, since the pipeline registers
carry no reset (Egret-CDR read clock-data tracking bank, section 3.1, Data
flow).

Checks seen to fail
===================

Each new check was run on a copy of the RTL with the fault below applied by
hand and failed as listed. The unchanged RTL passes every run.

================================================  ============  ============================================================
Fault in the copy                                 Run           First failure
================================================  ============  ============================================================
lane 2 reset synchronizer into pclk without its   lane_reset    lane 2 status read from the first pclk edge after its reset:
first stage                                                     served in access cycle 6, expected PSLVERR in cycle 2
core reset synchronizer into pclk without its     core_reset    ALIGN_STATUS read from the first pclk edge after the core
first stage                                                     reset: 0000ff00 in access cycle 6, expected PSLVERR in cycle 2
APB reset synchronizer with a third stage         apb_reset     first access after presetn completed in access cycle 4
span table 0 in reset, every pin                  stress        lane 1 loop reference: pin 0 phase code 0, expected 1
span table 0 in reset, pin 9 of every lane        stress        lane 1 loop reference: pin 9 phase code 0, expected 1
span table entry 2-1 held over the reset, pin 9   stress        lane 6 loop reference: pin 9 phase code 0, expected 1
of every lane
u_hist5 previous pin without bit 3 at the end of  histogram     lanes 11011111 end a rotation on their first word after the
a clear                                                         reset and lanes 00100000 do not, though the word before it
                                                                carried pin 8 in every lane
================================================  ============  ============================================================

The bench as it was before this change passes the copy with the span table
fault in every pin.

Mutants
=======

``signoff run signoff/egret_cdr.toml --only lock,design,bench,mutants -j 2``
with its own ``--out`` folder. Before, on c100da7:

    all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
    control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

After, on the changes of this record (working tree of 1add1d3), 1,930 s for
the mutants:

    all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
    control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The results are compared below.

=======  ================  ================  ===============  =========================
Draw     Before            After             Survivors after  Newly caught, by run
=======  ================  ================  ===============  =========================
all      26 of 30 (86.7%)  28 of 30 (93.3%)  3, 8             19 (stress), 24 (histogram)
control  18 of 20 (90%)    19 of 20 (95%)    107              108 (stress)
=======  ================  ================  ===============  =========================

Mutant 19 leaves the span table of one pin without its reset, and mutant 108
holds one entry of it over the reset. The lane resets of the stress run,
with words running through them, show both as a phase code off the
reference.
Mutant 24 clears bit 3 of the previous pin taken at the end of a clear in
u_hist5, which the histogram case of a reset right after the clear's first
word shows.

The survivors are these.

- 3, u_hist5.read_stage_half inverted. The read stage selects the SRAM half
  for samples and APB reads alike, and the write mask follows it, so every
  count lands in the other half of its word and is read back from there. The
  clear zeroes both halves. No port can tell the swap.
- 8, u_lane6.u_lane_reset_sync.first_stage stuck at 1: the lane reset seen
  in clk_core releases one edge early. Its only readers are the partition's
  read side, held in its start state, and core_status bit 5, which the top
  uses only together with core_valid (band valid, mc_read_valid, histogram
  input). core_valid stays low until the synchronized write count reaches
  the start threshold, at least 4.5 clk_core cycles after the raw release,
  while the synchronizer releases after two edges, or one with the fault.
  RESET_STATUS comes from the top's own synchronizers into pclk. The
  partition bench below shows the fault at core_status bit 5.
- 107, u_lane7's advance taken while the read side has not started. Only
  egret_align drives core_move, and it issues a move only in its move state,
  which it reaches after every lane has been valid. A lane's read side stops
  only on a recenter, which sends the unit back to wait for all lanes, or on
  a lane reset, which resets the read side with priority over any move on the
  same edge. The partition bench below refuses such an advance.

Coverage
========

``signoff run signoff/egret_cdr.toml --only coverage -j 2``, each with its
own ``--out`` folder:

=========  =========================  =========================
Figure     Before (c100da7)           After
=========  =========================  =========================
Lines      99.612 %, 771 of 774       99.612 %, 771 of 774
Branches   99.317 %, 291 of 293       99.317 %, 291 of 293
=========  =========================  =========================

Both runs leave out egret_align lines 203 and 204 and egret_core_registers
line 167.

The three lines are not reachable from the top's ports.

- egret_align lines 203 and 204, the default arm of the sequencer's case. The
  state register is loaded only with its nine named codes, in reset and in
  every arm, so codes 9 to 15 never occur.
- egret_core_registers line 167, the default arm of the write decode. A
  request reaches clk_core only after egret_apb has accepted the access, and
  egret_apb refuses a write to any core address but ALIGN_CONTROL,
  HIST_CONTROL and HIST_INDEX with PSLVERR. A refused access loads the held
  fields but raises no request, and the next request reloads them.

The configuration's ``[[coverage.exclude]]`` entries would name these as it
names egret_apb's sequencer default.

Bench figures
=============

The acceptance figures are listed below. The first three come from the bench
check of the final mutant run above, the last from the integral check.

=========================================  ================  ===============================  ===============
Figure                                     Run               Value                            Limit
=========================================  ================  ===============================  ===============
Offsets across the deskew range, aligned   range, drift      every lane aligned at -2 and     EB_DEPTH/2 - 1
under drift                                                  +2 moves                         moves (2)
read_latency_cycles, PHY input to          workload          7.43                             EB_DEPTH/2 + 6
controller output at centered fill                                                            cycles (9)
loop_latency_cycles, registered PHY input  workload          5                                6 rclk cycles
to registered phase code
Integral accumulator updates in one cycle  integral check    held on 1,333,550 pin edges      every edge
                                           (stress and
                                           workload)
=========================================  ================  ===============================  ===============

The range run aligns seven lanes at one end of the range against one at the
other, both ways, and takes every lane through each move count from -2 to 2,
with the rclk phases wandering by 0.04 cycle. Lanes at the advance end read
ages of 0.67 to 0.88 cycle and lanes at the retard end 4.63 to 4.82. The
drift run slews a lane's rclk phase by 0.003 cycle per edge at either end of
the range: within the margin every word is checked without a break, and past
it the lane raises underflow (phase 0.514) or overflow (phase -0.515) and the
block realigns. The workload's own window for the read latency is
EB_DEPTH/2 + 3.5 to 4.5 cycles.

Partition bench and integral check
==================================

tests/lane/check_lane.sh builds egret_lane alone with tests/lane/egret_lane_tb.sv
and checks two rules at the partition's ports. The lane reset bit of
core_status must be set by the first clk_core edge after rst_rclk_n falls and
clear only at the second edge after it rises, at four phases of the release.
A retard or advance in the cycle after a recenter, with the read side not
started, must be refused for one cycle with no advance in flight, three times
each. It passes on the RTL (10 checks) and failed on the two copies below,
which carry the faults of survivors 8 and 107 in every lane.

===============================================  ==============================================================
Fault in the copy                                First failure
===============================================  ==============================================================
lane reset synchronizer into clk_core without    lane reset bit clear at the first clk_core edge after release
its first stage                                  (release at 0.10 of a cycle)
advance taken whether or not the read side has   advance before the read side started: core_status 000010,
started                                          expected refused and not busy
===============================================  ==============================================================

tests/integral/check_integral.sh builds the bench with
tests/integral/egret_integral_check.sv, which binds a check into every
egret_pin: at each rclk edge the integral must become
saturate16(I + V * 2^ki) from the values before the edge, hold in phase
hold, and take 0 in reset. It runs stress and workload and fails without a
saturation at both ends. On the RTL it took 4 min 50 s with the build:

    INTEGRAL PASS: 1333550 pin edges checked, 620510 with a step, 784 at -32768, 697 at 32767

On a copy whose accumulator adds the step one edge late it failed in the
stress run, at 55 ns:

    [55000] %Error: egret_integral_check.sv:41: Assertion failed in egret_cdr_tb.dut.u_lane3.pin_slice[1].u_pin.u_integral_check.integral_one_cycle: integral 0 after the edge, expected 2

The check reaches inside the design, which sign-off's design check refuses in
the bench (a probe copy of the bench with one such reference failed it with
"1 places where the bench reaches inside the design"), so it stays beside the
bench. The bench shows the same rule at the ports: the loop reference
compares every phase code, and the stress run drives every pin 0 integral to
both ends of its range.

Open
====

- Survivors 3 and 8 (all) and 107 (control) have no effect at the top's
  ports. The partition bench catches the faults of 8 and 107, but sign-off
  counts only benches of the top.
- The partition bench and the integral check have no make rule, so neither
  CI nor make test runs them.
- The three uncovered lines have no exclusion in the sign-off configuration.
- The histogram case predicts the cycle in which the clear ends from the
  delay measured on lane 5 earlier in the run. Eight pclk cycles are 0.05 ps
  shorter than 45 clk_core cycles, so the phase of the write drifts, and in
  these runs the clear ended one cycle later than predicted: the first
  attempt found no lane with the word before the reset sampled, and the
  second, one word later, found all eight. A clear that ended a cycle early
  would pass without testing the rotation state kept over the reset, since
  the lanes cannot tell it from an exact cut.
- The twelve runs took 45.8 s together in the final bench check and 59.0 s
  in the check before, both under the load of other jobs. The histogram run
  went from 81 to 112 us of simulated time. Times on an idle machine were not
  measured. The 40 s of sign-off is a note there, not a failure.
- Two comments of the bench were reworded after the final sign-off runs.
  The twelve runs were built and run again outside sign-off and pass.
- Gate-level simulation and the trace check against the reference model
  (make model-check) were not run for this change.
- The rule for words loaded in reset and the end values of ALIGN_OFFSET
  went into the specification and the interface description with commit
  b4874cb. The reference model's ALIGN_OFFSET field now
  saturates at -8 and 7 (it wrapped), and model tests hold both rules
  (``python3 -m pytest -q tests``: 121 passed).
