# TOP TO SLICE CROSSINGS
# Each crossing has one register at each end. The top's side keeps 45% of the period, since its wire to the farthest
# slice pin, about 480 um, takes most of that at SS.
set partition_delay [expr {0.45 * $core_period}]

# APPEND, PASS LOAD, CLAIMS, RESET AND INDEX
set slice_inputs [get_ports {rst_n slice_index* app_* pass_* claim_*}]
set_input_delay {*}$core_timing -max $partition_delay $slice_inputs
set_input_delay {*}$core_timing -min 0 $slice_inputs

# RESULTS AND STATUS
set slice_outputs [get_ports {done_* ready head*}]
set_output_delay {*}$core_timing -max $partition_delay $slice_outputs
set_output_delay {*}$core_timing -min 0 $slice_outputs
