===================================================
bench-histogram-clear: rotation state after a clear
===================================================

The histogram run of the testbench failed on the RTL of b85cfd5:

    BENCH FAIL ... lane 6 ... 2 counts off the sampling rule (t = 73.45 us)

The run clears the histograms with sampling on and times the clear so that the
first word sampled after it carries pin 9. That word was counted as a
transition visit (kt 0), and the next word, of pin 0, again as a transition
visit with kt 0, where the sampling rule gives an error visit. With an
arbitrary clear time 2 of 20 seeds failed; with the timed clear every seed
did.

Cause: the input stage of egret_histogram, one cycle ahead of the sample
stage, was still held by the clear when the first sampled word arrived, so the
word did not become the previous word of the rotation. Fix (7fd6b84): in the
last cycle of the clear the input stage takes the word as the previous one
while still ending no rotation. After the fix the run passes, with lane 6's
counters equal to the replay that starts at that pin-9 word.
