# SCAN CHAINS
# Chains 0 to 7 shift on clk and chain 8, which holds the APB domain, on apb_pclk.
set core_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_timing -max [expr {0.4 * $core_period}] $core_chain_inputs
set_input_delay {*}$core_timing -min 0 $core_chain_inputs
set_output_delay {*}$core_timing -max [expr {0.4 * $core_period}] $core_chain_outputs
set_output_delay {*}$core_timing -min 0 $core_chain_outputs
set_input_delay {*}$apb_timing -max [expr {0.4 * $apb_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$apb_timing -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_timing -max [expr {0.4 * $apb_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$apb_timing -min 0 [get_ports {scan_out[8]}]
