name,figure,value
ldpc_core,bench_cycles,18232
ldpc_core,bench_throughput_mbps,1665.6
ldpc_core,cell_area_um2,16461.2
ldpc_core,core_area_um2,73407.4
ldpc_core,die_area_um2,74606.4
ldpc_core,excepted_endpoints,0
ldpc_core,exceptions,4
ldpc_core,hold_slack_ns,0.006054
ldpc_core,period_ns,0.98
ldpc_core,power_mw,108.819
ldpc_core,setup_slack_ns,0.045008
ldpc_core,synth_cells,71979
ldpc_core,timed_endpoints,103248
ldpc_core,wire_length_um,1.00611e+06
ldpc_top,bench_cycles,18232
ldpc_top,bench_throughput_mbps,1665.6
ldpc_top,cell_area_um2,9594.14
ldpc_top,core_area_um2,158196
ldpc_top,die_area_um2,472682
ldpc_top,excepted_endpoints,40
ldpc_top,exceptions,4
ldpc_top,hold_slack_ns,6.3e-05
ldpc_top,period_ns,0.98
ldpc_top,setup_slack_ns,-0.169381
ldpc_top,synth_cells,41460
ldpc_top,timed_endpoints,55100
ldpc_top,wire_length_um,1.26966e+06
