name,figure,value
dmem_bank,bench_accesses_per_cycle,3
dmem_bank,bench_busy_set_latency,1
dmem_bank,bench_dma_lines_per_cycle,1
dmem_bank,bench_issue_hold_cycles,0
dmem_bank,bench_load_latency_max,6
dmem_bank,bench_load_latency_min,6
dmem_bank,bench_replay_latency_min,7
dmem_bank,cell_area_um2,3826.39
dmem_bank,core_area_um2,11543.8
dmem_bank,die_area_um2,12065.3
dmem_bank,excepted_endpoints,0
dmem_bank,exceptions,6
dmem_bank,hold_slack_ns,0.000845
dmem_bank,period_ns,1.111
dmem_bank,power_mw,26.8979
dmem_bank,setup_slack_ns,0.01887
dmem_bank,synth_cells,16827
dmem_bank,timed_endpoints,24341
dmem_bank,wire_length_um,212914
