# TEST CONTROLS
# scan_en and test_mode change only while the tester shifts at 10 ns, where they take 40% of the
# shift period like every other port. The layout leaves them free, so that the scan_en tree is
# built and shift paths get hold repair, and times them against the shift period.
set shift_period 10000
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_timing -max [expr {0.4 * $shift_period}] $test_controls
set_input_delay {*}$core_timing -min 0 $test_controls
# A change of scan_en or test_mode is captured one shift period after it is launched.
set_max_delay $shift_period -from $test_controls
