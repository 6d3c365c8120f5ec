name,figure,value
dmem,bench_accesses_per_cycle,3
dmem,bench_busy_set_latency,1
dmem,bench_dma_lines_per_cycle,1
dmem,bench_issue_hold_cycles,0
dmem,bench_load_latency_max,6
dmem,bench_load_latency_min,6
dmem,bench_replay_latency_min,7
dmem,cell_area_um2,9588.22
dmem,core_area_um2,130836
dmem,die_area_um2,132799
dmem,excepted_endpoints,1752
dmem,exceptions,31
dmem,hold_slack_ns,0.004541
dmem,load_latency_spread,0
dmem,max_delays_ns,14.444
dmem,period_ns,1.111
dmem,power_mw,32.334
dmem,setup_slack_ns,0.022963
dmem,synth_cells,41800
dmem,timed_endpoints,97596
dmem,wire_length_um,2.53987e+06
dmem_bank,bench_accesses_per_cycle,3
dmem_bank,bench_busy_set_latency,1
dmem_bank,bench_dma_lines_per_cycle,1
dmem_bank,bench_issue_hold_cycles,0
dmem_bank,bench_load_latency_max,6
dmem_bank,bench_load_latency_min,6
dmem_bank,bench_replay_latency_min,7
dmem_bank,cell_area_um2,3659.48
dmem_bank,core_area_um2,11507.6
dmem_bank,die_area_um2,12028
dmem_bank,excepted_endpoints,0
dmem_bank,exceptions,6
dmem_bank,hold_slack_ns,0.015128
dmem_bank,period_ns,1.111
dmem_bank,power_mw,26.4727
dmem_bank,setup_slack_ns,0.032932
dmem_bank,synth_cells,16803
dmem_bank,timed_endpoints,24341
dmem_bank,wire_length_um,205885
