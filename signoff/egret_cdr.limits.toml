# Egret-CDR top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 34000

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.88889
uncertainty_ns = [0.008, 0.027]

# The PHY budgets (360 ps in and out, against the mean clock arrival at the
# port registers) are not listed here: those registers stand inside the
# partitions, and this level's figures count its own registers only. They are
# held at the partition and by flat timing across both levels.

[[timing.port]]
name = ["mc_*"]
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 3.0

[[goal]]
figure = "bench_bits_per_cycle"
min = 1600

[[goal]]
figure = "bench_loop_latency_cycles"
max = 6

[[goal]]
figure = "read_latency_over_half_depth"
value = "bench_read_latency_cycles - 0.5 * bench_buffer_depth"
max = 6

# Outline at RTL freeze: the L sized for 52% utilization, as its bounding box
[[goal]]
figure = "die_area_um2"
max = 202820
