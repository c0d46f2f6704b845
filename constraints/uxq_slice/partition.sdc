# TOP TO SLICE CROSSINGS
# Each crossing has one register at each end. The far slice's pins lie about 420 um from the top logic, which at SS
# takes about 260 ps with clock-to-output (0.44 ps/um buffered on M5), so the top side keeps 45% of the period.
set partition_delay [expr {0.45 * $core_period}]

# APPEND, PASS LOAD, CLAIMS, RESET AND INDEX
set slice_inputs [get_ports {rst_n slice_index* app_* pass_* claim_*}]
set_input_delay {*}$core_timing -max $partition_delay $slice_inputs
set_input_delay {*}$core_timing -min 0 $slice_inputs

# RESULTS AND STATUS
set slice_outputs [get_ports {done_* ready head*}]
set_output_delay {*}$core_timing -max $partition_delay $slice_outputs
set_output_delay {*}$core_timing -min 0 $slice_outputs
