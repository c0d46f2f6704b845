# DATA PORTS IN SHIFT
# The tester drives and strobes the core's data ports at 40% of the shift period.
set tester_delay [expr {0.4 * $core_period}]
set tester_inputs [get_ports {arr_valid arr_key* arr_desc* rcv_valid rcv_key* rcv_mask* rcv_id* res_ready}]
set tester_outputs [get_ports {arr_ready rcv_ready res_valid res_id* res_hit res_desc*}]
set_input_delay {*}$core_timing -max $tester_delay $tester_inputs
set_input_delay {*}$core_timing -min 0 $tester_inputs
set_output_delay {*}$core_timing -max $tester_delay $tester_outputs
set_output_delay {*}$core_timing -min 0 $tester_outputs
