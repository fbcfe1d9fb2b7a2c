name,figure,value
colusa_rc,bench_block_interval_cycles,256
colusa_rc,bench_samples_per_cycle,4
colusa_rc,block_throughput_cycles_x_samples,1024
colusa_rc,cell_area_um2,20583.2
colusa_rc,core_area_um2,59836.9
colusa_rc,die_area_um2,62012.5
colusa_rc,excepted_endpoints,330
colusa_rc,exceptions,10
colusa_rc,hold_slack_ns,0.011722
colusa_rc,max_delays_ns,1.5
colusa_rc,period_ns,1
colusa_rc,power_mw,113.183
colusa_rc,setup_slack_ns,0.011127
colusa_rc,synth_cells,106685
colusa_rc,timed_endpoints,75599
colusa_rc,wire_length_um,1.0503e+06
