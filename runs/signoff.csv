name,figure,value
egret_lane,bench_bits_per_cycle,1600
egret_lane,bench_buffer_depth,6
egret_lane,bench_loop_latency_cycles,5
egret_lane,bench_read_latency_cycles,7.43
egret_lane,cell_area_um2,5893.08
egret_lane,core_area_um2,9469.84
egret_lane,die_area_um2,9829.08
egret_lane,excepted_endpoints,1026
egret_lane,exceptions,28
egret_lane,hold_slack_ns,0.008682
egret_lane,max_delays_ns,2.12
egret_lane,period_ns,0.88889
egret_lane,power_mw,22.2805
egret_lane,setup_slack_ns,0.021535
egret_lane,synth_cells,39647
egret_lane,timed_endpoints,22559
egret_lane,wire_length_um,208017
