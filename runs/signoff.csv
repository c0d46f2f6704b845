name,figure,value
uxq,bench_latency_cycles,271
uxq,bench_pass_cycles,272
uxq,bench_receive_rate_mps,33.826
uxq,bench_shared_rate_mps,4.324
uxq,cell_area_um2,5976.49
uxq,core_area_um2,144946
uxq,die_area_um2,295069
uxq,excepted_endpoints,1836
uxq,exceptions,12
uxq,hold_slack_ns,0.006931
uxq,max_delays_ns,10.8695
uxq,period_ns,0.8695
uxq,power_mw,267.474
uxq,setup_slack_ns,0.054055
uxq,synth_cells,16958
uxq,timed_endpoints,36352
uxq,wire_length_um,1.56333e+06
uxq_slice,bench_latency_cycles,271
uxq_slice,bench_pass_cycles,272
uxq_slice,bench_receive_rate_mps,33.826
uxq_slice,bench_shared_rate_mps,4.324
uxq_slice,cell_area_um2,6607.82
uxq_slice,core_area_um2,32811
uxq_slice,die_area_um2,33241.9
uxq_slice,excepted_endpoints,0
uxq_slice,exceptions,4
uxq_slice,hold_slack_ns,0.008307
uxq_slice,period_ns,0.8695
uxq_slice,power_mw,59.1733
uxq_slice,setup_slack_ns,0.053333
uxq_slice,synth_cells,34997
uxq_slice,timed_endpoints,26398
uxq_slice,wire_length_um,623368
