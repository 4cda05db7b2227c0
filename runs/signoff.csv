name,figure,value
hfm_tile,bench_burst_packets_per_cycle,1
hfm_tile,bench_cycles,10260
hfm_tile,bench_mip_bank_occupancy,0.549
hfm_tile,bench_mip_reads_per_test,0.347
hfm_tile,bench_mip_tests_per_cycle,6.317
hfm_tile,bench_mip_tests_per_cycle_whole_run,6.177
hfm_tile,cell_area_um2,9088.62
hfm_tile,core_area_um2,13219.9
hfm_tile,die_area_um2,13723.7
hfm_tile,excepted_endpoints,0
hfm_tile,exceptions,1
hfm_tile,hold_slack_ns,0.00676
hfm_tile,period_ns,0.909
hfm_tile,power_mw,13.4305
hfm_tile,setup_slack_ns,0.025816
hfm_tile,synth_cells,49068
hfm_tile,timed_endpoints,58357
hfm_tile,wire_length_um,306745
hfm_top,bench_burst_packets_per_cycle,1
hfm_top,bench_cycles,10260
hfm_top,bench_mip_bank_occupancy,0.549
hfm_top,bench_mip_reads_per_test,0.347
hfm_top,bench_mip_tests_per_cycle,6.317
hfm_top,bench_mip_tests_per_cycle_whole_run,6.177
hfm_top,cell_area_um2,9060.33
hfm_top,core_area_um2,275708
hfm_top,die_area_um2,278784
hfm_top,excepted_endpoints,16
hfm_top,exceptions,2
hfm_top,hold_slack_ns,0.007667
hfm_top,period_ns,0.909
hfm_top,power_mw,278.325
hfm_top,setup_slack_ns,0.033796
hfm_top,synth_cells,32798
hfm_top,timed_endpoints,54265
hfm_top,wire_length_um,1.27635e+06
