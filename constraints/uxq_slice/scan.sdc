# SCAN CHAINS
set scan_delay [expr {0.4 * $core_period}]
set_input_delay {*}$core_timing -max $scan_delay [get_ports scan_in*]
set_input_delay {*}$core_timing -min 0 [get_ports scan_in*]
set_output_delay {*}$core_timing -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$core_timing -min 0 [get_ports scan_out*]
