name,figure,value
uxq,bench_latency_cycles,271
uxq,bench_pass_cycles,272
uxq,bench_receive_rate_mps,33.826
uxq,bench_shared_rate_mps,4.324
uxq,cell_area_um2,6865.44
uxq,core_area_um2,110252
uxq,die_area_um2,278870
uxq,excepted_endpoints,1836
uxq,exceptions,12
uxq,hold_slack_ns,0.007014
uxq,max_delays_ns,10.8695
uxq,period_ns,0.8695
uxq,power_mw,267.116
uxq,setup_slack_ns,0.020736
uxq,synth_cells,22838
uxq,timed_endpoints,36656
uxq,wire_length_um,1.7409e+06
uxq_slice,bench_latency_cycles,271
uxq_slice,bench_pass_cycles,272
uxq_slice,bench_receive_rate_mps,33.826
uxq_slice,bench_shared_rate_mps,4.324
uxq_slice,cell_area_um2,6059.59
uxq_slice,core_area_um2,32242.1
uxq_slice,die_area_um2,32668.8
uxq_slice,excepted_endpoints,0
uxq_slice,exceptions,4
uxq_slice,hold_slack_ns,0.005874
uxq_slice,period_ns,0.8695
uxq_slice,power_mw,58.8047
uxq_slice,setup_slack_ns,0.060974
uxq_slice,synth_cells,34997
uxq_slice,timed_endpoints,26542
uxq_slice,wire_length_um,596320
