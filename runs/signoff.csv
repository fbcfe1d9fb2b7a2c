name,figure,value
colusa_rc,bench_block_interval_cycles,256
colusa_rc,bench_samples_per_cycle,4
colusa_rc,block_throughput_cycles_x_samples,1024
colusa_rc,cell_area_um2,20316.7
colusa_rc,core_area_um2,53622.3
colusa_rc,die_area_um2,55683.1
colusa_rc,excepted_endpoints,38284
colusa_rc,exceptions,13
colusa_rc,hold_slack_ns,0.011218
colusa_rc,max_delays_ns,11.5
colusa_rc,period_ns,1
colusa_rc,power_mw,111.517
colusa_rc,setup_slack_ns,0.025556
colusa_rc,synth_cells,106685
colusa_rc,timed_endpoints,94658
colusa_rc,wire_length_um,977413
