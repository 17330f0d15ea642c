name,figure,value
ldpc_core,bench_core_cycles_per_codeblock,2464
ldpc_core,bench_cycles,39424
ldpc_core,bench_throughput_mbps,1590.2
ldpc_core,cell_area_um2,15201.1
ldpc_core,core_area_um2,75694.7
ldpc_core,die_area_um2,76912.4
ldpc_core,excepted_endpoints,0
ldpc_core,exceptions,4
ldpc_core,hold_slack_ns,0.007526
ldpc_core,period_ns,0.98
ldpc_core,power_mw,113.567
ldpc_core,setup_slack_ns,0.06018
ldpc_core,synth_cells,73100
ldpc_core,timed_endpoints,103546
ldpc_core,wire_length_um,1.09704e+06
ldpc_core_940,bench_core_cycles_per_codeblock,2464
ldpc_core_940,bench_cycles,39424
ldpc_core_940,bench_throughput_mbps,1657.9
ldpc_core_940,cell_area_um2,15201.1
ldpc_core_940,core_area_um2,75694.7
ldpc_core_940,die_area_um2,76912.4
ldpc_core_940,excepted_endpoints,0
ldpc_core_940,exceptions,4
ldpc_core_940,hold_slack_ns,0.007526
ldpc_core_940,period_ns,0.94
ldpc_core_940,power_mw,117.034
ldpc_core_940,setup_slack_ns,0.02138
ldpc_core_940,synth_cells,73100
ldpc_core_940,timed_endpoints,103546
ldpc_core_940,wire_length_um,1.09704e+06
ldpc_top,bench_core_cycles_per_codeblock,2464
ldpc_top,bench_cycles,39424
ldpc_top,bench_throughput_mbps,1590.2
ldpc_top,cell_area_um2,10477.8
ldpc_top,core_area_um2,160407
ldpc_top,die_area_um2,484362
ldpc_top,excepted_endpoints,40
ldpc_top,exceptions,6
ldpc_top,hold_slack_ns,0.006311
ldpc_top,period_ns,0.98
ldpc_top,power_mw,529.848
ldpc_top,setup_slack_ns,0.040032
ldpc_top,synth_cells,43996
ldpc_top,timed_endpoints,64508
ldpc_top,wire_length_um,1.29263e+06
ldpc_top_940,bench_core_cycles_per_codeblock,2464
ldpc_top_940,bench_cycles,39424
ldpc_top_940,bench_throughput_mbps,1657.9
ldpc_top_940,cell_area_um2,10477.8
ldpc_top_940,core_area_um2,160407
ldpc_top_940,die_area_um2,484362
ldpc_top_940,excepted_endpoints,40
ldpc_top_940,exceptions,6
ldpc_top_940,hold_slack_ns,0.006311
ldpc_top_940,period_ns,0.94
ldpc_top_940,power_mw,545.424
ldpc_top_940,setup_slack_ns,0.011419
ldpc_top_940,synth_cells,43996
ldpc_top_940,timed_endpoints,64508
ldpc_top_940,wire_length_um,1.29263e+06
