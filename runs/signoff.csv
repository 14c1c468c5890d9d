name,figure,value
vpu_lane,cell_area_um2,9906.42
vpu_lane,core_area_um2,14261.1
vpu_lane,die_area_um2,14261.1
vpu_lane,excepted_endpoints,0
vpu_lane,exceptions,2
vpu_lane,hold_slack_ns,0.009469
vpu_lane,period_ns,0.9009
vpu_lane,power_mw,92.8154
vpu_lane,setup_slack_ns,0.040743
vpu_lane,synth_cells,60602
vpu_lane,timed_endpoints,90101
vpu_lane,wire_length_um,503107
vpu_top,bench_cross_group_issue_pct,99
vpu_top,bench_fma_issue_pct,98
vpu_top,bench_fma_per_cycle_x100,784
vpu_top,bench_spill_cycles,1271
vpu_top,bench_vsetvl_cycles,2
vpu_top,cell_area_um2,11163
vpu_top,core_area_um2,95747.6
vpu_top,die_area_um2,95747.6
vpu_top,die_aspect,2.49876
vpu_top,excepted_endpoints,724
vpu_top,exceptions,15
vpu_top,hold_slack_ns,0.013236
vpu_top,max_delays_ns,14.7027
vpu_top,period_ns,0.9009
vpu_top,power_mw,421.447
vpu_top,setup_slack_ns,0
vpu_top,synth_cells,53058
vpu_top,timed_endpoints,104038
vpu_top,wire_length_um,1.00835e+06
