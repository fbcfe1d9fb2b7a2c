name,figure,value
colusa_rc,bench_block_interval_cycles,256
colusa_rc,bench_samples_per_cycle,4
colusa_rc,block_throughput_cycles_x_samples,1024
colusa_rc,cell_area_um2,20240.2
colusa_rc,core_area_um2,53622.3
colusa_rc,die_area_um2,55683.1
colusa_rc,excepted_endpoints,38458
colusa_rc,exceptions,13
colusa_rc,hold_slack_ns,0.011502
colusa_rc,max_delays_ns,11.5
colusa_rc,period_ns,1
colusa_rc,power_mw,110.672
colusa_rc,setup_slack_ns,0.022137
colusa_rc,synth_cells,106566
colusa_rc,timed_endpoints,95035
colusa_rc,wire_length_um,919510
colusa_rc_s8,bench_block_interval_cycles,128
colusa_rc_s8,bench_samples_per_cycle,8
colusa_rc_s8,block_throughput_cycles_x_samples,1024
colusa_rc_s8,cell_area_um2,34053.3
colusa_rc_s8,coded_samples_per_cycle,8
colusa_rc_s8,core_area_um2,80900.3
colusa_rc_s8,die_area_um2,83427.2
colusa_rc_s8,excepted_endpoints,58138
colusa_rc_s8,exceptions,13
colusa_rc_s8,hold_slack_ns,0.01134
colusa_rc_s8,max_delays_ns,11.5
colusa_rc_s8,period_ns,1
colusa_rc_s8,power_mw,140.601
colusa_rc_s8,setup_slack_ns,0.021973
colusa_rc_s8,synth_cells,180215
colusa_rc_s8,timed_endpoints,143111
colusa_rc_s8,wire_length_um,1.67888e+06
