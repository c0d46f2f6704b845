set core_period 869.5
set apb_period 10000
set constraints [file dirname [info script]]
source $constraints/clocks.sdc

# FUNCTIONAL MODE
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional operation, so the resets pass their synchronizers.
set_case_analysis 0 [get_ports test_mode]

source $constraints/environment.sdc
source $constraints/drivers.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_timing [at_mean_arrival clk]
set apb_timing [at_mean_arrival apb_pclk]
source $constraints/core_ports.sdc
source $constraints/apb.sdc
source $constraints/scan.sdc

# ASYNCHRONOUS INPUTS AND CROSSINGS
source $constraints/resets.sdc
source $constraints/crossings.sdc
