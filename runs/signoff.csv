name,figure,value
ssm_part,bench_lanes,1
ssm_part,bench_mbist_cycles,2627
ssm_part,bench_pass_cycles,4333
ssm_part,cell_area_um2,4514.39
ssm_part,core_area_um2,14765
ssm_part,die_area_um2,15347.5
ssm_part,excepted_endpoints,0
ssm_part,exceptions,9
ssm_part,hold_slack_ns,0.006116
ssm_part,period_ns,1.06666
ssm_part,power_mw,33.4166
ssm_part,setup_slack_ns,0.024556
ssm_part,synth_cells,26637
ssm_part,timed_endpoints,35297
ssm_part,wire_length_um,178281
ssm_top,bench_lanes,1
ssm_top,bench_mbist_cycles,2627
ssm_top,bench_pass_cycles,4333
ssm_top,cell_area_um2,9086.17
ssm_top,core_area_um2,105312
ssm_top,die_area_um2,107319
ssm_top,excepted_endpoints,8624
ssm_top,exceptions,17
ssm_top,hold_slack_ns,0.006345
ssm_top,max_delays_ns,16.0667
ssm_top,pass_fill_cycles,237
ssm_top,period_ns,1.06666
ssm_top,power_mw,180.964
ssm_top,setup_slack_ns,0.011152
ssm_top,synth_cells,65010
ssm_top,timed_endpoints,60871
ssm_top,wire_length_um,686609
