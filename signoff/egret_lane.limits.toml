# Egret-CDR byte-lane partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 52000

[timing]
max_delay_ns = 0.7

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.88889
uncertainty_ns = [0.008, 0.027]

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"

[[goal]]
figure = "bench_loop_latency_cycles"
max = 6

# Outline at RTL freeze: sized for 58% utilization
[[goal]]
figure = "die_area_um2"
max = 9830
