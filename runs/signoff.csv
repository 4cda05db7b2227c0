name,figure,value
hfm_tile,bench_burst_packets_per_cycle,1
hfm_tile,bench_cycles,10226
hfm_tile,bench_mip_bank_occupancy,0.549
hfm_tile,bench_mip_reads_per_test,0.347
hfm_tile,bench_mip_tests_per_cycle,6.321
hfm_tile,bench_mip_tests_per_cycle_whole_run,6.197
hfm_tile,cell_area_um2,9156.66
hfm_tile,core_area_um2,13219.9
hfm_tile,die_area_um2,13723.7
hfm_tile,excepted_endpoints,0
hfm_tile,exceptions,2
hfm_tile,hold_slack_ns,0.006017
hfm_tile,period_ns,0.909
hfm_tile,power_mw,13.3772
hfm_tile,setup_slack_ns,0.021916
hfm_tile,synth_cells,49720
hfm_tile,timed_endpoints,46910
hfm_tile,wire_length_um,304600
hfm_top,bench_burst_packets_per_cycle,1
hfm_top,bench_cycles,10226
hfm_top,bench_mip_bank_occupancy,0.549
hfm_top,bench_mip_reads_per_test,0.347
hfm_top,bench_mip_tests_per_cycle,6.321
hfm_top,bench_mip_tests_per_cycle_whole_run,6.197
hfm_top,cell_area_um2,9181.24
hfm_top,core_area_um2,275708
hfm_top,die_area_um2,278784
hfm_top,excepted_endpoints,16
hfm_top,exceptions,3
hfm_top,hold_slack_ns,0.009431
hfm_top,period_ns,0.909
hfm_top,power_mw,278.325
hfm_top,setup_slack_ns,0.034219
hfm_top,synth_cells,32942
hfm_top,timed_endpoints,44908
hfm_top,wire_length_um,1.29654e+06
