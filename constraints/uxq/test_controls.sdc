# TEST CONTROLS
# Layout times scan_en like the core chains, so that shift paths get hold repair.
set_input_delay {*}$core_timing -max [expr {0.4 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_timing -min 0 [get_ports scan_en]
# test_mode is set before a test starts and held through it, so paths from the port itself are not timed. Both
# arms of the reset bypass that it selects stay timed.
set_false_path -from [get_ports test_mode]
