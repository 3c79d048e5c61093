name,figure,value
racer_tcd,bench_decisions_per_us,1000.6
racer_tcd,bench_latency_cycles,704
racer_tcd,bench_latency_spread_cycles,0
racer_tcd,bench_slack_min_cycles,95
racer_tcd,cell_area_um2,8722.24
racer_tcd,core_area_um2,21915.4
racer_tcd,die_area_um2,24702.6
racer_tcd,excepted_endpoints,848
racer_tcd,exceptions,13
racer_tcd,hold_slack_ns,0.012034
racer_tcd,max_delays_ns,1.111
racer_tcd,period_ns,1.111
racer_tcd,power_mw,89.7725
racer_tcd,setup_slack_ns,0.025537
racer_tcd,synth_cells,51584
racer_tcd,timed_endpoints,54161
racer_tcd,wire_length_um,643931
