name,figure,value
enc_part,bench_cycles,8100
enc_part,bench_line_rate_pct,100
enc_part,bench_lost_cycles,0
enc_part,bench_pin_to_branch_cycles,5
enc_part,bench_rate_delivery_cycles,105
enc_part,bench_rate_frames,1024
enc_part,bench_rate_overflow_channels,0
enc_part,bench_rate_stalled_delivery_cycles,124
enc_part,bench_rate_stalled_frames,1024
enc_part,bench_rate_stalled_overflow_channels,0
enc_part,cell_area_um2,654441
enc_part,core_area_um2,1.53153e+06
enc_part,die_area_um2,1.56301e+06
enc_part,excepted_endpoints,11584
enc_part,exceptions,10
enc_part,hold_slack_ns,0.086645
enc_part,max_delays_ns,31.5
enc_part,period_ns,8
enc_part,power_mw,15.0155
enc_part,setup_slack_ns,0.520521
enc_part,synth_cells,29327
enc_part,timed_endpoints,36088
enc_part,wire_length_um,2.39025e+06
enc_part_eco,bench_cycles,8100
enc_part_eco,bench_line_rate_pct,100
enc_part_eco,bench_lost_cycles,0
enc_part_eco,bench_pin_to_branch_cycles,5
enc_part_eco,cell_area_um2,604785
enc_part_eco,core_area_um2,1.33223e+06
enc_part_eco,die_area_um2,1.36159e+06
enc_part_eco,excepted_endpoints,9866
enc_part_eco,exceptions,10
enc_part_eco,hold_slack_ns,0.111414
enc_part_eco,max_delays_ns,31.5
enc_part_eco,period_ns,8
enc_part_eco,power_mw,16.8408
enc_part_eco,setup_slack_ns,0.278044
enc_part_eco,synth_cells,31671
enc_part_eco,timed_endpoints,29228
enc_part_eco,wire_length_um,2.23435e+06
enc_top,bench_cycles,8100
enc_top,bench_line_rate_pct,100
enc_top,bench_lost_cycles,0
enc_top,bench_pin_to_branch_cycles,5
enc_top,bench_rate_delivery_cycles,105
enc_top,bench_rate_frames,1024
enc_top,bench_rate_overflow_channels,0
enc_top,bench_rate_stalled_delivery_cycles,124
enc_top,bench_rate_stalled_frames,1024
enc_top,bench_rate_stalled_overflow_channels,0
enc_top,cell_area_um2,311217
enc_top,core_area_um2,6.91533e+06
enc_top,die_area_um2,6.99782e+06
enc_top,excepted_endpoints,6050
enc_top,exceptions,10
enc_top,hold_slack_ns,0.118412
enc_top,max_delays_ns,32
enc_top,period_ns,8
enc_top,power_mw,80.931
enc_top,setup_slack_ns,0.727955
enc_top,synth_cells,11933
enc_top,timed_endpoints,18352
enc_top,wire_length_um,1.93573e+06
enc_top_eco,bench_cycles,8100
enc_top_eco,bench_line_rate_pct,100
enc_top_eco,bench_lost_cycles,0
enc_top_eco,bench_pin_to_branch_cycles,5
enc_top_eco,cell_area_um2,265361
enc_top_eco,core_area_um2,6.29096e+06
enc_top_eco,die_area_um2,6.36952e+06
enc_top_eco,excepted_endpoints,5346
enc_top_eco,exceptions,10
enc_top_eco,hold_slack_ns,0.086446
enc_top_eco,max_delays_ns,32
enc_top_eco,period_ns,8
enc_top_eco,power_mw,85.3342
enc_top_eco,setup_slack_ns,0.843741
enc_top_eco,synth_cells,9938
enc_top_eco,timed_endpoints,15946
enc_top_eco,wire_length_um,1.72183e+06
