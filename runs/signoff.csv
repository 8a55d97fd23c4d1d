name,figure,value
dpu_part,bench_cycles,20224
dpu_part,bench_subbins_per_cycle,128
dpu_part,bench_workload_end_ns,178020
dpu_part,bench_workload_start_ns,7340
dpu_part,cell_area_um2,208812
dpu_part,core_area_um2,328305
dpu_part,die_area_um2,340413
dpu_part,excepted_endpoints,0
dpu_part,exceptions,4
dpu_part,hold_slack_ns,0.065922
dpu_part,period_ns,9.259
dpu_part,power_mw,20.7227
dpu_part,setup_slack_ns,0.234476
dpu_part,synth_cells,15843
dpu_part,timed_endpoints,17142
dpu_part,wire_length_um,769554
