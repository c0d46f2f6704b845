# ARRIVAL
set_input_delay {*}$core_timing -max 435 [get_ports {arr_valid arr_key* arr_desc*}]
set_input_delay {*}$core_timing -min 0 [get_ports {arr_valid arr_key* arr_desc*}]
set_output_delay {*}$core_timing -max 435 [get_ports arr_ready]
set_output_delay {*}$core_timing -min 0 [get_ports arr_ready]

# POSTED RECEIVE
set_input_delay {*}$core_timing -max 350 [get_ports {rcv_valid rcv_key* rcv_mask* rcv_id*}]
set_input_delay {*}$core_timing -min 0 [get_ports {rcv_valid rcv_key* rcv_mask* rcv_id*}]
set_output_delay {*}$core_timing -max 350 [get_ports rcv_ready]
set_output_delay {*}$core_timing -min 0 [get_ports rcv_ready]

# RESULT
set_input_delay {*}$core_timing -max 390 [get_ports res_ready]
set_input_delay {*}$core_timing -min 0 [get_ports res_ready]
set_output_delay {*}$core_timing -max 390 [get_ports {res_valid res_id* res_hit res_desc*}]
set_output_delay {*}$core_timing -min 0 [get_ports {res_valid res_id* res_hit res_desc*}]
