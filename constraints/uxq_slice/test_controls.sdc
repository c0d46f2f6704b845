# TEST CONTROLS
# Layout times scan_en and test_mode like the chain ports, so that shift and capture paths get hold repair.
set_input_delay {*}$core_timing -max [expr {0.4 * $core_period}] [get_ports {scan_en test_mode}]
set_input_delay {*}$core_timing -min 0 [get_ports {scan_en test_mode}]
